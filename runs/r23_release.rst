R23 and R24: short core resets, the test mode case analysis and release 1.4
===========================================================================

Release 1.3 (R22) left three faults that change the RTL or the
constraints of the laid-out design: a core reset shorter than about four
``clk`` cycles did not reach the top and the partitions together; the
partition's mode case analysis held ``bist_busy`` instead of
``test_sel``; and the partition's staging assertions had been removed,
although the documents still called the staging latency asserted. Both
levels were laid out again by a new run from the changed RTL, not by an
ECO on the released database, so no ECO script or patch is left over.

Runs named here:

* R23a: trial sign-offs on the first rebuild, each level's whole run
  into a folder of its own (``build/try``), the partition twice.
* R23: ``make signoff`` with ``--record`` at commit 4ebe483, from the
  build of R23a (synthesis and both layouts were made again, since the
  partition's RTL had changed), 15:54; its own checks were stopped at
  16:45, after two had failed (below).
* R23c: each level's whole sign-off with ``--record`` at commit
  1eee738, on the top rebuilt from its scan stitching, with the
  project's own checks on the same build; stopped at 17:24, once the
  clock contract had failed (below).
* R24: ``make signoff`` with ``--record`` in a fresh clone of commit
  a99172b, from an empty build folder: the run whose figures this
  release gives.

Short core resets
-----------------

``u_core_reset`` released the synchronized core reset after two edges.
The partitions take it through ``bp_rst_mid``, ``bp_rst_n`` and their
own ``rst_q_n``, so they enter reset three cycles after the top. For a
pulse of ``rst_n`` between clock edges the top had left reset before the
partitions' reset began, and took in their status from before it:
``bp_ready`` high, the ``wr_error`` pulses of slices cut by the fall of
``core_ready``, ECC counts of reads in their pipeline, and ``bist_busy``
high, whose fall at their reset set ``bist_done``.

The fix holds the core reset four more cycles in ``reset_sync``
(``HOLD_STAGES = 4``), so it stays asserted through at least the sixth
edge after ``rst_n`` falls. The partitions clear their status at the
fourth edge, the top's copies take the cleared values at the fifth and
the core half of ``apb_regs`` at the sixth, inside the hold. The added
stages are asynchronously cleared like the first two, so the
synchronizers' flip-flops (twelve now) stay the only ones with an
asynchronous reset. The crossings check names the last stage
(``u_core_reset.g_hold.rst_hold[3]``) and passes.

The ``core_reset`` run of the testbench gained the five cases, each
written from *Galana-EXB interface*, section Resets. Before: the RTL of
905e21c with the new bench; after: commit 2576283. Both in the
simulator, four-state, seed 1.

.. list-table::
   :header-rows: 1

   * - Case
     - Before the hold
     - After
   * - A, pulses of 200, 500 and 950 ps inside a 40-cycle APB reset during traffic
     - ``core_ready fell again after 1 (2, 1) cycles high, with 8 (16, 8) write beats and 0 descriptors taken``
     - rises once
   * - B, 300 ps while every port holds beat 0
     - ``ERROR`` reads 0x0000FF00, all three
     - 0
   * - C, 300 ps while cells with about 30% damaged words are read
     - 33 counts in the 16 counters over three pulses (13, 11, 9)
     - all 0
   * - D, 600 ps at 50, 500, 950 and 1,400 cycles into a BIST
     - ``STATUS`` reads 0x5, all four
     - 0x1
   * - E, ``rst_n`` 300 ps and ``presetn`` five ``pclk`` cycles at power-up, then during a BIST
     - during a BIST ``STATUS`` 0x5; at power-up unknown ``STATUS`` bits (four-state), 0x5 and ``ERROR`` 0x1000 or 0x2000 from random two-state starts
     - 0x1, ``ERROR`` 0

The power-up form of E passes from the all-zero start with which the
sign-off runs the RTL bench, since the partitions then start in reset;
its form during a BIST fails there, so the run keeps both. After the
hold every case also passed in two-state random starts (seeds 1 to 8)
and in Verilator from zero, from all ones and from random seeds 1 to 12.
The run takes 30,341 cycles (15,353 before).

The mode case analysis
----------------------

The partition's constraints, the flat timing and the views' correlation
held ``u_mbist.bist_busy`` (0 in ``func``, 1 in ``mbist``). ``test_sel``
is a register of its own, and ``bist_busy`` toggles at every BIST start
and end, so no path from it was timed in the partition, in its views or
flat. The case analysis now sits on ``test_sel``'s ``QN``, and the top's
``static`` crossing entry for ``g_bp[*].u_bp.bist_busy`` is gone: the
view now gives ``bist_busy`` a clock arc, and the crossings check passes
without the entry.

The paths from the ``bist_busy`` registers, on R24's sign-off netlists
and parasitics (``make report-busy-paths``), worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Where
     - Endpoints
     - Setup at SS, ``func`` and ``mbist``
     - Hold at SS
     - Hold at FF
   * - partition
     - 6
     - +136.0 (``bist_busy`` port)
     - +43.6 (a scan link)
     - +17.2
   * - top, through the view
     - 1
     - +219.7 (``bist_busy_q``)
     - +162.3
     - +78.4
   * - flat
     - 41
     - +221.9 (``bist_busy_q``)
     - +43.6
     - +17.2

``shift`` reads the same hold and over 9 ns of setup at every level.

On R23a's partition netlist and parasitics, the constraints before the
change read +76.3 ps of setup at SS in ``func`` and ``mbist``, at a bank
macro's ``wd_in`` pin with ``test_sel`` free; after it, +81.6 ps at
``u_stage``'s input clock gate.

The staging assertions
----------------------

The four assertions are back at the ends of ``egress_drain`` and
``egress_stage``, held off by two simulation flags until the edge after
the partition's reset has been seen; synthesis drops both flags as
unloaded. A flag set at the same edge was not enough: from a random
two-state start (seed 6 in the simulator) ``rst_q_n`` started at 0, the
flag rose at the first edge, and ``disable iff``, which reads current
values, let that edge's attempt check the random state::

    ERROR: rtl/egress_drain.sv:651: staging entry read before it was written
           Time: 444  Scope: exb_tb.dut.g_bp[2].u_bp.u_drain

With the flag a cycle behind, seeds 1 to 10 pass the ``registers`` run.
The sign-off's bench, coverage and mutants run the RTL with the
assertions. Its gate-level runs of the top simulate the partitions as
RTL, so the assertions run there too; those of the partition simulate
its netlist, which has none.

Layout and sign-off
-------------------

The first rebuild (R23a) passed the partition's sign-off but for one
hold miss at SS in every mode, -0.3 ps from ``cfg_thr[7]`` into
``cfg_thr_q[7]``, where the flow's extraction had read +2.24 ps. The
partition's ECO now repairs hold to 5 ps (371b0ff); it put 5 delay
cells at endpoints instead of 2, and the sign-off read +5.3 ps. The top,
rebuilt on the new views, passed every check of its trial but the two
that need the final runs (``levels`` and ``record``).

R23 passed the whole sign-off at both levels, but two of the project's
own checks then failed on its top:

* The clock contract: ``pclk``'s mean register arrival was 195.6 ps at
  SS and 124.0 ps at FF, against 244 +- 10 and 149 +- 6; ``clk`` was
  within 1 ps. Nothing in the flow aimed ``pclk`` at the contract, and
  its tree came out where the tree builder left it, which on release
  1.2's layout met it. The top's ECO now measures ``pclk`` on the
  extracted wires, inserts one ``BUFx2`` at its root to learn a stage's
  delay (17.3 ps at SS, 9.6 ps at FF) and lengthens the chain to the
  count that leaves both corners closest to the contract in units of
  their tolerances: three stages, 248.3 ps at SS and 153.3 ps at FF
  (0b5683e).
* Four-state reset: ``scan_out[32]`` was unknown after reset in the
  netlists. The stitcher ends each chain on a register that a
  synchronized reset clears, and finds the reset nets from the
  synchronizers' last stages by name (``rst_q*``). The core reset now
  leaves from the hold stages, so the top finds 196 reset nets instead
  of 927, and chain 32 ends on a register without reset.

The stitching mend (1eee738: the hold stages seed the search) passed
the four-state check, but the top rebuilt from its stitch stage came out
with another clock tree (R23c): as routed, the partitions' mean register
arrival was 527.1 ps at SS and 329.6 ps at FF, the top's 523.2 and 331.3
ps, against 517 +- 10 and 321 +- 6. The ECO's balance can only delay
the top's registers, and the best size it tried (``BUFx6f``) left them
11 ps later still, worse than no buffer; the contract check failed at
SS and FF. The mend was reverted (a99172b), so release 1.4 keeps the
layout that meets the contract and lists ``scan_out[32]`` as open. A
mend that keeps the tree is to move chain 32's end by ECO on the routed
top; it is not written. The balance's choice of a buffer worse than
none is listed too.

Before: release 1.3 (R21, R22); after: R24, whose layouts are byte for
byte those of the checkout's build at the same commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Partition setup at SS
     - +45.1 ps
     - +82.4 ps (``rot_in_tag[0]`` to ``u_stage``'s input clock gate)
   * - Partition hold at SS, FF
     - +3.3, +3.1 ps
     - +5.3, +5.4 ps
   * - Top setup at SS
     - +20.8 ps
     - +30.4 ps (``desc_port[1]``)
   * - Top hold at SS, FF
     - +23.0, +7.2 ps
     - +25.9, +7.9 ps
   * - Flat setup at SS; hold at SS, FF
     - +7.7; +16.0, +6.4 ps
     - +12.2; +23.0, +6.2 ps
   * - Clock contract, ``clk`` at SS (top, partitions), FF
     - 515.6, 516.6; 322.9, 320.5 ps
     - 520.2, 519.4; 321.7, 321.0 ps
   * - Clock contract, ``pclk`` at SS, TT, FF
     - met (R19)
     - 248.4, 187.8, 153.3 ps
   * - Partition power (virus run)
     - 43.32 mW
     - 43.40 mW
   * - Top's sign-off power, partitions at 44 mW each
     - 401.9 mW
     - 401.05 mW
   * - IR, partition; top
     - 0.343%, 0.355%; 0.898%, 0.959%
     - 0.302%, 0.346%; 0.898%, 0.959%
   * - Placed cells, partition; top; unit
     - 23,392; 33,096; 220,232
     - 23,845; 33,375; 224,135
   * - Delay cells, partition; top
     - not at hand
     - 2,235 (896 on SRAM pins, 1,127 on register data); 168
   * - Global-route overflow, partition; top
     - 570; 98 gcells
     - 560; 85 gcells, cleared in detailed routing
   * - SLVT share of the unit
     - 0.81%
     - 1.79% (top 10.15%)

The partition's placed cells rose by 453, most of them delay cells at
the SRAM pins; the cause is not traced. The top's SLVT share rose from
under 1% to 10.15%; its cause is not traced either.

Record run R23 and release run R24
----------------------------------

R23 (its sign-off of both levels) passed before the two mends above;
its own checks were stopped. R24: ``make signoff`` with ``--record`` in
a fresh clone of commit a99172b beside the checkout, with ``build``
linked to an empty folder, 17:31 to 18:47::

    SIGNOFF PASS exb_bankport: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS exb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    clock contract FF: clk mean register arrival top 321.7 ps, partitions 321.0 ps, contract 321 ps within 6, levels 0.7 ps apart (at most 5): PASS
    fourstate: FAIL, unknown after reset in 3020 of 208916 samples: scan_out[32]
    views correlation: FAIL, 1176 ports outside +2/-10 ps in 8 sessions

It wrote ``runs/signoff.csv``. Both levels' final DEF files and
netlists are byte for byte those of the checkout's build of a99172b, from
which the layout pictures in ``runs/`` are drawn (``exb_top_routed.png``,
``exb_top_placed.png``, ``exb_bankport_routed.png``,
``exb_bankport_placed.png``, scaled to 900 and 700 pixels wide). The
failing own checks stand in ``signoff/pending`` with their figures. The record check was therefore not
judged, and no run with ``--release`` has been made of release 1.4.
The partition's mutants caught 30 of 30, and 19 of 20 in control with
two proved equivalent (18 of 20 by its own bench alone); survivor 109
(``read_hold`` stuck at 1) is the one that R04 traced as equivalent at
every port. The mutants are drawn from the RTL without its assertions,
and the restored "staging entry read before it was written" fires on
that mutant in the simulator (16,352 times in the ``virus`` run).

Every own check passed but two:

* four-state reset of the netlists, on ``scan_out[32]``, as above;
* the views' correlation, 1,176 port checks outside +2/-10 ps (R22:
  764): write beats of the top up to +13.6 ps hold at SS
  (``wr1_addr[5]``) and -15.3 ps setup (``wr2_addr[5]``), of the
  partition +12.6 ps and -13.4 ps; APB up to +2.3 ps hold at FF
  (``apb_pwdata[9]``) and -15.1 ps at SS (``apb_pwdata[2]``); and
  ``desc_port[1]`` +2.0 ps hold at FF. The causes are those of the R21
  record; the write-beat ports moved further with the new layouts.

Passed: the partition's power at the top, the IR maps of both levels,
the top's own drop check (0.808%), SLVT share, flat timing at SS and FF
(skew 40.4 and 21.4 ps), the clock contract at SS, TT and FF, scan
flush through all 36 chains, four-state reset in the RTL, the views
check in every mode at SS and FF, and the self-tests of the views check
and the correlation. ``make report-busy-paths`` ran afterwards, from
the checkout at its fixed commit, on R24's build.
