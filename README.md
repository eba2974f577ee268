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

The picture is the routed and filled database of run r21 (drawn by
`flow/image.tcl`, reduced to 64 colours): keypoint lists at the west, hash
banks and vote banks in pairs along the north and south edges, pixel pins
west, pose pins east, APB and scan south between the south macros, `clk` and
`rst_n` north. The placed database is `doc/bandicoot_aln_placed.png`.

**Status: signed off with the flow of commit 202c445.** One call of
`make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12 THREADS=8` built the
block from an empty build folder on a clean clone of 202c445, with the ECO
stage routing windows around its changed nets, and the whole
`signoff run --record` on that database gave `SIGNOFF PASS bandicoot_aln:
28 passed` with `signoff/pending` empty (run record r21). The own checks
(`scan-sim`, `metrics`, `check-floorplan`, `worst-paths`, `make xsim`) and
`make views` passed on the same database in the same call, and
`signoff run --release` on it gave `SIGNOFF PASS bandicoot_aln: 29 passed`.
Release 1.0 (run record r14, the flow of commit 47e46e6, with the
whole-block ECO route) gave the same figures to within 0.7 ps.
The block is flat, so its flat timing is its own timing.

**RTL freeze.** The RTL of commit 497ca67 is frozen, and with it the outline:
a core of 204.93 x 129.60 um (die 209.25 x 133.92 um) at a starting
utilization of 52.0% (9,172 um2 of cells and 4,635 um2 of macros). Later RTL
changes need a reason from a report, a review or a failing test.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| main clock, SS, func | 1.0 ns | setup met in every mode and corner, +34.2 ps at SS func | `signoff run`, r21 |
| hold | met at SS, TT, FF | met in both modes: +17.3 ps SS, +14.5 ps TT, +5.1 ps FF | `signoff run`, r21 |
| vote loop | one cycle, no exception | +133.0 ps at SS, register to register, no exception | `make worst-paths`, r21 |
| throughput | 16,384 cycles per field | 16,384 (`FIGURE cycles_per_field`) | bench `workload`, r21 |
| function on the netlist | bench, equivalence | pass: equivalence, RTL match and the bench on the final netlist | `signoff run`, r21 |
| hot-bin run | 2,000 consecutive four-vote cycles | 2,304, model-exact | bench `hotbin`, r21 |
| outline | about 1.6:1, 52% | 204.93 x 129.60 um core (1.58:1), 52.0% at the floorplan, 57.3% routed | `signoff run`, r21 |
| cells | about 50,000 planned, corrected by the first synthesis to 72,038 (REFINE_LANES = 2; 78,911 at 4, r01); at most 1.5 times the plan | 72,028 synthesized, 72,953 standard cells routed | `signoff run`, r21 |
| SLVT share | at most 32% | 8.7% of standard cells | `make metrics`, r21 |
| scan | full scan, chains under 500 | 26 chains, at most 468 flops, ordered by clock leaf, all shift a pattern | `make scan-sim`, r21 |
| `clk` insertion delay, SS | at most 500 ps | 319.1 to 402.9 ps, registers within 56.8 ps | `make metrics`, r21 |
| macro clock lead, SS | 25 to 75 ps | 32.3 to 53.3 ps | `make metrics`, r21 |
| port registers from the mean arrival | within 30 ps | +14.5 ps SS, +18.8 ps FF (`make metrics`); 27.0 ps (sign-off's clocks check, at most 50 ps) | r21 |
| tree-stage hold buffers | (specification, Clock trees) | 1,571 (r08: 8,518) | r11, r14, r21 |
| routing | no violation, M2 to M7 | 0 kit DRC violations, no open or short, LVS clean | `signoff run`, r21 |
| slew | 320 ps at SS | no pin over the limit (worst 300.1 ps) | `signoff run`, r21 |
| static IR drop | 3% per rail | 2.56% VDD, 2.64% VSS (18.5 mV) at 73.8 mW (TT) | `signoff run`, r21 |
| function | bench, coverage, mutants | pass: 98.9% lines, 98.6% branches, 96.7% mutants killed | `signoff run`, r21 |
| no unknown control output after reset | none | none in the four-state run | `make xsim`, r21 |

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
`scripts/check_floorplan.tcl`. A clean clone of commit 7a34999 took 15 minutes on 15 cores
(run record r12).

Other targets: `make cases` (regenerate `tests/cases`), `make sim` (the
seventeen bench runs in Verilator: the twelve of the sign-off bench, two
more reset runs and three runs of the run bit), `make synth`, `make floorplan`, `make place`,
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
repairs hold at each corner and in each mode in a session of its own, with
that mode's SDC (the port delays' reference register is chosen from the
corners loaded, as sign-off loads one), repairs the paths from and to ports
once more with a 15 ps margin, places the changed cells, and writes what it changed to
`build/flow/reports/eco_changes.txt` and the slack before and after to its
logs. It routes the changed nets in windows around them: each window's
session keeps only the window and 3 um around it, routes the changed nets
and every net that lies wholly in the window, and holds the rest. The
wires and the router's patches on held nets are copied back, and the
router's DRC of each window before and after (`reports/eco_check.txt`)
must show no new marker that it marks again in a box of its own. A removed
cell, windows over a quarter of the die, a failed window, any other change
to a held wire or a new marker send the stage to the whole-block route of
release 1.0 instead (`reports/eco_route_status.txt` names the reason).

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout (the GDS stream), Python 3 with NumPy.

## Open items

`signoff/pending` is empty. Open beyond sign-off:

- The ECO stage routes windows by default (run records r19 to r21). Its
  guard against the router's DRC counts a new marker only when a check in
  a 2 um box marks it again, because the router gives markers in
  window-sized boxes that it does not give around the same spots and that
  sign-off does not flag (7 in r20, 24 in r21); a real marker that the
  router shows only in the larger box would pass the guard, and sign-off
  stays the judge. A held net whose wire the window's router removed
  altogether would not be listed as a change. The windows hold the clock
  trunks (nets with a non-default rule) as they are, and the router spends
  most of a large window's time on their markers, which it cannot move
  (the longest window took 13 min 59 s in r21).
- The whole-block ECO route (now the fallback) ends with about 200 router markers where the
  clock nets' pin shapes keep only the kit's spacing, not their
  non-default rule's wider one; the stage does not fail on them, and
  sign-off's DRC on the kit's rules passes (r12, r14). Why the second
  route of the same clock nets marks them was not established.
- DRT-1231 (a pin without an access point) stopped every whole-block ECO
  route at the SE pin of `pose_out.pose_data[68]` (r08 to r18), and the
  fallback still routes that pin's net anew. r19 reproduced the error in a
  window: it comes where a worker holds part of a pin but not its access
  point, on a net whose wire the router read from the database rather than
  routed, and it went when the grid moved by one cell or the net was routed
  in the session. In r22 the reproduction routed without
  the error when the held nets were special rather than the router's
  ordinary nets, but the router then either stops writing its result
  back (DRT-0300), routes over held wires that it does not read, or, with
  the held wires given to it as special wires, keeps no corner spacing to
  them (127 new markers); held nets marked do-not-touch, or a held wire
  encoded as FIXED, still gave the error. So the flow keeps held nets
  ordinary. Why the
  router fails on read wires is inside the router and is not fixed. The
  windows route every net that lies wholly in them, so read wires remain
  only on nets that cross a window's edge; a window that stops on the
  error sends the stage to the whole-block route, which keeps its retry.
- Global routing's estimate put the loads of two high-fanout placement
  buffers at 193 ps where the routed block gives 334 ps, so the ECO adds
  two buffers for slew each time (r11).
- Port-path hold rests on the port delays' reference register, which can
  differ by one register (about 10 ps) between the flow and sign-off; the
  ECO repairs port paths with 15 ps for it (r11, r12, r14).
- The mutants of the current draw that survive change no port behaviour
  (verification plan).
- The SRAM macros have typical views only, so paths through them, and the
  power and IR figures, are estimates.
