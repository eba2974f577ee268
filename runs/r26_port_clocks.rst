Run r26: port register clocks tuned by construction, one clean sign-off run
=========================================================================

r25's layout missed the specification's port-register target: the pose
registers lay up to 39.9 ps after the registers' mean clock arrival at SS
against 30 ps (``make metrics``), because the fix stage after the ECO had
moved eleven pose registers to a leaf 30 um away, judged by that leaf's
arrival before the move. This record holds what was measured on r23's
databases, the trials of the new tuning on them, and the clean run r26 of
commit eb23e4b.

Where the estimates miss
------------------------

The port registers were counted as in the new ``flow/port_clocks.tcl``:
registers of ``clk`` on a path from a data input or to an output in the
function mode, and the first flop of each scan chain, 246 of them. Their
offsets from the mean of all 11,702 registers of ``clk`` at SS (late
arrival) were read on r23's databases in one session each, SS loaded alone:
after the tree stage's repair (``4_2_cts_repair.odb``) on the placed
estimate, after global routing (``5_1_global_route.odb``) on its routes, and
after the ECO (``5_3_eco.odb``) on its extracted wires. The range of the
leaves' averages over their port registers, in ps:

=====================================  ==============  =============  ==============
leaves (their count)                   placed          global routes  extracted
=====================================  ==============  =============  ==============
``pose_*`` (19)                        +1.2 to +47.4   -2.5 to +44.6  -3.2 to +37.0
``px_*`` (22)                          +4.0 to +21.3   -0.2 to +19.9  +2.7 to +23.6
vote bank 3, scan chain ends (10)      -3.4 to +1.4    +8.9 to +18.1  +14.8 to +24.8
vote bank 2, scan chain ends (5)       +3.4 to +12.3   +18.1 to +49.7 +27.1 to +57.2
pair former, scan chain ends (12)      -24.8 to -7.3   -20.6 to -3.0  -13.8 to +3.9
other scan chain ends and starts (9)   -3.6 to +20.9   -10.0 to +29.7 -4.7 to +33.7
=====================================  ==============  =============  ==============

Leaf by leaf, the placed estimate missed the offsets on the wires that
detailed routing extracted (``5_2_route.odb``) by -8.8 to +45.0 ps, worst on
the vote banks' gated branches, which run between the register files; the
global routes missed them by -7.3 to +9.7 ps. The tree stage had judged only
the ``px_*`` and ``pose_*`` leaves, on the placed estimate alone, and moved
a whole leaf one level up its branch at a time, a step of about 50 ps.

On r23's tree, one port leaf (``clkbuf_leaf_60_clk_regs``) was walked up to
the clock root: its registers' arrival fell from 487.6 to 458.2 ps when it
was fed one level higher, with the changed nets estimated one at a time
(94 ms) or the whole block estimated again (8.1 s), which gave the same
figure. The new tuning therefore estimates only the nets that a choice
changes.

Trials on r23's databases
-------------------------

All trials ran the new scripts by hand on copies of r23's databases (the
placement ``3_place.odb``, the tree ``4_2_cts_repair.odb`` and the routed ECO
``5_3_eco.odb`` with its SPEF) at 8 threads.

- Tree stage, a tap of its own for each leaf and no bound on taps a net:
  after legalization the free-running registers' mean rose from 450.5 to
  498.4 ps and the worst port register stood at +43.6 ps. About 40 taps had
  been placed on the drivers of the two upper nets, and legalization spread
  them, so their wires loaded those nets.
- With at most three taps a net, taps shared between leaves, 2 ps charged
  for each level and 0.5 ps for each cell: worst +12.5 ps after
  legalization (placed estimate), in 3 min.
- With the clock gates tuned too (a gate may take the net above its delay
  buffers directly) and the change cost of 4 ps: worst +13.8 ps.
- Global-route stage with the tuning after the repair: the repair then
  stopped with EST-0104 (inconsistent parasitics state), so the tuning runs
  in a session of its own ahead of the repair's. Three rounds on the global
  routes took the worst port register from +25.9 to +18.3 ps; after the
  repair and the final global route it was +19.6 ps
  (``pair_former.fifo[1][3]``), and the worst setup on the global routes
  -15.5 ps, against -30.4 ps in r23.
- Fix stage on r23's routed ECO (worst +55.2 ps on the extracted wires):
  with taps up to three levels it tuned 23 nodes. ``flow/eco_open_nets.tcl``
  then routed 55 nets without a wire, the 14 that r23's ECO had left (run
  record r24) and 41 whose wires the tuning had taken off, upper clock nets
  among them, and its three router iterations left 336 markers. The stage
  now takes taps only from a leaf's parent net; on the same database it then
  tuned 7 of the 28 nodes beyond its 15 ps and kept 21, where the slacks or
  the one level did not allow a gain (vote bank 2's scan chain ends stayed
  at +49 to +56 ps).

The run
-------

On a clean clone of eb23e4b with an empty build folder (``build`` a link to
an empty folder outside the clone), one call::

    make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12 THREADS=8

ran from 22:37 on 2026-12-25 to 01:34 on 2026-12-26 and ended with exit
status 0: synthesis to GDS, the whole ``signoff run --record``, and beside
it the views, the four own checks on the routed database and ``make
xsim``. Synthesis and placement gave the same databases as r23 (same
inputs). From 01:02, once the GDS stood, ``signoff run --release -j 4 --out
build/signoff_release`` ran on the same files beside the recorded run.

Port register offsets at SS as the stages logged them (late arrival, mean
of the 11,702 registers of ``clk``; 246 port registers on 77 leaves below 4
clock gates):

====================================================  ========================
stage (log)                                           worst port register
====================================================  ========================
tree, after the macro taps (``4_1_clock_tree``)       +28.3 ps (placed)
tree, after two rounds and legalization               +13.8 ps (placed)
global routes, rounds 1, 2, 3 (``5_1_port_clocks``)   +23.7, +16.0, +25.1 ps
global routes after the three rounds                  +17.2 ps
global routes after the repair (``5_1_global_route``) -18.6 ps
extracted, after the ECO (``5_4_port_clocks``)        +21.0 ps
====================================================  ========================

The tree stage tuned 32 nodes in its two rounds, the global-route stage 33
in its three, and the stage after the ECO 2 (two vote bank 3 leaves joined
taps of their branch; +17.7 and +21.3 ps to about +8 and +15 ps), keeping 8
that the slacks or the one level did not allow. Round 3 on the global
routes found some leaves moved by round 2 beyond the tolerance again (the
estimate's error on a step of one delay cell is about 6 ps); the stage ends
after three rounds. The tree stage's hold repair inserted 1,397 buffers
(r23: 1,697). ``flow/eco_open_nets.tcl`` routed the four nets that the stage
had changed; its router ended with 0 markers, where the ECO's whole-block
route (the windows failed again: ``5_3_eco_window_0.log``) had left 524.

Sign-off::

    SIGNOFF PASS bandicoot_aln: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and the release run::

    SIGNOFF PASS bandicoot_aln: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Figures of the recorded run:

- setup +0.25 ps at SS in ``func`` (``keypoint_extract.read_q[1]`` to
  ``keypoint_list.drain_types[13]``), +146.8 ps at TT, +193.4 ps at FF; shift
  +3,962 ps at SS;
- hold +10.7 ps at SS, +8.3 ps at TT, +4.0 ps at FF, in both modes;
- clocks: port skew of ``clk`` in ``func`` 16.9 ps at SS
  (``pair_former.window[23][2]``), 13.2 ps at TT, 12.7 ps at FF, 0 of 246
  port registers over 50 ps; in ``shift`` 26.8 ps at SS over 1,311 port
  registers (at most 500 ps); clock slew 27.6 ps at TT;
- static IR drop 0.93% on ``VDD`` (6.51 mV) and 0.95% on ``VSS`` (6.66 mV)
  at 74.0 mW (TT), against 1.0%;
- 0 DRC violations, 0 router markers, LVS 7 of 7;
- 72,946 placed cells, 57.4% utilization, 413,863 um of wire.

The own checks on the same database:

- ``make metrics``: port registers of ``clk`` at most +14.8 ps from the
  registers' mean at SS and +11.6 ps at FF (``pixel_in.pin_data_q[52]``,
  196 pins on ``px_*`` and ``pose_*`` paths), against 30 ps; ``apb_pclk``
  +3.4 and +2.9 ps; ``clk`` insertion 305.9 to 406.7 ps at SS, register
  spread 44.0 ps, macro lead 30.2 to 73.9 ps; SLVT 6.0% of standard cells;
  all passed;
- ``make worst-paths``: vote loop +125.6 ps at SS, every class matched;
- ``make scan-sim``: 26 chains shift a pattern; ``make check-floorplan``:
  44 passed; ``make xsim``: passed;
- ``make views``: every check passed; the views against the flat block
  differ by at most +1.16 ps in setup and +1.18 ps in hold at SS, +0.75 and
  -0.72 ps at FF (660 slacks each).

The setup margin at SS is 0.25 ps, on the same path from the extractor's
read register into the keypoint list that bound r23 to r25 (+8.2 ps there);
the ECO's own estimate after its repair was +0.2 ps. Sign-off passes with it,
but nothing is left there for a change.
