Fix stage r24 and r25: clocks and open nets on r23's routed ECO
===============================================================

r23 failed sign-off on eight open nets and on port skew (run record r23).
Both are mended by a stage after the ECO (``5_4_open_nets``, commit
cab48cc), which runs on the routed ECO database and was run here on r23's.
On a clean clone of cab48cc whose ``build/flow`` was a copy of r23's (its
stamps matched up to the ECO, so make started at the new stage), one call::

    make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12 THREADS=8

ran from 18:12 on 2026-12-25: the stage, fill, GDS, the whole
``signoff run --record`` and beside it the views and the own checks.

The stage
---------

The first session (``flow/eco_port_clocks.tcl``) reads the ECO's own
extraction at SS and FF with the function mode's SDC and ``scan_en`` and
``test_mode`` held low. It finds every register of ``clk`` on a path from an
input or to an output and compares its clock arrival at SS with the mean of
all 11,702 registers of ``clk``. A port register more than 47 ps late moves
its clock pin to the nearest leaf below the same clock gate that arrives at
most 37 ps (else 47 ps) after the mean, where the gain leaves its setup at SS
and the hold of its fanout at FF 5 ps::

    eco port clocks: 11702 clk registers, mean 405.4 ps, 330 port registers, 3 over 47 ps
    eco port clocks: banks\[2\].vote_bank.r_data\[21\]$_SDFF_PP1_ +54.8 ps, clock from clknet_leaf_7_... (12.2 um away), about +45.9 ps
    eco port clocks: banks\[2\].vote_bank.r_data\[12\]$_SDFF_PP1_ +55.2 ps, clock from clknet_leaf_29_... (27.5 um away), about +25.1 ps
    eco port clocks: banks\[2\].vote_bank.r_data\[25\]$_SDFF_PP1_ +54.8 ps, clock from clknet_leaf_29_... (22.5 um away), about +25.1 ps

``r_data[21]`` could gain only 8.8 ps, because its scan neighbour
``r_data[20]`` holds by 21.9 ps at FF. This mean lies 3.4 ps above the one
that sign-off's clocks check reports (the registers counted differ), so the
47 ps of the stage are about 44 ps of sign-off's.

The second session (``flow/eco_open_nets.tcl``) takes the wires off the
nets of every cell that the ECO's change lists name as resized, reading the
names as they stand in the lists, and routes every signal net without a
wire after a fresh global route (three detailed-route iterations)::

    eco open nets: 5 nets of resized cells to route again
    eco open nets: 14 signal nets without a wire: _010581_ _010592_ net7017 ... net4969 {banks\[2\].vote_bank.r_data\[19\]}
    [INFO DRT-0199]   Number of violations = 0.
    eco open nets: all routed

The detailed route took 14 min and ended with no router marker, so the 184
markers that r23's whole-block route had left on the clock nets are gone as
well. Wire length rose from 413,204 to 413,227 um.

Sign-off and own checks
-----------------------

::

    PASS  lvs          7 of 7 items passed, 267 s
    PASS  parasitics   3 of 3 items passed, 291 s
    PASS  slack        36 of 36 items passed, 294 s
    PASS  clocks       16 of 16 items passed, 605 s
    PASS  ir           2 of 2 items passed, 936 s
    PASS  routing      6 of 6 items passed, 1068 s
    PASS  drc          3 of 3 items passed, 1119 s
    SIGNOFF PASS bandicoot_aln: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

Port skew came to 46.3 ps (at most 50), setup +8.2 ps at SS and hold
+5.4 ps at FF, in both modes, and IR drop and power were r23's. Of the own
checks, ``make views`` (with the Liberty views within 1.20 ps of the flat
block), ``scan-sim`` (26 chains), ``check-floorplan`` (44) and ``make xsim``
passed, but ``make metrics`` missed two of the specification's clock targets
and ``worst-paths`` failed on its parasitics::

    clk macro lead SS      16.0 to 72.7 ps over 14 macro clock pins    25 to 75 ps    FAIL
    clk port registers SS  196 pins, worst pose_out.pose_data[8]$_SDFFE_PP0P_/CLK
                           +34.2 ps from the register mean 378.8 ps   within 30 ps   FAIL
    FAIL SS parasitics: 6 loaded drivers without and 9 with partial parasitics in
    build/flow/5_3_eco.spef, first _070545_/Y

The pose registers along the east edge sat 34 ps after the mean, which
r21's tree had held to 14.5 ps, and the register file of vote bank 2 was
clocked through a tap chain whose last buffer alone took 92 ps. The
worst-paths run read the ECO's SPEF, which no longer matches the wires after
the fix stage.

r25
---

The stage then also gives the ``px_*`` and ``pose_*`` registers a tolerance
of 27 ps, takes of the leaves within 40 um the one with the least gain,
checks the fanout's hold with the gain at FF (earliest arrivals), keeps a
margin of 3 ps, and lets a macro's tap buffer skip one stage of its delay
chain where the clock pin leads the mean by less than 30 ps (commits
35034cc and 13ecdd6, the second removing a leaf buffer left without
loads, on which the router had stopped with DRT-0222). ``worst-paths`` reads the final database with the views' SPEF
(commit cfac43a). On r23's ECO the stage moves 14 port registers (three
vote bank registers and eleven pose registers) and lets ``clkbuf_macro_7``
skip ``clkdly_macro_7_0``, which is removed::

    eco port clocks: 11702 clk registers, mean 405.4 ps, 330 port registers, 14 over 47 ps (27 ps for px_* and pose_*)
    eco port clocks: macro pin banks\[2\].vote_bank.grid.macro/wclk leads by 22.5 ps, clkbuf_macro_7 skips clkdly_macro_7_0, about 47.0 ps
    eco port clocks: clkdly_macro_7_0 removed

The same call as in r24 on a clean clone of 13ecdd6 (``build/flow`` again
r23's copy) gave::

    PASS  clocks       16 of 16 items passed, 700 s
    PASS  routing      6 of 6 items passed, 824 s
    PASS  ir           2 of 2 items passed, 974 s
    PASS  drc          3 of 3 items passed, 1020 s
    SIGNOFF PASS bandicoot_aln: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

    clk macro lead SS      30.5 to 72.8 ps over 14 macro clock pins       25 to 75 ps    PASS
    clk port registers SS  196 pins, worst pose_out.pose_data[1]$_SDFFE_PP0P_/CLK
                           +39.9 ps from the register mean 378.8 ps      within 30 ps   FAIL

``scan-sim`` (26 chains), ``check-floorplan`` (44), ``worst-paths`` (vote
loop +120.6 ps), ``make xsim`` and ``make views`` passed. The macro lead is
met, but the pose registers came out later, not earlier: eleven of them
moved to ``clknet_leaf_85_clk_regs`` about 30 um away, and the stage judged
each move by that leaf's arrival before the moves, without the wire and the
eleven loads that they added. The miss stands in ``signoff/pending``. The
stage should judge a move with the new wire estimated, and spread the moves
over several leaves; that was not run. All eleven sit on ``clknet_leaf_60_clk_regs``; feeding
that leaf from one level up its branch, as the tree stage does, would gain
53.4 ps at SS (28.1 ps at FF), which overshoots the mean by about 20 ps (a
trial of the stage's first session on r23's ECO, not routed). ``signoff run --release`` was not
run on this database.

=======================  ==============  ==============  ==============
figure (sign-off)        r23             r24             r25
=======================  ==============  ==============  ==============
verdict                  FAIL            PASS            PASS
setup, SS, func          +8.2 ps         +8.2 ps         +8.2 ps
hold, SS / TT / FF       +18.9 / +14.8   +18.9 / +14.9   +19.0 / +14.0
                         / +5.8 ps       / +5.4 ps       / +2.5 ps
port skew, SS            51.8 ps         46.3 ps         47.2 ps
IR drop, VDD / VSS       0.93 / 0.95%    0.93 / 0.95%    0.93 / 0.95%
power, TT                73.90 mW        73.90 mW        73.90 mW
wire length              413,204 um      413,227 um      413,266 um
router markers           184             0               0
=======================  ==============  ==============  ==============
