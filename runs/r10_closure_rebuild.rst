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

The whole ``signoff run -j 8 --record``, ``make views`` and the own checks
were started side by side on this database, after ``make signoff`` had spent
50 minutes in the views, so that the run fits the session. Their results
follow in the record's next revision.
