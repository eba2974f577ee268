Closure rebuild r11: one make signoff from an empty build folder
================================================================

A clean clone of commit 7a34999 ran
``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12 THREADS=8`` as one
command from an empty ``build/``. Before the sign-off run started, the clone
moved to 594ad4d, which only empties ``signoff/pending`` (no flow input), so
every stage is the flow of 7a34999. The placed database is bit for bit the
one of an earlier start of the same flow (md5 of ``3_place.odb``
4189890e...).

Changes since r10
-----------------

- The SDC is read after the extracted parasitics (aa14436, f6b1754). The
  port delays count from the register nearest the mean clock arrival, which
  the SDC chooses when it is read. The flow read the SDC before the SPEF and
  chose ``lanes[1].vote_lane.check_data[30]``, which put r10's ``scan_in[6]``
  hold path 14 ps better than sign-off saw it. With the SPEF first the
  flow's timing gave sign-off's -5.8 ps on r10's database.
- The ECO's hold repair runs one corner a session (579d231), since the
  reference register also depends on the corners loaded.
- The macro clock taps take only nets of the free-running tree of ``clk``
  (f9bc258), and each tap is a BUFx4 at the tapped net's driver, then a chain
  of BUFx2 beside the macro's own BUFx4 (579d231, 7a34999). Without the BUFx4
  at the tap, the long wire to the macro loaded the register tree: on this
  placement the free-running registers came out 30 ps later than the gated
  ones (mean 479 against 449 ps) and the port registers 49.8 ps late
  (placed estimate, ``make metrics`` on the tree's database).
- Port-register leaves more than 12 ps late are fed from one level up their
  branch (7a34999). At the tree stage of this run 17 leaves moved; the worst
  port register went from +33.6 ps to +15.7 ps from the mean (SS, placed
  estimate, ``logs/4_1_clock_tree.log``).
- The south pins are kept out of the edge in front of the south macros
  (579d231).

Stages
------

====================  ===========  ==============================================
stage                 time         result
====================  ===========  ==============================================
synthesis             2 min        72,028 cells
floorplan to          11 min       as r10
placement
clock tree and        5 min        1,571 hold buffers at the tree stage (r10:
repair                             1,407), setup +34.2 ps, hold +7.9 ps
                                   (placed estimates)
global route and      7 min        overflow 0, setup +1.3 ps, hold +4.9 ps after
repair                             90 hold buffers
detailed route        33 min       0 violations, 410 mm of wire, 772,676 vias
ECO                   40 min       2 cells added, 4 nets routed again
fill, GDS, picture    1 min
sign-off and own      about 60     sign-off FAIL, one item; own checks pass
checks                min
====================  ===========  ==============================================

ECO stage
---------

On the extracted wires (``logs/5_3_repair.log``, ``logs/5_3_hold_*.log``,
``logs/5_3_eco_report.log``)::

    eco before: func setup 34.5 ps, hold 5.1 ps
    eco before: shift hold 10.8 ps
    eco hold ss before: func hold 16.6 ps, shift hold 33.6 ps, setup 34.5 ps
    eco hold tt before: func hold 14.5 ps, shift hold 18.3 ps, setup 147.7 ps
    eco hold ff before: func hold 5.1 ps, shift hold 10.8 ps, setup 192.4 ps
    eco after: func setup 34.4 ps, hold 5.0 ps
    eco after: shift hold 10.8 ps

Design repair added two BUFx16f for 26 load pins over the slew limit (up to
334.2 ps against 320 ps at SS). They are the loads of two placement buffers
(``place4409``, 86 pins, and ``place4473``, 117 pins, both BUFx10 with
92 um of wire). Global routing's estimate put those pins at 193 ps, so no
margin on the pre-route repair would have caught them. Making the driver
SLVT in place was tried in a separate session: 330.5 ps became 320.4 ps,
still over the limit. The hold sessions changed nothing.

The stage's detailed route took 31 minutes for four nets. It stopped once on
DRT-1231 (``pose_out.pose_data[68]`` SE), routed that net anew and ended
with 201 router markers, all metal spacing on M1 and M2 between clock nets
of the tree (which carry a non-default rule) and the supply rails or
themselves. Running the router again on the unchanged routed database of
the detailed-route stage, as a trial, gave the same kind of markers in its
first iteration (90 at 30% of it): the router reroutes the whole block in
its first iterations and then cannot clear these. Sign-off's DRC on the
kit's rules and its LVS pass on this database; the markers are the
non-default rule's wider spacing. The stage does not yet fail on them.

Sign-off
--------

``signoff run -j 8 --record`` (19:16 to 19:35)::

    FAIL  slack        33 of 36 items passed, 302 s
        fail hold/shift/SS: -0.005135 ns (at least 0), rst_n to main_reset_sync.pin_meta$_DFF_P_/D; 1 of 24522 endpoints miss, by 0.005135 ns in all
        fail hold/shift/TT: -0.002622 ns (at least 0), rst_n to main_reset_sync.pin_meta$_DFF_P_/D; 1 of 24522 endpoints miss, by 0.002622 ns in all
        fail hold/shift/FF: -0.005964 ns (at least 0), rst_n to main_reset_sync.pin_meta$_DFF_P_/D; 1 of 24522 endpoints miss, by 0.005964 ns in all
    SIGNOFF FAIL bandicoot_aln (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, size, structure, placement, design, equiv
(the macro clocks of r10 closed), coverage, bench, grid, crossings, LVS,
parasitics, electrical (no slew miss), corners, macros, constrained,
exceptions, clocks, SDC, power (73.8 mW), IR drop (2.64%), gatesim, DRC,
routing, rtl, mutants and goals.

Cause of the miss: the flow timed shift as ``func.sdc`` with ``scan_en`` and
``test_mode`` held high. ``func.sdc`` makes the hold of ``rst_n`` a false
path (it is asynchronous there), while ``shift.sdc``, where scan bypasses the
synchronizers, times it. No stage of the flow read ``shift.sdc``. Loaded
alone with ``shift.sdc`` at SS, the flow saw +5.9 ps on the path where
sign-off saw -5.1 ps: the SDC took ``keypoint_list.write_data[15]``
(358.8 ps) as the reference register and sign-off
``keypoint_list.keypoints_q[1][8]`` (348.5 ps). Registers lie close
together near the mean, so a small difference in the mean moves the
reference by one register and a port path by about 10 ps. The fix
(47e46e6, run record r12): the ECO's hold sessions run per mode with the
mode's own SDC, and the paths from and to ports are repaired once more,
alone, with a 15 ps margin.

Own checks on ``final.odb``: ``scan-sim`` 26 of 26, ``metrics`` 16 of 16,
``check-floorplan`` 44 of 44, ``worst-paths`` passes, ``make xsim``
passes, ``make views`` builds and checks every view, the south pins among
them (all between the south macros), and the Liberty views match the flat
block within 0.72 ps at FF.

Clock tree before and after (``make metrics`` on ``final.odb``)
---------------------------------------------------------------

==============================  ==================  ==================
figure                          r10                 r11
==============================  ==================  ==================
``clk`` insertion, SS           323 to 410 ps       318.8 to 403.7 ps
register spread, SS             62.7 ps             57.6 ps
macro clock lead, SS            22.4 to 51.8 ps     31.7 to 53.6 ps
port registers from the mean    20.6 ps             +15.4 ps SS,
                                                    +19.5 ps FF
tree-stage hold buffers         1,407               1,571
standard cells routed           72,789              72,926
cell area                       10,947 um2 (r08)    10,446 um2
power (TT, workload)            73.8 mW (r08)       73.8 mW
==============================  ==================  ==================

Worst paths at SS in ``func`` (``make worst-paths``)::

    SS SETUP, TEN WORST
         +34.4  other        banks[2].vote_bank.r2_data[52]$_DFF_P_ -> banks[2].vote_bank.track_count[14]$_DFF_P_/D
         +40.3  other        field_ctrl.refiner_clear$_SDFF_PP0_ -> refiner.lane[0].acc_xu[32]$_SDFFE_PP0P_/D
         +41.0  other        banks[2].vote_bank.r2_data[52]$_DFF_P_ -> banks[2].vote_bank.track_count[5]$_DFF_P_/D
         +42.6  other        field_ctrl.refiner_clear$_SDFF_PP0_ -> refiner.lane[1].acc_xu[32]$_SDFFE_PP0P_/D
         +46.2  other        banks[2].vote_bank.r2_data[52]$_DFF_P_ -> banks[2].vote_bank.track_count[0]$_DFF_P_/D
         +46.8  hash return  hash_table.queue_count[0]$_SDFF_PP0_ -> pair_former.window[23][1]$_DFFE_PP_/D
         +47.5  other        field_ctrl.refiner_clear$_SDFF_PP0_ -> refiner.lane[1].acc_xu[26]$_SDFFE_PP0P_/D
         +48.3  hash return  hash_table.queue_count[0]$_SDFF_PP0_ -> pair_former.window[23][2]$_DFFE_PP_/D
         +50.0  other        banks[2].vote_bank.r2_data[52]$_DFF_P_ -> banks[2].vote_bank.track_count[4]$_DFF_P_/D
         +50.6  other        field_ctrl.refiner_clear$_SDFF_PP0_ -> refiner.lane[1].acc_xu[28]$_SDFFE_PP0P_/D

    worst by class: vote loop +133.4, pixel input and px_ready +65.2,
    pose record +224.0, hash return +46.8, refiner multipliers +153.0,
    macro read data +131.5

    SS HOLD, FIVE WORST
         +18.7  scan_in[4] -> banks[2].vote_bank.r_data[12]$_SDFF_PP1_/SI
         +20.0  scan_in[6] -> banks[2].vote_bank.r2_data[47]$_DFF_P_/SI
         +20.9  pose_out.pose_valid$_SDFF_PP0_ -> solver.n_value[6]$_DFFE_PP_/SI
         +23.6  scan_in[24] -> pair_former.words_left[7]$_DFFE_PP_/SI
         +25.2  keypoint_extract.write_q[5]$_SDFFE_PP0P_ -> keypoint_extract.read_q[0]$_SDFFE_PP0P_/SI
    FF HOLD, FIVE WORST
          +5.0  banks[2].vote_bank.r_data[2]$_SDFF_PP1_ -> banks[3].vote_bank.win_rdata[9]$_DFFE_PP_/SI
          +6.3  banks[2].vote_bank.r_data[4]$_SDFF_PP1_ -> banks[3].vote_bank.r_data[23]$_SDFF_PP1_/SI
          +6.6  keypoint_extract.dropped_count_q[12]$_SDFFE_PP0P_ -> regs.dropped_keypoints[12]$_SDFFE_PP0P_/D
          +6.7  keypoint_extract.store[21][35]$_DFFE_PP_ -> regs.dropped_keypoints[0]$_SDFFE_PP0P_/SI
          +7.1  keypoint_extract.store[46][46]$_DFFE_PP_ -> keypoint_list.write_addr[7]$_DFFE_PP_/SI

The vote loop, timed register to register with no exception, has +133.4 ps
at SS (r10: +74.0 ps). ``make worst-paths`` times ``func`` only, so it did
not show the shift-mode miss above.
