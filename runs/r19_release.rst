R19 and R20: the clock contract and release 1.2
===============================================

Release 1.1 (R17) signed off both levels, but the chip-level views check
read -9.6 ps of hold at FF on ``desc_credit[3]`` without judging it, the
two levels' mean register arrivals lay 16.8 ps apart at SS, and three
analyses counted the outside clock from three references. This record
covers the unit's clock contract, the top's clock balance, the views of
every mode, the judging views check, the trace of the two descriptor
link ports from release 1.0 to 1.2, the record run R19 and the release
run R20.

The clock contract
------------------

*Galana-EXB interface*, section Clock contract, gives the latency at
which the chip clocks the logic outside the unit, for each clock pin and
corner, with its tolerance; ``constraints/clock_contract.tcl`` holds the
figures. It is the unit's mean register arrival, as the sign-off counts
its port budgets, set from the partitions' means on this layout (they
did not move: 516.6 ps at SS against R17's 516.7 ps):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 517 +- 10 ps
     - 392 +- 8 ps
     - 321 +- 6 ps
   * - ``pclk``
     - 244 +- 10 ps
     - 183 +- 8 ps
     - 149 +- 6 ps

The three analyses now follow it:

* The top's sign-off counts its budgets from the mean arrival of the
  top's own registers, as before; the top's ECO now puts that mean at
  the partitions' (below), and ``make check-clock-contract`` holds both
  within the tolerance.
* The flat run counts from the mean of all registers of both levels,
  which now lies within 1.0 ps (SS) and 2.4 ps (FF) of each level's.
* The chip-level constraints (``constraints/exb_chip.sdc``) clock the
  outside logic at the contract's latency itself, for setup and hold,
  where they used the view's earliest and latest clock tree path; they
  drive the clock pins with the port driver, as the sign-off does, since
  the contract counts from the driver's input. They keep no wider window.

``make check-clock-contract`` times the unit flat at SS, TT and FF
(``scripts/flat_timing.tcl`` with ``FLAT_JUDGE=contract``) and fails
with both levels' figures when a mean lies outside the tolerance or the
two lie more than 5 ps apart. Its self-test runs it on the small flat
netlists of ``tests/checks/flat_timing``, where it must fail::

    selftest clock-contract: failed as it must (clock contract SS: clk mean register arrival top 0.0 ps,
      partitions 71.1 ps, contract 517 ps within 10, levels 71.1 ps apart (at most 5): FAIL, top outside
      the tolerance, partitions outside the tolerance, levels too far apart)

The top's clock balance
-----------------------

The tree builder balances the top's tree to the partitions' clock pins
on the estimated wires of the tree stage, where the top's registers read
591.7 ps at SS against the partitions' 586 ps or so; on the extracted
wires the same tree gave 499.6 against 516.8 ps. The estimate's error
differs between the two kinds of branch, so no setting of the tree stage
holds it; the balance is therefore made on the routed layout.

``flow/clock_balance.tcl``, the first step of the top's ECO, measures on
the extracted wires at SS and FF the top's mean register arrival and each
partition's: the arrival at its clock pin plus its own mean register
latency behind the pin at the pin's slew, interpolated in the table that
the partition's ``abstract`` sessions now write (at SS, 223.6 ps at a
slew of 0 and 226.7 ps at 10 ps; the pins see about 12 ps). Flat timing
of R17 gave the partitions' mean as 516.7 ps and the ECO's figure for the
same layout was 516.8 ps. The top's registers sit on branches that feed
no partition; on R19's tree two nets feed such branches beside a
partition, and each gets one buffer in front of its register branches.
Each of twelve buffer sizes was swapped in and timed on the extracted
wires (run R19, ``build/exb_top/9_eco.log``):

.. list-table::
   :header-rows: 1

   * - Buffer
     - Top minus partitions, SS
     - FF
   * - none (as routed)
     - -17.3 ps
     - -6.2 ps
   * - ``BUFx4_ASAP7_75t_L`` (placed first)
     - +10.3 ps
     - +8.7 ps
   * - ``BUFx3_ASAP7_75t_L``
     - +1.6 ps
     - +3.6 ps
   * - ``BUFx4f_ASAP7_75t_L``
     - +0.5 ps
     - +3.2 ps
   * - ``BUFx6f_ASAP7_75t_L`` (kept)
     - -1.4 ps
     - +2.3 ps
   * - ``BUFx12f_ASAP7_75t_L``
     - -1.2 ps
     - +3.2 ps

The other six sizes left 4.2 to 9.2 ps at one corner or both. No size
brings both corners to zero: the top's tree scales from SS to FF by
1.589 and the partitions' by 1.612, so a delay that closes SS leaves
about 4 ps at FF. After the balance the ECO's usual rounds padded hold
at 11 endpoints and made five delay cells smaller and took one out; its
last figures were +9.6 ps of setup and +8.2 ps of hold.

Flat timing of R19 (``make check-flat-timing``, ``make
check-clock-contract``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's registers
     - Partitions' registers
     - Apart
     - Spread over all
     - Setup, hold
   * - SS
     - 515.6 ps
     - 516.6 ps
     - 1.0 ps
     - 31.9 ps
     - +7.7 ps, +16.0 ps
   * - TT
     - 392.4 ps
     - 391.0 ps
     - 1.3 ps
     - 23.0 ps
     - +102.0 ps, +10.7 ps
   * - FF
     - 322.9 ps
     - 320.5 ps
     - 2.4 ps
     - 20.7 ps
     - +144.2 ps, +6.4 ps

``pclk`` reads 243.6, 183.4 and 148.7 ps at SS, TT and FF. The flat
worst setup at SS is now an internal path of the rotator
(``u_rotator.g_lane[0].select[1]`` to ``lane[226]``, +7.7 ps; R17: +8.7
ps on ``desc_addr[3]``); the descriptor link's inputs left the worst
paths.

Mean register arrivals of both levels, in flat timing (``make
check-flat-timing``; R14's from R18's build, release 1.0 rebuilt, whose
flat figures equal R14's record):

.. list-table::
   :header-rows: 1

   * - Run
     - SS: top's, partitions', apart
     - FF: top's, partitions', apart
   * - R14 (release 1.0)
     - 513.1, 509.8, 3.4 ps
     - 323.5, 320.5, 3.0 ps
   * - R17 (release 1.1)
     - 499.8, 516.7, 16.8 ps
     - 314.5, 320.6, 6.1 ps
   * - R19 (release 1.2)
     - 515.6, 516.6, 1.0 ps
     - 322.9, 320.5, 2.4 ps

The two descriptor link ports
-----------------------------

``make report-port-paths PORT_BUILD=DIR`` (``scripts/port_paths.tcl``)
times the routed top of a build under the top's own constraints at SS,
TT and FF and gives, for ``desc_credit[3]`` (hold) and ``desc_addr[6]``
(setup), the port register, its place, its clock arrival against the
top's mean and the cells of the path. It was run on the builds of R18
(release 1.0 rebuilt from 1130bcc, equal to R14), R17 and R19. The
chip-level slacks are the views check's.

.. list-table:: ``desc_credit[3]``, hold
   :header-rows: 1

   * - Figure
     - R14 (release 1.0)
     - R17 (release 1.1)
     - R19 (release 1.2)
   * - Register ``u_sched.desc_credit[3]``, place
     - (0.5, 179.3) um
     - (0.5, 179.6) um
     - (0.5, 179.6) um
   * - Cells from the register to the port
     - ``SDFHx1``, ``INVx1``, ``BUFx2``, ``HB1xp67``
     - ``SDFHx1``, ``INVx1``, ``BUFx2``
     - ``SDFHx1``, ``INVx1``, ``BUFx2``
   * - Top's mean arrival at FF; the register's
     - 323.6; 317.4 ps (-6.2)
     - 314.5; 309.1 ps (-5.5)
     - 323.0; 317.6 ps (-5.4)
   * - Data at the port, FF
     - 361.7 ps
     - 336.0 ps
     - 344.1 ps
   * - Hold in the top's own timing, FF
     - +29.5 ps
     - +22.7 ps
     - +22.6 ps
   * - Hold in the chip-level check, FF
     - +1.2 ps
     - -9.6 ps
     - +14.9 ps

Cause: R14's port carried a hold delay cell (``HB1xp67``) that the
rebuilt top of R15 did not get, since its own timing, which counts from
the top's mean arrival, had 22.7 ps to spare without it; and the chip
check captured hold at the view's latest clock tree path (330.7 ps at
FF in R17, 16 ps after the top's mean) plus 8 ps. Without the delay cell
the port's 329 ps from the clock pin fell inside that window. The
register, its place and its clock arrival relative to the mean did not
change. Fix: the tree's target. The chip check now captures at the
contract's 321 ps, the latency that the unit's registers meet, and the
top's registers moved to it (+8.5 ps at FF), which takes the port's data
to 344.1 ps; no cell was added at the port.

.. list-table:: ``desc_addr[6]``, setup
   :header-rows: 1

   * - Figure
     - R14 (release 1.0)
     - R17 (release 1.1)
     - R19 (release 1.2)
   * - Register ``u_sched.desc_addr_q[6]``, place
     - (105.8, 177.7) um
     - (2.1, 176.8) um
     - (2.1, 176.8) um
   * - Cells from the port to the register
     - ``HB3xp67``, ``BUFx2``, ``HB1xp67``, ``BUFx2``
     - ``BUFx3`` (SLVT), ``BUFx2``, ``HB3xp67``, ``HB3xp67``
     - ``BUFx3`` (SLVT), ``BUFx2`` (SLVT), ``HB3xp67``, ``HB3xp67``
   * - Top's mean arrival at SS; the register's
     - 513.1; 510.1 ps (-3.0)
     - 499.8; 490.1 ps (-9.7)
     - 515.6; 505.6 ps (-10.0)
   * - Setup in the top's own timing, SS
     - +17.7 ps
     - +27.4 ps
     - +29.9 ps
   * - Partitions' mean at SS, the flat reference's level
     - 509.8 ps
     - 516.7 ps
     - 516.6 ps
   * - Setup in flat timing, SS
     - +17.4 ps
     - -12.4 ps before the ECO's trim (R15), +9.1 ps after it
     - +25.8 ps

Cause: the rebuilt top of R15 placed the register at the west edge,
beside its port, 104 um west of R14's place, and its tree clocked the
top's registers 16.8 ps before the partitions'. The input's budget
counts from the top's mean arrival in the top's sign-off, but from the
mean of all registers in flat timing, which the partitions' 57,392
registers set; so in flat timing the path lost the 16.8 ps, on top of
two hold delay cells (``HB4xp67``, ``HB3xp67``, 137 ps at SS) that hold
repair had put there against the earlier estimate of the tree. R16's ECO
trimmed the delay (da0271d). Fix: the tree's target. With the top's
registers at the partitions' mean, the two references agree within
1.0 ps at SS, and the chip check's reference is the contract's 517 ps,
1.4 ps from the top's mean. The register stays at the west edge, where
the path is shortest.

Views of every mode and the judging check
-----------------------------------------

The top's Liberty views are written for ``func``, ``shift`` and
``mbist`` at SS, TT and FF (``exb_top_MODE_CORNER.lib``), one session
each with that mode's constraints. Compared arc by arc
(``scripts/compare_views.py``, in ``make views-check``), the ``mbist``
views equal the functional ones at every corner, and the ``shift`` views
equal them at TT and FF and differ at SS only in the minimum pulse width
of ``clk``::

    compare views: .../exb_top_shift_SS.lib against .../exb_top_func_SS.lib: 9762 arcs in both, 1 of them differ, 0 in the first only, 0 in the second only
    compare views: differing, such as clk from clk (min_pulse_width)
    compare views: .../exb_top_mbist_SS.lib against .../exb_top_func_SS.lib: all 9762 arcs equal within 0.01

The scan-in and scan-out arcs stand in every mode's view, since the
views' arcs do not follow the case analysis of ``scan_en``; the
``shift`` sessions of the check time them at 100 MHz against the 4 ns
scan budgets.

``make views-check`` now reads each mode's own view, fails on negative
setup slack at SS or hold slack at SS or FF, and prints the worst path of
each session; after the six sessions it runs the functional view at FF
against a contract whose ``clk`` latencies are 200 ps late
(``tests/checks/views/late_contract.tcl``), which must fail. In R19::

    views-check: func SS worst setup path from tx3_tready to u_top/tx3_tready, +57.3 ps
    views-check: func SS worst hold path from u_top/desc_credit[3] to desc_credit[3], +39.5 ps
    views-check: func FF worst setup path from desc_port[0] to u_top/desc_port[0], +167.0 ps
    views-check: func FF worst hold path from u_top/desc_credit[3] to desc_credit[3], +14.9 ps
    views-check: shift SS worst setup path from rst_n to u_top/rst_n, +992.4 ps
    views-check: shift FF worst hold path from u_top/desc_credit[3] to desc_credit[3], +14.9 ps
    views-check: mbist FF worst hold path from u_top/desc_credit[3] to desc_credit[3], +14.9 ps
    (all six sessions passed)
    selftest views-check-late-contract: failed as it must (views-check: FAIL hold slack -185.1 ps at FF)

Record run R19
--------------

``make signoff`` (with ``--record``) in the checkout at commit ce88d10,
16:42 to 18:24, 8 threads; the layouts were built there from the RTL
earlier the same day with the same commits' flow. Both levels signed
off; the partition's figures equal R15's and R17's, since its layout did
not change (its views sessions now also write the latency table)::

    SIGNOFF PASS exb_bankport: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS exb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    exb_top figures: power_mw=401.88 setup_slack_ns=0.020778 hold_slack_ns=0.007159

    block power: PASS, exb_bankport's sign-off power 43.32 mW is within the 44.00 mW that signoff/exb_top.toml gives each copy at the top
    ir exb_bankport: PASS, worst drop 0.355% of the supply against 0.5%          (VDD 0.343%)
    ir exb_top: PASS, worst drop 0.959% of the supply against 1.9%               (VDD 0.898%)
    ir exb_top: PASS, worst drop 0.839% of the supply against 1.9%               (make check-top-ir)
    vt: PASS, every level and the unit at or under 28% SLVT                       (0.81% of the unit)
    flat timing SS: PASS; flat timing FF: PASS
    clock contract SS, TT, FF: clk and pclk PASS
    scan: PASS, 36 chains of 179 to 1794 flops, every one of the 60965 scan flops shifted
    fourstate: PASS (RTL and netlists)
    views-check: all six sessions passed; the late contract failed as it must
    make signoff: exit 0

Against release 1.1 (``scripts/compare_runs.py`` on R17's and R19's top
reports), 14 of the top's 20 slack figures moved; all but one by under
3 ps:

.. list-table::
   :header-rows: 1

   * - Top's figure
     - R17
     - R19
   * - Setup at SS (func, mbist)
     - +27.7 ps
     - +20.8 ps
   * - Setup at TT, FF
     - +104.3, +141.4 ps
     - +101.6, +140.6 ps
   * - Hold at SS, TT, FF
     - +22.9, +14.4, +7.6 ps
     - +23.0, +14.4, +7.2 ps
   * - Power, partitions at 44 mW
     - 401.88 mW
     - 401.88 mW
   * - Drop, VDD and VSS
     - 0.898%, 0.959%
     - 0.898%, 0.959%

Setup at SS is 6.9 ps worse than release 1.1's, which is more than the
5 ps that a release may lose without a recorded cause. Path:
``tx0_tready`` to the partition ``g_bp[0].u_bp`` (its ``tx_tready``
pin, captured by ``u_drain.fill[3]`` inside), +20.8 ps, with
``tx3_tready`` and ``tx7_tready`` within 0.5 ps; in R17 these paths were
not among the 15 paths of the sign-off's setup report, the last of which
read +32.8 ps. Cause: the
input's budget counts from the mean arrival of the top's own registers,
which the balance moved 15.8 ps later at SS, while the partition's
registers that capture it did not move, so the top's sign-off gives the
path 15.8 ps less than before. The path itself did not change: flat
timing, whose reference is the mean of all registers and did not move,
reads it at +17.7 ps against R17's +19.3 ps, and the chip-level check,
whose reference is the contract's 517 ps, at +57.3 ps (``tx3_tready``).
The sign-off's figure now counts from where the chip will clock the
outside logic, so the 6.9 ps are the cost of the contract, not a loss in
the layout.

Release run R20
---------------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit
5021472 beside the checkout, with an empty build folder, 18:25 to 20:13,
8 threads. Both levels were built from the RTL; the final netlists of
both levels and the top's final DEF are byte for byte R19's, and the
top's ECO chose the same two ``BUFx6f_ASAP7_75t_L``::

    SIGNOFF PASS exb_bankport: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed
    SIGNOFF PASS exb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       18 of 18 items passed
    exb_top figures: power_mw=401.88 setup_slack_ns=0.020778 hold_slack_ns=0.007159

    block power: PASS, exb_bankport's sign-off power 43.32 mW is within the 44.00 mW that signoff/exb_top.toml gives each copy at the top
    ir exb_bankport: PASS, worst drop 0.355% of the supply against 0.5%          (VDD 0.343%)
    ir exb_top: PASS, worst drop 0.959% of the supply against 1.9%               (VDD 0.898%)
    ir exb_top: PASS, worst drop 0.839% of the supply against 1.9%               (make check-top-ir)
    vt: PASS, every level and the unit at or under 28% SLVT
    flat timing SS: setup WNS 7.7 ps (TNS 0.0), hold WNS 16.0 ps (TNS 0.0)
    flat timing SS: mean clock arrival 515.6 ps at the top's registers, 516.6 ps at the partitions', 1.0 ps apart
    flat timing FF: setup WNS 144.2 ps (TNS 0.0), hold WNS 6.4 ps (TNS 0.0)
    flat timing FF: mean clock arrival 322.9 ps at the top's registers, 320.5 ps at the partitions', 2.4 ps apart
    clock contract SS: clk mean register arrival top 515.6 ps, partitions 516.6 ps, contract 517 ps within 10, levels 1.0 ps apart (at most 5): PASS
    clock contract TT: clk mean register arrival top 392.4 ps, partitions 391.0 ps, contract 392 ps within 8, levels 1.3 ps apart (at most 5): PASS
    clock contract FF: clk mean register arrival top 322.9 ps, partitions 320.5 ps, contract 321 ps within 6, levels 2.4 ps apart (at most 5): PASS
    clock contract SS, TT, FF: pclk 243.6, 183.4, 148.7 ps against 244, 183, 149: PASS
    scan: PASS, 36 chains of 179 to 1794 flops, every one of the 60965 scan flops shifted
    fourstate: PASS (RTL and netlists)
    views-check: func, shift and mbist at SS and FF passed; worst hold +14.9 ps at FF on desc_credit[3]
    selftest views-check-late-contract: failed as it must (views-check: FAIL hold slack -185.1 ps at FF)
    make signoff: exit 0

Every figure equals R19's. CI (``make ci`` by ``.ci/run`` with an empty
HOME and an otherwise empty environment) passed in fresh clones of
ce88d10 and 5021472 (``ci: 5 passed, 0 failed``).
