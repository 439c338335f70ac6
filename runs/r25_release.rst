R25: scan chains ended by structure, the clock trunk aimed at the contract, port cells at both levels, and release 1.5
======================================================================================================================

Release 1.4 (R24) left three faults: the four-state check of the netlists
failed on ``scan_out[32]``; the views' correlation failed on 1,176 port
checks, more than release 1.3's 764; and the documents still gave the
figures of earlier layouts. Both levels were laid out again by the flow
from the same RTL, with the changes below; the partition's port cells
are its ECO on the layout of release 1.4, and the top takes the
partition's final views in its own ECO stage.

Runs named here:

* R25a: the checkout's build with the structural stitcher and the
  trunk's aim (commits 319cbc5, 61f50b4), partition as in release 1.4.
* R25b: the partition with ``PORT_CELLS = 1`` and the top laid out from
  synthesis on its views.
* R25c: R25b's top from its stitch stage, with the tree builder given
  ``-root_buf BUFx24_ASAP7_75t_L -tree_buf BUFx16f_ASAP7_75t_L``, at 7
  threads, in a folder of its own.
* R25d: R25b's top from its clock tree stage, with every inner net of
  the ``clk`` tree given a rule of double width and spacing on M4 to M7
  before global routing, in a folder of its own.
* R25e: the top laid out on views written from the partition's
  ``9_route`` checkpoint, before its ECO, in a folder of its own.
* R25f: the checkout's build of commit e45274e: the partition with its
  port cells, the top laid out on the views of the partition without
  them, its ECO on the final views, with its own port cells.
* R25g: R25f with the top's moved port cells under ``BUFx6f`` sized up
  to it where their output reaches more than 20 um; dropped.
* R25h: the checkout's build with the two ``AO32x1`` cells at the ends
  of those APB paths swapped for ``AO32x2``, after R25; dropped.
* R25i: the top's functional SS view written by OpenROAD's own model
  writer from R25's final DEF and extracted wires, judged by the views'
  correlation at func SS alone; dropped.
* R25: ``make signoff`` with ``--record`` in a fresh clone of commit
  e45274e, from an empty build folder: the run whose figures this
  release gives.

Scan chains that end on a register reset clears
-----------------------------------------------

The stitcher ends each chain on the register nearest its end whose data
input takes a synchronized reset, so that every ``scan_out`` is known
after reset. It found the reset nets from instances named ``rst_q*``.
Release 1.4 drives the core reset from the hold stages of
``u_core_reset`` (``g_hold.rst_hold[3]``), so the top found 196 reset
nets instead of the core reset's whole tree, and chain 32 ended on a
register that no reset clears; the four-state
check read ``scan_out[32]`` unknown in 3,020 of 208,916 samples.

The search now starts at the reset ports ``rst_n`` and ``presetn`` and
follows buffers, inverters, up to two gates, and every register that
copies a reset through its data input or takes it at an asynchronous
set or clear pin (319cbc5). The top finds 964 reset nets, chain 32 ends
on ``bp_core_ready[4]``, and the partition finds 123 with the same chain
ends as before (in R25a its stitched DEF was byte for byte that of
release 1.4's commit built in the checkout). The two other name matches of the stitcher went the same way: a
synchronizer's first stage is a register whose data input takes, through
up to four gates, a register or partition on another clock port, and a
partition's four chains follow from the top scan input that the netlist
joins to its ``scan_in[0]``. The four-state check passes on the RTL and
on the netlists (R25f and R25).

The clock contract
------------------

The earlier mend of the stitcher (1eee738) changed the top's placement
slightly, and its tree came out late: 523.2 ps (top) and 527.1 ps
(partitions) at SS, 331.3 and 329.6 ps at FF, against 517 +- 10 and
321 +- 6, in the ECO's figures on the routed layout (R25a, as R23c). The
ECO could only delay the top's registers, and took the best of its
branch buffers even where that left the levels 11 ps apart against 4
with none.

* The balance now takes its buffers out again where every size does
  worse than none, and ``pclk``'s root chain may end with no stage
  (61f50b4, 9ba3204).
* The four buffers of ``clk``'s trunk, between the port on the west edge
  and the first branch in the die's middle, carry every register of both
  levels; each in turn takes the size that leaves both levels' means
  closest to the contract at SS and FF in units of the tolerance
  (61f50b4). In R25a two of them changed, and the means came to 515.0
  and 518.9 ps at SS and 322.6 and 320.9 ps at FF.

Sized one at a time on R25b's tree, the trunk moves the means by up to
about 12 ps at SS earlier or later; with every inner buffer of the tree
at ``BUFx12f`` the partitions' mean there still stood at 533.7 ps.

The views' correlation
----------------------

A Liberty view lumps the wire between an input pin and its first cell
into the pin's capacitance. Release 1.4's partition had 154 input ports
whose first cells lay more than 5 um from their pins, and its view read
hold up to 12.6 ps better than its netlist on the write beats; the
top's view carried that through the partitions' views (+13.6 ps), and
its own APB inputs, whose first cells lay up to 79 um inside the west
edge, read +2.3 ps.

Trials:

* R25b: with ``PORT_CELLS = 1`` every write-beat port of both levels
  came within +1.3 and -1.3 ps, and the partition within the bounds. The
  top laid out from synthesis on the changed views took another clock
  tree: as routed 543.7 ps (top) and 552.3 ps (partitions) at SS, 334.8
  and 343.1 ps at FF; the trunk's aim reached 548.6 and 540.8 ps, 336.9
  and 335.1 ps, outside the contract. The top's APB hold read +2.3 to
  +3.1 ps (``apb_paddr[2:4]``, ``apb_pwdata[9]``), 27 port checks out.
* R25c: the tree builder with the largest buffers at root and tree gave
  530.0 and 537.3 ps at SS, 339.7 and 337.8 ps at FF as routed; the trunk
  reached 529.0 and 538.0, 335.5 and 335.2 ps.
* R25d: double width and spacing on the tree's 134 inner nets, which
  already ran on M6, made it later: 548.8 and 555.2 ps at SS, 337.7 and
  344.9 ps at FF.
* R25e: the top laid out on the partition's views from before its ECO
  came out at 539.7 and 551.8 ps at SS as routed, and the trunk changed
  nothing.

So the top is laid out up to detailed routing on the views of the
partition's layout without the port cells (``build/exb_bankport_base/``,
the same flow with ``PORT_CELLS = 0``, whose layout equals release
1.4's), and its ECO stage and everything after it read the final views
(e45274e). Its placement and tree are then R25a's, and the ECO aims the
trunk as in R25a. The top's ECO also moves its own 80 first cells that
lie more than 5 um from their pins beside them, the APB and descriptor
inputs on the west edge among them; ``place_port_cells`` gained the
west and east edges for this, where it had put such cells in a row of
the north or south edge.

In R25f every interface of both levels lies within +1.2 ps on the
optimistic side. Two APB inputs stay outside on the other side:
``apb_pwdata[14]`` and ``apb_pwdata[2]`` read hold 12.9 and 11.8 ps lower
in the top's view than in the netlist at SS, six port checks over the
three modes. Both paths end in an ``AO32x1`` through its ``A2`` input
with a slow edge (73 and 51 ps), the arc that the model writer's timer
reads faster than the netlist session's (record of release 1.3); release
1.3 listed such ports from -10.4 to -12.2 ps. R25g sized the moved
weak buffers up to ``BUFx6f`` (16 cells), which left both differences
as they were (-12.9 and -11.8 ps), so it was dropped. R25h swapped the
two ``AO32x1`` cells for ``AO32x2``, which made the differences larger
(-17.1 and -13.8 ps), so the model writer's error is not that one
size's; it was dropped too. R25i had OpenROAD's own model writer write
the top's view instead, since the netlist session's timer is OpenSTA;
that view put 9,754 port checks outside the bounds at func SS (scan
inputs up to +31.6 ps), so the views stay with the router's writer.

Before and after
----------------

Before: release 1.4 (R24); after: R25. The layout pictures in
``runs/`` are drawn from R25's build. R25f, the checkout's build of the
same flow, gave the same clock figures in the ECO and the same
correlation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (R24)
     - Release 1.5 (R25)
   * - Partition setup at SS
     - +82.4 ps
     - +83.1 ps (``rot_in_tag[0]`` to ``u_stage``'s input clock gate)
   * - Partition hold at SS, FF
     - +5.3, +5.4 ps
     - +5.9, +5.6 ps (``rot_in_tag[4]``)
   * - Top setup at SS
     - +30.4 ps
     - +18.2 ps (``desc_addr[1]``)
   * - Top hold at SS, FF
     - +25.9, +7.9 ps
     - +17.8 ps (a scan link of the rotator), +5.7 ps (``desc_port[2]``)
   * - Flat setup at SS; hold at SS, FF
     - +12.2; +23.0, +6.2 ps
     - +1.7; +21.2, +6.1 ps
   * - Clock contract, ``clk`` at SS (top, partitions), TT, FF
     - 520.2, 519.4; 321.7, 321.0 ps at FF
     - 515.1, 518.5; 392.3, 392.3; 322.6, 320.7 ps
   * - Clock contract, ``pclk`` at SS, TT, FF
     - 248.4, 187.8, 153.3 ps
     - 247.4, 187.1, 152.7 ps
   * - Clock skew across the hierarchy, SS, FF
     - 40.4, 21.4 ps
     - 30.9, 17.7 ps
   * - Four-state reset of the netlists
     - ``scan_out[32]`` unknown in 3,020 of 208,916 samples
     - none unknown
   * - Views' correlation, port checks outside +2/-10 ps
     - 1,176
     - 6 (``apb_pwdata[14]`` -12.9 ps, ``apb_pwdata[2]`` -11.8 ps, hold at SS, each in three modes)
   * - Views' correlation, most optimistic port
     - +13.6 ps (top, ``wr1_addr[5]``)
     - +1.2 ps (partition, ``wr_data[93]`` at FF)
   * - Views check, worst setup at SS; hold at SS, FF
     - +64.7; +42.3, +18.6 ps
     - +55.3 (``desc_addr[5]``); +35.0, +14.2 ps (``desc_credit[7]``)
   * - Partition power (virus run)
     - 43.40 mW
     - 43.41 mW (macros 25.53 mW)
   * - Top's sign-off power, partitions at 44 mW each
     - 401.05 mW
     - 402.34 mW
   * - IR, partition; top
     - 0.302%, 0.346%; 0.898%, 0.959%
     - 0.298%, 0.330%; 0.899%, 0.959%
   * - Placed cells, partition; top; unit (``make report-delay-cells``)
     - 23,845; 33,375; 224,135
     - 23,853; 33,357; 224,181
   * - Delay cells, partition; top
     - 2,235; 168
     - 2,235 (896 on SRAM pins, 1,127 on register data); 172
   * - Global-route overflow, partition; top
     - 560; 85 gcells
     - 560; 87 gcells, cleared in detailed routing
   * - SLVT share of the unit
     - 1.79% (top 10.15%)
     - 1.48% (top 7.96%)

Flat setup at SS fell to +1.7 ps (``make check-flat-timing``), on a
path of the rotator inside the top (``u_rotator.g_lane[4].select[2]`` to
``lane[213]``, 762 ps of data path), where the top's own sign-off reads
no path below +18.2 ps. In R24 the two worst figures lay about as far
apart (+12.2 and +30.4 ps); the cause is not traced.

Run R25
-------

``make signoff`` with ``--record`` in a fresh clone of commit e45274e
beside the checkout, with ``build`` linked to an empty folder, 22:54 to
23:54. It wrote ``runs/signoff.csv``. Excerpts::

    SIGNOFF PASS exb_bankport: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS exb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat timing SS: setup WNS 1.7 ps (TNS 0.0), hold WNS 21.2 ps (TNS 0.0)
    flat timing FF: setup WNS 138.1 ps (TNS 0.0), hold WNS 6.1 ps (TNS 0.0)
    clock contract SS: clk mean register arrival top 515.1 ps, partitions 518.5 ps, contract 517 ps within 10, levels 3.4 ps apart (at most 5): PASS
    clock contract TT: clk mean register arrival top 392.3 ps, partitions 392.3 ps, contract 392 ps within 8, levels 0.1 ps apart (at most 5): PASS
    clock contract FF: clk mean register arrival top 322.6 ps, partitions 320.7 ps, contract 321 ps within 6, levels 1.9 ps apart (at most 5): PASS
    clock contract SS: pclk mean register arrival top 247.4 ps, contract 244 ps within 10, the top's registers alone: PASS
    scan: PASS, 36 chains of 179 to 1794 flops, every one of the 60965 scan flops shifted
    fourstate: PASS, 208916 samples over 3020 core cycles from the release of the resets, none unknown; core_ready rose 75 cycles after rst_n
    views-check: func SS worst setup +55.3 ps, worst hold +35.0 ps
    views-check: func FF worst setup +162.4 ps, worst hold +14.2 ps
    views correlation: FAIL exb_top func SS hold apb_pwdata[14]: view +113.6 ps, netlist +126.5 ps, difference -12.9 ps
    views correlation: FAIL exb_top func SS hold apb_pwdata[2]: view +67.2 ps, netlist +79.1 ps, difference -11.8 ps
    views correlation: FAIL, 6 ports outside +2/-10 ps in 8 sessions

Every own check passed but the views' correlation, so ``make signoff``
ended with an error. The record check was not judged (``--record``), and
no run with ``--release`` has been made. ``make report-delay-cells``,
``make report-port-paths``, ``make report-integration`` and ``make
report-busy-paths`` ran afterwards in the clone on R25's build; every
path from the ``bist_busy`` registers is timed and met in every mode at
SS and FF (partition 6 endpoints, setup +135.1 ps, hold +43.6 and
+17.2 ps; top 1, +186.6, +154.3 and +69.2 ps; flat 41, +188.8, +43.6
and +17.2 ps). The layout pictures were drawn from R25's final and
placed DEF files.
