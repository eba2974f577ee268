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
block from an empty build folder to GDS on the flow of commit 6638a24, with
0 router violations, and a whole `signoff run` was made on it. It failed,
and it found a fault of the new macro clock taps: five macros were clocked
from below a clock gate, so the equivalence check and the workload on the
final netlist fail. The tap choice is fixed in the flow (free-running tree
only) but not yet rebuilt. One scan-input path misses hold at SS by 5.8 ps.
Slew, TT hold, setup, routing, LVS, crossings, clocks, constraints,
coverage and the RTL bench pass. Each miss stands in
`signoff/pending`.
The block is flat, so its flat timing is its own timing.

**RTL freeze.** The RTL of commit 497ca67 is frozen, and with it the outline:
a core of 204.93 x 129.60 um (die 209.25 x 133.92 um) at a starting
utilization of 52.0% (9,172 um2 of cells and 4,635 um2 of macros). Later RTL
changes need a reason from a report, a review or a failing test.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| main clock, SS, func | 1.0 ns | setup met in every mode and corner, +28.5 ps at SS func | `signoff run`, `make worst-paths`, r10 |
| hold | met at SS, TT, FF | met at TT and FF; at SS one scan-input path misses by 5.8 ps | `signoff run`, r10 |
| vote loop | one cycle, no exception | +74.0 ps at SS, register to register, no exception | `make worst-paths`, r10 |
| throughput | 16,384 cycles per field | 16,384 (`FIGURE cycles_per_field`, RTL) | bench `workload`, r10 |
| function on the netlist | bench, equivalence | fails: five macro clocks below clock gates (fixed in the flow, not rebuilt) | `signoff run`, r10 |
| hot-bin run | 2,000 consecutive four-vote cycles | 2,304, model-exact | bench `hotbin` |
| outline | about 1.6:1, 52% | 204.93 x 129.60 um core (1.58:1), 52.0% at the floorplan, 56.8% routed | `make metrics`, r10 |
| cells | about 50,000 planned, corrected by the first synthesis to 72,038 (REFINE_LANES = 2; 78,911 at 4, r01); at most 150,000 | 72,028 synthesized, 72,789 standard cells routed (r08: 79,774) | r01, r10 |
| SLVT share | at most 32% | 8.7% of standard cells | `make metrics`, r10 |
| scan | full scan, chains under 500 | 26 chains, at most 468 flops, ordered by clock leaf, all shift a pattern | `make scan-sim`, r10 |
| `clk` insertion delay, SS | at most 500 ps | 323 to 410 ps, registers within 62.7 ps | `make metrics`, r10 |
| macro clock lead, SS | 25 to 75 ps | 22.4 to 51.8 ps (miss) | `make metrics`, r10 |
| tree-stage hold buffers | (specification, Clock trees) | 1,407 (r08: 8,518) | r09, r10 |
| routing | no violation, M2 to M7 | 0 router violations, LVS clean | `signoff run`, r10 |
| slew | 320 ps at SS | no pin over the limit | `signoff run`, r10 |
| static IR drop | 3% per rail | 2.56% VDD, 2.64% VSS at 73.8 mW (TT); not measured on r10 | `signoff run --only bench,power,ir`, r08 |
| function | bench, coverage, mutants | pass (RTL) | `signoff run`, r10 |
| no unknown control output after reset | none | none in the four-state run | `make xsim`, r10 |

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
GDS, then runs the whole `signoff run` (`SIGNOFF_ARGS=--record` records its
figures) and, beside it, the views, the four own checks on the routed
database and `make xsim`. Results go to `build/`, which a clean checkout
does not have. Each flow stage writes its own database and reruns only when
the content of its inputs changes. The ECO stage runs every time: it repairs
what remains on the extracted wires with SS, TT and FF loaded together, then
repairs hold at each corner in a session of its own (the port delays'
reference register is chosen from the corners loaded, as sign-off loads
one), routes only the changed nets, and writes what it changed to
`build/flow/reports/eco_changes.txt` and the slack before and after to its
logs.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout (the GDS stream), Python 3 with NumPy.

## Open items

The rows of `signoff/pending` are the sign-off misses, each with its figure
and cause. Beyond them:

- The macro clock taps are fixed in the flow (free-running tree only) but
  not rebuilt. With that fix the west macros land 100 ps off the lead's
  target on the placed estimate, so the tap choice needs another look before
  the next rebuild (run record r10).
- Port-path hold must be repaired one corner at a time: the ECO's session
  with SS, TT and FF loaded saw +5.1 ps where sign-off sees -5.8 ps (r10).
- The ECO stage's detailed route works over the whole block (31 minutes for
  eight nets), and the router's reason for DRT-1231 was not found; the stage
  routes that pin's net anew (r09).
- `make signoff` has not run as one command; in r10 its parts ran side by
  side. The `--release` run and the views' checksums wait for a database
  that passes.
- The mutants of the current draw that survive change no port behaviour
  (verification plan).
- The SRAM macros have typical views only, so paths through them, and the
  power and IR figures, are estimates.
