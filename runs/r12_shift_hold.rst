Closure rebuild r12: the ECO's hold repair per mode, and the sign-off run
==========================================================================

The clone of r11 moved to commit 47e46e6, which changes only the ECO stage
(``flow/eco_hold.tcl``, ``flow/eco_route.tcl``, ``flow/flow.mk``), and
``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12 THREADS=8`` ran again.
Make compares the content of each stage's inputs, so every stage up to
detailed routing kept r11's databases, which the same command built from an
empty ``build/`` (run record r11), and the ECO stage, fill, GDS, the views,
the own checks and the whole sign-off run were made anew. Every database
of this run is thus what the flow of 47e46e6 gives from an empty folder.

Change
------

The ECO's hold sessions run per mode and corner (six sessions), each with
its mode's own SDC, so ``shift.sdc`` is timed by the flow for the first time,
with ``rst_n``'s hold in it. After each session's repair with the usual
5 ps margin, the paths from and to ports are repaired once more, alone, with
15 ps, because the port delays' reference register can differ by one
register between the flow's session and sign-off's (about 10 ps, run record
r11).

ECO stage
---------

``logs/5_3_hold_<mode>_<corner>.log``::

    eco hold func ss before: hold 16.6 ps, setup 34.5 ps
    eco hold func tt before: hold 14.5 ps, setup 147.7 ps
    eco hold func ff before: hold 5.1 ps, setup 192.4 ps
    eco hold shift ss before: hold 5.9 ps, setup 4089.4 ps
    eco hold shift ss after, port paths alone: hold 24.1 ps, setup 4061.3 ps
    eco hold shift tt before: hold 16.3 ps, setup 4326.9 ps
    eco hold shift ff before: hold 7.3 ps, setup 4467.9 ps
    eco hold shift ff after, port paths alone: hold 15.0 ps, setup 4455.2 ps

The stage added the two BUFx16f of r11 for slew, 24 BUFx2 on port paths at
FF in ``func`` and three in ``shift`` (one at SS on ``rst_n``, two at FF):
29 cells and 57 nets (``reports/eco_changes.txt``). On the extracted
wires after routing, worst over SS, TT and FF with ``func.sdc``
(``logs/5_3_eco_report.log``)::

    eco after: func setup 34.4 ps, hold 5.0 ps
    eco after: shift hold 10.8 ps

The stage took 43 minutes, 30 of them in the detailed route over the whole
block. The router stopped once on DRT-1231 at the SE pin of
``pose_out.pose_data[68]``, as in r11, routed that net anew, and ended with
205 markers of the clock nets' non-default spacing (run record r11).

Sign-off
--------

``signoff run signoff/bandicoot_aln.toml -j 8 --record`` with
``signoff/pending`` empty (22:17 to 22:34)::

    PASS  slack        36 of 36 items passed, 291 s
    PASS  clocks       16 of 16 items passed, 729 s
    PASS  routing      6 of 6 items passed, 746 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    SIGNOFF PASS bandicoot_aln: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All 28 checks passed: lock, size, placement, structure, design, crossings,
grid, LVS, parasitics, electrical, slack, corners, equiv, coverage, bench,
power, constrained, exceptions, clocks, SDC, IR drop, routing, macros,
gatesim, DRC, mutants, rtl and goals. The figures (``report.json``):

==============================  ==========================================
figure                          r12
==============================  ==========================================
setup, SS / TT / FF (func)      +34.4 / +148.2 / +192.4 ps
hold, SS / TT / FF (func)       +19.0 / +14.3 / +5.0 ps
hold, SS / TT / FF (shift)      +19.0 / +14.3 / +5.0 ps (r11: -5.1, -2.6,
                                -6.0 ps)
port registers' skew            27.8 ps at SS (bar 50 ps)
placed standard cells           72,953, 10,447.8 um2
wire                            410,411 um, 772,832 vias, 0 DRC violations
power, workload at TT           73.78 mW (62.0 mW in the macros)
static IR drop                  VDD 2.56% (17.9 mV), VSS 2.64% (18.5 mV),
                                both at vote bank 0
coverage                        98.9% lines, 98.6% branches, 96.7% of
                                mutants killed
==============================  ==========================================

Beside it, on the same ``final.odb``: ``make views`` built every view and
passed every check of it (south pins between the south macros, supply pins
on M8 and M9, Liberty supplies, area and insertion delays), and the Liberty
views matched the flat block within 1.17 ps at SS and 0.72 ps at FF;
``make scan-sim`` 26 of 26 chains; ``make metrics`` 16 of 16 (macro lead
31.7 to 53.6 ps at SS, register spread 57.6 ps, port registers within
15.4 ps at SS and 19.5 ps at FF); ``make check-floorplan`` 44 of 44;
``make worst-paths`` and ``make xsim`` pass, and ``make signoff`` ended
without error. The views' SHA-256 sums are in the integration notes,
section Hand-off views.

Worst paths (``make worst-paths``): setup at SS as in r11 (+34.4 ps, the
same ten paths); the vote loop, register to register with no exception,
+133.4 ps at SS (``b1_hit_r2`` to ``r_data[1]`` in vote bank 2)::

    SS HOLD, FIVE WORST
         +19.0  scan_in[4] -> banks[2].vote_bank.r_data[12]$_SDFF_PP1_/SI
         +20.0  scan_in[6] -> banks[2].vote_bank.r2_data[47]$_DFF_P_/SI
         +20.9  pose_out.pose_valid$_SDFF_PP0_ -> solver.n_value[6]$_DFFE_PP_/SI
         +25.2  keypoint_extract.write_q[5]$_SDFFE_PP0P_ -> keypoint_extract.read_q[0]$_SDFFE_PP0P_/SI
         +25.2  field_ctrl.pair_low_count[7]$_DFF_P_ -> refiner.lane[0].product_u[7]$_DFF_P_/SI
    FF HOLD, FIVE WORST
          +5.0  banks[2].vote_bank.r_data[2]$_SDFF_PP1_ -> banks[3].vote_bank.win_rdata[9]$_DFFE_PP_/SI
          +6.3  banks[2].vote_bank.r_data[4]$_SDFF_PP1_ -> banks[3].vote_bank.r_data[23]$_SDFF_PP1_/SI
          +6.6  keypoint_extract.dropped_count_q[12]$_SDFFE_PP0P_ -> regs.dropped_keypoints[12]$_SDFFE_PP0P_/D
          +6.7  keypoint_extract.store[21][35]$_DFFE_PP_ -> regs.dropped_keypoints[0]$_SDFFE_PP0P_/SI
          +7.1  keypoint_extract.store[46][46]$_DFFE_PP_ -> keypoint_list.write_addr[7]$_DFFE_PP_/SI

CI (``.ci/run`` with an empty HOME) on a clean clone of 7a34999, which has
the placement stage of this run, passed in 14 min 40 s: model self-test 39
of 39, ``make xsim``, ``signoff run --only lock,design,bench,coverage,mutants``
(5 passed), ``make place``, ``signoff run --early`` (5 passed) and the
floorplan check (44 of 44).
