Closing rebuild r21: make signoff from an empty build folder with the ECO windows
==================================================================================

r21 is the whole flow with the ECO stage that routes windows (run records
r19, r20), built from nothing on one commit. On a clean clone of 202c445,
with ``build`` linked to an empty folder, one call::

    make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12 THREADS=8

ran from 02:31 to 05:58 on 2026-12-25, synthesis to GDS, the whole
``signoff run --record`` and beside it the views and the project's own
checks. The window trials of run record r22 ran beside it from 02:37 to
04:20 on two to seven further threads, so the times below are slow by that
load. ``signoff run signoff/bandicoot_aln.toml --release -j 6 --out
build/signoff_release`` followed on the same database (section Release).

Stages
------

==========================  ==========  ==========================================
stage                       ends        figure
==========================  ==========  ==========================================
synthesis                   02:36       72,028 cells
floorplan to detailed       02:59       global placement 20 min
placement
clock tree and its repair   03:11       1,571 hold buffers in the tree's repair
global route                03:26       no overflow
detailed route              04:25       0 violations (58 min)
ECO stage                   05:02       37 min 35 s, windows routed
fill, GDS and picture       05:08
sign-off and own checks     05:58       SIGNOFF PASS, 28 passed
==========================  ==========  ==========================================

The ECO
-------

The repair made the same changes as in r14 and r20 (29 cells added, none
resized or removed, 57 nets), in the same six windows::

    eco windows: 6 windows, 1443 um2 (5.1% of the die), 57 changed and 3202 local nets
    eco splice: 1 patches on held nets copied, 0 other changes to held wires
    eco splice: 3259 wires copied, 23 router markers as before, 0 new, 0 antenna violations
    eco after: func setup 34.2 ps, hold 5.1 ps
    eco after: shift hold 10.8 ps

``reports/eco_route_status.txt`` reads "windows routed". The router's
check gave 24 markers in the windows' boxes that it did not give again in
a box of its own (r20: 7); sign-off's DRC and routing checks pass on the
database. The windows' detailed routes took 5 s to 13 min 59 s (windows 0,
1 and 3: 6 min 52 s, 13 min 59 s and 10 min 19 s), most of it on held
clock-trunk markers as in r20.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 919 s
    PASS  routing      6 of 6 items passed, 1688 s
    PASS  drc          3 of 3 items passed, 2018 s
    PASS  mutants      2 of 2 items passed, 2168 s
    PASS  rtl          7 of 7 items passed, 2343 s
    SIGNOFF PASS bandicoot_aln: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==============  ==============  ==============
figure (sign-off)               r14             r20             r21
==============================  ==============  ==============  ==============
setup, SS, func                 +34.4 ps        +34.1 ps        +34.2 ps
hold, SS / TT / FF              +16.6 / +14.3   ,               +17.3 / +14.5
                                / +5.0 ps                       / +5.1 ps
slew, worst at SS               under 320 ps    ,               300.1 ps
IR drop, VDD / VSS              2.56 / 2.64%    ,               2.56 / 2.64%
power, TT                       73.78 mW        73.77 mW        73.78 mW
wire length                     410,420 um      410,403 um      410,398 um
cell area                       10,448 um2      10,448 um2      10,448 um2
standard cells routed           72,953          ,               72,953
==============================  ==============  ==============  ==============

Hold is the same in ``func`` and ``shift``. The worst setup path is
``banks[2].vote_bank.r2_data[52]`` to ``track_count[14]``; the worst hold
at FF is ``banks[2].vote_bank.r_data[2]`` to the scan input of
``banks[3].vote_bank.win_rdata[9]``. ``runs/signoff.csv`` holds this run's
figures.

Own checks
----------

The same call ran, on ``build/flow/final.odb``:

==========================  ===========================================================
check                       result
==========================  ===========================================================
``make scan-sim``           26 of 26 chains pass
``make metrics``            16 of 16: SLVT 8.7%, utilization 56.8%, ``clk`` insertion
                            319.1 to 402.9 ps at SS (registers within 56.8 ps),
                            176.5 to 236.8 ps at FF, macro lead 32.3 to 53.3 ps (SS),
                            port registers within +14.5 ps (SS) and +18.8 ps (FF)
``make check-floorplan``    44 of 44
``make worst-paths``        every class matched; vote loop +133.0 ps at SS,
                            register to register
``make xsim``               pass
``make views``              all checks pass; Liberty against the flat block: 660
                            slacks at each corner, largest difference +1.18 ps (SS)
                            and +0.66 ps (FF)
==========================  ===========================================================

Ten worst setup paths at SS (``make worst-paths``)::

    +34.2  other        banks[2].vote_bank.r2_data[52] -> banks[2].vote_bank.track_count[14]/D
    +40.7  other        banks[2].vote_bank.r2_data[52] -> banks[2].vote_bank.track_count[5]/D
    +41.3  other        field_ctrl.refiner_clear -> refiner.lane[0].acc_xu[32]/D
    +43.7  other        field_ctrl.refiner_clear -> refiner.lane[1].acc_xu[32]/D
    +45.8  other        banks[2].vote_bank.r2_data[52] -> banks[2].vote_bank.track_count[0]/D
    +47.3  hash return  hash_table.queue_count[0] -> pair_former.window[23][1]/D
    +48.6  other        field_ctrl.refiner_clear -> refiner.lane[1].acc_xu[26]/D
    +48.8  hash return  hash_table.queue_count[0] -> pair_former.window[23][2]/D
    +49.7  other        banks[2].vote_bank.r2_data[52] -> banks[2].vote_bank.track_count[4]/D
    +51.6  other        field_ctrl.refiner_clear -> refiner.lane[1].acc_xu[28]/D

Five worst hold paths at FF::

    +5.1  banks[2].vote_bank.r_data[2] -> banks[3].vote_bank.win_rdata[9]/SI
    +6.2  banks[2].vote_bank.r_data[4] -> banks[3].vote_bank.r_data[23]/SI
    +7.5  keypoint_extract.dropped_count_q[12] -> regs.dropped_keypoints[12]/D
    +7.7  keypoint_extract.store[21][35] -> regs.dropped_keypoints[0]/SI
    +7.7  keypoint_extract.store[40][19] -> keypoint_extract.store[46][19]/SI

The vote loop's own worst path is ``banks[2].vote_bank.b1_hit_r2`` to
``banks[2].vote_bank.r_data[1]``, +133.0 ps.

Release
-------

``signoff run signoff/bandicoot_aln.toml --release -j 6 --out
build/signoff_release`` on the same database, in the same clone, from 06:01
to 06:42 (CI's ``.ci/run`` on a clean clone of 846b24d ran beside it)::

    PASS  drc          3 of 3 items passed, 2261 s
    PASS  mutants      2 of 2 items passed, 2437 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bandicoot_aln: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars pass with nothing open. The ``record`` check compares the
run's figures with ``runs/signoff.csv`` as this run's ``--record`` wrote it.

Commands, in a clean clone of 202c445 with ``build`` linked to an empty
folder::

    make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12 THREADS=8
    signoff run signoff/bandicoot_aln.toml --release -j 6 --out build/signoff_release

Result
------

The flow of 202c445 builds the block from an empty folder to SIGNOFF PASS
in one call, with the ECO stage routing windows and no whole-block route
after the first. The routed picture in ``doc/`` and the README's target
table come from this run. The stages up to the detailed route give the
same ECO as r14; the router's route differs from r14's by a few wires
(wire length 410,398 um against 410,420 um).
