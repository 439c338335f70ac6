R04 mutants
===========

The first mutation check (``signoff run signoff/exb_top.toml --only
mutants`` at commit 76128bc) caught 25 of 30 mutants over all modules,
one short of the 85% bar, and passed the control draw with three
survivors. Each survivor got a directed test in an existing run:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why it survived
     - New test
   * - start rule hold, one bit of the staged-bytes limit stuck at 0
     - the hold only matters when a cell is late
     - ``cutthrough``: one cell of a 9,216-byte packet misses a start
       slot, at thresholds that cover it
   * - syndrome range test partly inverted
     - no single error at codeword positions 64 to 71
     - ``ecc``: a single error at every codeword position of every bank
   * - a lane's short-segment decode stuck at 0
     - no 1-to-8-byte segment had its header at word 2 of an entry
     - ``minpkt``: 1-to-8-byte packets at all four word positions
   * - one port's overflow flag stuck at 0
     - overflow was tested on one port only
     - ``protocol``: overflow on every port
   * - the march's last read element dropped
     - good memories pass either way
     - ``bist``: a transition fault in the check RAM model, which only the
       last read element finds
   * - control draw: lone beat 1, BIST start before core_ready falls,
       drain entry clear
     - not exercised on every bank, or not at every phase
     - ``protocol``, ``bist`` and ``core_reset``

After these tests (commit cf8b41e) the check caught 30 of 30 and 20 of
20, coverage reached 99.9% of lines and 99.4% of branches, and the twelve
runs took about 7.4 s together.

The late-cell test also measured that one missed start slot needs a
threshold of 624 bytes for a 9,216-byte packet; 576 to 616 bytes leave a
gap late in the packet. The interface now states the measured figure; the
cause of the extra 48 bytes is not traced.

The partition's own draw (``signoff run signoff/exb_bankport.toml``, the
partition tested where it stands in the top's bench) catches 30 of 30
and 18 of 20 in control. Its two survivors were traced, and neither can
be caught by the top's bench, so they stay listed rather than tested:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no test at the top catches it
   * - 91: ``rst_q_n`` stuck at 1 in the reset of ``bist_start_q``
       (``rtl/exb_bankport.sv`` line 87)
     - ``bist_start`` is a one-cycle pulse that the core reset clears
       three register stages before the partition's reset asserts, and
       the APB crossing's reset handshake holds the next start until
       after the partition's reset has released. The input that the
       mutant needs never reaches the partition. A partition-level bench
       that holds ``bist_start`` through the reset would catch it.
   * - 109: ``read_hold`` stuck at 1 in the staging read enable
       (``rtl/egress_drain.sv`` line 40)
     - the extra read happens only when no entry is held or waiting; its
       data is discarded, and the entry register loads only after a
       read of the same address that the original logic makes too. The
       mutant changes no output at any boundary, so it is equivalent.

A side-by-side simulation of the mutated and the original logic in all
eight partitions, over all twelve runs from zero, one and random start
states, showed no output difference after reset for either mutant. The
comparison was seen to fire on a deliberately broken drain (two output
differences in the second random run) and, for 91, in a small bench that
held ``bist_start`` through the partition's reset. These simulations
were scratch work and are not part of CI.

Mutant 91 is caught since R10, by the partition bench's ``reset_start``
run, which holds ``bist_start`` through the partition's reset.
