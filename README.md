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
and south die edges (the layout of run R26, drawn from its build; the
picture leaves the supply straps out).

## Targets and results

Release 1.6 mends two faults of release 1.5 and lays out both levels
again from the changed RTL. A BIST no longer loses the ECC counts of
slices that the banks read just before `core_ready` fell: the bank
port's check stage is reset by the core reset alone. The Liberty views
are written with the router's timer timing the inputs of a gate that
carry one signal one by one, as the sign-off's timer and the netlist
sessions do, which brings the APB inputs' views to their netlists. The
new layout needed three more changes of the flow: leaf clusters of at
most 20 sinks in both levels' clock trees, the top's ECO aiming the
clock's branches at the clock contract before its balance, and a buffer
between every hold buffer and the partition input that it drives.

Release 1.6 is commit a71da81. Its run R26, `make signoff` (with
`--record`) in a fresh clone of that commit beside the checkout, from an
empty build folder, gave SIGNOFF PASS at both levels, every own check
passed, and `make signoff` ended without error; it wrote the figures in
`runs/signoff.csv`. No run with `--release` has been made of it. The
figures below are R26's, from commit a71da81, unless a row names
another run (record `runs/r26_release.rst`). Release 1.5 is commit
e45274e (run R25), release 1.4 commit a99172b (run R24), release 1.3
commit 2e73a87 (run R22), release 1.2 commit 5021472 (run R20), release
1.1 commit 9adad69 (run R17) and release 1.0 commit 1130bcc (run R14);
all stay buildable from their commits.

| Target | Specification | Release 1.6 | Run | Release 1.5 (R25) |
|---|---|---|---|---|
| ECC counts of the slices read before a BIST starts | every word of every slice read is counted; the counters keep their values through a BIST | the `bist` run's six count rounds pass: each of bank 7's counters holds every credit's count and one or two more, for slices read after the last credit | R26 (bench) | one count lost in each round whose last credit came in the cycle before the fall (3 of 6) |
| Top's view against its netlist, every port, setup at SS, hold at SS and FF, every mode | view within +2 ps and -10 ps of the netlist | every port within +1.1 and -1.6 ps (`wr2_data[68]` hold at SS, `scan_out[21]` setup at SS); `apb_pwdata[14]` -0.1 ps and `apb_pwdata[2]` -0.1 ps | R26 | `apb_pwdata[14]` -12.9 ps, `apb_pwdata[2]` -11.8 ps; 6 port checks out |
| Partition's view against its netlist, every port | within +2 ps and -10 ps | every port within +0.9 and -1.1 ps | R26 | +1.2 and -5.1 ps |
| Views check, every mode, setup at SS, hold at SS and FF | 0 or more, judged by `make signoff`, with the correlation | every mode passes: `func` and `mbist` +49.4 ps setup (`tx3_tready`), +43.4 and +7.2 ps hold (`desc_credit[0]`); `shift` +5,050.7 ps setup | R26 | +55.3 ps setup; +35.0 and +14.2 ps hold |
| Setup at SS, 0.888 ns, 27 ps uncertainty, 5% OCV | 0 or more | partition +65.0 ps; top +6.0 ps (`desc_addr[5]`); flat +5.5 ps | R26 | +83.1; +18.2; +1.7 ps |
| Hold at SS and FF | 0 or more | partition +7.4 ps at SS, +3.3 ps at FF; top +31.0 ps at SS, +7.4 ps at FF; flat +20.1 ps at SS, +5.7 ps at FF | R26 | +5.9, +5.6; +17.8, +5.7; +21.2, +6.1 ps |
| Four-state reset, control outputs | none unknown after reset | none unknown in 208,916 samples, RTL and netlists | R26 | the same |
| Mean register arrivals of the two levels | 5 ps or less apart, each within the contract's tolerance | `clk` 3.7 ps apart at SS (520.1 and 523.9 ps against 517 +- 10), 3.9 ps at TT (391.3 and 395.2 against 392 +- 8), 4.3 ps at FF (318.2 and 322.4 ps against 321 +- 6); `pclk` 252.4, 189.6 and 154.4 ps against 244, 183 and 149 | R26 | `clk` 3.4, 0.1 and 1.9 ps apart |
| Clock skew across the hierarchy | 100 ps or less | 44.7 ps at SS, 35.4 ps at FF (flat run) | R26 | 30.9, 17.7 ps |
| Paths from the partitions' `bist_busy` registers, every mode | 0 or more, timed | partition 6 endpoints, top 1, flat 41; setup +147.7 ps or more, hold +18.0 ps or more (`make report-busy-paths`) | R26's build | +135.1, +17.2 ps |
| Sustained throughput (`bench_unit_gbps`) | 2,300 Gb/s or more | 2,306.3 Gb/s, virus run | R26 | the same |
| Minimum-size packets per port | above 297.6 Mpps | 492.7 Mpps | R03, minpkt run | |
| Read slot to slice staged | 8 cycles at most | 7 cycles, asserted in the RTL in every bench run (top: arrival at `rot_in`; `egress_stage`: written at the next edge) | bench | the same |
| Coverage | 90% of lines and branches | top 99.9% and 99.4%, partition 100% and 99.5% | R26 | the same |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 20 of 20; partition 30 of 30, and 19 of 20 in control with two proved equivalent | R26 | the same |
| Power on the virus run, each SRAM counted once at the specification's figure | | partition 43.36 mW (macros 25.53 mW); top's sign-off 402.74 mW with each partition at 44 mW | R26 | 43.41 mW; 402.34 mW |
| Static IR, partition | 0.5% per rail; release target 0.45% | 0.319% VDD, 0.309% VSS | R26 | 0.298%, 0.330% |
| Static IR, top to the partitions' pins | 1.9% per rail; release target 1.71% | 0.898% VDD, 0.959% VSS | R26 | 0.899%, 0.959% |
| Static IR, unit at 1.25 times the virus power | 3% per rail; release target 2.70% | 1.52% VDD, 1.59% VSS (1.25 times the sum of the two levels' drops) | R26 | 1.50%, 1.61% |
| Global-route overflow, DRC, antennas | none | not met at global route: 625 overflowing gcells in the partition and 1,310 in the top (`build/<level>/9_route.congestion.rpt`), which detailed routing clears; 0 violations in the router and in the sign-off's routing and DRC checks; 0 antenna violations in the router's check (the partition's after its ECO, the top's before its ECO; the sign-off has no antenna rule for the kit) | R26 | 560; 87 |
| Outline | partition 19,580 um², top 253,100 um² at most | 19,386.5 um², 250,589.5 um² | R26 | the same |
| Partition cells (synthesis) | 24,000 planned, 48,000 ceiling | 18,964 | R26 | 18,928 |
| Unit placed cells | about 209,000 | 8 x 23,866 + 34,279 = 225,207, of which 17,473 are delay cells (`make report-delay-cells`) | R26's build | 224,181 |
| SLVT share | 28% at most | 1.88% of the unit, the top 10.71% (`make check-vt`) | R26 | 1.48%, 7.96% |

What changed from release 1.5 (record `runs/r26_release.rst`):

* `u_ecc` in `exb_bankport` is reset by the core reset alone, no longer
  by `clear_n`, which the registered `core_ready` also cleared; a read
  that the macros took before the fall passes the check stage and its
  words reach the ECC counters (33f594d). The testbench's `bist` run
  checks it in six rounds and fails on release 1.5's RTL (2612585).
* The views are written with the router's joint inputs off, so that a
  gate whose two inputs share a net is timed input by input
  (`tools/view_timing.tcl`; d5c9457, 2b67b47).
* Both levels' clock trees take at most 20 sinks in a leaf cluster
  (`CTS_SINK_CLUSTER`, ce4f4f9).
* The top's ECO first sizes the buffers of the clock's branches that
  carry only partitions, and the first buffer of each branch beside
  them that carries only top registers, to bring both means to the
  contract and to each other (`aim_branches`, 90bd5a5).
* The top's ECO puts a `BUFx2` between every hold buffer and the
  partition input that it drives, 223 in R26 (`buffer_block_inputs`,
  b586faf).

## What is closed and what is open

Release 1.6 (commit a71da81) is signed off at both levels by the
project's sign-off: in R26 (fresh clone, empty build folder, 05:47 to
06:56) the sign-off gave SIGNOFF PASS at both levels (partition 28
checks passed, top 29) and every own check passed, so `make signoff`
ended without error. R26 ran with `--record`, so the record check was
not judged, and no run with `--release` has been made. Excerpts are in
`runs/r26_release.rst`.

* ECC counts across a BIST: every count of a slice that bank 7 read
  before `core_ready` fell reaches its counter, in each of the `bist`
  run's six rounds; the same run fails on release 1.5's RTL.
* Views' correlation: every port of both levels, in every mode and
  corner, within +1.1 and -1.6 ps of its netlists; the APB inputs that
  release 1.3 and 1.5 listed outside now read -0.2 to +0.2 ps of hold.
* Four-state reset: no control output of the RTL or of the netlists is
  unknown after reset.
* Clock contract: both levels' `clk` means and `pclk`'s mean lie within
  the contract's tolerance at SS, TT and FF, the levels at most 4.3 ps
  apart (`make check-clock-contract`, flat timing).
* The short core reset cases, the case analysis of `test_sel` and the
  four staging assertions of release 1.4 stand as they were; the
  staging assertions still do not run in the partition's own gate-level
  runs nor under the sign-off's mutants.
* No locked limit misstates the requirements. Nothing fails, so
  `signoff/pending` is empty; every bench run passes, so `tb/pending`
  does not exist.
* CI: `.ci/run` (`make ci`) passed in fresh clones of commit 1cf65a8
  (release 1.6's code with its flow notes and integration notes, 07:00
  to 07:10) and of commit 3189a7f (with the README and record, 07:21 to
  07:30), each with an empty HOME and only PATH, FLOW_HOME and PDK_ROOT
  in the environment (`ci: 5 passed, 0 failed`).
* The layout was made by a new run of the flow from the RTL; every
  change of it is a stage of the flow. No ECO script or patch is left
  over.

Open, in order of weight:

* The top's setup at SS is +6.0 ps (release 1.5: +18.2 ps), on
  `desc_addr[5]` into `u_sched`, and flat setup +5.5 ps; the partition's
  hold at FF is +3.3 ps (`wr_data[154]`), against +5.6 ps in release
  1.5. Both pass with less margin than before.
* The final global route leaves more overflowing gcells than release
  1.5's (625 in the partition, 1,310 in the top, against 560 and 87),
  which detailed routing clears; the rise in the top came with the
  clock tree's smaller leaf clusters and is not traced further.
* The clock trees are sensitive to small changes of the netlist: the
  one-line RTL change moved the partition's tree 16 ps later and the
  top's about 40 ps before the cluster cap and the branches' aim
  (trials R26b to R26e). The levels lie 4.3 ps apart at FF against the
  contract's 5 ps.
* The views are written with joint inputs off, as the sign-off times
  the netlists; the router's own timer, which counts inputs that switch
  together, reads hold through such gates up to 13 ps worse, and no
  silicon or circuit-level figure decides which is nearer.
* The ECC counters read one or two counts more than the credits after a
  BIST, for slices read after the last credit; the interface says so,
  and the test allows up to the descriptors taken.
* The sign-off's equivalence check of the partition rests 48 of its
  23,295 compare points on 20,000 random cycles rather than a proof
  (`u_ecc`'s registered syndromes and more), as its note says; it
  passes the check.
* The unit has 225,207 placed cells against about 209,000 planned, of
  which 17,473 are delay cells.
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
* The project's own drop check (`make check-top-ir`) reads 0.782% on
  release 1.6's layout, below the sign-off's 0.959%; it does not stand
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
