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
and south die edges (run R19, whose layout R20 repeated; the picture
leaves the supply straps out).

## Targets and results

Release 1.2 gives the unit one clock contract for its interfaces: the
latency behind each clock pin at which the chip clocks the logic outside
the unit, at SS, TT and FF, with its tolerance (*Galana-EXB interface*,
section Clock contract). The top's registers are now clocked at the
partitions' mean arrival, both levels meet the contract, and the
chip-level views check, which now reads a view of every mode, judges its
slack. The RTL is frozen at commit 101ae3e.

Release 1.2 is commit 5021472. Its release run R20, `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of that commit beside the
checkout, from an empty build folder, gave SIGNOFF PASS at both levels
and passed every own check, and every figure equalled those that the
record run R19 (`make signoff` with `--record` at commit ce88d10) wrote
into `runs/signoff.csv`. The figures below are R20's, and equally R19's,
unless a row names another run (record `runs/r19_release.rst`). Release
1.1 is commit 9adad69 (run R17) and release 1.0 commit 1130bcc (run R14);
both stay buildable from their commits (release 1.0 was rebuilt in run
R18).

| Target | Specification | Release 1.2 | Run | Release 1.1 (R17) |
|---|---|---|---|---|
| Setup at SS, 0.888 ns, 27 ps uncertainty, 5% OCV | 0 or more | partition +45.1 ps; top +20.8 ps; flat +7.7 ps | R20 | +45.1; +27.7; +8.7 ps |
| Hold at SS and FF | 0 or more | partition +3.3 ps at SS, +3.1 ps at FF; top +23.0 ps at SS, +7.2 ps at FF; flat +16.0 ps at SS, +6.4 ps at FF | R20 | +3.3, +3.1; +22.9, +7.6; +16.0, +7.2 ps |
| Views check, every mode, setup at SS, hold at SS and FF | 0 or more, judged by `make signoff` | func and mbist +57.3 ps setup, +39.5 and +14.9 ps hold; shift +992.4 ps setup, +39.5 and +14.9 ps hold | R20 | func +19.4 ps setup, -2.4 and -9.6 ps hold, not judged |
| Mean register arrivals of the two levels | 5 ps or less apart, each within the contract's tolerance | 1.0 ps apart at SS (515.6 and 516.6 ps against 517 +- 10), 1.3 ps at TT, 2.4 ps at FF (322.9 and 320.5 ps against 321 +- 6) | R20 | 16.8 ps and 6.1 ps apart |
| Clock skew across the hierarchy | 100 ps or less | 31.9 ps at SS, 20.7 ps at FF (flat run) | R20 | 47.3, 27.2 ps |
| Sustained throughput (`bench_unit_gbps`) | 2,300 Gb/s or more | 2,306.3 Gb/s, virus run | R20 | 2,306.3 Gb/s |
| Minimum-size packets per port | above 297.6 Mpps | 492.7 Mpps | R03, minpkt run | |
| Read slot to slice staged | 8 cycles at most | 7 cycles, asserted in the RTL | bench | |
| Coverage | 90% of lines and branches | top 99.9% and 99.4%, partition 100% and 99.5% | R20 | the same |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 20 of 20; partition 30 of 30, and 18 of 20 in control with the other two proved equivalent (90%) | R20 | the same |
| Power on the virus run, each SRAM counted once at the specification's figure | | partition 43.32 mW (macros 25.50 mW: 24.5 mW and 1.0 mW on the nets they drive); top's own cells 49.9 mW; unit 396.5 mW; top's sign-off 401.9 mW with each partition at 44 mW | R20 | the same |
| Static IR, partition | 0.5% per rail; release target 0.45% | 0.343% VDD, 0.355% VSS | R20 | the same |
| Static IR, top to the partitions' pins | 1.9% per rail; release target 1.71% | 0.898% VDD, 0.959% VSS | R20 | the same |
| Static IR, unit at 1.25 times the virus power | 3% per rail; release target 2.70% | 1.55% VDD, 1.64% VSS (1.25 times the sum of the two levels' drops) | R20 | the same |
| Outline | partition 19,580 um², top 253,100 um² at most | 19,386.5 um², 250,589.5 um² | R20 | the same |
| Partition cells (synthesis) | 24,000 planned, 48,000 ceiling | 18,847 | R20 | 18,847 |
| Unit placed cells | about 209,000 | 8 x 23,392 + 33,096 = 220,232, of which 15,103 are delay cells (`make report-delay-cells`) | R19; R20 has the same layout | 220,230 |
| SLVT share | 28% at most | 0.81% of the unit (`make check-vt`) | R20 | 0.81% |

The release targets, a tenth of each drop share kept as margin and no
slack more than 5 ps worse than the last release's without a recorded
cause, are in *Galana-EXB specification*, section Power grid and IR
drop. One slack is: the top's setup at SS, +20.8 ps against 1.1's
+27.7 ps, on `tx0_tready` into the partition. Its budget counts from the
mean arrival of the top's registers, which the balance moved 15.8 ps
later, while the partitions' registers that capture it did not move;
flat timing reads the same path at +17.7 ps against 1.1's +19.3 ps
(record `runs/r19_release.rst`).

What changed from release 1.1 (record `runs/r19_release.rst`):

* The clock contract, in *Galana-EXB interface*, section Clock contract,
  and in `constraints/clock_contract.tcl`. `make check-clock-contract`
  times the unit flat at SS, TT and FF and fails with both levels' means
  when either lies outside the contract's tolerance or they lie more
  than 5 ps apart; its self-test fails it on a small netlist (62d908e).
* The top's ECO first balances the top's registers to the partitions'
  mean arrival on the extracted wires, with one buffer in front of each
  clock branch that feeds only top registers, of the size that leaves
  the two means closest at SS and FF (`flow/clock_balance.tcl`,
  5710d7e).
* The top's Liberty views are written for `func`, `shift` and `mbist`
  at each corner; `mbist`'s arcs equal `func`'s, and `shift`'s differ
  only in `clk`'s minimum pulse width at SS. The chip-level constraints
  clock the outside logic at the contract's latency. `make views-check`
  reads each mode's own view, fails on negative setup at SS or hold at
  SS or FF, prints each session's worst paths, and is shown failing on a
  contract 200 ps late (5710d7e).
* `desc_credit[3]` and `desc_addr[6]` are traced from release 1.0 to
  1.2 in the record (`make report-port-paths`): both were fixed at the
  tree's target, with no cell added at a port.

## What is closed and what is open

Release 1.2 is signed off: in the release run R20 (commit 5021472, fresh
clone, empty build folder) the sign-off gave SIGNOFF PASS with
`--release` at both levels (partition 29 checks passed, top 30, the lock
and record checks among them), and the target passed every own check:
the partition's power at the top, the IR maps of both levels, the top's
own drop check, SLVT share, flat timing at SS and FF with skew, the
clock contract at SS, TT and FF, scan flush through all 36 chains,
four-state reset, and the views check in every mode with its failing
session on a late contract. The record run R19 gave the same figures.
Excerpts are in `runs/r19_release.rst`.

* Every target in the table is met. One slack is more than 5 ps worse
  than release 1.1's (the top's setup at SS, 6.9 ps), which the release
  targets allow only with the path and cause recorded; they are, above
  and in `runs/r19_release.rst`, and the item stays open below.
* No locked limit misstates the requirements; nothing fails, so
  `signoff/pending` and `tb/pending` do not exist.
* CI: `make ci` passed in fresh clones of commits ce88d10 and 5021472
  with an empty HOME and an otherwise empty environment (`ci: 5 passed,
  0 failed`).

Open, in order of weight:

* The top's setup at SS reads 6.9 ps worse than release 1.1's, for the
  cause given above; the path did not change.
* The contract holds the two levels' means within 5 ps at each corner,
  but no one buffer size closes both SS and FF: the top's tree scales
  from SS to FF by 1.589 and the partitions' by 1.612, which leaves
  2.4 ps at FF when SS is within 1 ps. The ECO balances only by delaying
  the top's registers; if a later partition's tree came out earlier than
  the top's registers, the contract check would fail, and the ECO would
  need to delay the partitions' clock pins instead.
* The frozen RTL cannot carry every packet over one missed start slot
  within the legal thresholds of 64 to 640 bytes: from the first word of
  a cell, 2,041 to 2,047 bytes and three more ranges still gap at 640, and
  from the worst start word most lengths from 697 bytes up do
  (*Galana-EXB specification*, section One missed start slot). The check
  of the rule runs inside the `cutthrough` run, since the sign-off takes
  at most 12 bench runs.
* The unit has 220,232 placed cells against about 209,000 planned, of
  which 15,103 are delay cells, most in the partitions on register data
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
  release 1.2's layout, below the sign-off's 0.959%, because it takes the
  extraction rules' lower M8 and M9 resistance; it does not stand in for
  the sign-off's figure.
* The partition's grid fix of release 1.1 was judged on the routed
  layout, not before routing, since the partition's flow from its grid
  stage to GDS takes under two minutes.
* The ECO can put a hold cell at an output port; the case was mended in
  360aef2 after equivalence caught it (trial R14b), and no test of the
  flow covers it apart from the sign-off's equivalence. Release 1.2 puts
  no cell at a port.
* The partition's Liberty views are functional only; the top's sign-off
  reads them in every mode.
* The Liberty views' clock-to-output arcs carry no derates, which the
  chip-level constraints add.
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
of each mode, with the outside logic clocked at the clock contract, and
judges its slack. `make check-clock-contract` holds the built unit to
the contract. The reports `make report-delay-cells`, `make
report-pin-budgets`, `make report-strap-tracks`, `make
report-ir-compare`, `make report-integration` and `make
report-port-paths` give the figures that the records and the integration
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
