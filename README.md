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
and south die edges (the layout of run R24, drawn from the checkout's
build of the same commit, whose DEF equals R24's; the picture leaves the
supply straps out).

## Targets and results

Release 1.4 mends three faults of release 1.3 and lays out both levels
again from the changed RTL. A core reset shorter than about four `clk`
cycles no longer leaves the top out of step with the partitions: the
core reset is held four cycles beyond its synchronizer, so that the top
leaves reset only after the partitions' cleared status has reached it
(*Galana-EXB specification*, section Resets). The mode case analysis
holds the BIST's `test_sel` register instead of `bist_busy`, so the
paths from `bist_busy` are timed in every mode. The partition's four
staging assertions are back in the RTL. The top's ECO also delays `pclk`
to the clock contract, which the rebuilt top had missed by 48 ps.

Release 1.4 is commit a99172b. Its run R24, `make signoff` (with
`--record`) in a fresh clone of that commit beside the checkout, from an
empty build folder, gave SIGNOFF PASS at both levels and wrote the
figures in `runs/signoff.csv`; both levels' final netlists and DEF
files are byte for byte those of the checkout's build of the same
commit, from which the layout pictures are drawn. No run with
`--release` has been made of release 1.4. The figures below are R24's
unless a row names another run (record `runs/r23_release.rst`).
Release 1.3 is commit 2e73a87 (run R22), release 1.2 commit 5021472
(run R20), release 1.1 commit 9adad69 (run R17) and release 1.0 commit
1130bcc (run R14); all stay buildable from their commits.

| Target | Specification | Release 1.4 | Run | Release 1.3 (R22) |
|---|---|---|---|---|
| Top's view against its netlist, every port, setup at SS, hold at SS and FF, every mode | view within +2 ps and -10 ps of the netlist | every interface within +0.7 and -5.0 ps but three: write beats +13.6 ps hold at SS (`wr1_addr[5]`) and -15.3 ps setup (`wr2_addr[5]`), APB +2.3 ps hold at FF (`apb_pwdata[9]`) and -15.1 ps at SS (`apb_pwdata[2]`), descriptor link +2.0 ps hold at FF (`desc_port[1]`); 1,176 port checks out in 8 sessions | R24 | write beats +8.6 ps, APB +2.1 and -12.2 ps; 764 out |
| Partition's view against its netlist, every port | within +2 ps and -10 ps | every interface within +0.2 and -5.0 ps but the write beats: +12.6 ps hold at SS (`wr_addr[5]`), -13.4 ps setup (`wr_addr[1]`) | R24 | +9.1 and -10.2 ps |
| Views check, every mode, setup at SS, hold at SS and FF | 0 or more, judged by `make signoff`, with the correlation | every mode passes: `func` and `mbist` +64.7 ps setup (`desc_port[1]`), +42.3 and +18.6 ps hold (`scan_in[35]`); `shift` +4,892.4 ps setup; the correlation fails on the ports above | R24 | +57.3 ps setup; +39.5 and +14.9 ps hold |
| Setup at SS, 0.888 ns, 27 ps uncertainty, 5% OCV | 0 or more | partition +82.4 ps; top +30.4 ps; flat +12.2 ps | R24 | +45.1; +20.8; +7.7 ps |
| Hold at SS and FF | 0 or more | partition +5.3 ps at SS, +5.4 ps at FF; top +25.9 ps at SS, +7.9 ps at FF; flat +23.0 ps at SS, +6.2 ps at FF | R24 | +3.3, +3.1; +23.0, +7.2; +16.0, +6.4 ps |
| Paths from the partitions' `bist_busy` registers, every mode | 0 or more, timed | partition 6 endpoints, top 1, flat 41; setup +136.0 ps or more, hold +17.2 ps or more (`make report-busy-paths`) | R24's build | not timed |
| Mean register arrivals of the two levels | 5 ps or less apart, each within the contract's tolerance | `clk` 0.8 ps apart at SS (520.2 and 519.4 ps against 517 +- 10), 0.9 ps at TT, 0.7 ps at FF (321.7 and 321.0 ps against 321 +- 6); `pclk` 248.4, 187.8 and 153.3 ps against 244, 183 and 149 | R24 | `clk` 1.0 and 2.4 ps apart |
| Clock skew across the hierarchy | 100 ps or less | 40.4 ps at SS, 21.4 ps at FF (flat run) | R24 | 31.9, 20.7 ps |
| Sustained throughput (`bench_unit_gbps`) | 2,300 Gb/s or more | 2,306.3 Gb/s, virus run | R24 | the same |
| Minimum-size packets per port | above 297.6 Mpps | 492.7 Mpps | R03, minpkt run | |
| Read slot to slice staged | 8 cycles at most | 7 cycles, asserted in the RTL in every bench run (top: arrival at `rot_in`; `egress_stage`: written at the next edge) | bench | asserted in the top only |
| Coverage | 90% of lines and branches | top 99.9% and 99.4%, partition 100% and 99.5% | R24 | the same |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 20 of 20; partition 30 of 30, and 19 of 20 in control with two proved equivalent (18 of 20 by its own bench alone) | R24 | the same |
| Power on the virus run, each SRAM counted once at the specification's figure | | partition 43.40 mW (macros 25.53 mW); top's sign-off 401.05 mW with each partition at 44 mW | R24 | 43.32 mW; 401.9 mW |
| Static IR, partition | 0.5% per rail; release target 0.45% | 0.302% VDD, 0.346% VSS | R24 | 0.343%, 0.355% |
| Static IR, top to the partitions' pins | 1.9% per rail; release target 1.71% | 0.898% VDD, 0.959% VSS | R24 | the same |
| Static IR, unit at 1.25 times the virus power | 3% per rail; release target 2.70% | 1.50% VDD, 1.63% VSS (1.25 times the sum of the two levels' drops) | R24 | 1.55%, 1.64% |
| Global-route overflow, DRC, antennas | none | not met at global route: 560 overflowing gcells in the partition and 85 in the top (`build/<level>/9_route.congestion.rpt`), which detailed routing clears; 0 violations in the router and in the sign-off's routing and DRC checks; 0 antenna violations in the router's check (the sign-off has no antenna rule for the kit) | R24 | 570; 98 |
| Outline | partition 19,580 um², top 253,100 um² at most | 19,386.5 um², 250,589.5 um² | R24 | the same |
| Partition cells (synthesis) | 24,000 planned, 48,000 ceiling | 18,928 | R24 | 18,847 |
| Unit placed cells | about 209,000 | 8 x 23,845 + 33,375 = 224,135, of which 18,048 are delay cells (`make report-delay-cells`) | R24's layout | 220,232 |
| SLVT share | 28% at most | 1.79% of the unit, the top 10.15% (`make check-vt`) | R24 | 0.81% |

What changed from release 1.3 (record `runs/r23_release.rst`):

* `u_core_reset` holds the core reset four cycles beyond its two
  synchronizing flip-flops (`reset_sync`, `HOLD_STAGES`). The partitions
  enter reset three cycles after the top, and a shorter reset let the
  top take in their status from before it: `core_ready` rose, fell and
  rose again, `ERROR.wr_proto`, the ECC counters and `bist_done` were
  left set. The `core_reset` run of the testbench gained five cases of
  pulses from 200 to 950 ps, each seen failing on release 1.3's RTL and
  passing now (ba360a2, 2576283).
* The partition's constraints, the flat timing and the views'
  correlation hold `u_mbist.test_sel` by case analysis (0 in `func`, 1
  in `mbist`), not `bist_busy`; the top's `static` crossing entry for
  `bist_busy` is gone; `make report-busy-paths` reports the paths from
  the `bist_busy` registers in every mode at SS and FF, in the
  partition, at the top through the view and flat (1e9d8a4).
* The four assertions at the ends of `egress_drain` and `egress_stage`
  are restored, held off until the edge after the partition's reset has
  been seen (c88ecf3).
* The partition's ECO repairs hold to 5 ps instead of 2 (371b0ff), and
  the top's ECO delays `pclk` to the contract with a chain of buffers at
  its root (0b5683e).
* *Galana-EXB interface* and *Galana-EXB specification* state the start
  rule's count as the ring entry that the drain waits for, and close nine
  outcomes that they left open (92af4a0).

## What is closed and what is open

Release 1.4 (commit a99172b) is signed off: in R24 (fresh clone, empty
build folder, 17:31 to 18:47) the sign-off gave SIGNOFF PASS at both
levels (partition 28 checks passed, top 29). R24 ran with `--record`,
so the record check was not judged, and no run with `--release` has
been made of this release. Every own check passed but two: the
four-state check of the netlists, on `scan_out[32]`, and the views'
correlation; `make signoff` therefore ends with an error. Excerpts are
in `runs/r23_release.rst`.

* Short core resets: cases A to E of the `core_reset` run (pulses of
  200 to 950 ps, during traffic, between write beats, during ECC
  errors, during a BIST and at power-up) pass, and each failed on
  release 1.3's RTL.
* The case analysis holds `test_sel`, and the paths from `bist_busy`
  are timed and met in every mode at SS and FF, in the partition, at
  the top and flat.
* The four staging assertions run in every RTL bench run and in the
  top's gate-level runs, where the partitions are simulated as RTL, and
  pass. They do not run in the partition's own gate-level runs, which
  simulate its netlist, nor under the sign-off's mutants, which are
  drawn from the RTL without assertions; the latency claim rests there
  on the top's arrival assertions and the bench's scoreboard.
* No locked limit misstates the requirements. The sign-off fails
  nothing, so `signoff/pending` holds no row of its checks; it lists the
  two failing own checks (`fourstate`, `views_correlation`) with their
  figures and causes. Every bench run passes, so `tb/pending` does not
  exist.
* CI: `.ci/run` (`make ci`) passed in a fresh clone of commit a12abf2,
  release 1.4 with its record, with an empty HOME and only PATH,
  FLOW_HOME and PDK_ROOT in the environment (`ci: 5 passed, 0 failed`).
* The layout was made by a new run from the changed RTL, not by an ECO
  on release 1.3's database, so no ECO script or patch is left over.

Open, in order of weight:

* Four-state reset of the netlists fails on `scan_out[32]`: the top's
  chain 32 ends on a register without reset, because the stitcher finds
  the reset nets from the synchronizers' last stages by name, and the
  core reset now leaves from the hold stages. The stitching mend
  (1eee738) passed that check but rebuilt the top with a clock tree up
  to 10 ps off the contract at SS and FF, and was reverted (a99172b);
  the chain's end is to be moved by ECO on the routed top instead.
  `scan_out` carries no function outside shift.
* The views' correlation fails (R24) on 1,176 port checks: write beats
  of both levels (hold up to +13.6 ps, setup to -15.3 ps), where the
  views lump up to 22 fF of port wire into one pin capacitance; APB
  inputs of the top (+2.3 ps hold at FF, down to -15.1 ps), because the
  model writer's timer reads those paths faster than the netlist
  session; and `desc_port[1]` (+2.0 ps hold at FF). The top's own
  sign-off reads the partitions through the same views, so its hold into
  the write-beat pins is optimistic by as much; flat timing passes.
  `PORT_CELLS = 1` held the write beats within 1.5 ps in release 1.3's
  trials but is off (12e97d1), since the top rebuilt on its views missed
  the clock contract.
* The top's flow aims `pclk` at the contract but not `clk`: it balances
  the two levels' `clk` trees to each other and can only delay the
  top's registers, so a rebuild whose tree lands late misses the
  contract (R23c). Its choice of branch buffer also takes the best size
  even where no buffer would be better.
* The final global route leaves overflowing gcells (560 in the
  partition, 85 in the top), which detailed routing clears.
* The unit has 224,135 placed cells against about 209,000 planned, of
  which 18,048 are delay cells; the partition gained 453 placed cells
  over release 1.3, most of them delay cells at the SRAM pins, and the
  top's SLVT share rose to 10.15%; neither cause is traced.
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
* The project's own drop check (`make check-top-ir`) reads 0.808% on
  release 1.4's layout, below the sign-off's 0.959%, because it takes the
  extraction rules' lower M8 and M9 resistance; it does not stand in for
  the sign-off's figure.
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
