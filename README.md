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

The picture is the routed and filled database of run r26 (drawn by
`flow/image.tcl`, reduced to 64 colours): keypoint lists at the west, hash
banks and vote banks in pairs along the north and south edges, pixel pins
west, pose pins east, APB and scan south between the south macros, `clk` and
`rst_n` north. The placed database is `doc/bandicoot_aln_placed.png`.

**Status: signed off.** A clean clone of commit eb23e4b built the block from
an empty build folder with one `make signoff SIGNOFF_ARGS=--record
FLOW_THREADS=12 THREADS=8`, which gave `SIGNOFF PASS bandicoot_aln: 27
passed` (the lock check not applicable there) with the own checks
`scan-sim`, `check-floorplan`, `worst-paths`, `metrics`, `make xsim` and
`make views` passing on the same database, and `signoff run --release` on
it gave `SIGNOFF PASS bandicoot_aln: 28 passed` (run record r26).
`signoff/pending` is empty. The GDS, LEF, Liberty views, netlists and
figures below come from that run. Setup at SS in `func` is met by 0.25 ps
(Open items).
The block is flat, so its flat timing is its own timing.

Since r26 the testbench can also build the top at 3 and 4 refiner lanes,
and the sign-off configuration holds two faults in the third and fourth
lanes that only those runs show (verification plan, Refiner lane counts).
The RTL and the flow are unchanged, and without the lane define the
testbench builds as before. On a clean clone of commit 3d75cd5, `signoff
run --only faults` passed on both faults (294 s), and CI's
`--only lock,design,bench,coverage,mutants` passed. The whole run has not
been repeated since r26.

**RTL freeze.** The RTL of commit 497ca67 is frozen, and with it the outline:
a core of 204.93 x 129.60 um (die 209.25 x 133.92 um) at a starting
utilization of 52.0% (9,172 um2 of cells and 4,635 um2 of macros). Later RTL
changes need a reason from a report, a review or a failing test.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| main clock, SS, func | 1.0 ns | setup met in every mode and corner, +0.25 ps at SS func | `signoff run`, r26 |
| hold | met at SS, TT, FF | met in both modes: +10.7 ps SS, +8.3 ps TT, +4.0 ps FF | `signoff run`, r26 |
| vote loop | one cycle, no exception | +125.6 ps at SS, register to register, no exception | `make worst-paths`, r26 |
| throughput | 16,384 cycles per field | 16,384 (`FIGURE cycles_per_field`) | bench `workload`, r26 |
| function on the netlist | bench, equivalence | pass: equivalence, RTL match and the bench on the final netlist | `signoff run`, r26 |
| hot-bin run | 2,000 consecutive four-vote cycles | 2,304, model-exact | bench `hotbin`, r26 |
| outline | about 1.6:1, 52% | 204.66 x 129.60 um core (1.58:1), 52.0% at the floorplan, 57.4% routed | `signoff run`, r26 |
| cells | about 50,000 planned, corrected by the first synthesis to 72,038 (REFINE_LANES = 2; 78,911 at 4, r01); at most 1.5 times the plan | 71,913 synthesized, 72,946 standard cells routed | `signoff run`, r26 |
| SLVT share | at most 32% | 6.0% of standard cells | `make metrics`, r26 |
| scan | full scan, chains under 500 | 26 chains, at most 469 flops, ordered by clock leaf, all shift a pattern | `make scan-sim`, r26 |
| `clk` insertion delay, SS | at most 500 ps | 305.9 to 406.7 ps, registers within 44.0 ps | `make metrics`, r26 |
| macro clock lead, SS | 25 to 75 ps | 30.2 to 73.9 ps | `make metrics`, r26 |
| port registers from the mean arrival | within 30 ps | +14.8 ps SS, +11.6 ps FF (`pixel_in.pin_data_q[52]`, `make metrics`); 16.9 ps over all 246 port registers of `clk` (sign-off's clocks check, at most 50 ps) | r26 |
| tree-stage hold buffers | (specification, Clock trees) | 1,397 (r08: 8,518) | r26 |
| routing | no violation, M2 to M7 | 0 kit DRC violations, no open or short, LVS clean | `signoff run`, r26 |
| slew | 320 ps at SS | no pin over the limit | `signoff run`, r26 |
| static IR drop | 1.0% per rail (the block's share of 3%) | 0.93% VDD, 0.95% VSS (6.66 mV) at 74.0 mW (TT) | `signoff run`, r26 |
| function | bench, coverage, mutants | pass: 99.1% lines, 98.8% branches, 96.7% mutants killed | `signoff run`, r26 |
| no unknown control output after reset | none | none in the four-state run | `make xsim`, r26 |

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
lock,design,bench,coverage,mutants`, and beside it the bench at 3 and 4
refiner lanes (`make sim-lanes`), the flow through placement (`make
place`), `signoff run --early` on the placed database and
`scripts/check_floorplan.tcl`. A clean clone of commit 3d75cd5 took 21
minutes on 15 cores with an empty home folder.

Other targets: `make cases` (regenerate `tests/cases`), `make sim` (the
seventeen bench runs in Verilator: the twelve of the sign-off bench, two
more reset runs and three runs of the run bit), `make sim-lanes` (the
same runs with the top built at 3 and at 4 refiner lanes, which sign-off's
bench does not reach; verification plan), `make synth`, `make floorplan`, `make place`,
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
release 1.0 instead (`reports/eco_route_status.txt` names the reason). A fix stage
then runs on the routed ECO (`flow/eco_port_clocks.tcl`,
`flow/eco_open_nets.tcl`): a macro clock pin that leads the mean by less
than 30 ps has its tap buffer skip one delay stage, the leaves and clock
gates of port registers more than 15 ps from the registers' mean at SS are
tuned where the slacks allow (below), the nets of every resized cell lose
their wires, and every signal net without a wire is routed again; the
stage fails if one stays open.

The leaves and clock gates above the port registers of `clk` (the `px_*`
and `pose_*` registers and the registers at the scan chains' ends and
starts) are tuned by `flow/port_clocks.tcl` three times: at the tree on the
placed estimate, after global routing on its routes (before the repair
there), and after the ECO on the extracted wires. A late one is fed from
higher up its own branch through a tap buffer, an early one through delay
cells, and each choice is timed with the wires and loads that it adds
(specification, Clock trees).

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout (the GDS stream), Python 3 with NumPy.

## Trial scripts

Scripts and patches of earlier trials stay in `runs/`, outside the build and
CI, each for the commit at which it runs: `runs/r16_scripts` (271a8b0),
`runs/r18_scripts` (patches on 2f20c7f), `runs/r19_scripts/windows.patch`
(d4c4672), `runs/r22_scripts/held_fixed.patch` (202c445) and
`runs/r23_scripts/ir_estimate.tcl`, the static drop of a placed database
used to compare grids (any commit from b5ad02e on, run by hand with the
settings that its first lines name), and `runs/r25_scripts/eco_port_clocks.tcl`,
the fix stage's first session as commit 84d9d31 ran it, which moved late
port registers to other leaves. make applies none of them.

## Open items

`signoff/pending` is empty. Open:

- The static IR drop is 0.95% on `VSS` and 0.93% on `VDD` against the
  block's 1.0% (run records r23, r26), at the register files of vote banks
  0 and 2, so little is left for a change of macro power. The macro power
  rests on typical-only views and the stated macro power, so these figures
  are estimates. The grid estimate of `runs/r23_scripts/ir_estimate.tcl`
  gave 4.1 mV where sign-off gave 6.7 mV; it ranks grids but does not
  predict sign-off.
- Setup at SS in `func` is met by 0.25 ps (`keypoint_extract.read_q[1]` to
  `keypoint_list.drain_types[13]`), and hold at FF by 4.0 ps (run record
  r26), against +8.2 and +2.5 ps in r25 and +34.2 and +5.1 ps in r21. The
  same path has bound every layout since the run-bit repair; whether the RTL
  change or the macro straps (22% of the M5 tracks over the register files)
  took the margin was not separated.
- The ECO's windows failed again in r26 (`5_3_eco_window_0.log`), as in r23
  (DRT-1231 once, DRT-0206 twice), and the stage fell back to the
  whole-block route, which left 524 router markers that the fix stage's
  route then cleared. Why the router fails there is inside the router (run
  records r19, r22). The guard's re-check in a 2 um box and a held wire that
  a window removes altogether remain as in r21.
- In r23 the whole-block ECO route left five nets of added hold buffers
  without guides or wires (in r26 none); why the incremental global route
  gave them none was not established. Its routing session also misses a resized cell whose name is
  escaped, because it reads the change lists as Tcl lists. Both are caught
  by the fix stage, which routes such nets again, and `flow/eco_route.tcl`
  is left as it is so that make rebuilds the signed-off database.
- Port register clocks are tuned by estimate at each stage. On the global
  routes the three rounds did not settle (worst +23.7, +16.0, +25.1 ps at
  the start of each), because a step of one delay cell is about 20 ps and
  the estimate misses it by about 6 ps; the routed result (+14.8 ps in
  `make metrics`, 16.9 ps in sign-off) rests on the later stages' margin
  against 30 ps. After the ECO the stage takes taps only from a leaf's
  parent net, so a branch that routing made late as a whole (vote bank 2's
  in r23, up to +57 ps) would stay late there; r26 needed no such move.
- The extractor's ready to the skid buffer is now a function of the room
  flag, the open field and the beat's run bit rather than a flop, which
  lengthens the paths into the skid buffer and the extractor's clock gate;
  sign-off timing passes with it.
- A field closed short by a `px_sof` accepted after the clear can be
  followed by that `px_sof` and two more beats at the port, since the
  closing beat is taken and dropped rather than held (interface, Run bit;
  bench run `run_oneshot`).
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
