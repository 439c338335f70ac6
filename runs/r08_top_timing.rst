R08 top: edge strips, ECO rounds and port margins
=================================================

The top's first whole run (R06) failed electrical, parasitics and hold on
its 4,720 write and stream ports, which stood on the partitions' pins at
the die edge, and missed setup by 6.6 ps. This run covers the floorplan
and flow changes of commits 07570b0 and 995e790 and the top's sign-off
runs on them.

Cause and fix:

* Port buffers: the partitions now sit 8.1 um (30 rows) inside the north
  and south die edges. Every write and stream port gets its buffer in
  the strip, and the top pads hold there. The die grows to 707.94 x
  353.97 um and the bump array to 14 x 7. The partitions' power grid
  takes a 1 um halo, which moved the top's M6 straps off the partitions'
  edge wires (the 119 router markers of R06).
* Setup at ``tx*_tready`` and ``wr*``: these budgets count from the top's
  mean register arrival, about 600 ps down the top's tree, and the 5%
  derates on that tree take about 45 ps that the partition alone never
  sees. The partition now repairs them against input delays 40 ps above
  their budgets, and ``tx_tready`` gets 30 ps of hold margin instead of
  60, since its delay cells ate the setup budget of the drain's load
  enable (``tx3_tready`` -3.3 ps, then ``wr2_data[132]`` -4.5 ps).
* The last setup miss (``desc_addr[0]``, -1.5 ps) sat behind 167 ps of
  delay cells that the flow's estimated clock had asked for. The ECO
  stage now times the extracted wires in up to three rounds, and steps
  delay cells on failing paths down a size while hold keeps its margin.

.. list-table::
   :header-rows: 1

   * - Top figure (sign-off)
     - R06
     - This run
   * - Setup at SS
     - -6.6 ps
     - +4.4 ps
   * - Hold (worst corner)
     - -26.9 ps
     - +9.7 ps
   * - Ports without a buffer
     - 4,720
     - 0
   * - Router markers
     - 123
     - 0

The figures come from ``signoff run signoff/exb_top.toml --only
slack,electrical,parasitics,clocks`` on the rebuilt top. A whole run
``--record`` on the same layout then passed every check it reached
(lock, size, structure, design, bench, equiv, crossings, placement,
coverage, rtl, gatesim, parasitics, electrical, slack, corners,
mutants, grid, macros, lvs, clocks, exceptions, constrained, sdc and
routing), with power and ir open on the locked SRAM power table. It was
stopped during drc after 40 minutes, to give the machine to the build
of R09, so drc, levels and record were not reported, and no row was
recorded.

::

    PASS  parasitics   3 of 3 items passed, 516 s
    PASS  electrical   19 of 19 items passed, 519 s
    PASS  slack        63 of 63 items passed, 520 s
    OPEN  power        0 of 1 items passed, 708 s
            error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
    PASS  lvs          7 of 7 items passed, 1226 s
    PASS  routing      6 of 6 items passed, 2186 s

Flat timing across the hierarchy (``make check-flat-timing``) on this
layout gave setup +5.5 ps and hold +22.4 ps at SS, hold +8.4 ps at FF,
and a clock arrival spread of 25.8 ps at SS and 19.0 ps at FF over 60,790
registers.

The project's own drop check of the routed top (``make check-top-ir``,
added in commit 3c63958) read 2.87% on VDD and 2.77% on VSS against the
top's 1.9% share, with every one of the worst 2,000 nodes on the rails
of the rows at the north and south die edges. Those rows lie under the
M5 ports, and no strap reaches their outer rails. R09 removes them.

Two own checks failed on this layout: the four-state run of the
netlists found ``scan_out`` unknown after reset on 25 of 36 chains, which
ended on registers that reset does not clear (fixed in R09), and the top
drop check above.
