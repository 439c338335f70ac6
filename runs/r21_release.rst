R21 and R22: the views' correlation and release 1.3
===================================================

Release 1.2 (R20) signed off both levels and met the clock contract, but
no record compared a view with the netlist it models, and the figures
that existed seemed to say that they differed: ``tx3_tready`` read
+57.3 ps of setup in the views check and ``tx0_tready`` +20.8 ps in the
top's sign-off and +17.7 ps in flat timing. This record covers what the
views carry, the correlation of each level's view with its netlists,
port by port, the causes of every difference over the bounds, the fix
of the chip constraints, three attempts at the write-beat ports, the
record run R21 and the release run R22.

Runs named here:

* R21a: sessions on the build of R20 (the layouts of R19 and R20): the
  partition's SS view written with and without the derates, and the
  correlation with release 1.2's chip constraints.
* R21b, R21c, R21d, R21e: trial layouts in build folders of their own
  (below); none of them is released.
* R21: ``make signoff`` with ``--record`` at commit 9a2a911, 21:41 to
  23:34.
* R22: the release run, ``make signoff SIGNOFF_FLAGS=--release`` in a
  fresh clone of the release commit, from an empty build folder.

What the views carry
--------------------

The views are written by the router's model writer from the routed,
extracted level with the level's constraints loaded (``flow/abstract.tcl``).
The partition's SS view was written twice in one session of R21a, once
as the flow writes it and once with every derate set to 1.0, and the two
files compared arc by arc:

.. list-table::
   :header-rows: 1

   * - Arcs
     - Count
     - Derated less nominal (first table row), ps
   * - setup, rising and falling input
     - 588 each
     - +9.2 to +25.9, mean +17.4 and +18.9
   * - hold, rising and falling input
     - 588 each
     - +14.0 to +24.9, mean +17.8 and +19.3
   * - clock to output, early and late groups
     - 569 each
     - 0.0
   * - clock tree path (min and max)
     - 1 each
     - 0.0

So the check arcs carry the level's on-chip variation, the clock-to-
output arcs are nominal, and the chip constraints' derate on cell delays
(which leaves checks alone) reaches exactly the nominal arcs, as
``constraints/exb_chip.sdc`` says. A view whose check arcs lacked the
derates would read 13 to 24 ps too much slack on the partition's inputs:
the correlation's self-test writes such a view and the correlation fails
it (``make views-check``, R21)::

    selftest views-correlation-nominal-view: failed as it must (views correlation: FAIL exb_bankport func SS hold
    rot_in_data[16]: view +59.0 ps, netlist +44.6 ps, difference +14.5 ps)

The correlation
---------------

``make views-correlation`` times each level twice in one context
(``scripts/view_correlation.tcl``) and compares every port
(``scripts/correlate_views.py``):

* The top in a chip of the top alone (``flow/exb_chip.v``) under
  ``constraints/exb_chip.sdc``: once with the top's Liberty view of the
  mode and corner, once with the top's routed netlist and the
  partitions' netlists, each with its parasitics (the partitions' once
  per copy under its instance path). ``func``, ``shift`` and ``mbist`` at
  SS and FF.
* The partition in a wrapper of its own ports under its own constraints,
  with every budget counted from a virtual clock at its mean register
  arrival (230.3 ps at SS with the budgets' driver on ``clk``), which the
  netlist session measures and the view session reads: once with the
  partition's view, once with its netlist and parasitics. ``func`` at SS
  and FF, its only view.
* Each port's worst setup and hold slack over the paths that start or
  end there. A port that reaches no cell, a pin of the view without
  arcs, and a port held by case analysis count as on no path; a port
  timed on one side only fails.
* The view may read at most 2 ps more slack than the netlist and at most
  10 ps less: setup judged at SS, hold at SS and FF.

The netlist is linked as it stands: read under an instance path of a
wrapper, its parasitics lost the wires between its ports and their first
cells, and a first session read the partition's ``wr_addr[3]`` without
its 21.5 fF of wire. Each netlist session now fails unless every driver
of a loaded net carries its parasitics whole.

Before and after
----------------

Before: release 1.2's views and chip constraints, R21a, ``func``; after:
R21. The table gives, for each interface, the view's slack less the
netlist's at the most optimistic and the most pessimistic port (ps);
``shift`` and ``mbist`` read the same as ``func`` on every row (R21);
R21's ``shift`` sessions also found 2,328 ports of the top that its view
times and the netlist did not, a fault of the netlist session (below).

Before, with release 1.2's chip constraints (R21a), every row of the top
reads the same but the resets: ``rst_n`` +473.6 ps and ``presetn``
+217.0 ps of setup at SS (and +300.8 and +135.4 ps at FF, where setup
is not judged). The partition's views and netlists are byte for byte
R20's, so its rows were the same before.

.. list-table:: View less netlist (ps), func, run R21: the most optimistic and the most pessimistic port of each interface
   :header-rows: 1

   * - Level
     - Corner
     - Interface
     - Check
     - Ports
     - Most optimistic
     - Most pessimistic
   * - top
     - SS
     - APB
     - hold
     - 63
     - +2.1 (``apb_paddr[2]``)
     - -12.2 (``apb_pwdata[13]``)
   * - top
     - SS
     - APB
     - setup
     - 63
     - -0.1 (``apb_pwdata[4]``)
     - -7.8 (``apb_pwdata[13]``)
   * - top
     - SS
     - credit
     - hold
     - 9
     - -0.0 (``desc_credit[1]``)
     - -0.2 (``core_ready``)
   * - top
     - SS
     - credit
     - setup
     - 9
     - -0.6 (``desc_credit[3]``)
     - -0.7 (``desc_credit[1]``)
   * - top
     - SS
     - descriptor link
     - hold
     - 12
     - +1.2 (``desc_addr[7]``)
     - -0.2 (``desc_addr[2]``)
   * - top
     - SS
     - descriptor link
     - setup
     - 12
     - +0.1 (``desc_addr[3]``)
     - -1.5 (``desc_addr[7]``)
   * - top
     - SS
     - drain data
     - hold
     - 2328
     - -0.0 (``tx1_tdata[79]``)
     - -1.4 (``tx7_tdata[70]``)
   * - top
     - SS
     - drain data
     - setup
     - 2328
     - -0.7 (``tx3_tdata[217]``)
     - -1.4 (``tx1_tdata[213]``)
   * - top
     - SS
     - reset and test controls
     - setup
     - 2
     - +0.0 (``rst_n``)
     - +0.0 (``presetn``)
   * - top
     - SS
     - scan in and out
     - hold
     - 72
     - +0.3 (``scan_out[8]``)
     - -1.3 (``scan_out[31]``)
   * - top
     - SS
     - scan in and out
     - setup
     - 72
     - +0.3 (``scan_in[5]``)
     - -1.9 (``scan_out[8]``)
   * - top
     - SS
     - tready
     - hold
     - 8
     - -0.3 (``tx6_tready``)
     - -0.4 (``tx1_tready``)
   * - top
     - SS
     - tready
     - setup
     - 8
     - +0.2 (``tx5_tready``)
     - +0.1 (``tx3_tready``)
   * - top
     - SS
     - write beats
     - hold
     - 2384
     - +8.6 (``wr6_addr[3]``)
     - -0.4 (``wr1_data[43]``)
   * - top
     - SS
     - write beats
     - setup
     - 2384
     - +0.3 (``wr1_data[40]``)
     - -9.8 (``wr6_addr[3]``)
   * - top
     - FF
     - APB
     - hold
     - 63
     - +2.2 (``apb_paddr[2]``)
     - -7.4 (``apb_pwdata[13]``)
   * - top
     - FF
     - credit
     - hold
     - 9
     - +0.0 (``core_ready``)
     - -0.1 (``desc_credit[0]``)
   * - top
     - FF
     - descriptor link
     - hold
     - 12
     - +1.2 (``desc_port[2]``)
     - -0.3 (``desc_addr[2]``)
   * - top
     - FF
     - drain data
     - hold
     - 2328
     - -0.0 (``tx1_tdata[83]``)
     - -0.5 (``tx2_tvalid``)
   * - top
     - FF
     - scan in and out
     - hold
     - 72
     - +0.5 (``scan_in[24]``)
     - -0.6 (``scan_out[31]``)
   * - top
     - FF
     - tready
     - hold
     - 8
     - -0.2 (``tx2_tready``)
     - -0.3 (``tx0_tready``)
   * - top
     - FF
     - write beats
     - hold
     - 2384
     - +5.4 (``wr6_addr[3]``)
     - -0.4 (``wr0_data[231]``)
   * - partition
     - SS
     - credit
     - hold
     - 3
     - +0.0 (``stage_credit``)
     - -0.2 (``core_ready``)
   * - partition
     - SS
     - credit
     - setup
     - 3
     - +0.1 (``core_ready``)
     - -0.4 (``stage_credit``)
   * - partition
     - SS
     - descriptor link
     - hold
     - 10
     - -0.1 (``rd_addr[5]``)
     - -0.2 (``rd_addr[0]``)
   * - partition
     - SS
     - descriptor link
     - setup
     - 10
     - +0.1 (``rd_addr[0]``)
     - -0.0 (``rd_addr[5]``)
   * - partition
     - SS
     - drain data
     - hold
     - 291
     - +0.1 (``tx_tdata[82]``)
     - -0.4 (``tx_tdata[7]``)
   * - partition
     - SS
     - drain data
     - setup
     - 291
     - -0.2 (``tx_tdata[175]``)
     - -0.7 (``tx_tdata[213]``)
   * - partition
     - SS
     - reset and test controls
     - hold
     - 1
     - -0.2 (``rst_n``)
     - -0.2 (``rst_n``)
   * - partition
     - SS
     - reset and test controls
     - setup
     - 1
     - +0.1 (``rst_n``)
     - +0.1 (``rst_n``)
   * - partition
     - SS
     - rotator data
     - hold
     - 524
     - -0.0 (``rot_out_tag[5]``)
     - -0.2 (``rot_in_data[0]``)
   * - partition
     - SS
     - rotator data
     - setup
     - 524
     - +0.0 (``rot_in_data[101]``)
     - -0.4 (``rot_out_tag[3]``)
   * - partition
     - SS
     - scan in and out
     - hold
     - 8
     - -0.1 (``scan_out[1]``)
     - -0.2 (``scan_out[3]``)
   * - partition
     - SS
     - scan in and out
     - setup
     - 8
     - +0.1 (``scan_in[1]``)
     - -0.6 (``scan_out[0]``)
   * - partition
     - SS
     - status and configuration
     - hold
     - 21
     - +0.0 (``ecc_corr[0]``)
     - -0.2 (``port_id[1]``)
   * - partition
     - SS
     - status and configuration
     - setup
     - 21
     - +0.1 (``cfg_thr[9]``)
     - -0.5 (``wr_error``)
   * - partition
     - SS
     - tready
     - hold
     - 1
     - -0.1 (``tx_tready``)
     - -0.1 (``tx_tready``)
   * - partition
     - SS
     - tready
     - setup
     - 1
     - +0.0 (``tx_tready``)
     - +0.0 (``tx_tready``)
   * - partition
     - SS
     - write beats
     - hold
     - 298
     - +9.1 (``wr_addr[3]``)
     - -0.2 (``wr_addr[6]``)
   * - partition
     - SS
     - write beats
     - setup
     - 298
     - +0.1 (``wr_data[40]``)
     - -10.2 (``wr_addr[5]``)
   * - partition
     - FF
     - credit
     - hold
     - 3
     - +0.1 (``bp_ready``)
     - -0.1 (``core_ready``)
   * - partition
     - FF
     - descriptor link
     - hold
     - 10
     - -0.1 (``rd_valid``)
     - -0.1 (``rd_phase``)
   * - partition
     - FF
     - drain data
     - hold
     - 291
     - +0.1 (``tx_tdata[222]``)
     - -0.1 (``tx_tdata[70]``)
   * - partition
     - FF
     - reset and test controls
     - hold
     - 1
     - -0.1 (``rst_n``)
     - -0.1 (``rst_n``)
   * - partition
     - FF
     - rotator data
     - hold
     - 524
     - +0.1 (``rot_out_data[125]``)
     - -0.1 (``rot_in_data[115]``)
   * - partition
     - FF
     - scan in and out
     - hold
     - 8
     - +0.1 (``scan_out[1]``)
     - -0.1 (``scan_in[3]``)
   * - partition
     - FF
     - status and configuration
     - hold
     - 21
     - +0.1 (``bist_fail``)
     - -0.1 (``bist_start``)
   * - partition
     - FF
     - tready
     - hold
     - 1
     - -0.1 (``tx_tready``)
     - -0.1 (``tx_tready``)
   * - partition
     - FF
     - write beats
     - hold
     - 298
     - +7.7 (``wr_addr[3]``)
     - -0.1 (``wr_data[260]``)

Causes of the differences over the bounds
-----------------------------------------

* The resets. The top's view carries its clock tree inside the recovery
  arcs of ``rst_n`` and ``presetn``, while release 1.2's chip constraints
  timed the resets by a path delay that ignores clock latency, as the
  top's own constraints do. The netlist session took the tree out of the
  path and the view could not: +473.6 ps on ``rst_n`` and +217.0 ps on
  ``presetn`` at SS. Fixed in the chip constraints (be4b6cb): the resets
  are inputs released by the outside logic at the contract's latency,
  and both sides then read +456.8 ps on ``rst_n`` (R21).
* Lumped port wires. The partition's view gives each input one pin
  capacitance, its whole net inside included. The write-beat pins stand
  on the north edge over 80 um that the bank macros partly cover, and 94
  of them carry more than 3 fF of wire to their first cell: 22.0 fF on
  ``wr_addr[3]``, whose hold buffer stands 67 um from its pin, and 19.8
  fF on ``wr_data[186]``, whose pin stands over a bank macro and whose
  wire runs 35 um down over the macro and back. The driver outside then
  reads slower on the view than on the real wire, and hold up to 9.1 ps
  better at SS (``wr_addr[3]``: view +116.1 ps, netlist +107.0 ps) and
  7.7 ps at FF. The top's view is written with the partitions' views
  inside, so it carries the same error on the top's write-beat inputs,
  up to 8.6 ps at SS and 5.4 ps at FF (``wr6_addr[3]``). The top's
  ``apb_paddr[2]`` carries 8.8 fF at its own pin and reads 2.1 ps better.
* The model writer's timer. Seven APB inputs of the top read hold 10.4
  to 12.2 ps worse in the view (``apb_pwdata[13]``: view +105.8 ps,
  netlist +118.0 ps at SS). The model writer's session reads the data
  path of ``apb_pwdata[13]`` from its pin to ``u_apb.p_wdata[13]`` at
  114.3 ps and the netlist session at 133.2 ps; the ``AO32x1`` at its end
  reads 22.0 against 48.8 ps. On trial R21b the same difference, 19.8
  against 39.0 ps for the falling arc from ``A2`` at equal transition
  (43.8 ps) and load (0.82 fF), made the partition's ``tx_tready`` read
  hold 12.7 ps worse in its view. It errs on the safe side.
* Not a difference of the views: the context. The top's sign-off counts
  its port budgets from the late, derated clock arrival at a reference
  register, 562.8 ps at SS in R20 (``u_apb.cfg_code[45]``), flat timing
  in the top's constraints from 556.7 ps (``g_bp[1].u_bp`` register
  ``u_write.mem_wdata[422]``), and the chip constraints from the
  contract's nominal 517 ps. The same port reads +57.3 ps in the views
  check and +57.4 ps in flat timing under the chip's constraints (R21),
  +20.8 ps in the top's sign-off and +17.7 ps in flat timing under the
  top's constraints (R20). The sign-off's own extraction also puts the
  capture edge at ``g_bp[0].u_bp/clk`` 8.9 ps later than the flow's
  extraction does in flat timing, which with the 6.1 ps later reference
  edge makes up the 3.1 ps between the top's sign-off and flat timing;
  the partition's view reads ``tx_tready`` within 0.1 ps of its netlist.

Three attempts at the write-beat ports
--------------------------------------

Each attempt rebuilt the partition and the top from the changed stage in
a build folder of its own, from the same commit's other files.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Write-beat ports, view less netlist, hold at SS and FF (ps)
     - Other effects
   * - R21b
     - write-beat pins spread over the two bank channels alone
       (``flow/exb_bankport/floorplan.tcl``), and the partition's ECO
       moves each input's first cell beside its pin
     - all within +0.0 and -0.2; no input pin over 3 fF
     - partition: tree 14.6 ps later at SS (238.3 against 223.6 ps at
       the pin), ECO setup +27.0 against +42.5 ps, ``tx_tready`` hold
       -12.7 ps (model writer's timer); top rebuilt: ``clk`` within the
       contract (512.4 and 512.2 ps), ``pclk`` 175.8 ps at SS against
       244 +- 10
   * - R21c
     - pins as released; the ECO moves each input's first cell to the
       row beside the macro under its pin (``place_port_cells``)
     - +2.5 and +2.9 (``wr_data[104]``, legalized 31 um away across two
       macros); 93 pins over 3 fF, at most 12.2 fF
     - not taken to the top
   * - R21d
     - as R21c, to the nearest stretch of the edge row that no macro
       covers
     - +6.3 and +5.0; 131 pins over 3 fF, 52 ports out
     - not taken to the top
   * - R21e
     - as R21c, a cell legalized more than 5 um from its target tried on
       the macro's other side (``PORT_CELLS = 1``, 12e97d1)
     - +0.9 and +1.5 (``wr_data[180]``); correlation of the partition
       passed at SS and FF
     - partition: tree and ECO timing as released (223.5 ps, +44.3 ps
       setup, +2.5 ps hold); top rebuilt: its synthesis swapped two
       pairs of pins on one cell, so placement and trees changed, and
       flat timing read ``clk`` at 544.3 and 534.1 ps at SS against
       517 +- 10 (10.2 ps apart) and ``pclk`` at 233.4 ps against 244 +-
       10

R21e holds the views to the layout, and its partition keeps its timing,
but any change of the partition's views rebuilds the top, whose trees
then land up to 27 ps off the contract: the top's flow balances its two
levels to each other and not to the contract's latency, so the clock
contract limits the change. Release 1.3 keeps release 1.2's layouts,
with ``PORT_CELLS = 0``; the write-beat ports and the APB ports stay out
of the bounds and are listed in the README and the integration notes,
section Views.

Sign-off and flat timing
------------------------

Both levels' final netlists and DEF files of R21 are byte for byte
R20's (compared with ``cmp``), and so are the partition's views; the
top's synthesis netlist is R20's too. The partition's layout and both
netlists are unchanged, so the top's sign-off and flat timing read
release 1.2's figures: SIGNOFF PASS at both levels (partition 28
checks, top 29), setup at SS +45.1 ps in the partition and +20.8 ps at
the top, hold +3.3 and +3.1 ps in the partition and +23.0 and +7.2 ps at
the top, and ``runs/signoff.csv`` unchanged by ``--record``. The own
checks of R21::

    block power: PASS, exb_bankport's sign-off power 43.32 mW is within the 44.00 mW that signoff/exb_top.toml gives each copy at the top
    flat timing SS: setup WNS 7.7 ps (TNS 0.0), hold WNS 16.0 ps (TNS 0.0)
    flat timing FF: setup WNS 144.2 ps (TNS 0.0), hold WNS 6.4 ps (TNS 0.0)
    clock contract SS: clk mean register arrival top 515.6 ps, partitions 516.6 ps, contract 517 ps within 10, levels 1.0 ps apart (at most 5): PASS
    clock contract TT: clk mean register arrival top 392.4 ps, partitions 391.0 ps, contract 392 ps within 8, levels 1.3 ps apart (at most 5): PASS
    clock contract FF: clk mean register arrival top 322.9 ps, partitions 320.5 ps, contract 321 ps within 6, levels 2.4 ps apart (at most 5): PASS
    scan: PASS, 36 chains of 179 to 1794 flops, every one of the 60965 scan flops shifted
    views-check: func SS worst setup +57.3 ps, worst hold +39.5 ps
    views-check: func FF worst setup +167.0 ps, worst hold +14.9 ps
    views-check: shift SS worst setup +4813.0 ps, worst hold +39.5 ps
    selftest views-check-late-contract: failed as it must (views-check: FAIL hold slack -185.1 ps at FF)
    views correlation: FAIL, 7745 ports outside +2/-10 ps in 8 sessions

The 7,745 are counted once for each session: 16 write-beat ports of the
partition (29 misses at SS and FF), 139 ports of the top in each of
``func``, ``mbist`` and ``shift`` (128 write beats, 11 APB), and in
``shift`` 2,328 ports timed in the view only, at SS for setup and hold
and at FF for hold, which the netlist session's handling of the clock
gates caused (below). The views check's ``shift`` setup moved from release
1.2's +992.4 ps on ``rst_n`` to +4,813.0 ps on an APB input, since the
resets are now timed as inputs.

In ``shift`` the netlist sessions of R21 found no path at all to the
top's 2,304 drain-data outputs, not even an unconstrained one, nor from
``scan_in[0]`` to ``scan_in[23]``, which the shift view times. The
cause is the netlist session's timer: the chip constraints hold
``scan_en`` at 1 in ``shift``, which holds the test enable of every
clock gate at 1, and this timer passes no clock edge through a clock
gate whose enable is held at 1, so every register behind a clock gate
went untimed (the drain buffers, and the first flops of those chains,
such as ``g_bp[0].u_bp/u_ecc.rot_out_data[1]``). The netlist session
now holds the scan enable at the 60,965 scan flops alone and leaves the
clock gates' free (e4a4cd1). Run again on R21's build in ``shift``
at SS, the drain data then read within +0.0 and -1.4 ps of the view and
the scan ports within +0.3 and -1.9 ps, and only the write beats and
APB ports stay out, as in ``func``. The release run R22 runs with it.

Record run R21 and release run R22
----------------------------------

R21 and R22 rebuilt R19's layouts byte for byte, so the layout pictures
in ``runs/`` (``exb_top_routed.png``, ``exb_top_placed.png``,
``exb_bankport_routed.png``, ``exb_bankport_placed.png``, drawn on R19)
show release 1.3's layouts. The trial layouts R21b to R21e were not
drawn.

R21, ``make signoff`` at commit 9a2a911 in the checkout, from the build
of R20's layout (the changed flow files rebuilt both levels from their
floorplans), ran from 21:41 to 23:34 and ended with an error from the
views' correlation alone, as above.

R22, the release run of release 1.3: ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of commit 2e73a87 beside the
checkout, with ``build`` linked to an empty folder, from 23:42 to 01:45::

    SIGNOFF PASS exb_bankport: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS exb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    clock contract FF: clk mean register arrival top 322.9 ps, partitions 320.5 ps, contract 321 ps within 6, levels 2.4 ps apart (at most 5): PASS
    selftest views-check-late-contract: failed as it must (views-check: FAIL hold slack -185.1 ps at FF)
    views correlation: FAIL, 764 ports outside +2/-10 ps in 8 sessions
    selftest views-correlation-nominal-view: failed as it must (views correlation: FAIL exb_bankport func SS hold rot_in_data[16]: view +59.0 ps, netlist +44.6 ps, difference +14.5 ps)

The record check passed 17 of 17 items at the partition and 18 of 18 at
the top, so every figure equals R21's; both levels' final netlists and
DEF files are byte for byte R21's. Every own check passed but the
views' correlation. Its 764 misses are R21's 761 without the shift
fault (29 of the partition, 244 of the top in each mode) and three on
``scan_en`` in ``shift``, which the session of e4a4cd1 counted as timed
in the netlist only, since it takes the case analysis off that port;
6526cbb keeps the port held, and the two ``shift`` sessions run
again with it on R22's build then miss only the write-beat and APB
ports (244 misses, as in ``func``).
