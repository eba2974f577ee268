Layout r23: the run-bit repair and the macro grid, from an empty build folder
=============================================================================

r23 lays out two changes together. The RTL repair of the run bit (commit
93ee09e) keeps with every beat the run bit of its acceptance at the port,
and the power grid (commit b5ad02e) gives each macro straps of its own on M5
to M7 and halves the M8 pitch, so that the block's static IR drop meets its
1.0% share per rail. On a clean clone of b5ad02e, with ``build`` linked to
an empty folder, one call::

    make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12 THREADS=8

ran from 14:53 on 2026-12-25, synthesis to GDS, the whole
``signoff run --record`` and beside it the views and the project's own
checks.

Run bit
-------

Two faults lost fields. The extractor took beats on a ready registered from
``open_next | run`` of the cycle before, so a ``px_sof`` that reached it in
the first cycle with run clear was taken on the stale ready, opened nothing
and was dropped without a framing error. And the extractor judged a
``px_sof`` by run when it took the beat from the skid buffer, where the beat
could wait for thousands of cycles behind a held ``pose_ready``, so a clear
that came after the port had accepted the beat still kept its field from
opening, and ``STATUS.idle`` rose with that field begun at the port.

The pixel input now registers run with each beat and carries it through the
skid buffer. The extractor judges a beat by that bit or by run once set, and
its ready is the registered room flag qualified by the open field or that
bit, so it never takes a beat that it would drop. Beats accepted after the
clear wait until run is set. ``STATUS.idle`` also waits for beats accepted
under run. The runs ``run_edge``, ``run_waiting`` and ``run_oneshot`` fail
on the RTL of 91ce5ee and pass on 93ee09e:

========================  =============================  ==============
run                       before (91ce5ee)               after
========================  =============================  ==============
``run_edge``              write 18 clk cycles before     pass, 16
                          the last beat: 11 of 12        offsets
                          records, FIELD_COUNT 11,
                          FRAMING_ERRORS 1
``run_waiting``           field taken no further, 2 of   pass
                          16,384 beats, STATUS 0x1
``run_oneshot``           FIELD_COUNT 85 for 87 fields,  pass
                          FRAMING_ERRORS 85
========================  =============================  ==============

``signoff run --only lock,design,bench,coverage,mutants -j 3`` on commit
f8c6238 passed (coverage 98.9% lines, 98.6% branches; mutants 96.7%, the
same three survivors as before).

Static IR drop
--------------

The first routed block dropped 17.9 mV on ``VDD`` and 18.5 mV on ``VSS``,
six times the specification's level-by-level estimate of 3.1 mV. We read the
grid around the worst point (register file ``banks[0]``, 8.36 x 33.6 um)
from the database and solved it again with OpenROAD's static solver
(``runs/r23_scripts/ir_estimate.tcl``, not part of the flow), with the kit's
sheet and via resistances, each macro's power from its view and the stated
macro power, and the logic's 11.8 mW spread by cell area. That model gave
15.7 and 17.4 mV on the r21 grid, within 12% of sign-off.

Two things were wrong in the estimate. Its loads took the stated macro
power (2.0 mW for a register file) as the whole, but the views charge
1.345 pJ for each clock edge, 2.7 mW a clock pin at 1 GHz, so a register
file with two clock pins draws 7.4 mW, 10.5 mA. And it fed every level from
both ends by the level above, but over a register file the core grid had one
M5 strap of each net, six M6 straps and no M7 strap at all. With the
resistance of one layer at a time set near zero, the macros alone gave on
``VSS``:

==============================  ===========
layer near zero                 drop (mV)
==============================  ===========
none                            17.3
M5                              7.4
M6                              8.7
M7                              12.8
V4                              15.0
M4, V5                          16.0
V6, V7, M8, V8, M9              17.1 to 17.3
==============================  ===========

So the macro current ran along one M5 strap and out along M6 to the nearest
M7 strap. Trials of the grid on the placed database of commit 91ce5ee (both
nets, logic included):

=====================================================  ==========  ==========
grid                                                   VDD (mV)    VSS (mV)
=====================================================  ==========  ==========
core grid only (r21)                                   15.7        17.4
M8 at 10.8 um, no macro straps (macros only, VSS)      ,           13.7
macro M5 2.16, M6 5.4, M7 5.4 um, M8 at 10.8 um        4.30        4.85
macro M5 1.08, M6 5.4, M7 5.4 um, M8 at 10.8 um        3.35        4.05
macro M5 1.08, M6 2.7, M7 5.4 um, M8 at 10.8 um        2.48        2.75
=====================================================  ==========  ==========

The flow takes the fourth row. Its M6 keeps the core's density over the
macros, because M6 is the only horizontal signal layer across them. The
router's check around each macro found no marker on the new grid, and
r23's placed database gives 3.35 and 4.05 mV.

Flow
----

==========================  ==========  ==========================================
stage                       ends        figure
==========================  ==========  ==========================================
synthesis                   14:56       71,913 cells
floorplan to detailed       15:07
placement
clock tree and its repair   15:11       setup +15.0 ps, hold +8.5 ps (estimate)
global route                15:25       no overflow; after repair setup -30.4 ps
                                        (estimate, ``track_count`` of bank 2)
detailed route              16:05       0 violations
ECO stage                   17:17       52 cells added, 1 resized; windows
                                        failed, whole-block route
fill, GDS and picture       17:22
sign-off and own checks     18:00       SIGNOFF FAIL
==========================  ==========  ==========================================

The ECO repaired setup from -15.6 ps to +11.0 ps on the extracted wires and
hold at each corner. Of its five windows, two routed and three stopped: one
on DRT-1231 at the SE pin of ``keypoint_extract.store[57][25]``, two on
DRT-0206 (checkConnectivity on ``_035573_`` and ``_060378_``, nets of the
window that the router left with a pin unreached). The whole-block route
then stopped once on DRT-1231 at ``keypoint_extract.store[9][41]/SE``, routed
that net anew and ended with 184 router markers (M1 and M2 spacing, as in
r12 and r14).

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 630 s
    FAIL  lvs          6 of 7 items passed, 360 s
            fail opens: 8 of 72779 nets open: banks[2].vote_bank.r_data[19] ...
    FAIL  parasitics   0 of 3 items passed, 627 s
    FAIL  clocks       15 of 16 items passed, 1021 s
            fail port_skew/func/SS/clk: 0.05175 ns (at most 0.05),
            banks[2].vote_bank.r_data[12]$_SDFF_PP1_/CLK at 0.4307, mean 0.379;
            3 of 246 port registers over
    PASS  ir           2 of 2 items passed, 1621 s
    FAIL  routing      5 of 6 items passed, 1514 s
    SIGNOFF FAIL bandicoot_aln (not signed off): 23 passed; failed: routing,
    lvs, parasitics, clocks

Eight nets were open. Five nets of added hold buffers had neither guides nor
a wire after the whole-block route. The other three are the nets of
``banks[2].vote_bank.r2_data[19]``, which the ECO's repair had resized from
``SDFHx1_ASAP7_75t_SL`` to ``SDFHx2_ASAP7_75t_SL``: the routing session read
the cell's escaped name from the change list as a Tcl list element, found no
such cell and skipped it (``eco changes: 52 cells added, 0 resized``), so its
nets kept wires routed to the old cell's pins. Why the five hold-buffer nets
got no guides from the incremental global route was not established. Port
skew failed because scan chains 11, 14 and one more end or start on vote
bank registers of bank 2 whose gated leaves arrive 52 ps after the mean; the
tree stage feeds only the ``px_*`` and ``pose_*`` leaves from higher up.
Both faults are mended by a stage on this routed database (run record r24).

Static IR drop on the routed block, at 73.9 mW (62.0 mW in the macros): 6.51
mV (0.93%) on ``VDD`` and 6.66 mV (0.95%) on ``VSS``, at the west half of
register files ``banks[0]`` and ``banks[2]``, against the limit of 1.0%. The
estimate of the placed design (4.1 mV) fell 1.6 times short of it, so the
estimate above serves to compare grids, not to sign off. Setup +8.2 ps at
SS, hold +5.8 ps at FF, in both modes.

=======================  ==============  ==============
figure (sign-off)        r21             r23
=======================  ==============  ==============
setup, SS, func          +34.2 ps        +8.2 ps
hold, FF                 +5.1 ps         +5.8 ps
IR drop, VDD / VSS       2.56 / 2.64%    0.93 / 0.95%
power, TT                73.78 mW        73.90 mW
wire length              410,398 um      413,204 um
cell area                10,448 um2      10,477 um2
=======================  ==============  ==============

Setup lost 26 ps on the same path (``banks[2].vote_bank.r2_data`` to
``track_count``), which the ECO repaired from -15.6 ps. The cause was not
separated between the RTL change, which moved placement, and the macro
straps, which take 22% of the M5 tracks over the register files.
