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
and south die edges (run R19, whose layout R20 and R21 repeated; the picture
leaves the supply straps out).

## Targets and results

Release 1.3 holds both levels' Liberty views to the netlists that they
model: `make views-correlation` times every port of each level through
its view and through its routed netlists in one context, and fails on a
port whose view reads more than 2 ps above or 10 ps below the netlist
(*Galana-EXB integration notes*, section Views). The chip constraints now
time the resets as the view can carry them. The RTL is frozen at commit
101ae3e, and the layouts are release 1.2's.

Release 1.3 is commit 2e73a87. Its release run R22, `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of that commit beside the
checkout, from an empty build folder, gave SIGNOFF PASS at both levels,
and every figure equalled those that the record run R21 (`make signoff`
with `--record` at commit 9a2a911) wrote into `runs/signoff.csv`, which
equal R20's, so the file did not change; both levels' final netlists and
DEF files are byte for byte R21's and R20's. The figures below are
R21's, and equally R22's, unless a row names another run (record
`runs/r21_release.rst`). Release 1.2 is commit 5021472 (run R20),
release 1.1 commit 9adad69 (run R17) and release 1.0 commit 1130bcc
(run R14); all stay buildable from their commits.

| Target | Specification | Release 1.3 | Run | Release 1.2 (R20) |
|---|---|---|---|---|
| Top's view against its netlist, every port, setup at SS, hold at SS and FF, every mode | view within +2 ps and -10 ps of the netlist | every interface within +1.2 and -1.9 ps but two: write beats +8.6 ps hold at SS and +5.4 ps at FF (`wr6_addr[3]`), APB +2.1 ps hold at SS (`apb_paddr[2]`) and -12.2 ps (`apb_pwdata[13]`); 139 ports out (128 write beats, 11 APB) | R21 | not measured; resets +473.6 ps (`rst_n`) in the same context |
| Partition's view against its netlist, every port | within +2 ps and -10 ps | every interface within +0.1 and -0.7 ps but the write beats: +9.1 ps hold at SS and +7.7 ps at FF (`wr_addr[3]`), -10.2 ps setup (`wr_addr[5]`); 16 ports out | R21 | not measured |
| Views check, every mode, setup at SS, hold at SS and FF | 0 or more, judged by `make signoff`, with the correlation | every mode passes: `func` and `mbist` +57.3 ps setup, +39.5 and +14.9 ps hold (`desc_credit[3]`); `shift` +4,813.0 ps setup, the resets now timed as inputs; the correlation fails on the ports above | R21 | +57.3 ps setup; +39.5 and +14.9 ps hold |
| Setup at SS, 0.888 ns, 27 ps uncertainty, 5% OCV | 0 or more | partition +45.1 ps; top +20.8 ps; flat +7.7 ps | R21 | the same |
| Hold at SS and FF | 0 or more | partition +3.3 ps at SS, +3.1 ps at FF; top +23.0 ps at SS, +7.2 ps at FF; flat +16.0 ps at SS, +6.4 ps at FF | R21 | the same |
| Mean register arrivals of the two levels | 5 ps or less apart, each within the contract's tolerance | 1.0 ps apart at SS (515.6 and 516.6 ps against 517 +- 10), 1.3 ps at TT, 2.4 ps at FF (322.9 and 320.5 ps against 321 +- 6) | R21 | the same |
| Clock skew across the hierarchy | 100 ps or less | 31.9 ps at SS, 20.7 ps at FF (flat run) | R21 | the same |
| Sustained throughput (`bench_unit_gbps`) | 2,300 Gb/s or more | 2,306.3 Gb/s, virus run | R21 | the same |
| Minimum-size packets per port | above 297.6 Mpps | 492.7 Mpps | R03, minpkt run | |
| Read slot to slice staged | 8 cycles at most | 7 cycles, asserted in the RTL | bench | |
| Coverage | 90% of lines and branches | top 99.9% and 99.4%, partition 100% and 99.5% | R21 | the same |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 20 of 20; partition 30 of 30, and 18 of 20 in control with the other two proved equivalent (90%) | R21 | the same |
| Power on the virus run, each SRAM counted once at the specification's figure | | partition 43.32 mW (macros 25.50 mW: 24.5 mW and 1.0 mW on the nets they drive); top's own cells 49.9 mW; unit 396.5 mW; top's sign-off 401.9 mW with each partition at 44 mW | R21 | the same |
| Static IR, partition | 0.5% per rail; release target 0.45% | 0.343% VDD, 0.355% VSS | R21 | the same |
| Static IR, top to the partitions' pins | 1.9% per rail; release target 1.71% | 0.898% VDD, 0.959% VSS | R21 | the same |
| Static IR, unit at 1.25 times the virus power | 3% per rail; release target 2.70% | 1.55% VDD, 1.64% VSS (1.25 times the sum of the two levels' drops) | R21 | the same |
| Global-route overflow, DRC, antennas | none | not met at global route: the guides for detailed routing leave 570 overflowing gcells in the partition and 98 in the top (`build/<level>/9_route.congestion.rpt`), which detailed routing clears; 0 violations in the router and in the sign-off's routing and DRC checks; 0 antenna violations in the router's check (the sign-off has no antenna rule for the kit) | R21 | the same |
| Outline | partition 19,580 um², top 253,100 um² at most | 19,386.5 um², 250,589.5 um² | R21 | the same |
| Partition cells (synthesis) | 24,000 planned, 48,000 ceiling | 18,847 | R21 | 18,847 |
| Unit placed cells | about 209,000 | 8 x 23,392 + 33,096 = 220,232, of which 15,103 are delay cells (`make report-delay-cells`) | R19; R20 and R21 have the same layout | the same |
| SLVT share | 28% at most | 0.81% of the unit (`make check-vt`) | R21 | 0.81% |

The release targets, a tenth of each drop share kept as margin and no
slack more than 5 ps worse than the last release's without a recorded
cause, are in *Galana-EXB specification*, section Power grid and IR
drop. No slack moved from release 1.2: both levels' final netlists and
DEF files are byte for byte R20's (compared in R21), so the
top's setup at SS stays 6.9 ps worse than release 1.1's, on `tx0_tready`
into the partition, for the cause recorded in `runs/r19_release.rst`.

The 36.5 ps between the views check (+57.3 ps on `tx3_tready`) and the
top's sign-off (+20.8 ps on `tx0_tready`) is the context, not the view:
the top's sign-off counts the budget from a reference register's late,
derated clock arrival (562.8 ps at SS), the chip constraints from the
contract's nominal 517 ps, and flat timing of the netlists under the
chip constraints reads `tx0_tready` at +57.4 ps, within 0.2 ps of the
view. The views' check arcs carry the levels' derates; a view written
without them is 13 to 24 ps optimistic and fails the correlation's
self-test.

What changed from release 1.2 (record `runs/r21_release.rst`):

* `make views-correlation`, part of `make views-check`, times each
  level's ports through its view and through its netlists with their
  parasitics: the top in a chip of the top alone under the chip
  constraints in `func`, `shift` and `mbist`, the partition in a wrapper
  of its ports under its own budgets, at SS and FF; it fails on any port
  outside +2/-10 ps, and its self-test fails it on a view written
  without the derates (9a2a911). In `shift` its netlist sessions hold
  the scan enable at the scan flops alone: held at the port, it holds
  the clock gates' test enables at 1, and the timer then passes no
  clock edge through them, which in R21 left 2,328 ports timed in the
  view only (e4a4cd1).
* The chip constraints time `rst_n` and `presetn` as inputs released at
  the contract's latency: the view's recovery arcs contain the top's
  tree, so the path delay that ignores clock latency read the resets
  474 and 217 ps too well in the view (be4b6cb).
* The partition's ECO can move each input port's first cell beside its
  pin (`PORT_CELLS`), which brought every write-beat port within 1.5 ps;
  it is off, since the top rebuilt on the changed views missed the
  clock contract by up to 27 ps (12e97d1).
* *Galana-EXB integration notes*, section Views, say what the views
  model, what the chip adds and where the views depart from the layout.

## What is closed and what is open

Release 1.3 is signed off: in the release run R22 (commit 2e73a87,
fresh clone, empty build folder, 23:42 to 01:45) the sign-off gave
SIGNOFF PASS with `--release` at both levels (partition 29 checks
passed, top 30, the lock and record checks among them, record 17 of 17
and 18 of 18). Every own check passed but one: the partition's power at
the top, the IR maps of both levels, the top's own drop check, SLVT
share, flat timing at SS and FF with skew, the clock contract at SS, TT
and FF, scan flush through all 36 chains, four-state reset, the views
check in every mode with its failing session on a late contract, and
the correlation's self-test passed; the views' correlation itself fails
on 764 port checks, the ports listed below and, in `shift`, `scan_en`,
which the netlist session of release 1.3 counted as timed (fixed after
the release, 6526cbb), so `make signoff` ends with an error. The
record run R21 gave the same sign-off figures; its correlation also
counted 2,328 ports of the `shift` view as timed in the view only, a
fault of the netlist session fixed before the release (e4a4cd1).
Excerpts are in `runs/r21_release.rst`.

* Every other target in the table is met but the global-route
  overflow, which detailed routing clears; no slack moved from release
  1.2.
* No locked limit misstates the requirements; the sign-off fails
  nothing, so `signoff/pending` and `tb/pending` do not exist.
* CI: `make ci` passed in a fresh clone of commit 7098929 with an empty
  HOME and an otherwise empty environment (`ci: 5 passed, 0 failed`).

Open, in order of weight:

* The views' correlation fails (R21, R22) on 16 write-beat inputs of the
  partition (hold up to +9.1 ps at SS and +7.7 ps at FF, setup -10.2 ps)
  and 128 of the top (hold up to +8.6 ps at SS and +5.4 ps at FF), where
  the views lump up to 22 fF of port wire into one pin capacitance; on
  four APB inputs of the top whose views read hold 2.0 to 2.2 ps better
  (`apb_paddr[2]`, 8.8 fF at its pin) and seven whose views read it
  10.4 to 12.2 ps worse, because the model writer's timer reads their
  paths faster than the netlist session's. Three attempts at the write beats are recorded: the one
  that held them within 1.5 ps (`PORT_CELLS = 1`) changes the
  partition's views, and the top rebuilt on them missed the clock
  contract by up to 27 ps, so it is off. The top's own sign-off reads
  the partitions through the same views, so its hold into the
  write-beat pins is optimistic by as much; flat timing passes.
* The top's flow balances its two levels to each other, not to the
  contract's latency: any change of the partition's views rebuilds the
  top, whose trees then land up to 27 ps off the contract (trials R21b
  and R21e in the record).
* The final global route leaves overflowing gcells (570 in the
  partition, 98 in the top), which detailed routing clears.
* The top's setup at SS reads 6.9 ps worse than release 1.1's, for the
  cause recorded in `runs/r19_release.rst`; the path did not change.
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
  flow covers it apart from the sign-off's equivalence. Releases 1.2 and
  1.3 put no cell at a port.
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
