Galana-EXB integration notes
============================

Galana-EXB is delivered as one hard block, ``exb_top``, which contains
eight copies of the hardened partition ``exb_bankport`` (instances
``g_bp[0].u_bp`` to ``g_bp[7].u_bp``) around the slot scheduler, the
spine rotator and the APB3 registers. The die is a 2:1 rectangle of
about 658 x 329 um. Its ports and registers are defined in *Galana-EXB
interface*, and its structure, sizes and limits in *Galana-EXB
specification*.

Views
-----

make builds every view from a clean checkout and writes it under
``build/``. No view is kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Partition
     - Top
   * - GDS
     - ``build/exb_bankport/final/exb_bankport.gds``
     - ``build/exb_top/final/exb_top.gds``, with the partitions merged in
   * - LEF abstract
     - ``build/exb_bankport/final/exb_bankport.lef``
     - ``build/exb_top/final/exb_top.lef``
   * - Liberty, one file per corner (SS, TT, FF)
     - ``build/exb_bankport/final/exb_bankport_<corner>.lib``
     - ``build/exb_top/final/exb_top_<corner>.lib``
   * - netlist
     - ``build/exb_bankport/final/exb_bankport.v``
     - ``build/exb_top/final/exb_top.v``, with the partitions as cells
   * - SPEF, one file per corner
     - ``build/exb_bankport/final/exb_bankport_<corner>.spef``
     - ``build/exb_top/final/exb_top_<corner>.spef``
   * - SDC
     - ``build/exb_bankport/final/exb_bankport.sdc``
     - ``build/exb_top/final/exb_top.sdc``

The partition views are needed only to time or check the top flat. For
the chip, the top's views stand alone.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Entry
   * - ``clk``
     - 1.125 GHz in functional use and memory BIST, 100 MHz in scan shift
     - west edge, at the spine's centre line (y about 164.5 um)
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``
     - west edge

The block contains its clock tree. The core clock's insertion delay to the
port registers is given in the top's Liberty. The port budgets are
external delays against the mean clock arrival at those registers.

Resets and start-up
-------------------

``rst_n`` and ``presetn`` are asserted asynchronously, may be of any
length, and may be released in either order. Each is synchronized inside
the block. No sequence between them is required.

After ``rst_n`` rises, the block finishes the reset handshake of its
clock crossings, takes the APB thresholds again and then raises
``core_ready``. If ``presetn`` is still asserted at that time, the block
raises ``core_ready`` with the reset threshold of 256 bytes. Software
can write ``THR`` at any time, and the core uses the value a few ``pclk``
cycles later. A port that needs another threshold from its first packet
must therefore have ``THR`` written before the queue manager sends its
descriptors.

A memory BIST, started by writing ``BIST_CTRL``, takes ``core_ready``
low for about 1,600 cycles and loses the banks' contents.

core_ready
----------

``core_ready`` says that the core takes write beats and descriptors. It
leaves the block from a register at the west edge. The ingress side, the
queue manager and the eight MACs must all follow it.

.. list-table::
   :header-rows: 1

   * - Neighbour
     - While ``core_ready`` is low
     - After ``core_ready`` rises
   * - ingress side
     - sends no write beats, which would be ignored, and clears its credit count
     - may write at once
   * - queue manager
     - sends no descriptors and clears its credit count
     - waits for the four initial credits of each port
   * - MAC of port ``p``
     - aborts the open packet of its port when ``core_ready`` falls
     - takes the next beat as the start of a packet

The banks keep their contents through a core reset, but every queued
descriptor is lost. A cell whose writes were cut off by the fall of
``core_ready`` must be written again before a descriptor names it.

The chip may register ``core_ready`` on its way to the ingress side and
the MACs. A late rise only delays the first writes, and writes sent after
the fall are ignored, which a core reset loses in any case. A MAC must
see the rise before its port's first beat, which comes more than 15
cycles after the rise. The queue manager must take ``core_ready`` and
``desc_credit`` with the same delay, so that it never sees an initial
credit while it still sees ``core_ready`` low.

Port budgets
------------

The port budgets are those of *Galana-EXB specification*, section Port
budgets. Each functional port has a register at its pin with no logic
between, except ``tx<p>_tready``, which drives the load enable of the
drain's output registers directly. Write and stream pins lie on the
outer edge of their partition. The top's write and stream ports stand
on the north die edge for ports 0 to 3 and the south die edge for ports
4 to 7, each with a buffer in the 8.1 um strip of rows between the die
edge and the partition. The descriptor link, the APB
port, ``core_ready``, the clocks, the resets and the test ports lie on
the west edge within the spine's height.

Power
-----

The block is fed through bumps on M9 and needs no supply pin on its
edges. The static drop limit of 3% at 1.25 times the virus power covers
the drop from the bumps to the cells. The drop in the package and in the
bumps themselves is the chip's.

.. list-table::
   :header-rows: 1

   * - Level
     - Static drop at virus power
   * - top, from the bumps to the partition pins and the spine
     - 1.9%
   * - partition
     - 0.5%
   * - block
     - 2.4%, which is 3% at 1.25 times the virus power

For IR the macros are taken at full activity, 196 mW for the block. The
power of the logic is taken from the virus run and is not yet known.

Bumps
-----

The bumps form an array of 14 columns and 7 rows at a pitch of 50 um,
centred on the die. With the origin at the die's centre, bump ``(i, j)``
for ``i`` = 0 to 13 and ``j`` = 0 to 6 is centred at ``x = 50(i - 6.5)`` um
and ``y = 50(j - 3)`` um. It is VDD where ``i + j`` is even and VSS where
it is odd, which gives 49 VDD and 49 VSS bumps. Each pad is 20 um square
and lies wholly inside the die. ``scripts/bumps.py`` writes the array
from the die outline and fails on a pad outside it.

Test
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
   * - ``4b`` to ``4b + 3``, ``b`` = 0 to 7
     - partition ``g_bp[b].u_bp``
   * - 32 to 34
     - the top's ``clk`` registers
   * - 35
     - the top's ``pclk`` registers

Shift runs with ``scan_en`` and ``scan_mode`` at 1 and both clocks at
100 MHz. Chain ``i`` shifts from ``scan_in[i]`` to ``scan_out[i]``. Both
controls must be 0 in functional use. The macros are tested by the
memory BIST through ``BIST_CTRL`` and ``BIST_RESULT``, not by scan.

Status
------

The layout is not finished, and no figure in these notes has been
measured yet. The die size and the macro powers are estimates from the
specification. The chains are not yet stitched and ``scan_out`` reads 0.
The clock insertion delay and the chain lengths will be known only after
the layout.
