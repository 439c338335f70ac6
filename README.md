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
and south die edges (run R17; the picture leaves the supply straps out).

## Targets and results

Release 1.1 is commit 9adad69. Its release run R17, `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of that commit beside the
checkout, from an empty build folder, gave SIGNOFF PASS at both levels
and passed every own check, and every figure equalled those that the
record runs R15 (the partition) and R16 (the top) wrote into
`runs/signoff.csv`. The figures below are R17's unless a row names
another run (record `runs/r15_release.rst`).
Release 1.0 is commit 1130bcc (run R14) and stays buildable from it:
rebuilt from that commit in run R18, its top gave R14's power and drop.
The RTL is frozen at commit 101ae3e.

| Target | Specification | Release 1.1 | Run | Release 1.0 (R14) |
|---|---|---|---|---|
| Setup at SS, 0.888 ns, 27 ps uncertainty, 5% OCV | 0 or more | partition +45.1 ps; top +27.7 ps; flat +8.7 ps | R17 | +45.4; +11.7; +7.4 ps |
| Hold at SS and FF | 0 or more | partition +3.3 ps at SS, +3.1 ps at FF; top +22.9 ps at SS, +7.6 ps at FF; flat +16.0 ps at SS, +7.2 ps at FF | R17 | +5.2, +3.4; +24.0, +8.0; +15.4, +6.3 ps |
| Clock skew across the hierarchy | 100 ps or less | 47.3 ps at SS, 27.2 ps at FF (flat run); mean arrivals of the two levels' registers 16.8 ps at SS and 6.1 ps at FF apart | R17 | 36.2, 25.8 ps; 3.4, 3.0 ps apart |
| Sustained throughput (`bench_unit_gbps`) | 2,300 Gb/s or more | 2,306.3 Gb/s, virus run | R17 | 2,306.3 Gb/s |
| Minimum-size packets per port | above 297.6 Mpps | 492.7 Mpps | R03, minpkt run | |
| Read slot to slice staged | 8 cycles at most | 7 cycles, asserted in the RTL | bench | |
| Coverage | 90% of lines and branches | top 99.9% and 99.4%, partition 100% and 99.5% | R17 | the same |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 20 of 20; partition 30 of 30, and 18 of 20 in control with the other two proved equivalent (90%) | R17 | partition 18 of 20 |
| Power on the virus run, each SRAM counted once at the specification's figure | | partition 43.32 mW (macros 25.50 mW: 24.5 mW and 1.0 mW on the nets they drive); top's own cells 49.9 mW; unit 396.5 mW; top's sign-off 401.9 mW with each partition at 44 mW | R17 | 83.96 mW (macros 66.13 mW, counted twice); 49.5 mW; 721.2 mW |
| Static IR, partition | 0.5% per rail; release target 0.45% | 0.343% VDD, 0.355% VSS | R17 | 0.494%, 0.391% |
| Static IR, top to the partitions' pins | 1.9% per rail; release target 1.71% | 0.898% VDD, 0.959% VSS | R17 | 1.730%, 1.848% |
| Static IR, unit at 1.25 times the virus power | 3% per rail; release target 2.70% | 1.55% VDD, 1.64% VSS (1.25 times the sum of the two levels' drops) | R17 | 2.78%, 2.80% |
| Outline | partition 19,580 um², top 253,100 um² at most | 19,386.5 um², 250,589.5 um² | R15, R16 | the same |
| Partition cells (synthesis) | 24,000 planned, 48,000 ceiling | 18,847 | R15, R16 | 18,847 |
| Unit placed cells | about 209,000 | 8 x 23,392 + 33,094 = 220,230, of which 15,102 are delay cells (`make report-delay-cells`) | R15, R16 | 220,722 |
| SLVT share | 28% at most | 0.81% of the unit (`make check-vt`) | R17 | 2.03% |

The release targets, a tenth of each drop share kept as margin and no
slack more than 5 ps worse than release 1.0's without a recorded cause,
are in *Galana-EXB specification*, section Power grid and IR drop.

What changed from release 1.0 (record `runs/r15_release.rst`):

* Each SRAM counts once in power and IR, at the specification's figure:
  the sign-off reads timing-only copies of the platform's SRAM views,
  which `make sram-views` writes at build time (20ae865). On R14's
  layouts every slack was unchanged (trial R15a).
* The top holds each partition at 44 mW, and `make signoff` fails with
  both figures if the partition's own sign-off power exceeds it
  (`make check-block-power`, ba14223).
* The partition's hot spot, in the narrow gap between the banks
  `u_data1` and `u_data2`, gets a second M5 pair (700c293).
* The top's ECO trims surplus hold delay on paths under 25 ps of setup
  (da0271d), since the rebuilt top failed flat timing on the descriptor
  link's inputs (R15).

## What is closed and what is open

Release 1.1 is signed off: in the release run R17 (commit 9adad69,
fresh clone, empty build folder) the sign-off gave SIGNOFF PASS with
`--release` at both levels (partition 29 checks passed, top 30, the
lock and record checks among them), and the target's own checks all
passed. Excerpts are in `runs/r15_release.rst`, and the maps of each
rail at each level, release 1.0 (rebuilt in run R18) beside 1.1 (R17),
in `runs/ir/bankport_r18_r17_*.png` and `runs/ir/top_r18_r17_*.png`.

* The drop meets every release target on both rails at both levels, on
  the corrected power.
* Own checks: the partition's power at the top, flat timing at SS and FF
  with skew, four-state reset, scan flush through all 36 chains, SLVT
  share, the views check, the IR maps of both levels and the top's own
  drop check pass.
* No locked limit misstates the requirements; nothing fails, so
  `signoff/pending` and `tb/pending` do not exist.
* CI: `make ci` passed in fresh clones of commits 700c293 and 9adad69
  with an empty HOME and an otherwise empty environment (`ci: 5 passed,
  0 failed`).

Open, in order of weight:

* The views check times the top's views inside a chip with the
  chip-level constraints, and reports slack without judging it. It reads
  -9.6 ps of hold at FF (-2.4 ps at SS) on the output `desc_credit[3]`
  (release 1.0: +1.2 ps). For hold, the chip's constraints take the
  outside capture clock at the view's latest clock insertion (330.7 ps
  at FF, 530.2 ps at SS) plus 8 ps of uncertainty, while the view gives
  `desc_credit[3]` 329.0 ps (535.7 ps) from the clock pin; the view's
  earliest insertion is 42.9 ps (70.0 ps) before its latest, and this
  output's earliest clock-to-output lies within that spread, so it fails
  that bound (R17's `build/views/check/func_*.log`); why it moved from
  release 1.0 was not traced.
  The top's own sign-off, whose output budget follows the mean register
  arrival, passes hold there.
* The top's registers are clocked 16.8 ps earlier than the partitions'
  on average at SS (3.4 ps in release 1.0): the top was rebuilt from
  synthesis on the partition's new views, and its tree came out shorter.
  Flat timing passes with +8.7 ps after the ECO's trim.
* The frozen RTL cannot carry every packet over one missed start slot
  within the legal thresholds of 64 to 640 bytes: from the first word of
  a cell, 2,041 to 2,047 bytes and three more ranges still gap at 640, and
  from the worst start word most lengths from 697 bytes up do
  (*Galana-EXB specification*, section One missed start slot). The check
  of the rule runs inside the `cutthrough` run, since the sign-off takes
  at most 12 bench runs.
* The unit has 220,230 placed cells against about 209,000 planned, of
  which 15,102 are delay cells, most in the partitions on register data
  behind the write inputs' -29 ps budget, on SRAM pins and on scan links.
* The sign-off's `macro_power_mw` is 25.50 mW, not the specification's
  24.5 mW: the 1.0 mW over it is switching power on the nets that the
  macros drive, which the power analysis books to the driving instance.
* signoff 1.6d gives a hardened block no power of its own at the top, so
  the top's configuration gives each partition 44 mW by hand; the check
  of the partition's power guards that figure.
* The sign-off takes each partition's current in near the middles of its
  M6 supply pins, which run its whole width, so the top's drop is worst
  on the partitions' centre lines.
* The project's own drop check (`make check-top-ir`) reads 0.839% on
  release 1.1's layout, below the sign-off's 0.959%, because it takes the
  extraction rules' lower M8 and M9 resistance; it does not stand in for
  the sign-off's figure.
* The partition's grid fix was judged on the routed layout, not before
  routing, since the partition's flow from its grid stage to GDS takes
  under two minutes. Global routing reports tracks over its adjusted
  capacity on about 640 edges at the partition, none short of tracks,
  before and after the fix.
* The ECO put a hold cell at an output port so that the netlist named
  the cell's input and output alike, which equivalence caught in trial
  R14b; mended in 360aef2. No test of the flow covers that case apart
  from the sign-off's equivalence.
* The top's Liberty views time functional mode only, and their
  clock-to-output arcs carry no derates, which the chip-level constraints
  add.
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
Liberty and SPEF at SS, TT and FF, netlist, database and SDC of each mode
into `build/views/<level>/`, and `make views-check` reads the top's views
back in a chip-level timing session. The reports `make
report-delay-cells`, `make report-pin-budgets`, `make report-strap-tracks`,
`make report-ir-compare` and `make report-integration` give the figures that the records and the
integration notes quote. The stage targets are described in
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
