R09 top drop, scan outputs and the whole runs
=============================================

R08 left two own checks failing on the rebuilt layouts: the top's drop
(2.87% on VDD against its 1.9% share) and the four-state run of the
netlists (``scan_out`` unknown after reset on 25 of 36 chains). Both
levels were rebuilt from commit 1dbbccd and judged in whole runs.

Cause and fix:

* Top drop: every one of the 2,000 worst nodes lay on the rails of the
  rows at the north and south die edges, under the output ports' buffers.
  Those rows lie under the M5 ports, where the M5 straps stop about
  0.25 um short of the die edge, so their outer rails had no via. The
  top's grid stage now removes the rows on the die edge with their taps,
  as the partition's already did.
* Scan outputs: the chains ended wherever the tour by location ended,
  mostly on data registers that reset leaves unknown. Each chain now
  ends on the register nearest its end whose D-input gate takes a reset
  net, a buffered copy of one, or a clear made from one within two
  gates. Registers with a synchronous clear by name alone were tried
  first, and missed chain 2 of each partition, whose nearest such
  register (``u_drain.pack_tail_user``) is cleared by data, not by reset.
* Top hold: after the rebuild the sign-off found ``desc_addr[4]`` 0.7 ps
  short of hold at FF where the ECO's extraction read +5.7 ps. The top's
  ECO now keeps 8 ps of hold margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R09
   * - Top drop, own check, VDD and VSS
     - 2.87%, 2.77%
     - 1.259%, 1.127%
   * - Partition drop, sign-off, VDD and VSS
     - 0.394% (worst rail)
     - 0.455%, 0.356%
   * - Scan outputs unknown after reset (netlists)
     - 25 of 36
     - 0 of 36
   * - Top setup, hold (sign-off)
     - +4.4 ps, +9.7 ps
     - +20.1 ps, +5.5 ps
   * - Partition setup, hold (sign-off)
     - +73.8 ps, +8.2 ps
     - +58.6 ps, +3.8 ps
   * - Flat timing, setup and hold at SS, hold at FF
     - +5.5, +22.4, +8.4 ps
     - +10.8, +19.3, +3.7 ps
   * - Clock arrival spread across the hierarchy, SS and FF
     - 25.8, 19.0 ps
     - 47.7, 25.5 ps

The drop maps of the own check, written by ``scripts/ir_map.py`` from
the solver's voltage files, are ``runs/ir/top_routed_before_*.png``
(R08) and ``runs/ir/top_routed_after_*.png``; the partition's sign-off
maps are ``runs/ir/bankport_r09_*.png``. The top's figure is the
project's own: each partition draws its own sign-off power (84.04 mW)
and the top's cells run at an activity of 0.5, because the sign-off's
power check stops at the top on the locked SRAM power table.

The partition's whole run ``signoff run signoff/exb_bankport.toml
--record`` gave SIGNOFF PASS and wrote its row of ``runs/signoff.csv``:

::

    PASS  slack        54 of 54 items passed, 185 s
    PASS  power        3 of 3 items passed, 1007 s
    PASS  ir           2 of 2 items passed, 1070 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS exb_bankport: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's whole run ``signoff run signoff/exb_top.toml --record`` on the
same layouts gave SIGNOFF OPEN, with power and ir open on the locked SRAM
power table and every other check passing, and wrote its row of
``runs/signoff.csv``. The drc check took about 20 minutes on 512 of the
die's 2,556 windows:

::

    PASS  parasitics   3 of 3 items passed, 700 s
    PASS  electrical   19 of 19 items passed, 706 s
    PASS  slack        63 of 63 items passed, 710 s
    OPEN  power        0 of 1 items passed, 1083 s
    PASS  lvs          7 of 7 items passed, 1600 s
    PASS  routing      6 of 6 items passed, 2931 s
    PASS  drc          3 of 3 items passed, 3770 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN exb_top (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing across the hierarchy (``make check-flat-timing``) and the
other own checks (``check-fourstate``, ``check-scan-flush``,
``check-vt``, ``check-top-ir``) pass on these layouts.
