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
and south die edges (run R09; R10 rebuilt the same layout).

## Targets and results

Figures come from the layouts that commit 1dbbccd builds (run R09), which
`make signoff` at commit 77bd614 rebuilt unchanged (run R10), as do the
stage targets at commit b576346 (the DEF files compare equal), unless a
row names another run. The RTL is frozen at commit 101ae3e: later RTL
changes need a reason from a report, a review or a failing test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.888 ns, 27 ps uncertainty, 5% OCV | 0 or more | partition +58.6 ps; top +20.1 ps; flat +10.8 ps | R09 |
| Hold at SS and FF | 0 or more | partition +3.8 ps; top +5.5 ps; flat +19.3 ps at SS, +3.7 ps at FF | R09 |
| Clock skew across the hierarchy | 100 ps or less | 47.7 ps at SS, 25.5 ps at FF (flat run) | R09 |
| Sustained throughput (`bench_unit_gbps`) | 2,300 Gb/s or more | 2,306.3 Gb/s | R03, virus run |
| Minimum-size packets per port | above 297.6 Mpps | 492.7 Mpps | R03, minpkt run |
| Read slot to slice staged | 8 cycles at most | 7 cycles, asserted in the RTL | bench |
| Coverage | 90% of lines and branches | top 99.9% and 99.4%, partition 100% and 99.5% | R10 |
| Mutants | 85% of 30, 70% of 20 in control | top 30 and 20, partition 30 and 19 (the survivor, equivalent, in R04) | R10 |
| Static IR, partition share at the virus power | 0.5% per rail | 0.455% VDD, 0.356% VSS (sign-off) | R09 |
| Static IR, top share at the virus power | 1.9% per rail | not judged by the sign-off (check stops); 1.329% VDD and 1.238% VSS by the own check on the virus run's instance power, 2.87% before the edge rows were removed | R10, R08 |
| Static IR, whole at 1.25 times the virus power | 3% per rail | 2.23% VDD, 1.99% VSS from the two shares above | R10 |
| Partition cells (synthesis) | 24,000 planned, 48,000 ceiling | 18,889 | R09 |
| Top own cells (synthesis) | 17,000 planned, 34,000 ceiling | 18,178 | R01 |
| Unit placed cells | about 209,000 | 8 x 28,269 + 40,532 = 266,684 after hold repair | R09 |
| Partition utilization at the floorplan | 54% | 54.1% | R02 |
| SLVT share | 28% at most | 2.11% of the unit | check-vt, R09 |

## What is closed and what is open

The unit is not signed off. `make signoff` ran end to end in a fresh
clone of commit 77bd614 (run R10): it built both levels from the RTL to
GDS, ran the whole sign-off of each and then every own check. The
partition `exb_bankport` gives SIGNOFF PASS. The top `exb_top` gives
SIGNOFF OPEN: 27 checks pass, drc and levels among them, and only power
and ir are open, because they stop on the locked SRAM power table. Both
levels' figures match the record in `runs/signoff.csv`, written by the
whole runs of R09 (commit 1dbbccd), whose layouts R10 rebuilt unchanged.
In the fresh clone the sign-off's lock check found no locked originals
to compare and reported itself not applicable; in the R09 runs it
passed. Of the own checks only the map of the top's sign-off drop fails,
for the same cause.

Closed: the specification, the interface and the design review record
(doc/), the reference model and its cases, the full RTL at `NUM_BANKS` =
8 (frozen at 101ae3e), the unit's testbench with all twelve runs passing
and the partition's own bench, coverage and mutants at both levels, the
constraints for the three modes, both levels built to GDS by `make
signoff` with a scripted ECO stage at each level, the partition's whole
sign-off, every check of the top's whole run but power and ir, and the
project's own checks (flat timing and skew, four-state reset, scan
flush, SLVT share, the top's drop).

Open, in order of weight:

* The top's power and IR checks stop with an error, because the locked
  power table gives SRAM power to macros that sit inside the partitions
  and are not macros of the top's layout. This limit misstates where the
  SRAM power belongs; the partitions' own runs apply it. The top's drop
  is therefore only the project's own figure (`make check-top-ir`), with
  each of the top's cells at the power that the top's sign-off run lists
  for it on the virus workload, and each partition at its own sign-off
  power. Both items stand in `signoff/pending`.
* The partition's mutant 109 survives; it changes no output, since the
  extra staging read that it makes is discarded (R04).
* One missed start slot needs a threshold of 624 bytes for 9,216-byte
  packets, which the bench checks. A trace outside the bench found that
  other lengths need 616 to 640 bytes (640 at 4,536 bytes); no committed
  test covers them (R10).
* The partition carries 7,810 delay cells, half of them on scan links for
  shift-mode hold, and the top 11,525, two thirds of them on the drain
  outputs (`make report-delay-cells`, R10). The hold repair at global
  route over-pads: at the top it inserted 5,037 delay cells for 15
  endpoints that met hold but fell short of its 5 ps margin. The top's
  delay cells draw 5.5 mW on the virus run. `GROUTE_HOLD_REPAIR=0`
  leaves hold to the ECO stage and gave a top with 7,213 delay cells
  whose sign-off timing and clock checks passed (R10); no whole run has judged it,
  so the default stays.
* The top's layout depends on how make is called: `make signoff` and the
  `top-*` targets pass the partition's port margins to the top's
  clock-tree stage through the environment. They match no top port, but
  add repair passes, so `make LEVEL=exb_top final` builds a different,
  unjudged top (R10).

## Use

The test command, which CI runs:

    make ci

It runs the model's tests, the sign-off command's function checks at both
levels (with coverage and mutants), the partition's flow
through placement with its layout checks and equivalence, the sign-off's
early checks at both levels and the self-test of the project's own checks.

`make signoff` rebuilds every level from a clean checkout to GDS and runs
the sign-off and the own checks. `make bankport-place`, `make top-place`
and the other stage targets are described in `flow/README.rst`; `make
report-delay-cells` counts each routed level's delay cells by what their
chains feed.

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
| `constraints/` | SDC by level, clock and interface |
| `flow/`, `tools/` | layout scripts by stage, and the tools' make include and synthesis script |
| `scripts/`, `checks.mk` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records |
