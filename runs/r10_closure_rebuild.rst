Closure rebuild from an empty build folder
==========================================

A clean clone of commit 0ed2bf3 built the block with
``make final THREADS=12 FLOW_THREADS=12`` from an empty ``build/``. While it
ran, the clone moved to 582a7d3, which changes only the ECO stage
(``flow/eco.tcl``, the retry on DRT-1231) before make reached that stage, and
then to 6638a24, which changes no flow input. Every stage therefore matches
the flow files of 6638a24, and ``make final`` there finds nothing to do.
Synthesis and placement gave exactly the figures of r04 and r09.

====================  ===========  ==============================================
stage                 time         result
====================  ===========  ==============================================
synthesis             4 min        72,028 cells
floorplan to          17 min       WNS +88.9 ps (ideal clocks)
placement
clock tree and        6 min        1,407 hold buffers (r08: 8,518), setup
repair                             +29.5 ps, hold +8.0 ps (placed estimates)
global route and      17 min       overflow 0, setup +7.1 ps, hold +2.3 ps,
repair                             design area 15,216 um2 (57%)
detailed route        70 min       0 violations after 1 h 04 min, 410 mm of
                                   wire, 773,819 vias
ECO                   46 min       4 cells added, 8 nets routed again, 0
                                   violations
fill, GDS, picture    1 min
total                 161 min
====================  ===========  ==============================================

The detailed router started from 23,218 violations after its first
iteration (r08: 24,116) and ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 11:43:16, elapsed time = 01:04:30, memory = 21535.29 (MB), peak = 25462.77 (MB)

ECO stage
---------

On the extracted wires, before repair, worst over SS, TT and FF (flow's
own timing, ``logs/5_3_eco.log`` and ``logs/5_3_eco_report.log``):

==========================  ==========  ==========
figure                      before      after
==========================  ==========  ==========
setup, func                 +28.6 ps    +28.5 ps
hold, func                  +1.5 ps     +5.1 ps
hold, shift                 +8.7 ps     +8.6 ps
pins over the slew limit    25          0
==========================  ==========  ==========

The slew misses (up to 329 ps against 320 ps at SS) were the loads of one
long net, which design repair split with a BUFx16f. Hold repair added three
BUFx2 for the 5 ps margin. The stage's list (``reports/eco_changes.txt``)::

    added   wire6609 BUFx16f_ASAP7_75t_R
    added   hold6610 BUFx2_ASAP7_75t_R
    added   hold6611 BUFx2_ASAP7_75t_R
    added   hold6612 BUFx2_ASAP7_75t_R

The router did not stop on a pin without access point this time, so the
retry was not used. Its detailed route still worked over the whole block
and took 31 minutes for eight nets::

    [INFO DRT-0267] cpu time = 05:25:55, elapsed time = 00:31:20, memory = 25412.03 (MB), peak = 28658.50 (MB)

Sign-off
--------

``make signoff`` spent 50 minutes in the views (each Liberty corner now
measures its arcs), so it was stopped, and ``signoff run -j 8 --record``,
``make views`` and the own checks were started side by side on this
database at 6638a24. The run failed, and it found a functional fault of the
new clock taps::

    FAIL  equiv        5 of 6 items passed
        fail macros: 5 of 970 macro inputs differ from the synthesised netlist: keypoint_list.list[1].ram.macro/clk, keypoint_list.list[0].ram.macro/clk, hash_table.banks[2].table_bank.macro/clk, hash_table.banks[1].table_bank.macro/clk, hash_table.banks[0].table_bank.macro/clk
    ERROR power        0 of 1 items passed
        error run: the workload test=workload +pclk_period_ns=10 fails on the final netlist: BENCH FAIL workload: 7 error(s), first: record 0 at cycle 170903: expected 00e00e7c191c648000090009feb0ff30 got 00e00e7c05d0174000010000feb0ff30

The tap choice of r09 took any buffered clock net, and for these five
macros it took nets below the pair former's and the extractor's clock
gates. Those macros then lose their clock whenever the gate closes, and the
workload's first record counts 372 votes for 1,608. The flow's own timing
cannot see this, since a gated clock times like any other. The tap choice
now takes only nets of the free-running tree (f9bc258), which this run
did not rebuild. On the placed database that puts the vote banks within 5 ps
of the target and the west macros at 292 to 481 ps against 390 ps, so the
lead needs more work there.

The other misses::

    FAIL  slack        34 of 37 items passed
        fail hold/func/SS: -0.005842 ns (at least 0), scan_in[6] to banks[2].vote_bank.r2_data[9]$_DFF_P_/SI; 1 of 24520 endpoints miss
        fail hold/shift/SS: -0.005842 ns (at least 0), scan_in[6] to banks[2].vote_bank.r2_data[9]$_DFF_P_/SI
    FAIL  electrical   13 of 14 items passed
        fail pending/slew/*/SS: nothing fails under the pending row bandicoot_aln:electrical:slew/*/SS: remove the row

Slew is clean and TT hold passes, so those two pending rows are removed.
The remaining hold miss is the first flop of chain 6 again. The ECO's
session, with SS, TT and FF loaded together, saw it at +5.1 ps or better,
while ``make worst-paths``, which times one corner a session, gives the
same -5.8 ps as sign-off. The port delays count from a reference register's
arrival, and with three corners in one session that arrival is not the SS
one. The port paths' hold repair must therefore run one corner at a time.

Passing: lock, size, structure, placement, design, crossings, bench, grid,
parasitics, corners, LVS, coverage, exceptions, constrained, clocks, SDC and
macros, among those reported before this record was written. Power and IR
drop could not run, because the workload fails on the netlist.

Own checks on ``final.odb``: ``scan-sim`` 26 of 26 (the leaf-ordered
chains), ``check-floorplan`` 44 of 44, ``worst-paths`` passes, ``make xsim``
passes. ``make metrics`` passes 15 of 16. The macro lead at SS is 22.4 to
51.8 ps against the bar of 25 to 75 ps. ``make views`` built every view and
failed one check, the south pins, which stands in ``signoff/pending``.

Worst paths at SS in ``func`` (``make worst-paths``)::

    SS SETUP, TEN WORST
         +28.5  other                     banks[2].vote_bank.r2_data[52]$_DFF_P_ -> banks[2].vote_bank.track_count[4]$_DFF_P_/D
         +32.0  hash return               hash_table.fetch_valid[0]$_SDFF_PP0_ -> pair_former.window[13][19]$_DFFE_PP_/D
         +33.8  hash return               hash_table.fetch_valid[0]$_SDFF_PP0_ -> pair_former.window[9][5]$_DFFE_PP_/D
         +33.8  hash return               hash_table.fetch_valid[0]$_SDFF_PP0_ -> pair_former.window[22][5]$_DFFE_PP_/D
         +34.2  other                     banks[3].vote_bank.r2_data[22]$_DFF_P_ -> banks[3].vote_bank.track_count[13]$_DFF_P_/D
         +34.3  other                     banks[3].vote_bank.r2_data[22]$_DFF_P_ -> banks[3].vote_bank.track_count[6]$_DFF_P_/D
         +34.4  hash return               hash_table.fetch_valid[0]$_SDFF_PP0_ -> pair_former.window[11][5]$_DFFE_PP_/D
         +34.6  hash return               hash_table.fetch_valid[0]$_SDFF_PP0_ -> pair_former.window[12][19]$_DFFE_PP_/D
         +35.0  other                     banks[3].vote_bank.r2_data[22]$_DFF_P_ -> banks[3].vote_bank.track_count[7]$_DFF_P_/D
         +35.3  other                     banks[2].vote_bank.r2_data[52]$_DFF_P_ -> banks[2].vote_bank.track_count[8]$_DFF_P_/D

    worst by class: vote loop +74.0, pixel input +88.1, pose record +169.6,
    hash return +32.0, refiner multipliers +160.9, macro read data +130.3
    vote loop, register to register: +74.0 ps (b1_hit_r to r_data[54]), no exception

    SS HOLD, FIVE WORST
          -5.8  scan_in[6] -> banks[2].vote_bank.r2_data[9]$_DFF_P_/SI
          +3.8  scan_in[24] -> keypoint_extract.store[35][27]$_DFFE_PP_/SI
         +11.3  scan_in[3] -> banks[3].vote_bank.r2_data[17]$_DFF_P_/SI
         +20.4  pair_former.pair_bank[0]$_DFFE_PP_ -> hash_table.fetch_bank0[0]$_DFF_P_/D
         +21.9  scan_in[8] -> hash_table.queue[0][122]$_DFFE_PP_/SI
    FF HOLD, FIVE WORST
          +1.0  scan_in[24] -> keypoint_extract.store[35][27]$_DFFE_PP_/SI
          +5.1  pair_former.pair_bank[0]$_DFFE_PP_ -> hash_table.fetch_bank0[0]$_DFF_P_/D
          +5.6  pair_former.pair_bank[2]$_DFFE_PP_ -> hash_table.fetch_bank1[0]$_DFF_P_/D
          +5.8  keypoint_extract.store[28][37]$_DFFE_PP_ -> regs.framing_errors[4]$_SDFFE_PP0P_/SI
          +5.9  keypoint_extract.store[33][22]$_DFFE_PP_ -> keypoint_list.write_sel$_DFFE_PP_/SI

The macro read data gained from the lead (r08 +22.5 ps, now +130.3 ps), and
the vote loop gave some up (r08 +111.0 ps, now +74.0 ps).

==============================  ===========  ============================
figure                          r08          r10
==============================  ===========  ============================
tree-stage hold buffers         8,518        1,407
standard cells after the tree   ,            72,617 (placed)
setup, SS, func                 +21.6 ps     +28.5 ps (make worst-paths)
hold, SS (sign-off)             -7.5 ps      -5.8 ps
hold, TT (sign-off)             -0.2 ps      passes
pins over the slew limit, SS    14           0
wire                            413 mm       410 mm
vias                            812,705      773,819
==============================  ===========  ============================

Power is not known for r10, because the workload failed on its netlist.

What this run did not do: it was not one ``make signoff`` command, the
``--release`` run was not made, and the checksums of the views are not taken
into the integration notes, because the database carries the fault above.
