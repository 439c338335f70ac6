Galana-EXB interface
====================

Galana-EXB delivers cells from eight buffer banks to eight egress ports.
A cell is written into the banks through the ingress write ports, named by
a descriptor on the descriptor link, read from all banks over eight slots,
and sent on its port's AXI4-Stream as one or more packets.
This document gives everything that can be seen at the ports and registers
of ``exb_top``. All cycle counts are cycles of ``clk`` unless ``pclk`` is
named. ``NUM_BANKS`` is 8, so there are eight banks, eight ports and eight
slices in a cell.

A signal is *sampled* in a cycle when its value before the rising edge
that ends the cycle is taken. Outputs change only after rising edges of
their clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Description
   * - ``clk``
     - 1
     - in
     -
     - core clock, 1.125 GHz
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``pclk``
     - 1
     - in
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - 1
     - in
     - async
     - APB reset, active low
   * - ``core_ready``
     - 1
     - out
     - clk
     - the core accepts writes and descriptors
   * - ``desc_valid``
     - 1
     - in
     - clk
     - descriptor present
   * - ``desc_port``
     - 3
     - in
     - clk
     - egress port of the cell
   * - ``desc_addr``
     - 8
     - in
     - clk
     - cell address in the banks
   * - ``desc_credit``
     - 8
     - out
     - clk
     - one descriptor credit per port, a one-cycle pulse each
   * - ``wr<b>_valid``
     - 1
     - in
     - clk
     - write beat present on bank ``b``'s port, ``b`` = 0 to 7
   * - ``wr<b>_first``
     - 1
     - in
     - clk
     - the beat is beat 0 of a slice
   * - ``wr<b>_addr``
     - 8
     - in
     - clk
     - cell address, read with beat 0
   * - ``wr<b>_data``
     - 288
     - in
     - clk
     - four data words and their check bytes
   * - ``tx<p>_tdata``
     - 256
     - out
     - clk
     - egress stream of port ``p``, ``p`` = 0 to 7
   * - ``tx<p>_tkeep``
     - 32
     - out
     - clk
     - byte enables
   * - ``tx<p>_tlast``
     - 1
     - out
     - clk
     - last beat of a packet
   * - ``tx<p>_tuser``
     - 1
     - out
     - clk
     - packet error, on the last beat only
   * - ``tx<p>_tvalid``
     - 1
     - out
     - clk
     - beat present
   * - ``tx<p>_tready``
     - 1
     - in
     - clk
     - the MAC takes the beat
   * - ``apb_paddr``
     - 12
     - in
     - pclk
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1
     - in
     - pclk
     - APB3 control
   * - ``apb_pwdata``
     - 32
     - in
     - pclk
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - pclk
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - 1
     - out
     - pclk
     - APB3 completion and error
   * - ``scan_en``, ``scan_mode``
     - 1
     - in
     -
     - test controls, held at 0 in functional use
   * - ``scan_in``
     - 36
     - in
     -
     - scan chain inputs
   * - ``scan_out``
     - 36
     - out
     -
     - scan chain outputs

Clock contract
--------------

The chip clocks the logic on the other side of every interface of the
unit at one latency behind each clock pin, the same for all of that
clock's ports. That latency is the mean clock arrival at the unit's
registers, midway between the early and the late arrival with 5%
on-chip variation, counted from the clock's edge at the input of the
port driver ``BUFx2_ASAP7_75t_L`` on the clock pin, which the unit's
timing assumes at every port. The driver's own delay into the pin,
about 10 ps at SS and 5 ps at FF, lies inside the figure; a chip that
measures from the pin's own edge subtracts it.

.. list-table:: Clock contract (ps)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 517 +- 10
     - 392 +- 8
     - 321 +- 6
   * - ``pclk``
     - 244 +- 10
     - 183 +- 8
     - 149 +- 6

The unit keeps to it as follows:

* The mean arrival of the top's own ``clk`` registers and that of the
  eight partitions' registers each lie within the tolerance of the
  latency, and within 5 ps of each other, at SS, TT and FF. ``pclk``
  clocks only registers of the top.
* The port budgets (*Galana-EXB integration notes*, section Port
  budgets) count from the unit's own mean arrival, which the contract holds within its
  tolerance. A path that a release signs off with slack *s* therefore
  passes in the chip with slack *s* less the distance between that
  release's mean and the contract's latency.

The chip provides for it as follows:

* Its tree delivers the clock to the logic on the other side of the
  unit's ports at the contract's latency behind its edge at the unit's
  clock pin, at each corner.
* The skew between that logic and the unit's clock pin, beyond the
  contract's latency, stays within the setup and hold uncertainties of
  27 ps and 8 ps that every budget already carries. The chip may add no
  skew beyond them.
* No wider window applies. The chip-level constraints of the unit
  (``constraints/exb_chip.sdc``; *Galana-EXB integration notes*,
  section Views) clock the outside logic at exactly the contract's latency, for
  setup and for hold, and the unit meets them in every mode at SS and FF
  with its own Liberty views.

The figures are in ``constraints/clock_contract.tcl``, which the
chip-level constraints read. ``make check-clock-contract`` times the
whole unit flat on its built layout at SS, TT and FF and fails, giving
both levels' means, when either lies outside the tolerance or the two
lie more than 5 ps apart.

Cells, slices and words
-----------------------

A cell is 512 bytes, numbered 0 to 511. Byte ``n`` lies in slice
``n / 64``, word ``(n % 64) / 8`` of that slice, and bits
``8*(n % 8) + 7`` down to ``8*(n % 8)`` of that word. A word is 64 bits.
Word ``w`` of the cell (0 to 63) is word ``w % 8`` of slice ``w / 8``.

Slice ``k`` of every cell is stored in bank ``k`` at the cell's address,
which is the same in all banks. There are 256 cell addresses.

A slice travels as two beats of four words. Beat 0 carries words 0 to 3
of the slice and beat 1 carries words 4 to 7.

Check code
~~~~~~~~~~

Every word is stored with an 8-bit check byte ``c`` of a (72,64) SEC-DED
code. The ingress side computes it. Data bit ``d[i]`` (``i`` = 0 to 63)
takes codeword position ``pos(i)``, the ``i``-th integer in ascending
order from 3 to 71 that is not a power of two (so ``pos(0)`` = 3,
``pos(1)`` = 5, ``pos(2)`` = 6, ``pos(3)`` = 7, ``pos(4)`` = 9 and
``pos(63)`` = 71).

* ``c[j]`` for ``j`` = 0 to 6 is the XOR of every ``d[i]`` whose
  ``pos(i)`` has bit ``j`` set.
* ``c[7]`` is the XOR of all 64 data bits and ``c[6:0]``.

On a read the bank recomputes ``c[6:0]`` from the stored data. The
syndrome ``s`` is that result XOR the stored ``c[6:0]``, and ``q`` is the
XOR of all 72 stored bits.

.. list-table::
   :header-rows: 1

   * - ``q``
     - ``s``
     - Outcome
   * - 0
     - 0
     - no error
   * - 1
     - 0, a power of two, or any value from 3 to 71
     - single error, counted as corrected; where ``s`` is a data
       position the data bit at ``s`` is inverted
   * - 1
     - 72 to 127
     - uncorrectable
   * - 0
     - not 0
     - uncorrectable (double error)

A word with an uncorrectable error is delivered as read, and marked as
described under `Egress stream`_.

Ingress write ports
-------------------

Each bank ``b`` has its own write port ``wr<b>_*``. A slice is written as
beat 0, with ``wr<b>_valid`` and ``wr<b>_first`` high and the cell address
on ``wr<b>_addr``, followed in the next cycle by beat 1, with
``wr<b>_valid`` high and ``wr<b>_first`` low. ``wr<b>_addr`` is not read
with beat 1. A port takes at most one slice every two cycles, so beats may
arrive in every cycle. There is no back-pressure.

.. list-table::
   :header-rows: 1

   * - Bits of ``wr<b>_data``
     - Content
   * - ``64*j + 63 : 64*j``, ``j`` = 0 to 3
     - data word ``j`` of the beat (word ``j`` or ``4 + j`` of the slice)
   * - ``256 + 8*j + 7 : 256 + 8*j``
     - check byte of that word

Rules and outcomes:

* Beats are ignored in every cycle in which ``core_ready`` is low.
* Beat 0 that is not followed by beat 1 in the next cycle is discarded,
  and so is a beat 1 that does not follow a beat 0. Each such event sets
  the port's bit in ``ERROR.wr_proto``. A beat 0 that follows a discarded
  beat 0 starts a new slice.
* A slice whose beat 1 is sampled in cycle ``t`` is visible to every read
  of its address whose descriptor is sampled in cycle ``t + 1`` or later.
  The ingress side may therefore send a cell's descriptor in the cycle
  after the last beat of its last slice.
* Writing a cell address never changes a cell that has already been
  named by a descriptor and whose credit (see below) has not yet been
  returned, provided the write starts in or after the cycle in which that
  credit is seen. Before then the outcome is undefined: the port may send
  old slices, new slices or a mixture.

Descriptor link
---------------

A descriptor names a cell address and an egress port. It is sampled in
every cycle in which ``desc_valid`` and ``core_ready`` are both high. Each
port has a queue of four descriptors and four credits.

* In the four consecutive cycles that begin two cycles after the first
  cycle in which ``core_ready`` is high, ``desc_credit`` is all ones. These
  are the four initial credits of every port. No other credit is sent
  until the first descriptor has been sampled.
* A further credit for port ``p`` pulses ``desc_credit[p]`` once for each
  sampled descriptor of port ``p``, after the last slice of its cell has
  been read from bank 7. From that cycle the cell's address may be
  written again.
* A descriptor sampled while its port's queue holds four descriptors is
  discarded, and sets the port's bit in ``ERROR.desc_overflow``. It
  returns no credit.
* Descriptors of one port are served in the order sampled. Ports are
  independent.
* When ``core_ready`` falls, every queued descriptor and every credit is
  lost. The queue manager clears its credit count while ``core_ready`` is
  low and waits for the initial credits.

Port ``p`` starts a new cell only once every 16 cycles, in its own start
slot. A port whose queue is never empty and whose MAC never deasserts
``tx<p>_tready`` delivers one cell every 16 cycles, which is 2,304 Gb/s
over the eight ports. The bench figure ``unit_gbps`` measures this in the
``virus`` run.

Cell format
-----------

A cell carries one or more segments for its port. Each segment begins on
a word boundary with a header word, followed by its payload words. The
first header is word 0 of the cell.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
     - Meaning
   * - 0
     - ``present``
     - 1 for a segment header; 0 means the rest of the cell is padding
   * - 1
     - ``sop``
     - the segment starts a packet
   * - 2
     - ``eop``
     - the segment ends its packet
   * - 3
     - ``err``
     - the packet had an ingress error
   * - 12 : 4
     - ``seg_bytes``
     - payload bytes in the segment, 1 to 504
   * - 15 : 13
     -
     - 0
   * - 29 : 16
     - ``pkt_len``
     - packet length in bytes, 1 to 9,216, on a segment with ``sop``
   * - 63 : 30
     -
     - 0

* Payload byte ``m`` of a segment whose header is word ``h`` lies in word
  ``h + 1 + m / 8`` at byte ``m % 8`` of that word.
* The next header follows the segment's last payload word. A segment that
  ends in the cell's last word ends the cell.
* A segment without ``eop`` ends the useful part of its cell, and its
  packet continues in the port's next cell, whose word 0 is a header with
  ``sop`` low. Only its whole words are taken. A ``seg_bytes`` that is
  not a multiple of 8 is rounded down to one, and one of 1 to 7 takes no
  word.
* A ``seg_bytes`` of 0, or one larger than the words left in the cell, is
  clamped to the cell's end. The clamp applies to a field of 0, not to a
  segment rounded down to no word.
* ``pkt_len`` is used only for the start rule below. The packet that is
  sent is made of its segments' bytes.
* Reserved bits are not checked.

A long packet takes 504 payload bytes in each full cell. Up to seven
64-byte packets fit in one cell, so a port carries 7 packets every 16
cycles, 492 million packets a second.

Egress stream
-------------

Each port sends its packets on an AXI4-Stream of 32 bytes a beat. Byte
lane ``i`` of ``tx<p>_tdata`` is bits ``8*i + 7 : 8*i``, enabled by
``tx<p>_tkeep[i]``. A beat is transferred in a cycle in which
``tx<p>_tvalid`` and ``tx<p>_tready`` are both high.

* The first payload byte of a packet is in lane 0 of its first beat, and
  bytes follow in order. Every beat but the last has ``tkeep`` all ones;
  the last has ``tkeep`` ones in lanes 0 to ``(L - 1) % 32`` for a packet
  of ``L`` bytes.
* ``tlast`` is high on the last beat only. ``tuser`` is high on the last
  beat of a packet that had an ingress ``err`` flag on any of its segments
  or an uncorrectable word among its payload words, and low on every other
  beat.
* Once ``tvalid`` is high, it and the beat stay unchanged until the beat is
  transferred, unless ``core_ready`` falls (see `Resets`_).
* Between its first beat and its last, a packet's ``tvalid`` never falls,
  whatever ``tready`` does, as long as its ``pkt_len`` is its length, the
  port's cells arrive without a missed start slot, every segment of the
  packet but the last runs to the end of its cell, no padding cell lies
  inside the packet, and ``core_ready`` stays high. A start slot in which
  the port has no staging space does not count as missed. A packet that
  is ended early by a bad header or by a header with ``sop`` may gap.
* Beats whose lane bytes were not written hold 0 where ``tkeep`` is low.

Errors
~~~~~~

* A header word with an uncorrectable error while a packet is open ends
  that packet at once, with the payload bytes read before that header.
  Where those bytes do not fill whole beats, the beat that carries the
  last of them gets ``tlast`` and ``tuser``. Where they fill whole beats,
  one more beat follows with ``tkeep`` all zeros, ``tlast`` and
  ``tuser``, whether or not the earlier beats have left yet.
* A word at a header position with an uncorrectable error is a bad
  header, whatever its ``present`` bit reads, word 0 of a cell included.
  A header with a corrected single error is clean.
* A cell whose word 0 has ``present`` clear is padding throughout. A
  packet that is open stays open and continues in the port's next cell.
* After a header word with an uncorrectable error, the rest of that cell
  is discarded, and so is every following cell of the port until one whose
  word 0 is a clean header with ``sop`` set.
* A header with ``sop`` while a packet is open ends that packet with
  ``tlast`` and ``tuser``, as a bad header does, and starts its own
  packet. A header without ``sop`` when no packet is open and no discard
  is in progress starts a discard, as a bad header does.
* An uncorrectable payload word marks its packet with ``tuser``, and its
  bytes are delivered as read. Words that are not delivered (padding, and
  the dropped part of a segment that is rounded down) mark nothing.
* The ECC counters count every word of every slice read, including
  padding and discarded cells.

Start rule
~~~~~~~~~~

The drain holds the first beat of a packet until enough of it is staged
that the rest arrives in time. For a packet of ``L`` bytes, a threshold
``T`` (register ``THR``) and ``C = L / 512 + 3`` (an upper bound on the
cells the packet spans), the first beat leaves only when both hold:

* the staging ring has received the entry that would hold byte
  ``min(L, T + 8*C)`` of the packet if its payload ran to the end of its
  first cell and each later cell were full (a header and 504 payload
  bytes), and
* the drain's payload buffer holds ``min(B, ceil(C / 4) + 1)`` beats of
  the packet, where ``B`` is its number of beats, or already holds its
  last beat.

A packet whose segments end before their cells do, or that has a padding
cell inside it, therefore starts with fewer of its bytes staged. The
first condition covers a late cell. A start slot that is missed
during a packet delays the rest of the packet by 16 cycles, which the
stream spends as 512 bytes. A beat staged after the start takes four
cycles longer to pass the drain than the first beat, and the header words
ahead of a beat put it later in the ring than its place in the stream.
The threshold that carries a packet over one missed start slot without a
gap therefore depends on the packet's length and on the word at which it
starts in its cell, and for many lengths and start words no legal
threshold is enough (*Galana-EXB specification*, section One missed start
slot). The second covers the staging read port, which yields 504 payload
bytes for 512 bytes sent, because the drain reads headers too.

The threshold has a legal range of 64 to 640 bytes, in steps of 8. Below
64 bytes the first slice of a cell would not be staged before it is
needed. Above 640 bytes the hold for a 9,216-byte packet, 640 + 168
bytes, together with the staging credit loop of about 30 cycles, would
take more than the four cells of staging and stall the port.

Registers
---------

The APB3 slave runs on ``pclk``. Addresses are byte addresses and
registers are 32 bits wide. Bits 1:0 of ``apb_paddr`` are ignored.
Unlisted bits read 0 and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Side
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - APB
     - 0x4558_0008
     - bits 7:0 hold ``NUM_BANKS``
   * - 0x004
     - ``STATUS``
     - RO
     - core
     - 0
     - bit 0 ``core_ready``, bit 1 ``bist_busy``, bit 2 ``bist_done``, bit 3 ``bist_fail``
   * - 0x008
     - ``ERROR``
     - RW1C
     - core
     - 0
     - bits 7:0 ``desc_overflow`` by port, bits 15:8 ``wr_proto`` by bank
   * - 0x00C
     - ``BIST_CTRL``
     - WO, reads 0
     - core
     -
     - writing 1 to bit 0 starts the memory BIST
   * - 0x010
     - ``BIST_RESULT``
     - RO
     - core
     - 0
     - bit ``b`` set when bank port ``b`` failed the last BIST
   * - 0x100 + 4 ``p``
     - ``THR[p]``
     - RW
     - APB
     - 256
     - bits 9:0, cut-through threshold of port ``p`` in bytes
   * - 0x200 + 4 ``b``
     - ``ECC_CORR[b]``
     - RO, write clears
     - core
     - 0
     - bits 15:0, corrected words read from bank ``b``
   * - 0x240 + 4 ``b``
     - ``ECC_UNCORR[b]``
     - RO, write clears
     - core
     - 0
     - bits 15:0, uncorrectable words read from bank ``b``

Every other address completes at once with ``apb_pslverr``, reads 0 and
changes nothing.

* ``THR`` stores its write clamped to 64 to 640 with bits 2:0 cleared, and
  reads back the stored value. The core uses the stored value from a few
  ``pclk`` cycles after the write.
* APB-side registers complete with no wait state.
* A core-side register is accessed across the clock crossing. The access
  holds ``apb_pready`` low for the round trip, about four ``pclk`` cycles.
  While the core is in reset, or while the crossing's reset handshake is
  in progress, an access to a core-side register completes at once with
  ``apb_pslverr`` and has no effect. An access that is waiting when
  ``rst_n`` falls ends with ``apb_pslverr``, or normally if its answer has
  already crossed back.
* The ECC counters count words, saturate at 0xFFFF, and clear on any
  write. Words read in the core cycle in which the clear takes effect are
  counted after it.
* A bit of ``ERROR`` is cleared by writing 1 to it. An event in the core
  cycle in which the clear takes effect leaves the bit set.
* A write of ``BIST_CTRL`` while the BIST is running is ignored.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and may be of any
length. Each is released through a synchronizer in its own domain.

Core reset alone
~~~~~~~~~~~~~~~~

* ``core_ready`` falls within two cycles after ``rst_n`` falls. Every
  ``tx<p>_tvalid`` is low within eight cycles.
* The banks' contents are kept. Queued descriptors, credits, staged
  cells, open packets, ``STATUS``, ``ERROR``, ``BIST_RESULT`` and the ECC
  counters are cleared.
* The APB registers keep their values. After ``rst_n`` rises, the
  crossing completes its reset handshake, the thresholds are sent to the
  core again, and only then does ``core_ready`` rise.
* A MAC that sees ``core_ready`` fall must abort any open packet of its
  port, and take the next beat after ``core_ready`` rises as the start of
  a packet.
* The ingress side and the queue manager send nothing while
  ``core_ready`` is low, and clear their credit counts.

APB reset alone
~~~~~~~~~~~~~~~

* The APB registers return to their reset values, and so do the core's
  copies of the thresholds. Traffic goes on with the reset thresholds, and
  ``core_ready`` stays high.
* The core-side registers keep their values.
* While ``presetn`` is low the slave takes no transfer, and ``apb_pready``
  and ``apb_pslverr`` are low.
* After ``presetn`` rises, the APB-side registers respond with no wait
  state, except that an access whose setup phase falls in the first two
  ``pclk`` cycles after the rise takes up to two wait states while the
  slave's own reset is released.
  Core-side registers complete with ``apb_pslverr`` until the crossing's
  reset handshake has finished, within 8 ``pclk`` cycles.

Both crossings between the domains are reset by either reset, and each
half stays in reset until the other half is known to have been reset, so
no request or acknowledgement is seen twice or lost across any reset.

Memory BIST
-----------

Writing 1 to ``BIST_CTRL`` bit 0 starts a march test of every bank and
staging macro in all bank ports at the core clock.

* ``core_ready`` falls, and queued descriptors, credits, staged cells and
  open packets are lost as after a core reset. Any traffic in flight is
  aborted. ``ERROR`` and the ECC counters keep their values, and a slice
  that the fall of ``core_ready`` cuts sets its bank's bit in
  ``ERROR.wr_proto``. The counters take the words of every slice that the
  banks read before the fall, also of a slice whose credit the fall
  cancels.
* ``STATUS.bist_busy`` is high while the test runs, for about 1,600
  cycles.
* When it ends, ``bist_done`` is set, ``BIST_RESULT`` and ``bist_fail``
  give the outcome, and ``core_ready`` rises again, followed by the
  initial credits.
* The banks' contents are lost. Cells must be written again.
* ``bist_done`` and ``BIST_RESULT`` clear when the next BIST starts.

Test ports
----------

``scan_en`` and ``scan_mode`` must be 0 in functional use. In scan shift
(both 1, ``clk`` and ``pclk`` at 100 MHz) chain ``i`` shifts from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 31 lie in the bank ports,
four in each; chains 32 to 35 lie in the top, and chain 35 holds the
``pclk`` registers. ``scan_out`` is 0 until the chains are stitched in
the layout.
