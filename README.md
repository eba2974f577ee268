# Bandicoot-ALN

Bandicoot-ALN is the care-area anchor locator of one swath tile of the wafer
inspector's image processor. It takes 512 x 256 pixel fields as a 64-bit
valid/ready stream, extracts up to 256 keypoints a field, pairs and hashes
them against the design layout held in a hash table loaded over APB, votes
for the translation in a 64 x 32 grid, refines the peak by least squares and
emits a 128-bit pose record per field. It is one flat ASAP7 hard macro, top
`bandicoot_aln`, with ten SRAM macros, closed at 1.0 GHz at SS (0.63 V,
100 C) with APB on its own 100 MHz clock.

![placed layout](doc/bandicoot_aln_placed.png)

The picture is the placed database of `make place` (drawn by
`flow/image.tcl`, reduced to 64 colours): keypoint lists at the west, hash
banks and vote banks in pairs along the north and south edges, pixel pins
west, pose pins east, APB and scan south.

**Status: not signed off.** The design is placed, not routed. A first,
unrepaired clock tree misses setup by 68 ps and hold by 96 ps at SS (run
record r06). No routing, GDS or whole `signoff` run exists yet, so every layout, timing,
power and deck check is open. The block is flat, so its flat timing is its
own timing.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| main clock, SS, func | 1.0 ns | placed WNS +88.9 ps, TNS 0 (ideal clocks, OCV and uncertainty in) | `make place`, r04 and r05 |
| hold at FF | met | not run; -96.4 ps at SS after an unrepaired tree | `make cts`, r06 |
| throughput | 16,384 cycles per field | 16,384 (`FIGURE cycles_per_field`) | bench `workload`, r03 |
| vote loop | one cycle, no exception | no exception in the SDC; not yet timed with a tree | r04 |
| outline | about 1.6:1, 52% | 204.93 x 129.60 um core (1.58:1), 52.0% | `make floorplan`, r04 |
| cells | about 50,000 (plan), 150,000 (limit) | 72,038 (58,648 logic cells) | synthesis, r01 |
| SLVT share | at most 32% | 8.3% of cells after placement | r04 |
| scan | full scan, chains under 500 | 26 chains, at most 468 flops | `make check-floorplan`, r04 |
| static IR drop | 3% per rail | estimate only (specification, Power grid) | |
| function | bench, coverage, mutants | pass | `signoff --only`, r03 |
| no unknown control output after reset | none | none in the four-state run | `make xsim` |

Figures name the run record in `runs/` that made them. Commit and date are in
that record.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | top-level testbench and macro simulation models |
| `model/` | bit-exact reference model and case generator |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | floorplan and scan check |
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

Other targets: `make cases` (regenerate `tests/cases`), `make sim` (the twelve
bench runs in Verilator), `make synth`, `make floorplan`, `make place`,
`make signoff`. Results go to `build/`, which a clean checkout does not have.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, Python 3 with NumPy.

## Open items

- Macro clock pins on the register tree, post-tree repair, hold at FF, routing, fill, GDS, the ECO stage and the
  hand-off views (LEF, Liberty at SS and FF, netlist, SPEF, SDC) are not
  built yet.
- No whole `signoff` run has been made; `signoff/pending` does not exist yet
  because only the function checks and the early checks have been run.
- Gate-level simulation (design review R3) is not run.
- The hot-bin run holds four votes in one bin for 3,167 cycles, but at most
  1,167 in a row; the verification plan explains the geometric bound.
- Three mutants of the current draw survive and change no port behaviour
  (verification plan).
