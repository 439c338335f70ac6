R26: ECC counts across a BIST start, views timed as their netlists, the clock's branches aimed at the contract, and release 1.6
===============================================================================================================================

Release 1.5 (R25) left two faults: a BIST lost the ECC counts of the
slices that bank 7 had read in the last cycles before ``core_ready``
fell, and the top's view of ``apb_pwdata[14]`` read hold 12.9 ps below
its netlist, 0.7 ps past the figure that release 1.3 listed. The RTL
change needed a new layout of both levels, which the flow made from the
RTL; three changes of the clock trees and one of the top's ECO were
needed for it to meet the clock contract and the views' correlation.

Runs named here:

* R26a: views written with the router's joint inputs off from R25's
  final layouts (the top's functional SS view and the partition's SS
  view), judged by the views' correlation at func SS against R25's
  netlist sessions.
* R26b: the checkout's build of commit 2b67b47 (the RTL change and the
  views' timer settings), from an empty folder.
* R26c: R26b with at most 20 sinks in a leaf cluster in the partition.
* R26d: R26c with the same cap in the top.
* R26e: R26d's routed top with the ECO's first aim of the branches that
  carry only partitions, at the contract alone and then at the contract
  and at the top's registers.
* R26f: the checkout's build of commit 90bd5a5: the aim also sizes the
  first buffer of each branch that carries only the top's registers.
* R26g: R26f's routed top with a buffer between each hold buffer and the
  partition input that it drives (commit b586faf), in a folder of its
  own, with its views and the views' correlation.
* R26: ``make signoff`` with ``--record`` in a fresh clone of commit
  a71da81, from an empty build folder: the run whose figures this
  release gives.

ECC counts across a BIST start
------------------------------

In ``exb_bankport`` the check stage ``u_ecc`` (``bank_ecc``) was reset by
``clear_n``, the AND of the core reset and the registered
``core_ready``. A BIST's fall of ``core_ready`` therefore cleared its
valid stages (``read_done``, ``valid_e1``, ``valid_e2``) and its
``ecc_corr`` and ``ecc_uncorr`` outputs for slices that the macros had
already read, so their counts never reached ``apb_regs``. Nothing else
that carries a count or an ``ERROR`` event is cleared by
``core_ready``: the write side's ``wr_error`` register, the top's copies
of the partitions' status and the counters take the core reset alone,
and ``desc_overflow`` comes from the top's own core reset.

The testbench's ``bist`` run now ends with six rounds (2612585). In each,
every port's cell holds one packet of 504 bytes with one single-bit and
one double-bit error in bank 7's slice and none elsewhere; ``ECC_CORR[7]``
and ``ECC_UNCORR[7]`` are cleared, every port's descriptor queue is kept
full with descriptors of its cell, so that bank 7 reads such a slice in
every read slot, and after 400 to 415 cycles a BIST starts. After
``core_ready`` rises, each counter must hold at least one count for each
credit seen before the fall, and at most one for each descriptor taken;
``ERROR`` must read 0; and at least one round must end with a credit in
the last cycle before the fall. On the RTL of release 1.5, in Verilator
through the sign-off's bench::

    fail run/test=bist: BENCH FAIL at 13913.217 ns, cycle 15668: BIST count round 0: ECC_CORR[7] reads 197 after 198 credits and 230 descriptors

Rounds 0, 2 and 5 had their last credit in the cycle before the fall and
lost one count each. With ``u_ecc`` reset by the core reset alone
(33f594d) every round passes, the counters reading one or two counts
above the credits: those are slices that bank 7 read after the last
credit, whose credits the fall of ``core_ready`` cancels and whose words
the counters take, as *Galana-EXB interface*, section Errors, asks.
Both levels' bench, coverage and mutants passed in the checkout. The
guard that some round ends with a credit in the last cycle before the
fall was seen to fail on a copy of the bench outside the tree with one
round of 406 cycles, whose last credit came two cycles before the fall
(the simulator)::

    BENCH FAIL at 14403.217 ns, cycle 16219: no round had a credit in the last cycle before core_ready fell

The views' correlation
----------------------

The router's own timer, on R25's routed top with its extracted wires,
read the ``AO32x1`` at the end of ``apb_pwdata[14]``'s path at 22.8 ps
from ``A2`` where OpenSTA read 35.9 ps; every other stage of the path
agreed within 0.2 ps. The cell's ``A2`` and ``A3`` share one net, and
the router times inputs that carry one signal as switching together
(on by default; the setting is named in ``tools/``), which speeds a slow edge through
such a gate; OpenSTA, the netlist sessions' timer and the sign-off's,
times each input alone. Synthesis gives such gates often: 2,537
``AO32x1`` with ``A2`` and ``A3`` on one net in R25's top and 1,415 in
its partition. The views are now written with that setting off
(``tools/view_timing.tcl``, d5c9457, 2b67b47). In R26a the top's APB
hold came within +0.2 and -0.4 ps at func SS (R25: -12.9 ps), its APB
setup within -0.8 ps (R25: -6.5 ps), and the partition's ``tx_tready``
hold within -0.0 ps (R25: -5.1 ps).

On R26f's layout six port checks failed on the other side:
``wr3_data[68]`` and ``wr7_data[68]`` read hold 2.7 ps better in the
top's view than in the netlists at SS, in each mode. Timed in OpenSTA
with the top's netlist and the partitions' views, the path read the
view's figure (+128.5 ps), so the difference lay in the partition's
view: its pin ``wr_data[68]`` has one capacitance of 1.333 fF (range
1.202 to 1.333 fF), the wire and the first cell's largest pin
capacitance lumped, where the netlist session's net took 1.20 fF with
the top's wire; the top drove the pin from a hold buffer
(``HB2xp67``), whose weak output turned the difference into an edge
1.8 ps later and 3.5 ps slower at the pin. The other partitions' ``wr_data[68]``, driven by
buffers, read +1.1 ps. The top's ECO now puts a ``BUFx2`` between every
hold buffer and the partition input that it drives (b586faf): in R26g
223 inputs took one, the repairs closed again, and the correlation
passed every port of both levels within +1.1 and -1.6 ps.

The clock contract
------------------

R26b's trees came out late at both levels. The partition's tree builder
filled its leaf clusters up to 34 sinks (402 leaf buffers, depth 6 to 7,
against 444 and 8 to 9 in R25) and its mean register latency behind the
clock pin rose from 232.5 to 248.2 ps at SS; the top's tree took 145
leaf buffers of up to 31 sinks (205 in R25). As routed, the top's
registers lay at 562.9 ps and the partitions at 573.7 ps at SS, and the
ECO's balance and trunk left them at 580.9 and 576.3 ps, against the
contract's 517 +- 10 ps.

* R26c: at most 20 sinks in a leaf cluster in the partition, the fanout
  that most of R25's leaves had; its latency came to 229.7 ps. The top,
  still with its own clusters, lay at 539.3 and 545.4 ps as routed and
  533.6 and 539.4 ps after the trunk.
* R26d: the same cap in the top (252 leaf buffers): 517.5 and 532.6 ps
  as routed, 15 ps apart. The tree builder delays the partitions' pins
  with small buffers (``BUFx3``, ``BUFx4``) in the branches that carry
  only partitions, and had left them late; the balance could only delay
  the top's registers to the partitions (532.5 and 532.4 ps), and the
  trunk changed little.
* R26e: the ECO sizes those buffers first, each in turn of twelve sizes
  on the extracted wires, to leave the partitions' mean closest to the
  contract: 6 buffers changed, 518.4 and 523.7 ps at SS, 317.6 and
  322.3 ps at FF, but 5.3 ps apart at SS against the contract's 5; with
  the levels' distance in the aim too, the same sizes.
* R26f: the aim also sizes the first buffer of each branch beside the
  partitions that carries only the top's registers, and leaves both
  means closest to the contract and to each other (90bd5a5): 8 of 9
  buffers changed, 519.7 and 523.7 ps at SS and 318.0 and 322.3 ps at
  FF in the ECO's figures. Flat timing read clk 520.1 and 523.9 ps at
  SS, 391.3 and 395.2 ps at TT and 318.2 and 322.4 ps at FF, at most
  4.3 ps apart, and ``pclk`` 252.4, 189.6 and 154.4 ps: the contract met.
  On R26f's build the partition's sign-off failed only its record check
  and the top's only the record and levels checks (the partition's
  report), which a run without ``--record`` judges against R25's
  figures; the top's setup read +6.0 ps at SS (``desc_addr[5]``).

Before and after
----------------

Before: release 1.5 (R25); after: R26. The layout pictures in
``runs/`` are drawn from R26's build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (R25)
     - Release 1.6 (R26)
   * - ``bist`` run's count rounds on the RTL
     - (no such rounds; on release 1.5's RTL they lose one count in rounds 0, 2 and 5)
     - pass: each counter one or two counts above the credits
   * - Partition setup at SS
     - +83.1 ps
     - +65.0 ps (``tx_tready`` to ``u_drain.last_count[2]``)
   * - Partition hold at SS, FF
     - +5.9, +5.6 ps
     - +7.4 ps (``rot_in_tag[1]``), +3.3 ps (``wr_data[154]``)
   * - Top setup at SS
     - +18.2 ps
     - +6.0 ps (``desc_addr[5]``)
   * - Top hold at SS, FF
     - +17.8, +5.7 ps
     - +31.0, +7.4 ps (a scan link of the rotator)
   * - Flat setup at SS; hold at SS, FF
     - +1.7; +21.2, +6.1 ps
     - +5.5; +20.1, +5.7 ps
   * - Clock contract, ``clk`` at SS (top, partitions), TT, FF
     - 515.1, 518.5; 392.3, 392.3; 322.6, 320.7 ps
     - 520.1, 523.9; 391.3, 395.2; 318.2, 322.4 ps
   * - Clock contract, ``pclk`` at SS, TT, FF
     - 247.4, 187.1, 152.7 ps
     - 252.4, 189.6, 154.4 ps
   * - Clock arrival spread over all registers, SS, FF
     - 30.9, 17.7 ps
     - 44.7, 35.4 ps
   * - Partition's mean register latency behind its clock pin at SS
     - 232.5 ps
     - 229.7 ps
   * - Four-state reset of the netlists
     - none unknown
     - none unknown
   * - Views' correlation, port checks outside +2/-10 ps
     - 6 (``apb_pwdata[14]`` -12.9 ps, ``apb_pwdata[2]`` -11.8 ps)
     - 0; every port within +1.1 (``wr2_data[68]`` hold at SS) and -1.6 ps (``scan_out[21]`` setup at SS)
   * - Views check, worst setup at SS; hold at SS, FF
     - +55.3; +35.0, +14.2 ps
     - +49.4 (``tx3_tready``); +43.4, +7.2 ps (``desc_credit[0]``)
   * - Partition power (virus run)
     - 43.41 mW (macros 25.53 mW)
     - 43.36 mW (macros 25.53 mW)
   * - Top's sign-off power, partitions at 44 mW each
     - 402.34 mW
     - 402.74 mW
   * - IR, partition; top
     - 0.298%, 0.330%; 0.899%, 0.959%
     - 0.319%, 0.309%; 0.898%, 0.959%
   * - Placed cells, partition; top; unit (``make report-delay-cells``)
     - 23,853; 33,357; 224,181
     - 23,866; 34,279; 225,207
   * - Delay cells, partition; top
     - 2,235; 172
     - 2,146 (940 on SRAM pins, 941 on register data); 305 (235 on partition pins)
   * - Global-route overflow, partition; top
     - 560; 87 gcells
     - 625; 1,310 gcells, cleared in detailed routing
   * - SLVT share of the unit
     - 1.48% (top 7.96%)
     - 1.88% (top 10.71%)

The top's setup margin fell from +18.2 to +6.0 ps on the descriptor
link's inputs, and the partition's hold at FF from +5.6 to +3.3 ps on a
write input; both pass. The top took 223 more buffers at partition
inputs and 133 more delay cells than in R25, most of them at the write
inputs of partitions 3 and 7, the farthest from the west edge.

Run R26
-------

``make signoff`` with ``--record`` in a fresh clone of commit a71da81
beside the checkout, with ``build`` linked to an empty folder, 05:47 to
06:56. It wrote ``runs/signoff.csv``. Excerpts::

    SIGNOFF PASS exb_bankport: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS exb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    block power: PASS, exb_bankport's sign-off power 43.36 mW is within the 44.00 mW that signoff/exb_top.toml gives each copy at the top
    ir exb_bankport: PASS, worst drop 0.319% of the supply against 0.5%
    ir exb_top: PASS, worst drop 0.959% of the supply against 1.9%
    vt unit: 4239 of 225127 standard cells SLVT, 1.88% (exb_top and 8 x exb_bankport)
    flat timing SS: setup WNS 5.5 ps (TNS 0.0), hold WNS 20.1 ps (TNS 0.0)
    flat timing FF: setup WNS 136.0 ps (TNS 0.0), hold WNS 5.7 ps (TNS 0.0)
    clock contract SS: clk mean register arrival top 520.1 ps, partitions 523.9 ps, contract 517 ps within 10, levels 3.7 ps apart (at most 5): PASS
    clock contract TT: clk mean register arrival top 391.3 ps, partitions 395.2 ps, contract 392 ps within 8, levels 3.9 ps apart (at most 5): PASS
    clock contract FF: clk mean register arrival top 318.2 ps, partitions 322.4 ps, contract 321 ps within 6, levels 4.3 ps apart (at most 5): PASS
    clock contract SS: pclk mean register arrival top 252.4 ps, contract 244 ps within 10, the top's registers alone: PASS
    scan: PASS, 36 chains of 179 to 1794 flops, every one of the 60965 scan flops shifted
    fourstate: PASS, 208916 samples over 3020 core cycles from the release of the resets, none unknown; core_ready rose 75 cycles after rst_n
    views-check: func SS worst setup +49.4 ps, worst hold +43.4 ps
    views-check: func FF worst setup +159.3 ps, worst hold +7.2 ps
    views correlation: PASS, every port within +2/-10 ps in 8 sessions

The ``bist`` run in the sign-off's bench (Verilator), R26::

    [13913.217 ns, cycle 15668] BIST count round 0: 198 credits, the last 1 cycles before core_ready fell; 230 descriptors taken; ECC_CORR[7] 199, ECC_UNCORR[7] 199
    [27733.217 ns, cycle 31231] 3 of 6 rounds had a credit in the last cycle before core_ready fell
    BENCH PASS

Every own check passed and ``make signoff`` ended without error. The
record check was not judged (``--record``), and no run with
``--release`` has been made. ``make report-delay-cells``, ``make
report-port-paths``, ``make report-integration`` and ``make
report-busy-paths`` ran afterwards in the clone on R26's build; every
path from the ``bist_busy`` registers is timed and met in every mode at
SS and FF (partition 6 endpoints, setup +147.7 ps, hold +44.9 and
+18.0 ps; top 1, +162.3, +157.0 and +77.4 ps; flat 41, +165.7, +44.9
and +18.0 ps).
The layout pictures were drawn from R26's final and placed DEF files
and scaled down for the repository.
