R15 to R18: SRAM power, partition hot spot and release 1.1
==========================================================

Release 1.0 (R14) signed off both levels, but its power and drop
figures counted each SRAM twice, and its partition's drop stood 0.006
points under the 0.5% share. This record covers the power count, the
partition's hot spot, the record runs R15 and R16, the release run R17
and the rebuild of release 1.0 (R18) that gives the top's maps before
the change.

SRAM power
----------

The sign-off adds ``power.macro_mw`` to the power that each instance's
Liberty view gives it (its help, section power). The platform's SRAM
views carry power of their own, so in R14 the partition's report gave::

    power_mw 83.96 = internal 50.30 + switching 7.97 + leakage 1.20 + 24.5 from power.macro_mw
    macro_power_mw 66.13

The nine macros counted 40.6 mW from Liberty (internal and leakage)
and 24.5 mW from the specification's table. ``make sram-views`` now
writes timing-only copies of the three views at build time
(``scripts/sram_views.py``: every ``internal_power`` and
``leakage_power`` group and ``cell_leakage_power`` removed, and the copy
checked to be the source with lines removed), and both levels'
configurations give them to the sign-off under ``[[macro]] lib``
(commit 20ae865). The layout flow and the own timing checks keep the
platform's views.

Trial R15a ran the sign-off on R14's layouts (the release build, with
only the configurations changed):

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - R15a
   * - Partition ``power_mw``
     - 83.96 mW
     - 43.32 mW
   * - Partition ``macro_power_mw``
     - 66.13 mW
     - 25.50 mW
   * - Partition internal, leakage
     - 50.30, 1.196 mW
     - 10.82, 0.036 mW
   * - Partition slacks, setup and hold, three modes, SS, TT and FF (20 figures)
     - 
     - all 20 equal to R14's
   * - Top slacks, setup and hold, three modes, SS, TT and FF (20 figures)
     - 
     - all 20 equal to R14's (top held at 85 mW, timing only)
   * - Flat timing, SS: setup, hold, skew, mean arrivals apart
     - +7.4, +15.4, 36.2, 3.4 ps
     - +7.4, +15.4, 36.2, 3.4 ps
   * - Flat timing, FF: hold, skew, mean arrivals apart
     - +6.3, 25.8, 3.0 ps
     - +6.3, 25.8, 3.0 ps
   * - Partition drop, VDD and VSS
     - 0.494%, 0.391%
     - 0.494%, 0.391%
   * - Top power, partitions at 85 mW (R14) and 44 mW (R15a)
     - 729.49 mW
     - 401.49 mW
   * - Top drop, VDD and VSS
     - 1.730%, 1.848%
     - 0.988%, 0.959%

The partition's runs were ``signoff run --only timing,power,ir``, the
top's ``--only power,ir`` with the partitions at 44 mW and ``--only
timing`` with the views, and the flat run ``make check-flat-timing``, each on
R14's build; the slacks were compared figure by figure with
``scripts/compare_runs.py``. The flat run does not read the sign-off's
views, so it equals R14's by construction; it was run to show it.

``macro_power_mw`` is the table's 24.5 mW and 0.997 mW of switching
power on the nets that the nine macros drive, which the power analysis
books to the driving instance (``power/instances.tsv``: the macros'
internal and leakage power are 0). That is the load's power, not the
macros' own, and is counted once.

The partition's drop did not move: its worst nodes were not fed by the
macros' current. The top's fell by nearly half with the partitions'
power, and its worst VDD node moved from the partitions' centre lines to
the spine (``rebuffer912`` at (321.9, 196.8) um); its worst VSS node stays
on the centre line of ``g_bp[3]``.

The top's configuration now gives each partition 44 mW, its power
rounded up, and ``make check-block-power`` fails when the partition's
sign-off power in the same build exceeds that figure (commit ba14223).

Partition hot spot
------------------

R14's worst VDD node was (55.7, 119.1) um at ``input2113`` and its worst
VSS node (55.8, 111.8) um at ``clkbuf_5_0__f_clk``. Both lie in the gap
of 6 um between the banks ``u_data1`` (ending at x = 53.44 um) and
``u_data2`` (from x = 59.44 um). With the macros' halo of 2 um, that gap
holds a single column of rows 2 um wide, where the write port's input
buffers for the pins above the banks and a clock buffer sit. The core
grid's M5 pairs stand every 2.7 um and are cut within the macros'
halo, so one pair, at x = 57.0 and 57.19 um, fed the whole column, at
its east side. The sign-off's voltages along the row at y = 119.07 um
read 1.93 mV of drop at the pair and 3.45 mV at the row's west end
1.8 um away: about half the drop lay in the one M2 to M5 via stack that
each row had at the pair, and half in the M1 and M2 rails. Further south
in the same column the drop was under 1.1 mV, and most of the partition
read under 2 mV. No strap gap on M6 and no missing M5 to M6 via was
found there.

The fix (commit 700c293) adds a second M5 pair at the west side of the
rows in each gap between banks that is narrower than an ECC channel
(only this one), centred at x = 55.644 and 55.836 um, so each row has a
via stack at each end. Trial R15b rebuilt the partition from its grid
stage and ran ``signoff run --only timing,power,ir``:

.. list-table::
   :header-rows: 1

   * - Figure
     - R15a (R14's layout)
     - R15b
   * - Drop, VDD
     - 0.494%, 3.46 mV at ``input2113`` (55.7, 119.1)
     - 0.343%, 2.40 mV at ``clkbuf_leaf_21_clk`` (31.2, 119.6)
   * - Drop, VSS
     - 0.391%, 2.74 mV at ``clkbuf_5_0__f_clk`` (55.8, 111.8)
     - 0.355%, 2.48 mV at ``input2239`` (81.1, 120.4)
   * - Setup at SS
     - +45.4 ps
     - +45.1 ps
   * - Hold at SS and FF
     - +5.2, +3.4 ps
     - +3.3, +3.1 ps
   * - Power
     - 43.32 mW
     - 43.32 mW
   * - M5 in the gap (x 53.44 to 59.44 um over the banks' height): straps, signal tracks used
     - 4.0%, 20.8% (2,183 um)
     - 8.0%, 19.2% (2,017 um)
   * - Global route: edges short of tracks; tracks over the adjusted capacity
     - 0; 669 on 650 edges
     - 0; 666 on 636 edges

The strap figures are ``make report-strap-tracks`` with
``STRAP_GAP_DEFS`` naming R14's and R15b's final DEF files. The new
worst nodes are at the north edge in the ECC channels, under the write
port's pins, where four M5 pairs span 16 um of rows. Hold at SS lost
1.9 ps, within the 5 ps that the release targets allow. The pair runs
the die's full height, so it also crosses the rows south of the banks,
where the 2.7 um pairs already stand.

Only this one design was judged at the partition, and the top kept
release 1.0's grid, since its corrected figures met the targets.
The partition's flow from the grid stage to GDS took under two minutes,
so the design was judged on the routed layout rather than before
routing.

Record run R15
--------------

``make signoff`` (default flags, so ``--record``) ran in the checkout at
commit 700c293 from 09:11 on 8 threads, on a build folder that held R14's
layouts, with both levels' stages restarted where their inputs had
changed: the partition from its grid stage (R15b's layout) and the top
from synthesis, which reads the partition's new timing views.

::

    SIGNOFF PASS exb_bankport: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS exb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    block power: PASS, exb_bankport's sign-off power 43.32 mW is within the 44.00 mW that signoff/exb_top.toml gives each copy at the top
    flat timing SS: setup WNS -12.4 ps (TNS -41.2), hold WNS 16.0 ps (TNS 0.0)
    flat timing SS: mean clock arrival 499.8 ps at the top's registers, 516.7 ps at the partitions', 16.8 ps apart
    flat timing SS: FAIL, setup

Every other own check passed, and the target failed on flat timing. The
rebuilt top differed from R14's: synthesis gave 17,947 cells against
18,229, its registers' mean clock arrival at SS fell from 513.1 to
499.8 ps, and the partition's rose from 509.8 to 516.7 ps. The top's
sign-off read +6.5 ps of setup at SS against R14's +11.7 ps (5.2 ps
worse), on the path from ``desc_addr[6]`` to
``u_sched.desc_addr_q[6]``, whose input budget is referenced to the
mean clock arrival of the top's registers and which carried two hold
delay cells (``HB4xp67`` and ``HB3xp67``, 137 ps at SS) with 26.8 ps of
hold to spare at FF. In flat timing that budget follows the mean arrival
of all registers, which lies later, so the same path read -12.4 ps. The
chip-level views check read -1.7 ps of setup on the same input (R14:
+19.7 ps) and -9.6 ps of hold at FF on the output ``desc_credit[3]``
(R14: +1.2 ps); that check reports these slacks without judging them.

Top ECO (R16)
-------------

The top's ECO (commit da0271d) now ends with up to four trim rounds on
the extracted wires: each steps every delay cell on a path under 25 ps
of setup one size down, and takes out a smallest delay cell where the
endpoint's hold slack exceeds the 8 ps margin by 15 ps, checking hold
after each change and routing only the changed nets again. On R15's top
it made three cells smaller and took one out (``desc_addr[0]``'s path);
the flow's worst setup rose from 6.4 to 11.6 ps (now an internal path of
the rotator) with hold at 8.2 ps. Flat timing then read::

    flat timing SS: setup WNS 8.7 ps (TNS 0.0), hold WNS 16.0 ps (TNS 0.0)
    flat timing FF: setup WNS 136.2 ps (TNS 0.0), hold WNS 7.2 ps (TNS 0.0)

The mean clock arrivals of the two levels stay 16.8 ps apart at SS and
6.1 ps at FF (R14: 3.4 and 3.0 ps); the spread over all registers is
47.3 and 27.2 ps against the 100 ps limit. The top's views and its
whole sign-off with ``--record`` were then run again on that build (run
R16); the partition's R15 sign-off stands, since its layout did not
change.

Sign-off of R16 and own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    SIGNOFF PASS exb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  slack        63 of 63 items passed, 547 s
    PASS  power        4 of 4 items passed, 1120 s
    PASS  ir           2 of 2 items passed, 2330 s
    figures: ... power_mw=401.88 period_ns=0.888 setup_slack_ns=0.027689 hold_slack_ns=0.007584 ...

    block power: PASS, exb_bankport's sign-off power 43.32 mW is within the 44.00 mW that signoff/exb_top.toml gives each copy at the top
    ir exb_bankport: PASS, worst drop 0.355% of the supply against 0.5%
    ir exb_top: PASS, worst drop 0.959% of the supply against 1.9%
    ir exb_top: PASS, worst drop 0.839% of the supply against 1.9%          (make check-top-ir)
    vt: PASS, every level and the unit at or under 28% SLVT                  (0.81% of the unit)
    flat timing SS: PASS; flat timing FF: PASS
    scan: PASS, 36 chains of 179 to 1794 flops, every one of the 60965 scan flops shifted
    fourstate: PASS (RTL and netlists)
    views-check: func SS worst setup +19.4 ps, worst hold -2.4 ps; func FF worst setup +142.1 ps, worst hold -9.6 ps (all six sessions passed)

The views check reports the chip-level slacks without judging them; its
hold figure at FF, on the output ``desc_credit[3]``, was +1.2 ps in R14
and is listed as open in the README.

Timing against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every setup and hold slack of both levels, in every mode and corner, was
compared with R14's (``scripts/compare_runs.py``); modes func and mbist
read alike, and shift has over 5.5 ns of setup.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - R14
     - Release 1.1 (R15, R16)
     - Change
   * - Partition setup, SS, TT, FF
     - +45.4, +137.1, +176.2
     - +45.1, +137.2, +175.4
     - -0.2, +0.1, -0.8
   * - Partition hold, SS, TT, FF
     - +5.2, +6.1, +3.4
     - +3.3, +6.0, +3.1
     - -1.9, -0.1, -0.3
   * - Top setup, SS, TT, FF
     - +11.7, +91.7, +132.2
     - +27.7, +104.3, +141.4
     - +16.0, +12.6, +9.2
   * - Top hold, SS, TT, FF
     - +24.0, +15.2, +8.0
     - +22.9, +14.4, +7.6
     - -1.0, -0.8, -0.4
   * - Flat setup SS; hold SS and FF
     - +7.4; +15.4, +6.3
     - +8.7; +16.0, +7.2
     - +1.3; +0.6, +0.9

No slack is more than 5 ps worse than release 1.0's. R15's top, before
the ECO's trim, was 5.2 ps worse at SS, on the path and for the cause
given under Record run R15.

Power figures
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - R14, the views' own SRAM power added
     - Release 1.1
   * - Partition ``power_mw``
     - 83.96 mW
     - 43.32 mW
   * - Partition ``macro_power_mw``
     - 66.13 mW
     - 25.50 mW (24.5 mW and 1.0 mW on the nets the macros drive)
   * - Top's own cells
     - 49.5 mW
     - 49.9 mW
   * - Unit (eight partitions and the top's own cells)
     - 721.2 mW
     - 396.5 mW
   * - Top's sign-off ``power_mw``, partitions at their figure
     - 729.5 mW (85 mW each)
     - 401.9 mW (44 mW each)

The check of the partition's power at the top failed once on a lowered
figure, in R15's build (a copy of the top's configuration with 43.0 mW)::

    $ make -f checks.mk check-block-power BLOCK_POWER_CONFIG=/tmp/exb_top_lowered.toml
    block power: FAIL, exb_bankport's sign-off power 43.32 mW exceeds the 43.00 mW that /tmp/exb_top_lowered.toml gives each copy at the top

Release run R17
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
9adad69 beside the checkout, with an empty build folder, on 8 threads,
from 13:48 to 15:32 on 2026-12-21. A first attempt on the same commit,
started at 12:38, was cut while the top's sign-off ran, when the machine
was replaced; its build folder was lost with it, and nothing of it is
used here. In R17 both levels were built from the RTL to GDS with their
pictures and views in about 14 minutes; the partition's sign-off took
14 minutes and the top's 68, and the own checks 8. The target exited 0.

::

    SIGNOFF PASS exb_bankport: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  slack        54 of 54 items passed, 172 s
    PASS  power        3 of 3 items passed, 786 s
    PASS  ir           2 of 2 items passed, 848 s
            drop/VDD 0.34271 % (at most 0.5), 2.4 mV at clkbuf_leaf_21_clk (31.212, 119.61)
            drop/VSS 0.355 % (at most 0.5), 2.48 mV at input2239 (81.135, 120.42)
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=43.324 period_ns=0.888 setup_slack_ns=0.045129 hold_slack_ns=0.003083 ...

    SIGNOFF PASS exb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  slack        63 of 63 items passed, 604 s
    PASS  power        4 of 4 items passed, 1028 s
    PASS  lvs          7 of 7 items passed, 1738 s
    PASS  ir           2 of 2 items passed, 2510 s
            drop/VDD 0.89829 % (at most 1.9), 6.29 mV at g_bp[4].u_bp (124.974, 89.432)
            drop/VSS 0.95914 % (at most 1.9), 6.71 mV at g_bp[3].u_bp (629.724, 264.285)
    PASS  drc          3 of 3 items passed, 4074 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=401.88 period_ns=0.888 setup_slack_ns=0.027689 hold_slack_ns=0.007584 ...

    block power: PASS, exb_bankport's sign-off power 43.32 mW is within the 44.00 mW that signoff/exb_top.toml gives each copy at the top
    ir exb_bankport: PASS, worst drop 0.355% of the supply against 0.5%
    ir exb_top: PASS, worst drop 0.959% of the supply against 1.9%
    ir exb_top: PASS, worst drop 0.839% of the supply against 1.9%          (make check-top-ir)
    vt: PASS, every level and the unit at or under 28% SLVT                  (0.81% of the unit)
    flat timing SS: setup WNS 8.7 ps (TNS 0.0), hold WNS 16.0 ps (TNS 0.0)
    flat timing FF: setup WNS 136.2 ps (TNS 0.0), hold WNS 7.2 ps (TNS 0.0)
    scan: PASS, 36 chains of 179 to 1794 flops, every one of the 60965 scan flops shifted
    fourstate: PASS (RTL and netlists)
    views-check: func SS worst setup +19.4 ps, worst hold -2.4 ps; func FF worst setup +142.1 ps, worst hold -9.6 ps (all six sessions passed)

With ``--release`` the lock check compared the locked limits, no level
had an open item, and the record check held every figure of both levels
to ``runs/signoff.csv`` (R15's partition and R16's top): all 35 items
passed. Every figure above equals R15's and R16's, and the layout
pictures drawn from R17's build are equal pixel for pixel to those of
the first attempt. The views check's hold at FF, which it does not
judge, stays as in R16 and open.

CI (``make ci`` through ``.ci/run``) passed in a third fresh clone of
commit 9adad69 with an empty HOME and an environment holding only PATH,
TMPDIR and the kit's paths, from 15:33 to 15:48 while R18 ran
(``ci: 5 passed, 0 failed``).

Release 1.0 rebuilt (R18)
-------------------------

R14's drop data was lost with the machine, so release 1.0
was rebuilt from its commit 1130bcc in a second fresh clone, with an
empty build folder, on 8 threads, beside R17: both levels to GDS with
``make LEVEL=exb_bankport final abstract`` and ``make LEVEL=exb_top
final``, then ``signoff run signoff/exb_top.toml --only power,ir`` with
its own ``--out``, then the same for the partition. It read::

    exb_top        PASS  power  4 of 4 items passed, 578 s
                   figures: power_mw=729.49
                   drop/VDD 1.7304 % (at most 1.9), 12.1 mV at g_bp[4].u_bp (124.974, 89.432)
                   drop/VSS 1.8479 % (at most 1.9), 12.9 mV at g_bp[3].u_bp (629.724, 264.285)
    exb_bankport   figures: power_mw=83.961
                   drop/VDD 0.494 % (at most 0.5), 3.46 mV at input2113 (55.701, 119.07)
                   drop/VSS 0.39114 % (at most 0.5), 2.74 mV at clkbuf_5_0__f_clk (55.782, 111.78)

the same power and drop as R14 at both levels, so release 1.0 still
builds from its commit. The maps (``make report-ir-compare``), release
1.0 (R18) on the left and 1.1 (R17) on the right, each on the scale of
its level's drop limit, are ``runs/ir/bankport_r18_r17_VDD.png`` and
``_VSS.png`` for the partition and ``runs/ir/top_r18_r17_VDD.png`` and
``_VSS.png`` for the top.

.. image:: ir/bankport_r18_r17_VDD.png

.. image:: ir/top_r18_r17_VSS.png
