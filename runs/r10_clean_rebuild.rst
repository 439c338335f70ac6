R10 clean rebuild, partition bench and the top's drop on the virus run
======================================================================

``make signoff`` ran end to end in a fresh clone of commit 77bd614 with
an empty build folder, in 95 minutes: both levels from the RTL to GDS,
the whole sign-off run of each, then every one of the project's own
checks. The layouts it built are those of R09 (the DEF files compare
equal), since no layout input changed and the thread count is fixed at
eight. A first attempt at commit b9a7288 stopped the own checks at the
first failing one, the top's drop map from the sign-off, so the target
now runs them with ``make -k``.

The target ends with an error, as it must while the top is open:

::

    SIGNOFF PASS exb_bankport: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    OPEN  power        0 of 1 items passed, 622 s
    OPEN  ir           0 of 1 items passed, 622 s
    PASS  drc          3 of 3 items passed, 3468 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN exb_top (not signed off): 27 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, faults
    ir exb_top: FAIL, no IR data in build/signoff/exb_top/ir
    ir exb_top: PASS, worst drop 1.329% of the supply against 1.9%
    vt: PASS, every level and the unit at or under 28% SLVT; taps, fillers and decaps left out
    flat timing SS: PASS
    flat timing FF: PASS
    scan: PASS, 36 chains of 179 to 1794 flops, every one of the 60965 scan flops shifted
    fourstate: PASS, 208916 samples over 3020 core cycles from the release of the resets, none unknown; core_ready rose 10 cycles after rst_n
    make: *** [Makefile:169: signoff] Error 1

Both record checks passed, so every recorded figure of R09 was measured
again within its tolerance. The sign-off's lock check had no locked
originals to compare in the clone and reported itself not applicable;
it passed in the R09 runs. The failing own check is the map of the top's
sign-off drop, which has no data while the top's power check stops
(``signoff/pending``, item ``ir_map``). The maps of the project's own top
drop check are ``runs/ir/top_r10_virus_VDD.png`` and
``runs/ir/top_r10_virus_VSS.png``. The layout pictures
``runs/exb_bankport_routed.png`` and ``runs/exb_top_routed.png`` of R09
show these layouts too, since the DEF files are equal.

Partition bench
---------------

The partition's mutation check left control mutant 91 (the reset of
``bist_start_q`` lost) uncaught, because the unit's bench never drives
``bist_start`` while a partition is in reset. ``tb/exb_bankport_tb.sv``
now drives the partition alone, as an extra bench of its sign-off
configuration, in two runs:

* ``reset_start`` holds ``bist_start`` high through the reset and through
  the first edge at which ``rst_n`` is sampled high. The partition
  registers ``rst_n`` at its boundary, so that edge is still in reset and
  no test may start. A start after the reset must then run one test.
* ``bist_run`` runs two tests from idle and checks their length (1,540
  cycles), ``bist_fail`` and ``bp_ready``.

The sign-off's function checks of the partition (``signoff run
signoff/exb_bankport.toml --only design,bench,coverage,mutants``) then
reported mutant 91 caught by ``exb_bankport_tb.test=reset_start``, 30 of
30 over all modules and 19 of 20 in control. The one survivor, 109, is
listed in R04 as equivalent. CI now runs the partition's coverage and
mutation checks too; ``make ci`` passed in a fresh clone of commit
77bd614 with an empty HOME in 9 minutes.

Top drop on the virus run
-------------------------

The own drop check of the top (``make check-top-ir``) gave the top's
cells an activity of 0.5 in place of the virus run, because the
sign-off's power check stops at the top on the locked SRAM power table.
That check still writes its table of instance power
(``power/instances.tsv``), and the own check now takes each of the top's
cells at the power listed there. It fails when the table is missing or
leaves a cell out; a table cut to its first 1,000 lines failed it with
"40532 of the top's cells have no power".

.. list-table::
   :header-rows: 1

   * - Top's cells
     - Power of the top's cells
     - Drop VDD
     - Drop VSS
   * - activity 0.5 (R09)
     - 59.0 mW
     - 1.259%
     - 1.127%
   * - virus run, per instance (R10)
     - 51.6 mW
     - 1.329%
     - 1.238%

The virus run draws less in all but concentrates it in the spine, so the
drop rises, and stays under the 1.9% share.

Start threshold for one missed slot
-----------------------------------

The bench had measured that one late cell in a 9,216-byte packet needs a
threshold of 624 bytes, not the 576 that the byte count suggests. A probe
copy of the bench, which logged each ring write, staging read, buffer
write and beat sent around the late cell, traced the extra 48 bytes to
the drain's pipeline. The first beat leaves two cycles after the ring
counts the last held entry, but a beat whose entry is counted after the
start leaves six cycles after its count. Port 0 at 576 bytes, with cell
18 late (cycles from the count of the packet's entry 0):

::

    beat last entry counted read buffered sent sent-counted
     282        287     287  299      303  307           20
     283        288     304  304      308  310            6
    gap in cycle 308: fill=0 wr_count=117 read_seq=116
    gap in cycle 309: fill=1 wr_count=118 read_seq=117

The specification's start rule now gives the cause. The probe bench and
its scripts were scratch work and are not committed. The same trace swept
other lengths with one late cell: one missed slot needed 616 bytes at
1,600, 6,000 and 8,000 bytes, 632 at 3,000 and 640 at 4,536. The bench
checks only 9,216-byte packets over a missed slot, so this stays open.

Delay cells
-----------

``make report-delay-cells`` counts each routed level's delay cells by what
their chains feed. The earlier note that the partition's delay cells came
mostly from its write inputs' hold margin was wrong:

.. list-table::
   :header-rows: 1

   * - Chain ends at
     - Partition
     - Top
   * - scan input (shift-mode hold)
     - 3,911
     - 291
   * - register data
     - 2,304
     - 195
   * - macro or partition pin
     - 811
     - 2,127
   * - output port
     - 686
     - 7,791
   * - other logic and scan enable
     - 98
     - 1,121
   * - all
     - 7,810
     - 11,525

Of the partition's delay cells, 1,930 sit on chains that start at
``wr_data`` and ``rot_in_data``. Most of the top's output-port chains are
four or five cells long (1,573 of the 2,328 stream outputs), although
only nine stream outputs missed hold before repair, by 3 ps at most. The
stage logs place the excess in the hold repair at global route. There the
top had 15 endpoints under the 5 ps margin, the worst at +0.56 ps, and
the repair inserted 5,037 delay cells and reached only +1.76 ps
(``8_groute.log``). The partition's repair at global route inserted
1,258 for 48 endpoints. The top's delay cells draw 5.5 mW of the top's
51.6 mW on the virus run (the sign-off's instance table), so their share
of the drop is small. A targeted repair of the few endpoints would save
most of them; it was not tried.

Two findings after the run
--------------------------

``make signoff`` and the ``top-*`` targets build the top from a make
that has read the partition's settings, and the partition's
``PORT_SETUP_DELAYS`` and ``PORT_HOLD_MARGINS`` reach the top's clock-tree
stage through the environment. Their port patterns match no port of the
top, but the stage still runs the extra setup and hold repair passes, so
``make LEVEL=exb_top final`` called directly builds a different top:
its clock-tree stage found 143 hold endpoints in place of 160, and its
DEF differs from the R10 one. The signed layouts are those of ``make
signoff`` and ``make top-final``. The top's settings should name both
variables empty; that changes the top's layout and needs a new whole
run, so it was not done here.

With ``GROUTE_HOLD_REPAIR=0`` the global-route stage leaves hold to the
ECO stage on extracted wires. Both built by ``make LEVEL=exb_top final``
from the same partition:

.. list-table::
   :header-rows: 1

   * - Top
     - Delay cells inserted at global route
     - Delay cells inserted by the ECO
     - Delay cells in all
   * - default
     - 5,188 for 35 endpoints
     - 186
     - 11,570
   * - ``GROUTE_HOLD_REPAIR=0``
     - none
     - 1,017 for 34 endpoints
     - 7,213

On the second layout ``signoff run signoff/exb_top.toml --only
parasitics,corners,slack,electrical,clocks`` passed all five, with
setup +19.9 ps and hold +4.4 ps over every mode and corner (R10 default:
+20.1 and +5.5 ps). No whole run has judged that layout, so the default
stays.
