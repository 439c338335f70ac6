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
and south die edges (run R14; the picture leaves the supply straps out).

## Targets and results

Release 1.0 is commit 1130bcc. Figures come from its release run R14,
`make signoff` in a fresh clone beside the checkout, from an empty build
folder, with each level's sign-off run with `--release` on that build,
unless a row names another run. The RTL is frozen at commit 101ae3e.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.888 ns, 27 ps uncertainty, 5% OCV | 0 or more | partition +45.4 ps; top +11.7 ps; flat +7.4 ps | R14 |
| Hold at SS and FF | 0 or more | partition +5.2 ps at SS, +3.4 ps at FF; top +24.0 ps at SS, +8.0 ps at FF; flat +15.4 ps at SS, +6.3 ps at FF | R14 |
| Clock skew across the hierarchy | 100 ps or less | 36.2 ps at SS, 25.8 ps at FF (flat run); mean arrivals of the two levels' registers 3.4 ps at SS and 3.0 ps at FF apart | R14 |
| Sustained throughput (`bench_unit_gbps`) | 2,300 Gb/s or more | 2,306.3 Gb/s, virus run | R14 |
| Minimum-size packets per port | above 297.6 Mpps | 492.7 Mpps | R03, minpkt run |
| Read slot to slice staged | 8 cycles at most | 7 cycles, asserted in the RTL | bench |
| Coverage | 90% of lines and branches | top 99.9% and 99.4%, partition 100% and 99.5% | R14 |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 20 of 20; partition 30 of 30 and 18 of 20, the other two proved equivalent by the sign-off | R14 |
| Power on the virus run | | partition 83.96 mW; top's own cells 49.5 mW; unit 721.2 mW | R14 |
| Static IR, partition share at the virus power | 0.5% per rail | 0.494% VDD, 0.391% VSS | R14 |
| Static IR, top share at the virus power | 1.9% per rail | 1.730% VDD, 1.848% VSS (2.110% and 2.239% in R13, 2.597% and 2.625% in R12) | R14 |
| Static IR, unit at 1.25 times the virus power | 3% per rail | 2.78% VDD, 2.80% VSS | R14 |
| Outline | partition 19,580 um², top 253,100 um² at most | 19,386.5 um², 250,589.5 um² | R14 |
| Partition cells (synthesis) | 24,000 planned, 48,000 ceiling | 18,847 | R14 |
| Unit placed cells | about 209,000 | 8 x 23,397 + 33,546 = 220,722, of which 15,080 are delay cells (266,684 and 74,005 in R10) | R14 |
| SLVT share | 28% at most | 2.03% of the unit (`make check-vt`) | R14 |

## What is closed and what is open

Both levels are signed off. In run R14, `make signoff` ran in a fresh
clone of commit 1130bcc beside the checkout, from an empty build folder.
It built both levels from the RTL to GDS with their views and ran every
own check. Its sign-off step stopped at once, because the sign-off
refuses `--record` together with `--release`
(`SIGNOFF ERROR: CI and releases compare figures with the record`), so
each level's sign-off was then run with `--release` alone on the same
build, and the two own checks that read the sign-off's IR data were run
again after it.

* `exb_bankport`: SIGNOFF PASS with `--release`, 29 checks, the lock
  check and the record among them.
* `exb_top`: SIGNOFF PASS with `--release`, 30 checks. Its drop
  is 1.730% on VDD and 1.848% on VSS against its 1.9% share, after the
  M9 straps were spread over the whole die (runs R14a and R14).
* Own checks: flat timing at SS and FF with skew, four-state reset, scan
  flush through all 36 chains, SLVT share, the views check, the IR maps
  of both levels and the top's own drop check pass.
* `signoff/pending` and `tb/pending` are empty. No locked limit misstates
  the requirements.
* The release runs held R14's figures to R13's record within the record
  check's 2% (record passed at both levels). Each level's sign-off then
  ran again on the same build without `--release` and with `--record`
  (partition 28 passed, top 29 passed, SIGNOFF PASS at both), which
  wrote R14's figures into `runs/signoff.csv`.
* CI: `make ci` passed in a fresh clone of commit 11dc9a3 with an empty
  HOME (`ci: 5 passed, 0 failed`).

Commits after 1130bcc change the documentation, the records (R14's
figures in `runs/signoff.csv`, maps and pictures), the Makefile's note on
release flags, and the ECO's hold cell at an output port (360aef2),
which R14's layouts do not use: the top rebuilt with it gave an equal
DEF (trial R14a). No limit is missed, so `signoff/pending` and
`tb/pending` do not exist.

Open, in order of weight:

* The frozen RTL cannot carry every packet over one missed start slot
  within the legal thresholds of 64 to 640 bytes: from the first word of
  a cell, 2,041 to 2,047 bytes and three more ranges still gap at 640, and
  from the worst start word most lengths from 697 bytes up do
  (*Galana-EXB specification*, section One missed start slot). The check
  of the rule runs inside the `cutthrough` run, since the sign-off takes
  at most 12 bench runs.
* The unit has 220,722 placed cells against about 209,000 planned. Of
  its 15,080 delay cells, most sit in the partitions on register data
  behind the write inputs' -29 ps budget (934 a partition), on SRAM pins
  (665) and on scan links (202).
* The margins are small: the partition's drop is 0.006 points under its
  share, the top's VSS drop 0.05 points. A trial with the partition's M6
  straps at twice the density read 0.40% and 0.35% in the partition and
  1.45% and 1.50% at the top (R14b), for 3.4% more wire in the
  partition; it would need a new record and a second release run and
  was not adopted.
* The sign-off takes each partition's current in near the middles of its
  M6 supply pins, which run its whole width, so the top's drop is worst
  on the partitions' centre lines (R14's record).
* The project's own drop check (`make check-top-ir`) reads 1.098%
  on R14's layout, because it takes the extraction rules' far lower M8
  and M9 resistance; it does not stand in for the sign-off's figure.
* The ECO put a hold cell at an output port so that the netlist named
  the cell's input and output alike, which equivalence caught in trial
  R14b; mended in 360aef2. No test of the flow covers that case apart
  from the sign-off's equivalence.
* signoff 1.6d gave each partition 0 W at the top unless the top's
  configuration names its power, so `signoff/exb_top.toml` gives each
  85 mW, rounded up from the partition's own 83.96 mW.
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

`make signoff` builds both levels from a clean checkout to GDS, builds
the hand-off views, runs the whole sign-off of each level (which writes
`runs/signoff.csv`) and then every own check. `make signoff
SIGNOFF_FLAGS=--release` runs the sign-off with the release bars, which
allow no open item and hold the figures to the committed record. `make LEVEL=exb_top final`
builds the same layouts. `make views` writes each level's GDS, LEF,
Liberty and SPEF at SS, TT and FF, netlist, database and SDC of each mode
into `build/views/<level>/`, and `make views-check` reads the top's views
back in a chip-level timing session. The reports `make
report-delay-cells`, `make report-pin-budgets`, `make report-strap-tracks`
and `make report-integration` give the figures that the records and the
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
