# Galana-EXB

Galana-EXB is the egress read crossbar of a shared-memory switch, in ASAP7
at 1.125 GHz. It serves eight 200GbE egress ports from eight buffer
banks. Cells of 512 bytes are striped as eight 64-byte slices across the
banks, every bank reads one slice in each read slot, and a rotator in the
central spine hands each slice to its port, which strips the cell's
segment headers and sends its packets on a 256-bit AXI4-Stream. The unit
is eight copies of the hardened partition `exb_bankport` (one bank, one
port, nine SRAM macros each) around the top `exb_top` (slot scheduler,
spine rotator, APB3 registers).

![exb_top routed](runs/exb_top_routed.png)

The routed top: four partitions north and four south of the spine, the
scheduler at the west end and the rotator's multiplexers in its middle,
and the port buffers in the strips between the partitions and the north
and south die edges (the layout of run R25, drawn from its build; the
picture leaves the supply straps out).

## Targets and results

Release 1.5 mends three faults of release 1.4 and lays out both levels
again from the same RTL. The scan stitcher finds the reset nets and the
synchronizers' first stages from the netlist's structure instead of
instance names, so every chain ends on a register that reset clears
again and every `scan_out` is known after reset. The top's layout stage
aims both levels' `clk` trees at the clock contract by sizing the clock's
trunk. Each level's ECO places the first cell of every far input port
beside its pin, so the Liberty views no longer lump long port wires into
their pin capacitances; the top is laid out on the partition's views
from before that move and takes the final views in its ECO stage.

Release 1.5 is commit e45274e. Its run R25, `make signoff` (with
`--record`) in a fresh clone of that commit beside the checkout, from an
empty build folder, gave SIGNOFF PASS at both levels and wrote the
figures in `runs/signoff.csv`; every own check passed but the views'
correlation (below), so the release is **not signed off**. No run with
`--release` has been made of it. The figures below are R25's, from
commit e45274e, unless a row names another run (record `runs/r25_release.rst`). Release 1.4 is
commit a99172b (run R24), release 1.3 commit 2e73a87 (run R22),
release 1.2 commit 5021472 (run R20), release 1.1 commit 9adad69 (run
R17) and release 1.0 commit 1130bcc (run R14); all stay buildable from
their commits.

| Target | Specification | Release 1.5 | Run | Release 1.4 (R24) |
|---|---|---|---|---|
| Top's view against its netlist, every port, setup at SS, hold at SS and FF, every mode | view within +2 ps and -10 ps of the netlist | every interface within +1.1 and -8.2 ps but the APB hold at SS: `apb_pwdata[14]` -12.9 ps and `apb_pwdata[2]` -11.8 ps, the view reading less slack; 6 port checks out in 8 sessions | R25 | write beats +13.6 and -15.3 ps, APB +2.3 and -15.1 ps, `desc_port[1]` +2.0 ps; 1,176 out |
| Partition's view against its netlist, every port | within +2 ps and -10 ps | every interface within +1.2 and -5.1 ps | R25 | +12.6 and -13.4 ps on the write beats |
| Views check, every mode, setup at SS, hold at SS and FF | 0 or more, judged by `make signoff`, with the correlation | every mode passes: `func` and `mbist` +55.3 ps setup (`desc_addr[5]`), +35.0 and +14.2 ps hold (`desc_credit[7]`); `shift` +4,990.9 ps setup; the correlation fails on the two ports above | R25 | +64.7 ps setup; +42.3 and +18.6 ps hold |
| Setup at SS, 0.888 ns, 27 ps uncertainty, 5% OCV | 0 or more | partition +83.1 ps; top +18.2 ps; flat +1.7 ps | R25 | +82.4; +30.4; +12.2 ps |
| Hold at SS and FF | 0 or more | partition +5.9 ps at SS, +5.6 ps at FF; top +17.8 ps at SS, +5.7 ps at FF; flat +21.2 ps at SS, +6.1 ps at FF | R25 | +5.3, +5.4; +25.9, +7.9; +23.0, +6.2 ps |
| Four-state reset, control outputs | none unknown after reset | none unknown in 208,916 samples, RTL and netlists | R25 | `scan_out[32]` unknown in 3,020 |
| Mean register arrivals of the two levels | 5 ps or less apart, each within the contract's tolerance | `clk` 3.4 ps apart at SS (515.1 and 518.5 ps against 517 +- 10), 0.1 ps at TT (392.3 and 392.3 against 392 +- 8), 1.9 ps at FF (322.6 and 320.7 ps against 321 +- 6); `pclk` 247.4, 187.1 and 152.7 ps against 244, 183 and 149 | R25 | `clk` 0.8, 0.9 and 0.7 ps apart |
| Clock skew across the hierarchy | 100 ps or less | 30.9 ps at SS, 17.7 ps at FF (flat run) | R25 | 40.4, 21.4 ps |
| Paths from the partitions' `bist_busy` registers, every mode | 0 or more, timed | partition 6 endpoints, top 1, flat 41; setup +135.1 ps or more, hold +17.2 ps or more (`make report-busy-paths`) | R25's build | +136.0, +17.2 ps |
| Sustained throughput (`bench_unit_gbps`) | 2,300 Gb/s or more | 2,306.3 Gb/s, virus run | R25 | the same |
| Minimum-size packets per port | above 297.6 Mpps | 492.7 Mpps | R03, minpkt run | |
| Read slot to slice staged | 8 cycles at most | 7 cycles, asserted in the RTL in every bench run (top: arrival at `rot_in`; `egress_stage`: written at the next edge) | bench | the same |
| Coverage | 90% of lines and branches | top 99.9% and 99.4%, partition 100% and 99.5% | R25 | the same |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 20 of 20; partition 30 of 30, and 19 of 20 in control with two proved equivalent | R25 | the same |
| Power on the virus run, each SRAM counted once at the specification's figure | | partition 43.41 mW (macros 25.53 mW); top's sign-off 402.34 mW with each partition at 44 mW | R25 | 43.40 mW; 401.05 mW |
| Static IR, partition | 0.5% per rail; release target 0.45% | 0.298% VDD, 0.330% VSS | R25 | 0.302%, 0.346% |
| Static IR, top to the partitions' pins | 1.9% per rail; release target 1.71% | 0.899% VDD, 0.959% VSS | R25 | 0.898%, 0.959% |
| Static IR, unit at 1.25 times the virus power | 3% per rail; release target 2.70% | 1.50% VDD, 1.61% VSS (1.25 times the sum of the two levels' drops) | R25 | 1.50%, 1.63% |
| Global-route overflow, DRC, antennas | none | not met at global route: 560 overflowing gcells in the partition and 87 in the top (`build/<level>/9_route.congestion.rpt`), which detailed routing clears; 0 violations in the router and in the sign-off's routing and DRC checks; 0 antenna violations in the router's check (the partition's after its ECO, the top's before its ECO; the sign-off has no antenna rule for the kit) | R25 | 560; 85 |
| Outline | partition 19,580 um², top 253,100 um² at most | 19,386.5 um², 250,589.5 um² | R25 | the same |
| Partition cells (synthesis) | 24,000 planned, 48,000 ceiling | 18,928 | R25 | the same |
| Unit placed cells | about 209,000 | 8 x 23,853 + 33,357 = 224,181, of which 18,052 are delay cells (`make report-delay-cells`) | R25's build | 224,135 |
| SLVT share | 28% at most | 1.48% of the unit, the top 7.96% (`make check-vt`) | R25 | 1.79%, 10.15% |

What changed from release 1.4 (record `runs/r25_release.rst`):

* The stitcher finds the reset nets from the reset ports through
  buffers, gates and registers that copy a reset, a synchronizer's first
  stage from the clock of the registers that feed it, and each
  partition's chains from the scan input that the netlist joins to it
  (319cbc5). Chain 32 now ends on `bp_core_ready[4]`.
* The top's ECO sizes the four buffers of `clk`'s trunk so that both
  levels' means come closest to the contract at SS and FF, takes its
  branch buffers out where they leave the levels further apart than
  none, and lets `pclk`'s root chain end with no stage (61f50b4,
  9ba3204).
* The partition's ECO places its 154 far input ports' first cells beside
  their pins (`PORT_CELLS = 1`), the top's ECO its own 80, and the
  placer of those cells handles pins on the west and east edges; the top
  is laid out up to detailed routing on the views of the partition
  without its port cells (`build/exb_bankport_base/`) and reads the
  final views from its ECO stage on (e45274e).

## What is closed and what is open

Release 1.5 (commit e45274e) is not signed off. In R25 (fresh clone,
empty build folder, 22:54 to 23:54) the sign-off gave SIGNOFF PASS at
both levels (partition 28 checks passed, top 29), and every own check
passed but the views' correlation; `make signoff` therefore ends with an
error. R25 ran with `--record`, so the record check was not judged, and
no run with `--release` has been made. Excerpts are in
`runs/r25_release.rst`.

* Four-state reset: no control output of the RTL or of the netlists is
  unknown after reset, `scan_out[32]` included.
* Clock contract: both levels' `clk` means and `pclk`'s mean lie within
  the contract's tolerance at SS, TT and FF, the levels at most 3.4 ps
  apart (`make check-clock-contract`, flat timing).
* Views' correlation: every write-beat, descriptor, credit, drain,
  scan and test port of both levels lies within the bounds, the most
  optimistic at +1.2 ps.
* The short core reset cases, the case analysis of `test_sel` and the
  four staging assertions of release 1.4 stand as they were; the
  staging assertions still do not run in the partition's own gate-level
  runs nor under the sign-off's mutants.
* No locked limit misstates the requirements. The sign-off fails
  nothing, so `signoff/pending` holds no row of its checks; it lists the
  failing own check (`views_correlation`) with its figures and cause.
  Every bench run passes, so `tb/pending` does not exist.
* CI: `.ci/run` (`make ci`) passed in a fresh clone of commit 2bc1346
  (release 1.5's code with its flow notes and integration notes), with
  an empty HOME and only PATH, FLOW_HOME and PDK_ROOT in the environment
  (`ci: 5 passed, 0 failed`, 23:59 to 00:06).
* The layout was made by a new run of the flow; the partition's port
  cells are its own ECO stage, and the top takes its final views in its
  ECO stage. No ECO script or patch is left over.

Open, in order of weight:

* The views' correlation fails (R25) on 6 port checks: the top's view
  reads hold 12.9 ps lower than its netlist on `apb_pwdata[14]` and
  11.8 ps lower on `apb_pwdata[2]` at SS, in each of the three modes.
  Both paths end in an `AO32x1` through its `A2` input with a slow edge,
  whose arc the model writer's timer reads faster than the netlist
  session's timer; the view is pessimistic there, and `apb_pwdata[14]`
  lies 0.7 ps beyond the -12.2 ps that release 1.3 listed for such
  ports. Sizing the ports' moved first cells (trial R25g) changed
  neither figure, and `AO32x2` in place of the two `AO32x1` cells
  (trial R25h) made them larger (-17.1 and -13.8 ps); a view written
  by OpenROAD's own model writer (trial R25i) was far worse (9,754 port
  checks out at func SS).
* The top's `clk` tree lands 25 to 35 ps late at SS when the top is laid
  out from synthesis on changed partition views (trials R25b to R25e);
  the trunk's sizing reaches about 12 ps either way. The release keeps
  the top on the partition's views from before its port cells for that
  reason, and a future change of the partition's views from earlier
  stages would need the same care.
* Flat setup at SS is +1.7 ps (release 1.4: +12.2 ps), on a path of
  the rotator inside the top (`u_rotator.g_lane[4].select[2]` to
  `lane[213]`, 762 ps of data path), where the top's own sign-off reads
  no path below +18.2 ps; the project's flat timing and the sign-off
  differ on the top's paths by about as much as in release 1.4 (+12.2
  against +30.4 ps), and the cause is not traced.
* The final global route leaves overflowing gcells (560 in the
  partition, 87 in the top), which detailed routing clears.
* The unit has 224,181 placed cells against about 209,000 planned, of
  which 18,052 are delay cells; the rise of 453 partition cells from
  release 1.3 to 1.4 is not traced.
* The frozen RTL cannot carry every packet over one missed start slot
  within the legal thresholds of 64 to 640 bytes: from the first word of
  a cell, 2,041 to 2,047 bytes and three more ranges still gap at 640, and
  from the worst start word most lengths from 697 bytes up do
  (*Galana-EXB specification*, section One missed start slot). The check
  of the rule runs inside the `cutthrough` run, since the sign-off takes
  at most 12 bench runs.
* The partition's mutant 109 (`read_hold` stuck at 1) survives the
  sign-off's draw, which runs without assertions; it changes no port
  (R04), and the restored assertion on staging reads fires on it in the
  simulator.
* The sign-off's `macro_power_mw` is 25.53 mW, not the specification's
  24.5 mW: the rest is switching power on the nets that the macros
  drive, which the power analysis books to the driving instance.
* signoff 1.6d gives a hardened block no power of its own at the top, so
  the top's configuration gives each partition 44 mW by hand; the check
  of the partition's power guards that figure.
* The sign-off takes each partition's current in near the middles of its
  M6 supply pins, which run its whole width, so the top's drop is worst
  on the partitions' centre lines.
* The project's own drop check (`make check-top-ir`) reads 0.951% on
  release 1.5's layout, below the sign-off's 0.959%; it does not stand
  in for the sign-off's figure.
* The ECO can put a hold cell at an output port; the case was mended in
  360aef2 after equivalence caught it (trial R14b), and no test of the
  flow covers it apart from the sign-off's equivalence.
* The partition's Liberty views are functional only; the top's sign-off
  reads them in every mode.
* The Liberty views' clock-to-output arcs carry no derates, which the
  chip-level constraints add; their check arcs carry them.
* The R06 maps of the partition before its fixes (`runs/ir/bankport_signoff_*`)
  were drawn before the map script printed the run, and their data is
  no longer at hand.

## Use

The test command, which CI runs:

    make ci

It runs the model's tests, the sign-off command's function checks at both
levels (with coverage and mutants), the partition's flow through placement
with its layout checks and equivalence, the sign-off's early checks at
both levels and the self-test of the project's own checks.

`make signoff` writes the SRAMs' timing-only views for the sign-off
(`make sram-views`), builds both levels from a clean checkout to GDS,
builds the hand-off views, runs the whole sign-off of each level (which
writes `runs/signoff.csv`) and then every own check, the partition's
power at the top (`make check-block-power`) among them. `make signoff
SIGNOFF_FLAGS=--release` runs the sign-off with the release bars, which
allow no open item and hold the figures to the committed record. `make LEVEL=exb_top final`
builds the same layouts. `make views` writes each level's GDS, LEF,
Liberty (the top's for each mode) and SPEF at SS, TT and FF, netlist,
database and SDC of each mode into `build/views/<level>/`, and `make
views-check` reads the top's views back in a chip-level timing session
of each mode, with the outside logic clocked at the clock contract,
judges its slack, and runs `make views-correlation`, which holds each
level's view to its netlists port by port. `make check-clock-contract` holds the built unit to
the contract. The reports `make report-delay-cells`, `make
report-pin-budgets`, `make report-strap-tracks`, `make
report-ir-compare`, `make report-integration` and `make
report-port-paths` and `make report-busy-paths` give the figures that the records and the integration
notes quote. The stage targets are described in
`flow/README.rst`.

## Tools

The project needs `signoff`, the installed sign-off command, which judges
every level; only its SIGNOFF PASS counts as signed off. The team's
synthesis, layout, simulation and equivalence tools are named, with their
versions and the steps they run, in `tools/README.rst`. Verilator, Yosys,
OpenROAD, OpenSTA and KLayout are used as installed; `.ci/run` installs
pytest.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the testbench, macro models and the own checks' harnesses |
| `model/`, `tests/` | the reference model, directed cases and model tests |
| `constraints/` | SDC by level, clock and interface, and the chip-level SDC of the views check |
| `flow/`, `tools/` | layout and view scripts by stage, and the tools' make include and synthesis script |
| `scripts/`, `checks.mk` | the project's own checks and reports |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, records, layout pictures and IR maps |
