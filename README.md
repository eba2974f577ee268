# Bandicoot-ALN

Bandicoot-ALN is the care-area anchor locator of one swath tile of the wafer
inspector's image processor. It takes 512 x 256 pixel fields as a 64-bit
valid/ready stream, extracts up to 256 keypoints a field, pairs and hashes
them against the design layout held in a hash table loaded over APB, votes
for the translation in a 64 x 32 grid, refines the peak by least squares and
emits a 128-bit pose record per field. It is one flat ASAP7 hard macro, top
`bandicoot_aln`, with ten SRAM macros, closed at 1.0 GHz at SS (0.63 V,
100 C) with APB on its own 100 MHz clock.

![routed layout](doc/bandicoot_aln_routed.png)

The picture is the routed and filled database of `make final` in run r10 (drawn by
`flow/image.tcl`, reduced to 64 colours): keypoint lists at the west, hash
banks and vote banks in pairs along the north and south edges, pixel pins
west, pose pins east, APB and scan south. The placed database is
`doc/bandicoot_aln_placed.png`.

**Status: not signed off.** The closure rebuild (run record r10) took the
block from an empty build folder to GDS with `make final` on the flow of
commit 6638a24: 0 router violations, and after the routed ECO the flow's own
timing at SS, TT and FF gives setup +28.5 ps, hold +5.1 ps and no pin over
the slew limit. The whole sign-off run on that database is recorded in r10
once it has finished; until then the last whole run is r08, and its misses
stand in `signoff/pending`.
The block is flat, so its flat timing is its own timing.

**RTL freeze.** The RTL of commit 497ca67 is frozen, and with it the outline:
a core of 204.93 x 129.60 um (die 209.25 x 133.92 um) at a starting
utilization of 52.0% (9,172 um2 of cells and 4,635 um2 of macros). Later RTL
changes need a reason from a report, a review or a failing test.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| main clock, SS, func | 1.0 ns | setup met in every mode and corner (sign-off) | `signoff run`, r08 |
| hold at FF | met | met; at SS two scan-input paths miss by 7.5 ps | `signoff run`, r08 |
| throughput | 16,384 cycles per field | 16,384 (`FIGURE cycles_per_field`) | bench `workload`, r08 |
| vote loop | one cycle, no exception | timed register to register, no exception | `signoff run`, r08 |
| outline | about 1.6:1, 52% | 204.93 x 129.60 um core (1.58:1), 52.0% at the floorplan, 58.7% routed | `make floorplan`, `make metrics`, r08 |
| cells | about 50,000 (plan), 150,000 (limit) | 72,028 synthesized, 79,774 standard cells routed | r08 |
| SLVT share | at most 32% | 8.0% of standard cells | `make metrics`, r08 |
| scan | full scan, chains under 500 | 26 chains, at most 468 flops, all shift a pattern | `make scan-sim`, r08 |
| `clk` insertion delay, SS | at most 500 ps | 239 to 470 ps | `make metrics`, r08 |
| port registers | within 30 ps of the mean | 28.6 ps at SS, 24.2 ps at FF | `make metrics`, r08 |
| routing | no violation, M2 to M7 | 0 router violations, 0 DRC, LVS clean | `signoff run`, r08 |
| static IR drop | 3% per rail (1% kept for the block) | 2.56% VDD, 2.64% VSS at 73.8 mW (TT) | `signoff run --only bench,power,ir`, r08 |
| function | bench, coverage, mutants, gate level | pass | `signoff run`, r08 |
| no unknown control output after reset | none | none in the four-state run | `make xsim` |

Figures name the run record in `runs/` that made them. Commit and date are in
that record.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | top-level testbench, macro simulation models, scan shift simulation (`tb/scan`) |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | floorplan and scan check, block figures from a database |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes, verification plan |
| `runs/` | run table and run records |

## Building and testing

The test command, run by CI on a clean checkout:

    make ci

It runs the model's self-test, a four-state Icarus run of the bench
(`make xsim`), `signoff run signoff/bandicoot_aln.toml --only
lock,design,bench,coverage,mutants`, and beside it the flow through placement
(`make place`), `signoff run --early` on the placed database and
`scripts/check_floorplan.tcl`. A clean clone took 24 minutes on 15 cores
(run record r05).

Other targets: `make cases` (regenerate `tests/cases`), `make sim` (the
fourteen bench runs in Verilator: the twelve of the sign-off bench and two
more reset runs), `make synth`, `make floorplan`, `make place`,
`make cts`, `make route` (global and detailed route and the ECO stage),
`make final` (fill, GDS and picture), `make views` (GDS, LEF, netlists with
and without physical cells, SPEF, late and early Liberty at SS and FF, SDC of
each mode, in `build/views`, each checked, and the Liberty views compared
with the flat block at both corners), and the own checks on a database:
`make scan-sim`, `make metrics`, `make check-floorplan` and
`make worst-paths` (on the database in `SCAN_DB`, `METRICS_DB`, `CHECK_DB`
or `WORST_DB`). `make signoff` builds everything from a clean checkout to
GDS, then the views, the four own checks on the routed database,
`make xsim` and the whole `signoff run` (`SIGNOFF_ARGS=--record` records its
figures). Results go to `build/`, which a clean checkout does not have. Each
flow stage writes its own database and reruns only when the content of its
inputs changes. The ECO stage runs every time: it repairs what remains on
the extracted wires at SS, TT and FF, routes only the changed nets, and
writes what it changed to `build/flow/reports/eco_changes.txt` and the slack
before and after to its logs.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout (the GDS stream), Python 3 with NumPy.

## Open items

The rows of `signoff/pending` are the sign-off misses, each with its figure
and cause. Beyond them:

- The ECO repair round (`make route ECO_REPAIR=1`, after removing
  `build/flow/5_3_eco.odb`, since the setting is not among the stage's
  inputs) placed four hold buffers for the routed hold miss, but its
  detailed route took about 15 minutes an iteration and stopped once on a pin
  without an access point, so it was not finished in this pass (r08). The
  slew misses need a design repair in the same round.
- `make signoff` has not yet been run as one command from a clean checkout.
  Its parts were run in its order on one clone (`make place`, `make final`,
  `make views`, the three own checks and `signoff run`, r08).
- The mutants of the current draw that survive change no port behaviour
  (verification plan).
- 36 south pins lie in front of vote bank 2 and hash bank 3, where the
  specification's pin table puts them between the macros, so the check of
  `make views` fails on the LEF (Bandicoot-ALN integration notes, section Open
  items).
- The SRAM macros have typical views only, so paths through them, and the
  power and IR figures, are estimates.
