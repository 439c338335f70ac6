Galana-EXB integration notes
============================

Galana-EXB is delivered as one hard block, ``exb_top``, which contains
eight copies of the hardened partition ``exb_bankport`` (instances
``g_bp[0].u_bp`` to ``g_bp[7].u_bp``) around the slot scheduler, the
spine rotator and the APB3 registers. Its ports and registers are
defined in *Galana-EXB interface*, and its structure in *Galana-EXB
specification*. The chip needs only the top's views. The partition's
views serve flat timing and checks of the whole block.

Every figure below that depends on the layout was measured on the
layouts of run R26, ``make signoff`` of release 1.6 in a fresh clone of
its commit, or read from that run's build with the reports named beside
it; a figure from another run names it, and describes a method rather
than the delivered layout. ``make
report-integration`` prints the figures that depend on the layout
(outline, pins, clock pins and supply pins) from each level's final
database, so that they can be read again on a later layout.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 707.94 x 353.97 um, a 2:1 rectangle
   * - origin
     - (0, 0) at the south-west corner
   * - area
     - 250,589.5 um²
   * - signal routing
     - M2 to M7
   * - power grid
     - M1, M2 and M5 to M9, with M8 and M9 carrying power only
   * - supply pins
     - M9, under the bump array (see `Power`_)

The block uses every layer from M1 to M9, with its M8 and M9 power mesh
over the whole die, so the chip routes no signal across it below the
pads. The partitions of banks 0 to 3 stand in the north row from west to
east, and those of banks 4 to 7 in the south row, each below the
partition of bank b - 4. The rows leave a spine of 95.85 um across the middle of the die, and an
8.1 um strip of cell rows along the north and south die edges.

Pins
----

The write and stream ports of partition b stand on the north die edge
for b = 0 to 3 and on the south die edge for b = 4 to 7, straight across
the strip from the partition pins that they feed. A south port stands at
the same x as the port of the same name of the partition north of it.
All other ports lie on the west edge, within the spine, alternately on
M4 and M6. Spans give the first and last pin centre along the edge. The
clock pins are given under `Clocks`_.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layer
     - Span (um)
   * - ingress write, banks 0 and 4
     - ``wr0_*``, ``wr4_*``
     - 298 each
     - north, south
     - M5
     - x 38.268 to 117.420
   * - egress stream, ports 0 and 4
     - ``tx0_*``, ``tx4_*``
     - 292 each
     - north, south
     - M5
     - x 151.548 to 181.116
   * - ingress write, banks 1 and 5
     - ``wr1_*``, ``wr5_*``
     - 298 each
     - north, south
     - M5
     - x 206.556 to 285.708
   * - egress stream, ports 1 and 5
     - ``tx1_*``, ``tx5_*``
     - 292 each
     - north, south
     - M5
     - x 319.836 to 349.404
   * - ingress write, banks 2 and 6
     - ``wr2_*``, ``wr6_*``
     - 298 each
     - north, south
     - M5
     - x 374.844 to 453.996
   * - egress stream, ports 2 and 6
     - ``tx2_*``, ``tx6_*``
     - 292 each
     - north, south
     - M5
     - x 488.124 to 517.692
   * - ingress write, banks 3 and 7
     - ``wr3_*``, ``wr7_*``
     - 298 each
     - north, south
     - M5
     - x 543.084 to 622.236
   * - egress stream, ports 3 and 7
     - ``tx3_*``, ``tx7_*``
     - 292 each
     - north, south
     - M5
     - x 656.364 to 685.932
   * - APB3
     - ``apb_*``
     - 81
     - west
     - M4, M6
     - y 133.308 to 172.572
   * - core status
     - ``core_ready``
     - 1
     - west
     - M6
     - y 173.072
   * - descriptor link
     - ``desc_valid``, ``desc_port``, ``desc_addr``, ``desc_credit``
     - 20
     - west
     - M4, M6
     - y 173.532 to 183.888
   * - resets
     - ``presetn``, ``rst_n``
     - 2
     - west
     - M6, M4
     - y 184.848, 185.340
   * - test controls
     - ``scan_en``, ``scan_mode``
     - 2
     - west
     - M6, M4
     - y 185.808, 204.012
   * - scan inputs
     - ``scan_in[35:0]``
     - 36
     - west
     - M4, M6
     - y 186.348 to 203.536
   * - scan outputs
     - ``scan_out[35:0]``
     - 36
     - west
     - M4, M6
     - y 204.496 to 221.676

The pin shapes are 0.024 x 0.084 um on M5 (4,720 pins), 0.084 x 0.024 um
on M4 (91 pins) and 0.070 x 0.032 um on M6 (89 pins), each touching the
die edge. Each port is buffered just inside the die, apart from the 18
APB inputs that the registers never read (``apb_paddr[1:0]`` and
``apb_pwdata[31:16]``), which have no load. The buffers of the write and
stream ports stand in the edge strips, and behind them lie the pin
registers of the partitions, except for ``tx<p>_tready``, which drives
the load enable of the drain's output registers.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Entry
     - Feeds
   * - ``clk``
     - 0.888 ns in ``func`` and ``mbist``, 10 ns in ``shift``
     - west edge, M4, pin centre (0.042, 176.988) um on the spine's centre line
     - all but the APB half of ``apb_regs``, with the eight partitions' clock pins
   * - ``pclk``
     - 10 ns in every mode, asynchronous to ``clk``
     - west edge, M4, pin centre (0.042, 184.380) um
     - the APB half of ``apb_regs``

The block contains its own clock trees. The insertion delay is the clock
arrival at a register's clock pin after the edge at the block's clock
pin, midway between the early and late arrival with 5% on-chip
variation, with the pin driven by a ``BUFx2_ASAP7_75t_L`` and the
extracted wires of both levels. ``clk`` reaches the top's own registers
and the partitions' registers at the same mean within 5 ps: the tree
builder balances the top's tree to the partitions' clock pins, and the
top's last layout stage, on the extracted wires, delays the branches
that feed only the top's registers by one buffer each where that brings
the two means closer, and sizes the buffers of the clock's trunk so
that both means come closest to the contract (*Layout flow*, section
Clock trees). Both means meet the unit's clock contract (*Galana-EXB
interface*, section Clock contract), which is the latency at which the
chip clocks the logic outside the unit.

.. list-table:: Insertion delay (ps), run R26
   :header-rows: 1

   * - Corner
     - ``clk``, top's 3,402 registers
     - ``clk``, partitions' 57,392 registers
     - ``clk``, partition clock pins
     - ``clk``, spread over all registers
     - ``pclk``, 183 registers
     - Clock contract, ``clk`` and ``pclk``
   * - SS
     - 520.1
     - 523.9
     - 287.0
     - 44.7
     - 252.4
     - 517 +- 10, 244 +- 10
   * - TT
     - 391.3
     - 395.2
     - 220.6
     - 38.3
     - 189.6
     - 392 +- 8, 183 +- 8
   * - FF
     - 318.2
     - 322.4
     - 183.0
     - 35.4
     - 154.4
     - 321 +- 6, 149 +- 6

The register figures come from flat timing of the whole block
(``make check-clock-contract``, at each corner, in R26). The partition
clock pins were timed on the top alone, with the partitions' Liberty
views (``make report-port-paths`` on R26's build; the mean of the eight
pins, which lie from 272.9 to 294.7 ps at SS). A Liberty view of a routed level is a
timing model whose arcs start at its clock pin and so contain its tree
(the partition's arc from ``clk`` to ``tx_tvalid`` is 385 ps at SS), and
a chip timer that reads the top's views needs no latency for the block.
A chip that balances its own tree to the block takes the contract's
latency behind the ``clk`` pin.

Port budgets
------------

Budgets are external delays against the clock at one reference register,
the top's register nearest the mean arrival of the top's registers of
that clock (the top's registers' mean is 520.1 ps behind the ``clk`` pin
at SS in run R26, within the clock contract's 517 +- 10 ps, see
`Clocks`_). An input
budget is the latest arrival at the pin after that edge, and an output
budget is the time left to the chip from the pin to its capturing
register, setup included. The minimum delay is 0 in every mode and
direction, so inputs must hold until the reference edge and outputs
change only after it. Drivers are taken as ``BUFx2_ASAP7_75t_L`` and
loads as 4 fF. Setup uncertainty is 27 ps and hold uncertainty 8 ps on
both clocks.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Dir
     - Clock
     - ``func``, ``mbist`` (ps)
     - ``shift`` (ps)
   * - descriptor link
     - ``desc_valid``, ``desc_port``, ``desc_addr``
     - in
     - ``clk``
     - 578
     - 578
   * - descriptor credits, core status
     - ``desc_credit``, ``core_ready``
     - out
     - ``clk``
     - 578
     - 578
   * - ingress write
     - ``wr<b>_*``
     - in
     - ``clk``
     - 400
     - 400
   * - egress ready
     - ``tx<p>_tready``
     - in
     - ``clk``
     - 444
     - 444
   * - egress stream
     - ``tx<p>_tdata``, ``tkeep``, ``tlast``, ``tuser``, ``tvalid``
     - out
     - ``clk``
     - 356
     - 356
   * - APB3
     - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``
     - in
     - ``pclk``
     - 4,000
     - 4,000
   * - APB3
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - 4,000
     - 4,000
   * - scan data, chains 0 to 34
     - ``scan_in[34:0]``, ``scan_out[34:0]``
     - both
     - ``clk``
     - 100
     - 4,000
   * - scan data, chain 35
     - ``scan_in[35]``, ``scan_out[35]``
     - both
     - ``pclk``
     - 100
     - 4,000
   * - test controls
     - ``scan_en``, ``scan_mode``
     - in
     - ``clk``
     - 100, held at 0
     - 4,000, held at 1
   * - resets
     - ``rst_n``, ``presetn``
     - in
     - none
     - 888 to the synchronizers, no hold check
     - as ``func``

In ``shift`` the functional budgets stay as they are against the 10 ns
period. ``mbist`` differs from ``func`` only inside the partitions, where
the BIST selects the memories' test ports. The constraints are
``constraints/exb_top.sdc`` with ``SIGNOFF_MODE`` set to the mode, and the
SDC views give them with the reference register resolved (see `Views`_).

Resets and core_ready
---------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronizer
     - Clears
   * - ``rst_n``
     - ``u_core_reset``, two flip-flops on ``clk`` and four that hold the release, whose output ``u_apb.u_crst_sync`` brings onto ``pclk``
     - the core, the partitions and the core half of ``apb_regs``, and holds the APB half of the crossings
   * - ``presetn``
     - ``u_apb_reset``, two flip-flops on ``pclk``, whose output ``u_apb.u_prst_sync`` brings onto ``clk``
     - the APB half of ``apb_regs`` and the core's copies of the thresholds, and holds the core half of the crossings

Both resets are asserted asynchronously, may be of any length and may be
released in either order, with no timing relation to either clock. The
twelve flip-flops of the four synchronizers are the only ones with an
asynchronous reset. Every other flip-flop is reset synchronously, so
both clocks must run while their resets are asserted. The synchronized
core reset reaches the partitions through two pipeline registers and
their own input register, so they enter reset three cycles after the
top. The top's core reset stays asserted through at least the sixth
``clk`` edge after ``rst_n`` falls, until the status that the partitions
clear has reached it.

``core_ready`` leaves from a register at the west edge. It rises when the
top and every partition are out of reset, the core holds the APB
thresholds (or ``presetn`` is asserted) and no BIST runs. The partitions
receive it through registers of the same depth, so they see each change
in the same cycle as the port. The initial credits follow the rise as
*Galana-EXB interface*, section Descriptor link, gives.

``core_ready`` falls at the first ``clk`` edge after ``rst_n`` falls,
and when a BIST starts. The BIST keeps it low for 1,546 cycles in the
testbench's ``bist`` run and loses the banks' contents, which a core
reset keeps. In either case every queued descriptor and credit is lost.
Each partition registers ``core_ready`` and clears its drain a cycle
later. At the first and the second edge after the fall, a beat whose
``tvalid`` and ``tready`` are high is therefore still transferred, and
every ``tx<p>_tvalid`` is low from the second edge on. A probe of the
testbench's ``core_reset`` and ``bist`` runs saw both transfers on every
port that was sending.

.. list-table::
   :header-rows: 1

   * - Neighbour
     - While ``core_ready`` is low
     - After ``core_ready`` rises
   * - ingress side
     - sends no write beats, which the block ignores
     - may write at once
   * - queue manager
     - sends no descriptors, which the block ignores, and clears its credit count
     - waits for the four initial credits of each port
   * - MAC of port ``p``
     - aborts the open packet of its port and discards every beat transferred while ``core_ready`` is low
     - takes the next beat as the start of a packet

The MAC rule is needed because AXI4-Stream has no start marker, and a
packet cut by the fall would otherwise join the next one. A cell whose
writes were cut off by the fall must be written again before a
descriptor names it. The rules hold for ``core_ready`` at the block's
pin. A chip that registers ``core_ready`` on its way to a neighbour must
delay that neighbour's other signals to and from the block by the same
number of cycles.

Power
-----

The block is fed through a bump array over its M9 straps and has no
supply pin on its edges. The bumps stand on a 50 um array of 14 columns
and 7 rows, centred on the die. Bump (i, j), for column i = 0 to 13 and
row j = 0 to 6, is centred at x = 28.97 + 50 i um and y = 26.985 + 50 j um.
It is VDD where i + j is even and VSS where it is odd, which gives 49 of
each with VDD at the south-west corner. Each 20 um pad lies wholly inside
the die. ``scripts/bumps.py`` derives the array from the die outline and
writes it for the grid and for the sign-off's sources.

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Layer
     - Pin under bump (i, j)
   * - ``VDD``
     - 147, 2 x 20 um, three under each VDD bump
     - M9
     - centred at (x - 7.815, y), (x - 1.565, y) and (x + 4.685, y) on VDD straps
   * - ``VSS``
     - 147, 2 x 20 um, three under each VSS bump
     - M9
     - centred at (x - 4.69, y), (x + 1.56, y) and (x + 7.81, y) on VSS straps

The M9 straps are 2 um wide and run north to south across the whole die,
VSS and VDD in turn 3.125 um apart: VSS at x = 5.53 + 6.25 k um for
k = 0 to 112 and VDD at x = 8.655 + 6.25 k um for k = 0 to 111. Since
6.25 um divides the bump pitch, a 20 um pad covers three straps of each
rail. Each pad must be joined to the block only through vias onto the
pins of its own rail, never by metal on M9.

The static drop limit is 3% of the 0.7 V supply on each rail at 1.25
times the power of the virus run, from the bumps to the cells. The block
takes the whole of it, and it is shared between the levels as in
*Galana-EXB specification*, section Power grid and IR drop. The drop in
the package, in the bumps and in the chip's own supply network up to the
pads is the chip's.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at virus power
     - Share at 1.25 times
     - Measured at virus power
   * - top, from the bump pins to the partition pins and the spine's cells
     - 1.9% (13.3 mV)
     - 2.375%
     - 0.898% VDD, 0.959% VSS (sign-off, R26)
   * - partition, from its M6 pins to its cells
     - 0.5% (3.5 mV)
     - 0.625%
     - 0.319% VDD, 0.309% VSS (sign-off, R26)
   * - block
     - 2.4% (16.8 mV)
     - 3% (21 mV)
     - 1.217% VDD, 1.268% VSS, which is 1.52% and 1.59% at 1.25 times

The drop analyses hold every VDD bump at 0.7 V and every VSS bump at 0 V.
At the virus run the block draws 397.6 mW (43.36 mW in each partition,
24.5 mW of it the SRAMs' at full activity, and 50.7 mW in the top's own
cells, R26), which is 0.57 A on each rail, or 11.6 mA a bump on average.
At 1.25 times that is 0.71 A and 14.5 mA a bump. The top's drop is
computed with each partition at 44 mW, its power rounded up.
The constraints time the block with the libraries' own voltages (0.63 V
at SS, 0.7 V at TT, 0.77 V at FF) and no drop. At the slow corner the
chip must therefore hold every VDD bump above every VSS bump by 0.63 V
plus the block's drop on both rails, which is 0.672 V at the limit and
0.652 V at the measured drop, both at 1.25 times the virus power.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
     - Use
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.125 GHz, ``pclk`` 100 MHz
     - traffic, with the BIST idle
   * - ``shift``
     - 1
     - 1
     - ``clk`` and ``pclk`` at 100 MHz
     - scan shift
   * - ``mbist``
     - 0
     - 0
     - as ``func``
     - memory BIST, started by writing ``BIST_CTRL``

The block has 36 scan chains. Chain ``i`` shifts from ``scan_in[i]`` to
``scan_out[i]``. Every flip-flop but the reset synchronizers' is on a
chain, 60,965 in all. The scan flip-flops have only an inverting output,
so a chain of odd length delivers its input inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Clock
     - Flip-flops
     - Output
   * - 4b and 4b + 2, b = 0 to 7
     - partition ``g_bp[b].u_bp``, its chains 0 and 2
     - ``clk``
     - 1,793
     - inverted
   * - 4b + 1 and 4b + 3, b = 0 to 7
     - partition ``g_bp[b].u_bp``, its chains 1 and 3
     - ``clk``
     - 1,794
     - upright
   * - 32 and 33
     - the top's ``clk`` registers in the south and the middle band of the spine
     - ``clk``
     - 1,131
     - inverted
   * - 34
     - the top's ``clk`` registers in the north band of the spine
     - ``clk``
     - 1,132
     - upright
   * - 35
     - the top's ``pclk`` registers
     - ``pclk``
     - 179
     - inverted

Chains 0 to 31 pass through the partitions, each between the top's scan
ports and partition b's ``scan_in[k]`` and ``scan_out[k]`` for chain
4b + k. No chain ends on the first stage of a synchronizer, and each ends
on a register that reset clears, so every ``scan_out`` is known after
reset. ``scan_en`` reaches every scan flip-flop and the clock gates'
test enables, which keep the gated clocks running in shift.
``scan_mode`` is buffered to the partitions' pins but drives no logic at
either level, and only the constraints hold it. The chains were shifted end to end in the netlists with
``rst_n`` and ``presetn`` high and both clocks on one 100 MHz waveform
(``make check-scan-flush``, R26). No capture mode is constrained or
checked.

The macros are tested by the memory BIST through ``BIST_CTRL`` and
``BIST_RESULT``, not by scan. Every partition tests its nine macros in
parallel, and all eight run at once.

Views
-----

``make views`` writes the views of each level into
``build/views/<level>/``, and ``make signoff`` builds them too. No view
is kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/views/exb_top/``
     - Content
   * - GDS
     - ``exb_top.gds``
     - the final layout, with the partitions' GDS merged in
   * - LEF abstract
     - ``exb_top.lef``
     - outline, pins and blockages, with every used layer blocked whole
   * - Liberty, one file a mode and corner
     - ``exb_top_func_SS.lib``, ``exb_top_func_TT.lib``, ``exb_top_func_FF.lib``; ``exb_top_shift_*.lib`` and ``exb_top_mbist_*.lib`` alike
     - timing model of the routed block, written one mode and corner a session from that mode's constraints without port drivers, with the partitions' own views of that corner
   * - netlist
     - ``exb_top.v``
     - the final netlist with the partitions as cells, without tap, fill and decap cells
   * - SPEF, one file a corner
     - ``exb_top_SS.spef``, ``exb_top_TT.spef``, ``exb_top_FF.spef``
     - the top's extracted wires
   * - SDC, one file a mode
     - ``exb_top_func.sdc``, ``exb_top_shift.sdc``, ``exb_top_mbist.sdc``
     - the constraints of each mode with the clock tree built, so the reference register of the port budgets is resolved on this layout
   * - database
     - ``exb_top.odb``
     - the final layout for the router

The partition's views in ``build/views/exb_bankport/`` have the same
names with ``exb_bankport`` in place of ``exb_top``, except that its
Liberty views are functional only and named by corner alone
(``exb_bankport_SS.lib``), as the top reads them.

The ``mbist`` and ``shift`` views equal the functional ones in all 9,762
arcs at every corner, within 0.01, but for ``clk``'s minimum pulse
width in the ``shift`` view at SS, two of whose entries lie 0.01 ps
from the functional view's (run R26, compared arc by arc by
``make views-check``). The
scan-in setup and hold arcs and the scan-out clock-to-output arcs stand
in every mode's view, since the views' arcs do not follow the case
analysis of ``scan_en``; a chip times them at 100 MHz with the ``shift``
view and the ``shift`` constraints. ``make views-check`` reads each
mode's view in a chip of the top alone with the outside logic clocked at
the clock contract's latency (``constraints/exb_chip.sdc``), and fails on
any negative setup slack at SS or hold slack at SS or FF: in run R26
the worst were +49.4 ps of setup at SS (``tx3_tready``) and +43.4 ps
of hold at SS and +7.2 ps at FF (``desc_credit[0]``), in ``func`` and
``mbist``. The kit's extraction
rules have one corner, so the three SPEF files of a level give equal net
capacitances. The
database is read only by the router that wrote it, and other tools read
the final DEF, ``build/<level>/final/<level>.def``. The SRAM and
register-file macros of the kit have no layout, so their cells in the GDS
are empty.

What the Liberty views model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each Liberty view is a timing model written by the router's model writer
from the routed and extracted level, one mode and corner a session, with
the level's own constraints loaded but without port drivers:

* Setup, hold, recovery and removal arcs from each input to its clock
  pin, in tables over the clock pin's and the input's transition. They
  contain the level's clock tree and data paths with the level's
  on-chip variation: 5% on cells and wires and 10% on the SRAM and
  register-file cells, late on the data and early on the clock for
  setup, and the other way round for hold. They contain no clock
  uncertainty. A view written with the derates taken out reads its
  check arcs 9 to 26 ps lower at SS on the partition (run R21a), and
  the views' correlation fails such a view (below).
* Clock-to-output arcs, an early and a late group, in tables over the
  clock pin's transition and the output load. They are nominal: the
  derates do not change them.
* Each pin's capacitance is its whole net inside the level, wire
  included, lumped into one figure.

What the chip adds around them, and what ``constraints/exb_chip.sdc``
sets:

* 5% early and late derates on cell and net delays, which reach the
  view's clock-to-output arcs and the chip's own wires; ``-cell_delay``
  leaves the check arcs as they are.
* Clock uncertainty of 27 ps for setup and 8 ps for hold.
* A driver on every input, clock pins included (``BUFx2_ASAP7_75t_L``),
  since the contract counts from an edge at the driver's input, and a
  load on every output.
* The outside logic clocked at the contract's latency (see `Clocks`_).
* The resets timed as inputs released by the outside logic at the
  contract's latency. The view's recovery arcs contain the top's tree, so
  a path delay that ignores clock latency, as the top's own constraints
  time the resets, reads the release a whole insertion delay too early in
  the view (474 ps on ``rst_n`` and 217 ps on ``presetn`` at SS with
  release 1.2's chip constraints, run R21a).

The top's own sign-off counts its port budgets from a reference
register's clock arrival, which the timer derates late for setup and
early for hold, where the chip constraints count them from the contract's
nominal latency. On ``tx0_tready`` at SS the top's sign-off takes its
reference edge at 562.8 ps and flat timing in the top's constraints at
556.7 ps, against the contract's 517 ps, which is why the views check
reads +57.3 ps of setup where the top's sign-off reads +20.8 ps and flat
timing +17.7 ps (release run R20, on release 1.2's layout). Flat timing
in the chip's constraints read the same port at +57.4 ps (run R21).

Correlation with the netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-correlation`` (part of ``make views-check``) times every
port twice in one context and compares the worst setup and hold slack of
each: the top in a chip of the top alone under ``constraints/exb_chip.sdc``,
once with its Liberty view and once with its routed netlist, the
partitions' netlists and both levels' parasitics; the partition in a
wrapper of its own ports under its own budgets, counted from a virtual
clock at its mean register arrival, with its view and with its netlist.
The top runs in ``func``, ``shift`` and ``mbist`` and the partition in
``func``, its only view, at SS and FF. A view may read at most 2 ps more
slack than the netlist and at most 10 ps less (setup judged at SS, hold
at SS and FF). The worst port of each interface is written to
``build/views/correlation/table.txt``; the records
``runs/r21_release.rst``, ``runs/r25_release.rst`` and
``runs/r26_release.rst`` describe it.

Each level's layout stage places the first cell of every input port
that lies more than 5 um from its pin beside the pin, since the view
lumps the wire between them into the pin's capacitance, and the top
drives no partition input from a hold buffer, whose weak edge would
make that lumping count (*Layout flow*, section Correlation). The
router's timer times the inputs of a gate that carry one signal as
switching together, which OpenSTA does not; the views are written with
that setting off, so that they are timed as the netlist sessions and the
sign-off time the netlists. In run R26
every interface of both levels lies within the bounds in every mode,
the most optimistic port at +1.1 ps (the top's ``wr2_data[68]`` hold at
SS) and the most pessimistic at -1.6 ps (the top's ``scan_out[21]``
setup at SS); the APB inputs lie within +0.2 and -0.2 ps of hold.

A chip that integrates the unit therefore needs no extra hold margin on
any port beyond 1.1 ps: every port's view is within 2 ps of the layout
or reads less slack. The top's own sign-off reads the partitions through
the same views, and flat timing, which reads the netlists, passes hold
at SS and FF.

Open items
----------

* The TT figures come from flat timing at TT in
  ``make check-clock-contract``, which judges only the clock contract
  there; the sign-off and ``make check-flat-timing`` judge slack at SS
  and FF.
* The Liberty views' clock-to-output arcs carry no derates, so the chip
  constraints derate them (``constraints/exb_chip.sdc``).
* No scan capture mode is defined, so nothing beyond shift has been
  checked for test.
