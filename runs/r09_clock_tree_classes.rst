Clock tree, hold buffers and routed repair
==========================================

The first complete pass (r08) placed 8,518 hold buffers in the tree stage's
repair, a tenth of the block's cells, and left hold misses at SS and TT and 14
slew misses at SS. These runs took the placed database of r08 (the flow
files of 0ed2bf3 give the same placement) through the tree, its repair and
global route again, each stage with the changed scripts, in a scratch folder.
They decided the flow of commits 4c12125 and 1610424.

Hold buffer classes
-------------------

Each chain of hold buffers was followed from its driver to its loads and
classed by the driver and the load pin. Counts are buffers after the tree
stage's repair (``4_2_cts_repair.odb``).

==========================================  ==========  ==========
class (driver to load)                      r08         new tree
==========================================  ==========  ==========
flop QN to the next flop's SI (shift)       5,202       873
flop to logic (mostly macro inputs)         1,947       269
logic to macro input                        723         17
logic to logic                              294         23
port to logic                               232         149
logic to flop D                             110         68
logic to flop SI                            10          8
total                                       8,518       1,407
==========================================  ==========  ==========

Shift paths. Before repair, with the r08 tree, 6,362 of the 11,760 shift
paths joined flops on different leaf nets. Their mean hold slack at FF was
11.5 ps and 3,880 of them were under the 15 ps margin, against a mean of
19.6 ps and none negative for the 5,398 paths within one leaf. The chains
had been stitched by location before the tree existed. Ordering each chain by
leaf after the tree (``flow/scan_order.tcl``) left 2,182 crossings, since a
leaf cluster is split among neighbouring chains. The hold margin of the tree
stage went from 15 to 10 ps, because the routed ECO now mends what routing
takes.

Macro inputs. The r08 taps fed each macro's BUFx4 from the net above the
nearest leaf buffer. With the macros' pin loads that put the vote banks at
516 to 549 ps at SS, 75 to 110 ps after the registers' mean of 440 ps (placed
estimates), so every vote bank input missed hold by up to 97 ps before
repair, while their read data had only 12 to 39 ps of setup left. The
fakeregfile's two clock pins make its tap about 100 ps, the fakeram's 50 to
65 ps. The tap is now the tree net whose arrival lands the macro pins 50 ps
before the registers' mean, chosen again with each tap's measured delay until
the pins are within 15 ps of it. The ten macros landed at 381 to 415 ps
against a target of 390 ps::

    register clock mean 439.6 ps at SS, macro target 389.6 ps
    macro clock arrival banks\[3\].vote_bank.grid.macro          rclk  380.7 ps (target 389.6)
    macro clock arrival hash_table.banks\[0\].table_bank.macro   clk   414.9 ps (target 389.6)

Tree figures
------------

``make metrics`` on the tree stage's database (placed estimates) and on
r08's routed ``final.odb`` (extracted). The register spread leaves out the
clock gates, whose own clock pins sit one level above their branches.

=============================  =================  =================
figure, SS                     r08 (final.odb)    new tree (4_2)
=============================  =================  =================
``clk`` insertion              239.1 to 469.8 ps  359.1 to 449.5 ps
register spread                60.2 ps            63.8 ps
macro lead on the mean         -94.2 to 136.5 ps  31.3 to 60.1 ps
port registers                 28.6 ps            20.2 ps
=============================  =================  =================

The r08 figure fails the new macro lead bar (25 to 75 ps), which is how the
bar was seen to fail. The insertion spread of r08 came from the macros, not
the registers.

Repair and global route
-----------------------

=============================  ===========  ===========
figure                         r08          new
=============================  ===========  ===========
setup before tree repair       -3 ps        +5.7 ps
setup after tree repair        +12.9 ps     +29.5 ps
hold after tree repair         +10.1 ps     +8.0 ps
design area after tree repair  ,            15,200 um2 (57%)
setup after global route       +0.8 ps      +7.1 ps
hold after global route        +5.0 ps      +2.3 ps
hold buffers after global      ,            1,548
route
global route overflow          0            0
=============================  ===========  ===========

The repair sessions now hold SS, TT and FF, since r08's TT miss came from a
repair that saw only SS and FF. The first global route run with the new
tree stopped in the hold repair::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (71, 34) usage=65535 limit=3300

An edge usage of 65535 is a count that went below zero in the incremental
router. The stage now repairs on the first route's estimates, legalizes,
computes pin access again and routes from scratch, which passed with no
overflow. Design repair at global route keeps 15% under the slew and
capacitance limits (23 nets repaired).

ECO stage
---------

A trial of the ECO stage on r08's routed database added seven cells (three
for slew, four for hold) and stopped in detailed routing on the same pin as
in r08, although every placed cell was held firm and the nearest new cell
stood 50 um away::

    eco changes: 7 cells added, 0 resized, 0 removed, 13 nets to route
    [ERROR DRT-1231] Pin keypoint_extract.store\[39\]\[13\]$_DFFE_PP_/SE does not have access point

So a neighbour's move was not the cause. ``pin_access`` alone on the same
routed database found access for every pin, and this SE pin has exactly one
access point. A second trial computed pin access again before the route, and
stopped on the same pin after 25 minutes::

    Completing 90% with 186 violations.
    [ERROR DRT-1231] Pin keypoint_extract.store\[39\]\[13\]$_DFFE_PP_/SE does not have access point

In r08 the route passed the pin once that pin's net had been routed anew,
so the router rejects the single access point against the net's own routed
wire. The stage now reads the pin from its log, removes that net's wires and
routes again, at most three times, each time for a pin not seen before. The
root cause inside the router was not found, and the retry costs a whole
detailed-route iteration over the block.
