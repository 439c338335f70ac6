Galana-EXB design review
========================

The architecture of Galana-EXB was reviewed before design work began,
by working concrete cases through it and recomputing its budgets. Only
faults shown with a failing case are kept. Rows R1 to R8 come from that
review. The changes to the architecture that followed were reviewed in
the same way, which gave rows S1 to S10. Each fix is part of *Galana-EXB
specification*. A run named in the last column is a testbench run
(``+test=NAME``) unless it is marked as a flow run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``tready`` registered at the pin, a ``tready`` of 0, 1, 1 sends
       the beat on the pins twice, and 1, 0 overwrites a beat before it is
       taken. Waiting for the registered ``tready`` halves the port rate
       to 144 Gb/s.
     - high
     - ``tready`` drives the load enable of the drain's output registers
       directly, as the one exception to the pin register rule, with a
       skid buffer behind them. The enable path has about 417 ps for about 292
       flip-flops.
     - ``random``, ``virus``, and placed timing of the ``tready`` enable
       path at SS (flow run R02)
   * - R2
     - A hold of three or four cells stalls the staging credit loop
       (1,600-byte packets ran at 150 Gb/s), and a threshold above 2,016
       bytes deadlocks the port with all credits taken. A threshold near
       zero lets a 9,000-byte packet underrun near byte 4,000, because the
       stream sends 512 bytes in 16 cycles while a cell fills 504.
     - high
     - The hold is the threshold plus 8 bytes for each cell the packet can
       span. The threshold's range of 64 to 640 bytes is derived from the
       staging depth and the credit loop, and the register clamps writes
       to it.
     - ``cutthrough``, ``registers``
   * - R3
     - With one packet per 512-byte cell, a port reads 70.3 million cells
       a second, and 64-byte frames reach 24% of the 200GbE line rate of
       297.6 million packets a second.
     - high
     - A cell carries one or more segments, each with a header on
       an 8-byte boundary, and holds up to seven 64-byte packets.
     - ``minpkt``
   * - R4
     - ``presetn`` alone clears the APB half of a toggle crossing, and the
       core sees a new request and loads 0 into a threshold in mid-traffic.
       ``rst_n`` alone returns the core's thresholds to their defaults
       while software still reads the programmed values.
     - high
     - Either reset resets both halves of every crossing. After a core
       reset the APB half sends the thresholds again. A core-side access
       during core reset completes at once with ``apb_pslverr``.
     - ``core_reset``, ``apb_reset``
   * - R5
     - The ingress side and the queue manager cannot see the core leave
       reset. A write in the first cycle after ``rst_n`` rises is lost, and
       the stale cell at that address is later sent without ``tuser``. A
       queue manager that kept two credits through a core reset receives
       four more and overflows its port's queue.
     - medium
     - A new output, ``core_ready``, shows when the core takes traffic.
       Senders hold traffic and clear their
       credit counts while it is low, and the initial credits follow its
       rise by a fixed number of cycles.
     - ``core_reset``
   * - R6
     - A single error flag per beat cannot tell a bad header from a bad
       payload word beside it. A bad ``eop`` bit joins two packets into
       one frame, and a bad byte count makes the realigner read past the
       cell.
     - high
     - An uncorrectable flag for each word travels with the beat and is
       kept beside staging. A bad header ends the open packet with
       ``tlast`` and ``tuser``, cells are discarded up to the next clean
       start segment, and byte counts are clamped to the cell.
     - ``ecc``, ``cases``
   * - R7
     - A bump array that starts 25 um from the die corner puts the seventh
       row's pads 6 um beyond the 329 um die edge. Without that row the
       north edge lies 54 um from its nearest bumps, with about twice the
       interior drop at the north partitions' port registers.
     - medium
     - The array is centred on the die, with all pads wholly inside it.
     - IR source generation and the floorplan check (flow runs R05, R09
       and R12)
   * - R8
     - The top's estimate of 17,000 cells leaves out the spine's
       repeaters. Each of the 2,096 lane nets spans about 490 um and needs
       3 to 5 repeaters, and the sizing parameter would be judged on a
       synthesized count without them.
     - medium
     - The top is planned at about 23,000 placed cells, and ``NUM_BANKS``
       is judged on placed counts against the estimate of 209,000 placed
       cells.
     - cell counts of each level in the run table at first synthesis and
       first placement (flow runs R01 and R02), and placed counts after
       the hold repair's fixes (R11, R12)
   * - S1
     - The staging read port cannot feed a gap-free stream for packets of
       many cells. A cell takes 16 reads for 504 payload bytes while the
       stream sends 512 bytes in 16 cycles, and a 9,000-byte packet drops
       ``tvalid`` in its fifth cell.
     - high
     - A payload buffer of eight beats after the header strip and the
       realigner, and a second start condition that holds the first beat
       until the buffer has ``min(B, ceil(C / 4) + 1)`` beats of the packet.
     - ``cutthrough``
   * - S2
     - The descriptor credit returned at the pop, before the cell was
       read. The queue manager could free the address and the ingress side
       rewrite it while later slices were still unread, and a mixed cell
       left with good check bytes.
     - high
     - The credit returns only after bank 7 has read the cell's last
       slice. A write that starts in or after the cycle in which the
       credit is seen never changes the cell, and a descriptor may follow
       the cell's last write beat by one cycle.
     - ``protocol``
   * - S3
     - A short core reset replayed the last APB request, a BIST start,
       into the core, because the ``pclk`` half of the toggle crossing kept
       its toggle while the core half cleared its own.
     - high
     - A reset handshake. Each half of a crossing stays in reset until it
       has seen, through a synchronizer, that the other half has been
       reset.
     - ``core_reset``
   * - S4
     - A core reset in mid-packet let the MAC join two packets into one
       good frame, since AXI4-Stream has no start marker.
     - high
     - ``core_ready`` goes to the MACs too. Its fall makes each MAC abort
       its open packet, and the MAC takes the next beat after the rise as
       a packet start.
     - ``core_reset``
   * - S5
     - Traffic restarted after a core reset before the programmed
       thresholds were restored, and a drain could start a packet early
       with the reset threshold.
     - medium
     - ``core_ready`` rises only after the core has acknowledged the full
       resend of the thresholds. If the APB domain is itself in reset, the
       reset values are used without waiting.
     - ``core_reset``
   * - S6
     - Every partition port had a minimum budget of 0 against the
       partition's mean register arrival. At the top, the 5% variation on
       the top's share of the tree (about 210 ps to a partition's clock
       pin at FF) takes about 20 ps more hold at each port, with no
       common-path credit on paths from the unit's ports. The flow made it
       up with margins of 60 ps on the write inputs and 30 ps on the
       stream ports, justified by a 50 ps offset between the levels'
       clocks that the flat run does not show (4.5 ps at SS), and the
       inner edge was padded for hold that the spine's registers never
       take away (36 ps to spare at ``rot_in_data``).
     - medium
     - Each partition budget is taken from the top's timing of its pin
       group, in the partition's constraints, as *Galana-EXB
       specification*, section Partition budgets, gives.
     - ``make report-pin-budgets`` and flat timing (flow runs R11 and R12)
   * - S7
     - The start rule for one missed start slot was traced for 9,216-byte
       packets from the first word of a cell only (624 bytes). Over all
       lengths and start words, the threshold follows the realigner's
       shift of the packet's last cell, and for many of them no legal
       threshold carries the packet over a missed slot: from word 0,
       2,041 to 2,047 bytes still gap at 640 bytes, and from the worst
       start word most lengths from 697 bytes up do.
     - medium
     - The specification gives the threshold for every length and start
       word and lists the lengths that no legal threshold covers. The RTL
       is frozen, so those packets still underrun when a start slot is
       missed, which the threshold's range cannot prevent.
     - ``cutthrough`` (13 cases at the threshold and one step below, two
       that must gap at 640 bytes), and the model's tests
   * - S8
     - Timed at the sign-off's 0.401 ohm a square on M7 to M9, the top's
       grid with one 1.6 um M9 strap of each rail under a bump pad drops
       2.60% on VDD and 2.62% on VSS at the partitions' pins, against the
       1.9% share, with each partition drawing 85 mW (4.4 W/mm²) between
       bumps 50 um apart. The project's own estimate had read 1.33% with
       the extraction rules' far lower M8 and M9 resistance.
     - high
     - Two 2 um M9 straps of each rail under every pad, every 25 um,
       brought the drop to 2.11% and 2.24% (R13). M9 now covers the whole
       die with 2 um straps of the two rails in turn at a 6.25 um pitch,
       which divides the bump pitch, so every pad covers three straps of
       its rail: 1.73% on VDD and 1.85% on VSS, and 2.78% and 2.80% for the
       unit at 1.25 times the virus power.
     - top IR in the sign-off (runs R12, R13, R14a and R14)
   * - S9
     - The sign-off adds ``power.macro_mw`` to each instance's own
       Liberty power, and the platform's SRAM views carry power of their
       own, so the nine macros of a partition counted 66.1 mW on the virus
       run against the specification's 24.5 mW: the partition read
       83.96 mW in place of about 43 mW, and the top, which holds each
       partition at its own figure, 729.5 mW in place of about 400 mW.
     - medium
     - The sign-off reads timing-only copies of the SRAM views, written
       at build time with their power removed, so each SRAM counts once,
       at the specification's figure; every slack is unchanged. The top
       holds each partition at 44 mW, and ``make signoff`` fails when the
       partition's own sign-off power exceeds that figure.
     - trial R15a (both levels' power and ir, the partition's and the
       top's timing, flat timing); ``check-block-power`` and its self-test
   * - S10
     - In the 6 um gap between the banks ``u_data1`` and ``u_data2`` one
       column of rows, about 2 um wide, holds write-port input buffers and
       a clock buffer, and the 2.7 um M5 pairs reached it at its east side
       only: each row fed its cells over one M2 to M5 via stack and up to
       1.8 um of rail, and the partition's drop was 0.494% on VDD against
       its 0.5% share, with or without the SRAMs' double count.
     - medium
     - A second M5 pair at the rows' west side in each narrow gap between
       banks. The partition reads 0.343% on VDD and 0.355% on VSS, its
       worst nodes now elsewhere on the north edge.
     - partition IR in the sign-off (trial R15b)
