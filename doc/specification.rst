Galana-EXB specification
========================

Galana-EXB is the egress read crossbar of a shared-memory switch, built in
ASAP7 for 1.125 GHz at the slow corner (SS, 0.63 V, 100 C). One unit
serves eight 200GbE egress ports from eight buffer banks. A cell of 512
bytes is striped across the banks as eight slices of 64 bytes. In each
read slot each bank reads one slice, and a rotator in the centre of the
unit hands each slice to the port that owns the cell. A port collects its
cell over eight slots. The port then strips the cell's segment
headers, realigns the payload and sends its packets to the MAC on a
256-bit AXI4-Stream.

The unit is made of eight copies of one hardened partition,
``exb_bankport``, around a top level, ``exb_top``. Partition ``b`` holds
bank ``b`` and egress port ``b``. The top holds the slot scheduler, the
spine rotator, the APB3 register block and the clock tree that feeds the
partitions.

Everything seen at the ports and registers of ``exb_top`` is defined in
the document *Galana-EXB interface*, which binds this specification. The
sections below give the structure behind those ports, its timing, its
sizes and the limits to which the layout is signed off.

Size
----

``NUM_BANKS`` in ``exb_pkg`` sets the number of banks, ports,
partitions, rotator lanes and slots in a round. It is 8. A cell holds
``NUM_BANKS`` slices, and each bank delivers 512 bits every two cycles
(288 Gb/s) whatever the value. The value may be lowered to 7 or 6 if the
unit proves too large for its outline. The choice is made on placed cell
counts against the estimate of about 209,000 placed cells, because
synthesis inserts none of the repeaters that the spine needs. The rest
of this specification assumes 8.

.. list-table::
   :header-rows: 1

   * - Level
     - Own cells (estimate)
     - Macros
     - Copies
   * - ``exb_bankport``
     - 24,000
     - 4 ``fakeram_256x128``, 1 ``fakeram_256x64``, 4 ``fakeregfile_64x64``
     - 8
   * - ``exb_top``
     - 17,000 synthesized, about 23,000 placed with the spine's repeaters
     - none
     - 1

Slot schedule
-------------

The banks alternate read cycles and write cycles. A slot is a read
cycle followed by a write cycle, and the slot index ``r`` counts slots
modulo 8. All partitions run in the same phase, which the top sets with
``rd_phase``.

Slice ``k`` of a cell lies in bank ``k`` at the cell's address. In slot
``r``, bank ``b`` reads for port ``(b - r) mod 8``, and port ``p``
receives slice ``(p + r) mod 8``. The banks thus read along a diagonal
that moves by one bank per slot. In each slot each bank serves one port
and each port receives one slice.

Port ``p`` starts a new cell only in its start slot, the slot in which
``(p + r) mod 8 = 0``, and only if its descriptor queue is not empty and
it holds a staging credit. Slices 0 to 7 of the cell then arrive in
order, one a slot, and the port's next start slot comes eight slots
(16 cycles) later. A port that always has a descriptor and staging space
receives one cell every 16 cycles.

A slice leaves its bank as two 256-bit beats in consecutive cycles.
Rotator lane ``p`` takes the beat of partition ``(p + r) mod 8``, where
``r`` is the slot of the read that produced the beat. Both beats of a
slice follow the same rotation. Each lane carries one beat a cycle, and
the eight lanes together carry 2,048 data bits a cycle.

Read pipeline
-------------

Edges are counted from the read slot ``E0``, the rising edge at which the
bank macros sample the read. The top drives ``rd_phase``, ``rd_valid``
and ``rd_addr`` from a register in the cycle before ``E-2``. ``rd_phase``
is 1 in the cycle of a read request and 0 in the next, and alternates from
the cycle in which the top leaves reset onwards.

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - What is registered
   * - ``E-2``
     - partition
     - ``rd_phase``, ``rd_valid`` and ``rd_addr`` in the inner-edge request register
   * - ``E-1``
     - partition
     - the read (``ce`` 1, ``we`` 0, address) in the pin registers of all five bank macros
   * - ``E0``
     - partition
     - the macros sample the read (the read slot), and the pin registers load a pending write (``ce`` 1, ``we`` 1)
   * - ``E1``
     - partition
     - 576 bits of read data, for a valid read only, while the macros sample the write
   * - ``E2``
     - partition
     - eight syndrome bytes (``s`` and ``q`` of each word) and the data
   * - ``E3``
     - partition
     - corrected beat 0 and its tag in ``rot_out``, with beat 1 corrected and held
   * - ``E4``
     - top
     - beat 0 in the spine register of its lane, while ``rot_out`` holds beat 1
   * - ``E5``
     - partition
     - beat 0 in the staging input register of the receiving partition
   * - ``E6``
     - partition
     - beat 0 written into the staging macros
   * - ``E7``
     - partition
     - beat 1 written into the staging macros

A slice is therefore staged 7 cycles after its read slot. The bound is 8
cycles, set by the egress cut-through latency budget. Assertions in the
RTL check it in every bench run: in the top, that each beat reaches its
port's ``rot_in`` in its cycle, and in ``egress_stage``, that each staged
beat is written into the macros at the next edge. The spare cycle may be spent on one more spine register only
if placed timing shows that a lane cannot reach the spine register in one
cycle. No other stage may be added.

The macros give read data 218 ps after the clock at the typical corner,
240 ps with the 10% derate that their typical-only model needs. After
the 27 ps of uncertainty and the flip-flops' setup, about 600 ps
(estimate) are left for the wires from the macro pins to the ``E1``
registers.

A rotator beat carries a 6-bit tag ``{uncorr[3:0], first, valid}`` (the
``TAG_*`` positions of ``exb_pkg``). ``valid`` is 1 on both beats of a
valid read and 0 in a cycle without a beat. ``first`` is 1 only on
beat 0 of slice 0, which partition 0 sends. ``uncorr[j]`` is 1 when word
``j`` of the beat had an uncorrectable error.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Function
   * - partition
     - ``bank_write``
     - ingress write port, assembly of two 288-bit beats into a 576-bit entry
   * - partition
     - ``bank_ecc``
     - read pipeline from ``E1`` to ``E3``, SEC-DED check and correction of eight words
   * - partition
     - ``egress_stage``
     - staging ring of 64 entries of 256 bits, with the word flags
   * - partition
     - ``egress_drain``
     - header strip, realigner, payload buffer, start rule and AXI4-Stream output
   * - partition
     - ``mbist_engine``
     - march test of the partition's nine macros
   * - partition
     - ``exb_bankport``
     - the partition, with the pin registers of its ports
   * - top
     - ``slot_sched``
     - descriptor link, descriptor queues, credits, slot counter and bank addresses
   * - top
     - ``spine_rotator``
     - eight lanes of 262 bits with one register stage
   * - top
     - ``apb_regs``
     - APB3 slave, its two clock halves and the crossings between them
   * - top
     - ``exb_top``
     - the unit, with the reset pipeline and ``core_ready``
   * - both
     - wrappers
     - the macros, the clock gate and the synchronizers

Each input and output of a partition is registered at the partition
boundary, with no logic between the pin and its register. The one
exception is ``tx_tready`` (see `Egress drain`_).

Bank write port
~~~~~~~~~~~~~~~

``bank_write`` registers the ``wr_*`` pins and assembles beat 0 and
beat 1, which arrive in consecutive cycles, into one 576-bit entry. The
entry is written at the next write edge. Beats are taken only in cycles
in which the registered ``core_ready`` is high. A beat 0 that is not
followed by beat 1, or a beat 1 that does not follow a beat 0, is
discarded and pulses ``wr_error`` for one cycle, with the outcomes given
in *Galana-EXB interface*, section Ingress write ports.

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Content
     - Macro
   * - ``64*k + 63 : 64*k``, ``k`` = 0 to 7
     - data word ``k``
     - ``fakeram_256x128`` number ``m = k / 2``, which holds words ``2m`` and ``2m + 1``
   * - ``512 + 8*k + 7 : 512 + 8*k``
     - check byte of word ``k``
     - ``fakeram_256x64``, at bits ``8*k + 7 : 8*k``

A slice whose beat 1 is on the partition pins in cycle ``t`` must be
readable by a read whose read slot is at edge ``t + 6`` or later,
where edge ``t + 1`` ends cycle ``t``. In normal operation it is readable
much sooner. The ingress side may send the cell's descriptor in the cycle
after that beat, and the descriptor is then sampled at edge ``t + 2`` at
the earliest. The scheduler must therefore place the read slot of a
cell's slice 0 at least four edges after the edge that samples its
descriptor.

Bank read and check
~~~~~~~~~~~~~~~~~~~

``bank_ecc`` takes the read data at ``E1``. For each of the eight words
it recomputes ``c[6:0]`` and forms the syndrome ``s`` and the overall
parity ``q`` of the (72,64) code in *Galana-EXB interface*, section Check
code, and registers them with the data at ``E2``. Between ``E2`` and
``E3`` it decodes each syndrome, inverts a single wrong data bit, and
marks each uncorrectable word. A single error in a check bit is counted
as corrected and leaves the data as read. An uncorrectable word is passed
on as read, with its flag in the tag.

``ecc_corr`` and ``ecc_uncorr`` give the corrected and uncorrectable
words of one slice read (0 to 8). They are registered and are nonzero in
at most one cycle per read.

A 64-input XOR tree is about six gate levels. Each syndrome thus fits in
the stage from ``E1`` to ``E2``, and decode and correction fit in the
stage from ``E2`` to ``E3``.

Egress staging
~~~~~~~~~~~~~~

``egress_stage`` is a ring of 64 entries of 256 bits in four
``fakeregfile_64x64`` macros, macro ``j`` holding word ``j`` of each
beat. Both macro clocks are tied to ``clk`` and the write mask is tied to
all ones. The staging input register samples ``rot_in`` at the partition
pins and drives the macros' write pins directly. A beat is written one
cycle after it arrives. Beats are written in arrival order at entry
``wr_count mod 64``.

The flags of each entry, ``{uncorr[3:0], first}``, are kept in
flip-flops beside the macros, because the macros are only 256 bits wide.
``wr_count`` counts entries modulo 128 and counts an entry from the edge
after its macro write. The drain reads only entries that are counted, so
a read never meets the write of the same entry. Read data and flags
appear in the cycle after ``rd_en``.

The 64 entries hold four cells of 16 beats. The staging credits (see
`Credit loops`_) keep the ring from overflowing.

Egress drain
~~~~~~~~~~~~

``egress_drain`` reads the ring in order, one entry a cycle while entries
are counted and its payload buffer has room. Word 0 of a cell is a
header, and further headers follow each segment's last payload word. The
cell format is given in *Galana-EXB interface*, section Cell format.

The header strip takes each header word, keeps its fields and removes it
from the byte stream. The realigner shifts the payload in 8-byte steps,
so that a packet's first byte is in lane 0, and closes each packet with a
last beat whose ``tkeep`` has ones in lanes 0 to ``(L - 1) mod 32``.
Beats then wait in the payload buffer of eight beats. The output
registers drive ``tx_*`` directly and load from the buffer in each cycle
in which ``tx_tready`` is high or ``tx_tvalid`` is low.

``tx_tready`` drives the load enable of the output registers directly,
without a pin register. A beat is transferred at the edge where ``tvalid``
and ``tready`` are both high, so a registered ``tready`` would either send
a beat twice or lose one. The enable path has about 417 ps (888 less the
444 ps budget and 27 ps of uncertainty) for a buffered enable of about
292 flip-flops. The payload buffer also takes the beats in flight from
the staging read when ``tready`` falls.

The drain pulses ``stage_credit`` for one cycle when it has read all 16
entries of a cell. A started cell always delivers its 16 beats, and
cells therefore stay on 16-entry boundaries of the ring from the last
clear.

Start rule
^^^^^^^^^^

The drain holds the first beat of a packet until both conditions of
*Galana-EXB interface*, section Start rule, hold. With ``L`` the packet
length in bytes from ``pkt_len``, ``T`` the port's threshold and
``C = L / 512 + 3`` in integer arithmetic, they are:

* the ring has received the entry that would hold byte ``min(L, T + 8C)``
  of the packet if its payload ran to the end of its first cell and each
  later cell were full (a header and 504 payload bytes), and
* the payload buffer holds ``min(B, ceil(C / 4) + 1)`` beats of the packet,
  where ``B`` is the packet's number of beats.

The first condition covers the fill. A full cell carries 504 payload
bytes, one cell arrives every 16 cycles, and the stream sends 512 bytes
in that time. The stream thus gains 8 bytes on the fill in each cell,
and ``C`` bounds the cells that a packet of ``L`` bytes can span.

The second condition covers the staging read port. The drain reads one
entry a cycle, headers included, and gets 504 payload bytes from the 16
reads of a full cell while it sends 512 bytes. It falls behind by one
beat in four cells, and a buffer that starts with ``ceil(C / 4) + 1``
beats of the packet does not run dry. The quotient is rounded up,
because a packet that starts late in a cell reaches the next cell's
header sooner than the average suggests. For the longest packet (9,216
bytes, ``C`` = 21) that is seven beats of the eight buffer entries.

.. list-table:: Hold and buffer fill at the ends of the threshold range
   :header-rows: 1

   * - ``L`` (bytes)
     - ``C``
     - ``B``
     - Hold (bytes), ``T`` = 64
     - Hold (bytes), ``T`` = 640
     - Beats buffered
   * - 64
     - 3
     - 2
     - 64
     - 64
     - 2
   * - 1,009
     - 4
     - 32
     - 96
     - 672
     - 2
   * - 1,600
     - 6
     - 50
     - 112
     - 688
     - 3
   * - 9,216
     - 21
     - 288
     - 232
     - 808
     - 7

Once the first beat has left, ``tvalid`` stays high to the packet's last
beat under the conditions of *Galana-EXB interface*, section Egress
stream.

One missed start slot
"""""""""""""""""""""

A start slot that is missed during a packet delays the count of the late
cell's entries, and of all later ones, by 16 cycles. The stream would
send 512 bytes in that time, which only a larger ``T`` can cover.

The byte count alone understates that cost by four cycles of the drain's
pipeline. The first beat of a packet is already in the payload buffer
and leaves two cycles after the ring counts the last held entry. A beat
whose entry is counted after the start leaves six cycles after its
count, because it passes the macro read, the entry, decode and pack
registers, the payload buffer and the output registers.

The header words add an offset of a beat's last entry over its beat number.
Words and entries are counted here from the start of the packet's first
cell, and the packet's first header is word ``s`` of that cell (0 for a
packet that starts a cell). Payload word ``m`` in cell ``j`` of the
packet is word ``s + 1 + m + j``, since each later cell adds its header.
Beat ``k`` ends with payload word ``min(4k + 3, N - 1)``, where
``N = ceil(L / 8)``, and a full beat that ends in cell ``j`` has an offset
of ``1 + (s + j) / 4`` entries. The hold ends with payload word
``W - 1``, where ``W = min(N, T / 8 + C)``, and that word lies in
entry ``E``.

If the late cell comes after the cell of ``E``, a beat beyond it leaves
in time only if ``E`` exceeds the beat's offset by at least 20 (16 entries
for the slot and 4 for the drain). If the late cell holds ``E`` or comes
before it, the start waits for that cell as well. A packet is therefore
carried over one missed slot anywhere in it without a gap when either of
these holds:

* the hold reaches the packet's last cell, or
* ``E`` is at least ``20 + D``, where ``D`` is the largest offset among the
  beats that end beyond the cell of ``E``.

The threshold for one missed slot, ``T(L, s)``, is the smallest legal
``T`` that meets one of them. For a 9,216-byte packet from word 0 (19
cells, ``C`` = 21) the last full beat has an offset of 5, so the hold must
reach entry 25, which takes 624 bytes.

The offset grows by one entry every fourth cell, so ``D`` is the offset of
the packet's last beats. It follows from the realigner's shift of the
last cell's payload, ``(s + n) mod 4`` words, where ``n`` is the number
of cells that the packet spans. This shift, and not the length modulo
the beat, sets the worst case. A shift of one word needs the largest
threshold and each further word of shift 8 bytes less, so no shift needs
24 bytes less. A 9,216-byte packet from words 2, 3, 4 and 5 needs 640,
632, 624 and 616 bytes.

.. list-table:: Threshold for one missed start slot
   :header-rows: 1

   * - ``L`` (bytes)
     - ``T(L, 0)`` (bytes)
     - ``T(L, s)`` at the worst ``s`` (bytes)
   * - 1 to 64
     - 64
     - 64
   * - 65 to 152
     - 64
     - none
   * - 153 to 496
     - 64
     - ``8N - 8C``
   * - 497 to 504
     - 64
     - 472
   * - 505 to 511
     - 488
     - 488
   * - 512 to 672
     - 480
     - ``8N - 8C``
   * - 673 to 696
     - 480
     - 640
   * - 697 to 1,008
     - 480
     - none
   * - 1,009 to 1,023
     - 632
     - none
   * - 1,024 to 9,216
     - ``640 - 8 * ((L / 512) mod 4)``, but none from 2,041 to 2,047,
       4,057 to 4,095, 6,073 to 6,143 and 8,089 to 8,191
     - 640 where ``L mod 512`` is 184 or less, none elsewhere

Where the table gives none, no legal threshold carries every such packet
over one missed slot. Most of these packets would need a hold beyond
``640 + 8C`` bytes. The others start so late in their first cell that it
holds only 8 to 16 of their payload words (``s`` from 47 to 55). When
their second cell is late they can gap even though the hold reaches that
cell, because the buffer fill is met in the first cell and the start
comes two cycles after ``E`` is counted, while the late cell's first
beats need six. These packets need a larger threshold than the rule
above gives, and from 65 to 152 bytes no legal threshold covers them.

The ``cutthrough`` run sends packets with one late cell at ``T(L, s)``
and one step below, and fails unless only the second gaps. It covers
each shift of the last cell both from word 0 and at 9,216 bytes, as well
as 4,536 bytes, a hold that ends in the last cell and a hold of the
whole packet. Two packets without a legal threshold must gap at 640
bytes.

Errors
^^^^^^

The per-word flags from staging let the drain tell a bad header from a
bad payload word in the same beat. A header with an uncorrectable error
ends the open packet at once with ``tlast`` and ``tuser``, and the drain
then discards cells up to the next one whose word 0 is a clean header
with ``sop``. A header with ``sop`` inside an open packet also ends that
packet and starts its own, and a header without ``sop`` outside a packet
starts the same discard. A segment's byte count is clamped to the end of
its cell, and the realigner cannot read past a cell. The outcomes at the
port are given in *Galana-EXB interface*, section Errors.

Memory BIST
~~~~~~~~~~~

``mbist_engine`` runs a march test of the five bank macros and the four
staging macros of its partition at the core clock, all nine in parallel,
through the test ports of the wrappers and of ``egress_stage``.
``test_sel`` is high only while ``bist_busy`` is high. The bank macros are
tested over their 256 addresses with their raw bits, check bytes
included, and the staging macros over their 64 addresses with the same
pattern in all four.

The march has six operations per address (up ``w0``, up ``r0 w1``, down
``r1 w0``, down ``r0``). On the single-port bank macros this is 1,536
cycles, and a test takes about 1,600 cycles. ``bist_fail`` is cleared at
``bist_start`` and set by any miscompare. The banks' contents are lost.

Slot scheduler
~~~~~~~~~~~~~~

``slot_sched`` sits at the west end of the spine. The descriptor inputs
go straight into registers at the west edge, and ``desc_credit`` comes
straight from a register there, because the queue manager sits across
the die and has a dequeue loop of one cycle.

The scheduler keeps the slot counter and, for each port, a queue of four
descriptors, four staging credits and the cell in progress. In each port's
start slot it pops a descriptor and takes a staging credit if it can, as
`Slot schedule`_ describes. For each bank ``b`` it then issues the
address of the cell in progress for port ``(b - r) mod 8``, or no read.
Requests leave the scheduler and pass along the spine through the same
number of registers to each partition, and the scheduler computes each
slot's addresses that many cycles ahead.

Spine rotator
~~~~~~~~~~~~~

``spine_rotator`` has eight lanes of 262 bits (256 data bits and the tag)
and one register stage. Lane ``p`` takes ``rot_out`` of partition
``(p + r) mod 8`` and drives ``rot_in`` of partition ``p``. The lane
registers are spread along the spine.

APB registers
~~~~~~~~~~~~~

``apb_regs`` is an APB3 slave on ``pclk`` with a half in each clock
domain. The APB half holds ``ID`` and ``THR``. The core half holds
``STATUS``, ``ERROR``, ``BIST_RESULT``, the ECC counters and the BIST
start. Addresses, fields and access rules are given in *Galana-EXB
interface*, section Registers.

Two crossings join the halves. A core-side access or a threshold update
travels from ``pclk`` to ``clk`` as a request toggle through a
``sync_cell``, with its address and data held stable until it is
answered. The answer, with any read data held stable, returns the same
way from ``clk`` to ``pclk``. The round trip holds ``apb_pready`` low for
about four ``pclk`` cycles.

A ``THR`` write is stored clamped to 64 to 640 with bits 2:0 cleared,
and is then sent to the core. The core copies drive ``cfg_thr``, with
port ``p`` at bits ``10p + 9 : 10p``, which the partitions take as
quasi-static. The core half counts ``ecc_corr`` and ``ecc_uncorr`` of
each bank into saturating 16-bit counters, sets the ``ERROR`` bits from
the ``desc_overflow`` and ``wr_error`` pulses, and sends ``bist_start``
to all partitions.

Wrappers
~~~~~~~~

Each macro, the clock gate and each synchronizer is instantiated only
inside its wrapper. The BIST multiplexer of a memory lies in its wrapper
and is selected by ``test_sel``.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Contains
     - Instance
   * - ``sram_sp_256x128``
     - ``fakeram_256x128``, single port
     - ``u_mem``
   * - ``sram_sp_256x64``
     - ``fakeram_256x64``, single port
     - ``u_mem``
   * - ``rf_1r1w_64x64``
     - ``fakeregfile_64x64``, with ``rclk`` and ``wclk`` on ``clk`` and ``wmask_in`` all ones
     - ``u_mem``
   * - ``clock_gate``
     - ``ICGx2_ASAP7_75t_R``, with its test enable on ``scan_en``
     - ``u_icg``
   * - ``sync_cell``
     - two flip-flops, ``sync_q1`` and ``sync_q2``, with synchronous reset to 0
     -
   * - ``reset_sync``
     - two flip-flops with asynchronous assert and synchronous release, and ``HOLD_STAGES`` more that hold the release (four in ``u_core_reset``)
     -

The testbench uses models of the three macros in place of the kit's,
because the kit's RAM model ORs a write into the old word and its
register-file model has other ports. The models keep the kit's behaviour
otherwise. A read is registered, and the read data is unknown after an
edge without a read. A write replaces the word. A read and a write of the
same register-file address at one edge return the old word.

Credit loops
------------

Descriptor credits
~~~~~~~~~~~~~~~~~~

Each port has four descriptor credits, matching its queue of four
descriptors. After ``core_ready`` rises, the scheduler sends the four
initial credits of each port as four cycles of ``desc_credit`` all
ones, beginning two cycles after the first cycle in which ``core_ready``
is high.

A further credit for port ``p`` is returned only after bank 7 has read
the last slice of the port's cell, not when the descriptor is popped.
``desc_credit[p]`` is loaded no earlier than bank 7's read slot of that
slice. A write that starts in the cycle in which the credit is seen then
reaches the bank macros only after all slices of the cell have been read.
A descriptor sampled while its port's queue is full is dropped, returns
no credit and pulses ``desc_overflow``.

Staging credits
~~~~~~~~~~~~~~~

Each port has four staging credits, one for each cell of its ring. The
scheduler takes one when it starts a cell for the port and gets it back
on the partition's ``stage_credit``. The loop from the drain's read of a
cell's last entry to the first slice of a new cell in that space takes
about 30 cycles (estimate). It is made of the credit's way back to the
scheduler, the wait for the port's next start slot, the request pipeline
to the read slot and the 7 cycles to staging.

Threshold range
~~~~~~~~~~~~~~~

The threshold's legal range is 64 to 640 bytes in steps of 8. Writes
outside it are clamped.

The lower end is one slice. A header word shifts the payload by 8 bytes,
so an output beat is built from two staging entries. The ring takes one
entry a cycle, the same rate at which beats leave, and the hold must
include the second entry of the first slice or a beat would need an entry
that is staged in the same cycle.

The upper end follows from the staging depth and the credit loop. Four
cells of staging are 2,048 bytes. During the credit loop of about 30
cycles the port sends about 960 bytes, which leaves about 1,088 bytes of
the ring for the hold. The longest packet at ``T`` = 640 holds 808 bytes
(640 + 8 x 21). The remaining 280 bytes are the margin for the header
words and for staging space that is returned a whole cell at a time. The
``cutthrough`` run checks both ends of the range with 1,009, 1,600 and
9,216-byte packets. The range does not cover one missed start slot for
every length and start word (see `One missed start slot`_).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - core
     - ``clk``
     - 0.888 ns in ``func`` and ``mbist``, 10 ns in ``shift``
     - all but the APB half of ``apb_regs``
   * - APB
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - the APB half of ``apb_regs``

Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks in
every mode. On-chip variation is 5% early and late on cells and nets, and
10% on the macros, whose timing exists at the typical corner only. Setup
is closed at SS and hold at SS and FF.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Use
   * - ``func``
     - ``scan_en`` 0, ``scan_mode`` 0, ``test_sel`` 0
     - traffic, with the BIST idle
   * - ``shift``
     - ``scan_en`` 1, ``scan_mode`` 1
     - scan shift at 100 MHz on ``clk`` and ``pclk``
   * - ``mbist``
     - ``scan_en`` 0, ``scan_mode`` 0, ``test_sel`` 1
     - memory BIST at the core clock

The partitions see only ``clk``. Paths between ``clk`` and ``pclk`` run
only through the crossings of ``apb_regs``. Each is bounded by a maximum
delay of one core period (0.888 ns), with the reason written beside the
constraint. The held data then settles well before the request toggle
has passed its two synchronizer flip-flops. The clock gate's test enable
is tied to ``scan_en``, which keeps the gated clocks running during
shift.

Port budgets
~~~~~~~~~~~~

Budgets are external delays against the mean clock arrival at the port
registers. Port drivers are ``BUFx2_ASAP7_75t_L`` and port loads are
4 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Direction
     - Edge
     - Budget
   * - descriptor link
     - ``desc_valid``, ``desc_port``, ``desc_addr``
     - in
     - west
     - 578 ps
   * - descriptor credits
     - ``desc_credit``
     - out
     - west
     - 578 ps
   * - core status
     - ``core_ready``
     - out
     - west
     - 578 ps
   * - ingress write, bank ``b``
     - ``wr<b>_*``
     - in
     - outer edge of partition ``b``
     - 400 ps
   * - egress stream, port ``p``
     - ``tx<p>_tdata``, ``tkeep``, ``tlast``, ``tuser``, ``tvalid``
     - out
     - outer edge of partition ``p``
     - 356 ps
   * - egress ready, port ``p``
     - ``tx<p>_tready``
     - in
     - outer edge of partition ``p``
     - 444 ps
   * - APB3
     - ``apb_*``
     - both
     - west
     - 4 ns of 10
   * - scan data
     - ``scan_in``, ``scan_out``
     - both
     - west
     - 4 ns of 10, in ``shift``
   * - test controls
     - ``scan_en``, ``scan_mode``
     - in
     - west
     - constant in each mode
   * - clocks and resets
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - in
     - west
     -

The descriptor link leaves about 310 ps of the period inside the unit
(283 ps after uncertainty) at each end, which is why its registers sit at
the west edge. ``core_ready`` leaves from a register beside them and goes
to the same neighbours. It has the same budget.

Inside the unit, a partition's inner-edge ports have 577 ps outside the
partition in each direction (0.65 of the period), which the spine
registers and their wires use.

Partition budgets
~~~~~~~~~~~~~~~~~

The partition is built and signed off alone, against budgets at its own
ports that follow the mean clock arrival at its own registers. In the
unit, every path through a partition port is timed from or to a register
or port of the top, whose clock reaches the partition's clock pin through
the top's share of the tree (about 210 ps at FF and 370 ps at SS). The
5% on-chip variation on that share is pessimism that the partition alone
does not see, and where the path starts or ends at a port of the unit
the timer gives no common-path credit for it. The two levels' mean
register arrivals, by contrast, lie within 5 ps of each other (see
*Clocking*).

Each partition budget is therefore taken from the top's own timing of
its pin group, with the partitions' views and the top's extracted wires
(``make report-pin-budgets``). Hold binds at FF. The hold slack that the
top measures at a pin group is what the minimum budget leaves spare, and
the minimum budget moves by that slack less 15 ps, which covers the 6 ps
by which the sign-off reads hold worse than the router's extraction and
the repair margins. The inner edge keeps 577 ps as its maximum budget.
The outer edge takes the unit's budget plus the 40 ps of setup that the
top's share of the tree costs at SS.

.. list-table:: Partition port budgets (ps, against the partition's mean register arrival)
   :header-rows: 1

   * - Pin group
     - Minimum
     - Maximum
     - Set from
   * - ``wr_*`` in
     - -29
     - 440
     - 46.4 ps of hold slack at FF against -60 (run R11c)
   * - ``tx_tready`` in
     - -26
     - 484
     - 20.9 ps against -32 (run R11c)
   * - ``tx_*`` out
     - -16
     - 356
     - 29.4 ps against -30 (run R11a); the partition meets it with no delay cell
   * - inner edge in
     - 21
     - 577
     - 36.1 ps against 0 at ``rot_in_data`` (run R11a)
   * - inner edge out
     - 14
     - 577
     - 29.1 ps against 0 at ``bp_ready`` (run R11a)
   * - scan ports
     - 0
     - 577, or 4 ns in ``shift``
     - not derived

A negative minimum lets the data change that long before the reference
edge (inputs), or requires it to stay that long after it (outputs). The
top's slack at each group in the release run is in the run record.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously, may be of any
length, and are released through a ``reset_sync`` in their own domain.
The kit's scan flip-flops have no asynchronous reset, so the
``reset_sync`` instances, these two and the two in ``apb_regs`` that
bring each reset into the other domain, hold the only asynchronous
resets of the design. Every other flip-flop has a synchronous active-low
reset or none. Datapath registers qualified by a valid bit have no
reset.

The synchronized core reset is pipelined through the top to the
partitions with the same depth to each. All partitions thus leave reset
in the same cycle and start the slot phase together. The partitions
enter reset three cycles after the top, so ``u_core_reset`` holds the
release four cycles beyond its two synchronizing flip-flops. The top's
copies of the partitions' status and the core half of ``apb_regs`` then
stay in reset until the values that the partitions clear at the start of
their reset have reached them, whatever the length of the reset. A
partition's ``bp_ready`` is a register that is high when the partition
is out of reset and no BIST runs.

``core_ready`` is a register in the top. It is high when the top and
every partition are out of reset, ``cfg_ready`` is high and no BIST
runs. Its value is pipelined with equal depth to the ``core_ready`` port
register and to each partition's ``core_ready`` input, and the port and
the partitions see it in the same cycle. While a partition's registered
``core_ready`` is low, its datapath state is cleared: the write assembly,
the staging pointers and flags, the drain state, the payload buffer and
the output valid. The macros take no read then. The read pipeline is
reset by the core reset alone, so a read that the macros took before the
fall still passes the check stage and its words reach the ECC counters;
its beats reach staging that is held cleared, and are dropped.

No port takes a transfer while the logic behind it is in reset:

* write beats and descriptors are taken only while ``core_ready`` is
  high,
* each ``tx<p>_tvalid`` is low within eight cycles after ``rst_n``
  falls,
* a core-side register access completes at once with ``apb_pslverr``
  while the core is in reset or the crossings' reset handshake runs, and
  one that is waiting when ``rst_n`` falls ends with ``apb_pslverr``
  unless its answer has already crossed back,
* the APB slave takes no transfer while ``presetn`` is asserted.

Crossing reset handshake
~~~~~~~~~~~~~~~~~~~~~~~~

Each half of a crossing is reset by its own domain's reset and by the
other domain's reset, brought over through a ``sync_cell``. After both
resets have ended, each half stays in reset until it has seen, through a
``sync_cell``, that the other half has been reset. Only then does the APB
half send a request or the core half answer one. A request or answer is
thus neither seen twice nor lost across a reset of either domain.

Core reset alone
~~~~~~~~~~~~~~~~

``core_ready`` falls within two cycles after ``rst_n`` falls. The banks
keep their contents, and the queues, credits, staged cells, open packets
and core-side registers are cleared. When ``rst_n`` rises, the crossings
complete their handshake and the APB half sends all eight thresholds to
the core again. ``cfg_ready`` rises when the core has acknowledged the
last of them, and only then can ``core_ready`` rise. The ports thus
cannot restart traffic with the reset thresholds. If ``presetn`` is
asserted at that time, ``cfg_ready`` rises without waiting and the core
uses the reset thresholds.

A MAC that sees ``core_ready`` fall aborts the open packet of its port,
and takes the next beat after ``core_ready`` rises as a packet start.
This is needed because AXI4-Stream has no start marker, and a packet cut
by the reset would otherwise join the next one in a frame with good
checks. The fall of ``core_ready`` is also the one case in which
``tvalid`` falls before its beat has been transferred.

APB reset alone
~~~~~~~~~~~~~~~

The APB registers return to their reset values, and so do the core's
copies of the thresholds (256 bytes), which keeps the two equal.
``cfg_ready`` stays high through an APB reset and the handshake that
follows it, and traffic goes on with the reset thresholds. The core-side
registers keep their values. Core-side accesses complete
with ``apb_pslverr`` until the handshake has finished, within 8 ``pclk``
cycles after ``presetn`` rises.

Memory BIST
~~~~~~~~~~~

A write of 1 to ``BIST_CTRL`` bit 0 pulses ``bist_start`` in all
partitions. ``core_ready`` falls, and queued descriptors, credits,
staged cells and open packets are lost as after a core reset, while
``ERROR`` and the ECC counters keep their values. When all partitions
have ended their test, ``bist_done`` and ``BIST_RESULT`` are set,
``core_ready`` rises and the initial credits follow.

Floorplan
---------

The die is a 2:1 rectangle. Four partitions sit north and four south of
a horizontal spine. Bank ``b`` for ``b`` = 0 to 3 sits north, from west
to east, and bank ``b + 4`` sits south of it. The south copies are
mirrored about the x axis. Each partition's inner edge faces the
spine, and its outer edge lies 8.1 um (30 cell rows) inside the die
edge. The strip of rows between them holds the buffer of every write
and stream port and the hold delay on those nets, because a port that
stands on a partition pin has neither. Channels between the partition
columns are 8 um wide, within the 10 um limit.

.. list-table:: Floorplan sizes (estimates)
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - macros of a partition
     - 7,256 um²
     - 4 x 1,404.5 (16.72 x 84 um) + 702.2 (16.72 x 42 um) + 4 x 234.1 (8.36 x 28 um)
   * - partition core
     - about 156 x 115 um
     - (2,400 um² of cells + 7,256 um² of macros) / 0.54 = 17,880 um²
   * - spine
     - about 96 um high
     - about 2,200 wires at 70% of the M4 and M6 tracks need about 90 um
   * - edge strips
     - 8.1 um high
     - 30 rows of 0.27 um, room for a port buffer and hold delay under each of about 590 pins
   * - die
     - about 690 x 345 um
     - 4 x 156 + 3 x 8 + 2 x 5 = 658, half of that plus both strips in height, and twice the height in width

The partition's cell area of 2,400 um² is an estimate, and the first
synthesis replaces it. The width of a partition follows from keeping the
die at 2:1 with the spine and channels fixed.

The spine's height is set by the wires that cross its centre. With the
scheduler at the west end and the rotator lanes along the spine, about
2,100 rotator wires (8 x 262) and 100 request wires run east and west
there. Below M7 only M2, M4 and M6 run horizontally, the partitions own
M1 to M6 over their area, and M2 is left to the spine's cells. M4 (48 nm
pitch) and M6 (64 nm pitch) give 36.5 tracks per um, and at 70% use the
wires need about 86 um. The 2:1 outline leaves about 96 um between the
rows of partitions, and global routing confirms the height.

Inside a partition the four bank data macros stand in two facing pairs.
The pins of each pair face a vertical ECC channel of about 20 um, which
holds that pair's write registers and read pipeline for four words. The
check macro stands beside them with its pins toward the logic. The
staging macros stand near the inner edge beside the rotator input pins,
and the drain lies between them and the outer edge. Macros are flush with
the core edge or far enough from it for tap rows.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - partition outer edge
     - ``wr_*`` above the bank, ``tx_*`` above the drain, about 590 pins
     - M5
   * - partition inner edge
     - ``rot_*``, ``rd_*``, configuration, events, BIST, scan, ``clk`` and ``rst_n``, about 575 pins
     - M5
   * - die west edge, within the spine's height
     - descriptor link, ``core_ready``, APB, clocks, resets and test ports, about 180 pins
     - M4 and M6

A partition edge of 156 um has 3,250 M5 tracks, more than five for each
pin.

Clocking
~~~~~~~~

The core clock enters on the west edge at the spine's centre line. The
top's tree runs as a trunk along the spine and feeds each partition's
clock pin, at the centre of its inner edge, and the spine's registers.
The top's own registers are balanced to the partitions' registers using
each partition's measured insertion delay, on the routed and extracted
layout, and both levels' mean register arrivals meet the unit's clock
contract (*Galana-EXB interface*, section Clock contract): within its
tolerance of the contract's latency at SS, TT and FF, and within 5 ps of
each other. The skew across the hierarchy must be 100 ps or less. ``pclk`` feeds only the APB half of
``apb_regs`` near the west edge.

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
     - Use
   * - partition
     - M1, M2
     - rails along the cell rows
   * - partition
     - M5 vertical, M6 horizontal
     - straps, with M5 straps over each macro reaching its M4 supply pins, and an M5 pair at each side of the rows in a narrow gap between banks
   * - top
     - M7
     - straps onto the partitions' M6 straps and the spine's grid
   * - top
     - M8 horizontal, M9 vertical
     - the mesh fed from the bumps

A partition's supply pins are its M6 straps. The partitions route signals
on M1 to M6 and the top on M1 to M7, and M8 and M9 carry power only.

Bumps stand on a 50 um array, alternating VDD and VSS along rows and
columns. The array is centred on the die with all pads wholly inside
it. Each bump feeds the M9 straps of its rail through a 20 um square pad.
M9 carries 2 um straps of the two rails in turn, 3.125 um apart, over the
whole die. Their pitch of 6.25 um divides the bump pitch, so every pad
covers three straps of its own rail.
The array has as many columns and rows as fit. On the die of
707.94 x 353.97 um this gives 14 columns at x = 28.97 to 678.97 um and 7
rows at y = 26.985 to 326.985 um, 98 bumps in all. The south-west bump
is VDD, so there are 49 VDD and 49 VSS bumps.

The static drop must be 3% of the supply or less on each rail, VDD and
VSS, at 1.25 times the power of the virus run. Static drop scales with
current, and the limit is 2.4% at the virus power itself. The drops of
the two levels add, and the limit is shared between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at virus power
     - At 1.25 times virus power
   * - top, from the bumps to the partition pins and the spine
     - 1.9%
     - 2.375%
   * - partition
     - 0.5%
     - 0.625%
   * - sum
     - 2.4%
     - 3%

The shares are the locked limits. From release 1.1 a release must also
leave at least a tenth of each share, measured on the power of the
section How SRAM power is counted. In release 1.0 the partition's drop
stood 0.006 points under its share, so a partition whose power rose by
1.5%, from an ECO, a hold fix or a busier workload, would have failed.

.. list-table:: Release targets
   :header-rows: 1

   * - Figure (sign-off, virus run)
     - Share (limit)
     - Release target
   * - partition, worst static drop, each rail
     - 0.5%
     - 0.45% or less
   * - top, to the partitions' pins, each rail
     - 1.9%
     - 1.71% or less
   * - unit at 1.25 times the virus power, each rail
     - 3%
     - 2.70% or less
   * - setup at SS, hold at SS and FF, every mode, each level and flat
     - 0 or more
     - 0 or more, and no slack more than 5 ps worse than release 1.0's
       unless the release's record gives the path and its cause
   * - clock skew across the hierarchy
     - 100 ps or less
     - 100 ps or less, and the views check passed
   * - global-route overflow, DRC, antennas
     - none
     - none

For IR the macros are taken at full activity. A partition's macros draw
24.5 mW and the unit's 196 mW.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power
     - Per partition
   * - ``fakeram_256x128``
     - 4 mW
     - 4
   * - ``fakeram_256x64``
     - 2.5 mW
     - 1
   * - ``fakeregfile_64x64``
     - 1.5 mW
     - 4

How SRAM power is counted
~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM counts once, at this table's figure, which the sign-off
configuration gives as ``power.macro_mw``. The sign-off adds that figure
to the power that each instance's Liberty view gives it. The platform's
SRAM views carry power of their own: 1.345 pJ on each clock edge of the
``fakeram_256x128`` view, with internal power on its other pins and
leakage. On the virus run those views gave the nine macros of a
partition 40.6 mW, so release 1.0 counted them at 66.1 mW and the
partition at 83.96 mW, about twice what this section asks for.

From release 1.1 the sign-off reads timing-only copies of the three
views. ``make sram-views`` writes them at build time from the platform's
files (``scripts/sram_views.py``): every ``internal_power`` and
``leakage_power`` group and the ``cell_leakage_power`` attribute are
removed, and nothing else changes. The layout flow and the project's own
timing checks keep the platform's views. Timing is the same with either:
on release 1.0's layout every setup and hold slack of the partition, in
every mode and corner, was equal with the copies (trial R15a).

The sign-off's ``macro_power_mw`` is then the table's 24.5 mW plus
about 1.0 mW of switching power on the wires and pins that the macros'
outputs drive, which the power analysis books to the driving instance;
that load is the design's, not the macros' own power, and is counted
once.

The top's configuration holds each copy of the partition at its own
sign-off power rounded up, because this release of the sign-off gives a
hardened block no power of its own at the top. ``make signoff`` runs
``check-block-power``, which fails, with both figures, when the
partition's sign-off power in the same build exceeds the figure that
the top gives it.

The virus is the testbench run ``+test=virus``. All banks read and write
in each slot, all ports drain back to back, and the data complements on
each beat. The same run measures ``unit_gbps``, the delivered cells
times 4,096 bits over the window in ns, against 2,304 Gb/s at full rate.

The run checks its own activity over that window, which begins 800
cycles after the first descriptors are sent. The checks watch only the
ports of ``exb_top``, because the testbench does not reach inside the
design, and any miss fails the run.

.. list-table::
   :header-rows: 1

   * - Activity
     - Rule in the window
   * - bank writes
     - every write port carries a beat in every cycle, beat 0 and beat 1 in turn, so each bank writes one slice in every write cycle
   * - bank reads
     - every bank reads once in every read slot, where each descriptor credit stands for the reads of its cell in the eight slots before it
   * - egress streams
     - after a port's first beat, ``tready`` never holds a beat and ``tvalid`` is low only between packets
   * - write data
     - each data word of a write beat is the complement of the same word in the bank's previous beat, unless either word is a segment header
   * - stream data
     - each word of a beat is the complement of the same word in the port's previous beat of the packet, except one word at each cell boundary

The generator sends packets of 9,216 bytes whose payload words are
``0x5AA5C33C96E10FF0`` in beat 0 of each slice and its complement in
beat 1. Check bytes follow the code and need not complement. ``tvalid``
may fall between packets, because a cell carries 504 payload bytes in
the 16 cycles in which the port can send 512. On the stream, the header
word stripped at each cell boundary shifts the pattern by one word, and
such boundaries are 15 or 16 beats apart. The run prints its slots, and
its writes, reads, beats and misses by bank and by port.

The plusarg ``+virus_fault`` makes the run fail on purpose, and its runs
are not among the sign-off's runs. With ``write`` one bank skips a write
beat and another gets a stray beat 0, with ``read`` one cell starts a
slot late, with ``stall`` one port sees ``tready`` low for a cycle, and
with ``repeat`` beat 1 of one slice repeats beat 0.

The densest current is expected over the ECC channels and the spine.
Hot spots are cleared with added straps and vias or by spreading clock
buffers. Setup at SS and hold at SS and FF are closed again afterwards.

Drop at sign-off
~~~~~~~~~~~~~~~~

The sign-off's static drop on the virus run, with each SRAM counted once
as in the section How SRAM power is counted, and each partition counted
at the top at 44 mW, rounded up from its own run's 43.32 mW (runs R15
and R16; the release run R17 read the same figures). Release 1.0 (R14)
counted the SRAMs twice:

.. list-table::
   :header-rows: 1

   * - Level
     - Power, release 1.1
     - VDD
     - VSS
     - Share; release target
     - Release 1.0 (R14)
   * - partition
     - 43.32 mW (24.5 mW of it the macros')
     - 0.343%
     - 0.355%
     - 0.5%; 0.45%
     - 83.96 mW; 0.494%, 0.391%
   * - top, to the partitions' pins
     - 49.9 mW own, 401.9 mW with the partitions at 44 mW
     - 0.898%
     - 0.959%
     - 1.9%; 1.71%
     - 729.5 mW; 1.730%, 1.848%
   * - unit, sum at 1.25 times the virus power
     - 396.5 mW, 495.6 mW at 1.25 times
     - 1.55%
     - 1.64%
     - 3%; 2.70%
     - 721.2 mW; 2.78%, 2.80%

Both levels are within their release targets, with the partition 0.095
points and the top 0.75 points under them on the worse rail. The
sign-off takes each partition's current in near the middles of its M6
supply pins, which run the partition's whole width, so the current
enters along the partition's north-south centre line. The top's worst
nodes are on the centre lines that stand farthest from a bump column of
their rail, 22.6 um from it: ``g_bp[4]`` on VDD and ``g_bp[3]`` on VSS.
Each partition draws 2.3 W/mm² there through M7 to M9 at 0.401 ohm a
square. The partition's worst nodes are on its north edge under the
write port, in the ECC channel between ``u_data0`` and ``u_data1`` on
VDD (``clkbuf_leaf_21_clk``) and in the one between ``u_data2`` and
``u_data3`` on VSS (``input2239``).

.. list-table:: Hot spots and fixes
   :header-rows: 1

   * - Level
     - Place
     - Cause
     - Fix
     - Drop before
     - Drop after
   * - partition
     - staging register files ``u_stage.g_mem[0]`` to ``[3]``, at the inner edge
     - a strap gap: four register files at 1.5 mW each under M5 straps 5.4 um apart
     - M5 strap pairs doubled over them, with vias to M4 and M6, in the ECO stage
     - 0.505% VDD, 0.496% VSS (R06)
     - 0.333%, 0.336% (R07)
   * - top
     - rows on the north and south die edges, under the write and stream ports
     - a strap gap: rails with no via where the M5 straps stop short of the die edge
     - the rows removed with their taps
     - 2.87%, 2.77% (R08, own estimate)
     - 1.259%, 1.127% (R09, own estimate)
   * - top
     - each bump pad, and the partitions' pins between bumps
     - a bump's current crowding into one 1.6 um M9 strap of its rail at the pad's edges
     - two 2 um M9 straps of each rail under every pad, every 25 um
     - 2.597%, 2.625% (R12, sign-off on the R10 layout)
     - 2.110%, 2.239% (R13)
   * - top
     - the centre lines of the partitions 22.6 um from a bump column of the rail
     - a strap gap: each rail had M9 straps only every 25 um, 16% of the layer, so a partition's current ran from its centre line to the bumps on few M9 straps and long M8 runs
     - M9 over the whole die, both rails in turn at a 6.25 um pitch, 32% of the layer a rail and three straps of the rail under every pad
     - 2.110%, 2.239% (R13)
     - 1.730%, 1.848% (R14)
   * - partition
     - the one column of rows in the 6 um gap between the banks ``u_data1`` and ``u_data2``, at its north end, where write-port input buffers and a clock buffer sit
     - too few vias: the 2.7 um M5 pairs reached the 2 um column at its east side only, so each row fed its cells over one M2 to M5 via stack and up to 1.8 um of rail
     - a second M5 pair at the west side of the column's rows
     - 0.494%, 0.391% (R15a, each SRAM counted once)
     - 0.343%, 0.355% (R15b, R15)

The register files' straps took M5 tracks over them: straps cover 32.0%
of their area after the fix against 16.0% before, and signal wires 2.4%
of the M5 tracks against 6.5% (R13, ``make report-strap-tracks``). The
pair in the gap between ``u_data1`` and ``u_data2`` covers 4% more of
the gap's area with straps (8.0% against 4.0%), and signal wires take
19.2% of its M5 tracks against 20.8% in R14; global routing left no
edge short of tracks before or after (R15b). The top's fixes took no
signal tracks, since the top routes no signal on M8 and M9. The maps
are in ``runs/ir/``: ``bankport_signoff_*`` (R06, before the fixes),
``bankport_r14_signoff_*`` and ``bankport_r18_r17_*`` for the
partition, and ``top_r10_signoff_*`` (before), ``top_r13_signoff_*``,
``top_r14_signoff_*`` and ``top_r18_r17_*`` for the top. The
``*_r18_r17_*`` maps set release 1.0, rebuilt from its commit in run
R18 with the same drop as R14, beside release 1.1's run R17.

Sign-off
--------

The design is signed off at two levels, ``exb_bankport`` and
``exb_top``, each with a configuration and locked limits. The
partition is tested where it stands, by the top's testbench, with its
instance at ``dut.g_bp[0].u_bp``. Its power is that of the virus run.
The top's sign-off also holds ``unit_gbps`` from that run to 2,300 Gb/s
or more.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Routing layers
     - IR share
   * - ``exb_bankport``
     - 24,000
     - M1 to M6
     - 0.5%
   * - ``exb_top``
     - 17,000 synthesized
     - M1 to M7, power on M8 and M9
     - 1.9%

The project's scripts cover what the sign-off command does not
measure.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Checked by
   * - utilization of a partition at the start of placement
     - 54%
     - floorplan check
   * - outline and channels
     - 2:1, channels 10 um or less
     - floorplan check
   * - pin sides, macro orientation, keep-outs, routing layers
     - as in `Floorplan`_
     - floorplan check
   * - bump sources
     - all pads inside the die
     - floorplan check
   * - SLVT cells
     - 28% of cells or less, LVT unrestricted
     - netlist count
   * - core clock skew across the hierarchy
     - 100 ps or less
     - flat timing
   * - scan chains
     - 36 chains, each shifting end to end
     - scan shift simulation
   * - control outputs after reset
     - none unknown
     - four-state simulation
   * - latency from read slot to staging
     - 8 cycles or less
     - assertions in the RTL, every bench run
   * - IR maps per rail
     - before and after the fixes
     - IR runs

The sizes and powers in this specification are estimates until the
layout replaces them. Figures that rest on the macros' typical-only
models remain estimates after the layout.
