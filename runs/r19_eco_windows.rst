ECO route in windows, r19
=========================

r16 to r18 routed the ECO's changed nets on the whole die, with every other
net held, and either failed sign-off or cost a whole-block pin access. r19
cuts the database down to a window around each group of changed nets, so
that the router's pin access and iterations cover only the window, and
checks the result on the whole block. The windows routed in minutes. The
router's check of the block then found eight new markers and sign-off one
corner pair, which came from a patch that the window's router had put on a
held net and the splice had left behind. With such patches copied, and each
new marker checked again in a box of its own, the stage ended clean on the
same windows, and the flow's ECO stage now routes windows (commit 5d6c7e3,
run record r20), with the whole-block route of release 1.0 as its fallback.

Set-up
------

All trials ran on r14's ECO (``5_3_hold.odb`` and the ECO lists of r14's
build, 29 cells added, 57 nets), on the working tree of d4c4672 with the
trial scripts in ``runs/r19_scripts/windows.patch`` (applied with ``git
apply``, not by make). The patch adds four sessions and a shell wrapper,
in the form that gave the eight markers below (before the patch copy and
the check again):

- ``eco_place.tcl`` legalizes the added cells with every other cell held
  firm and takes the wires of the changed nets, as in r16. Each changed
  net's pins with 4 um around them bound a box, and overlapping boxes,
  widened to whole global-routing cells, are the windows. A window's nets
  to route are its changed nets and every net without a non-default rule
  whose pins and wire lie wholly in it. The session ends with the router's
  DRC (``drt::check_drc``) of each window.
- ``eco_window.tcl`` (one session a window) removes the cells, special
  shapes and wires further than 3 um from the window, keeps every other
  net as an ordinary net with its wire and no guide, routes the window's
  nets globally on the whole die (the held nets made special for that call
  alone), then sets the die and the global-routing grid to the window and
  routes in detail up to iteration 10.
- ``eco_splice.tcl`` copies the routed wires op by op into the placed
  database (as r16) and runs the router's DRC on each window again. A
  marker that was not there before, or an antenna violation, sends the
  stage to the whole-block route (``eco_route.tcl``).

The six windows cover 1,443 um2 (5.1% of the die) with 57 changed and
3,202 local nets: the APB and scan ports on the south edge (three windows),
``rst_n`` on the north edge, and the two larger hold-buffer trees of
``net6740`` and ``net6741``. The windows were routed by hand at one thread
each, three at a time beside a 12-thread build, so the times below are
slow by that load; ``eco_windows.sh`` and the make recipe were not run.
The first sessions (the uncut die, the changed nets alone, DRT-1231 below)
ran an earlier form of ``eco_window.tcl`` that routed only the changed
nets; it is not kept.

What the cut changed
--------------------

A first session removed the cells and wires away from the windows but kept
the die. Pin access took 1 min 04 s at four threads, but iteration 0 was at
10% after 45 s, since its workers still covered the whole die; it was
stopped. With the die and the grid set to the window, pin access took 34 s
to 2 min 28 s and iteration 0 ended in 1 to 5 minutes at one thread.

Routing only the changed nets in the APB window left the same three M2
shorts that r18's first round left, against held nets
(``Short 0 3 0`` in the router's table, ``net6758`` against
``clknet_3_4__leaf_apb_pclk``, ``net6752`` against ``net3546``,
``net6762`` against ``net4544``): new cells sit under held wires. All
three held nets lie wholly in that window, and with every net that does
routed too, the shorts went.

==========================  ====================  ====================
window                      nets routed           detailed route,
                            (changed, local)      one thread
==========================  ====================  ====================
APB, x 100.9 to 124.8 um    44, 423               21 min 24 s
``net6741``                 2, 1,058              25 min 26 s
``net6740``                 2, 1,556              14 min 54 s
scan, south-west corner     4, 47                 27 s
``rst_n``                   3, 4                  12 s
``apb_presetn``             2, 114                46 s
==========================  ====================  ====================

Most of the longer times went to the router's stubborn-tiles iterations on
markers of held metal that it cannot move (8 min 12 s and 15 min 42 s):
the clock trunks' non-default spacing at cell pins, the class that every
whole-block ECO leaves (about 200 in r14), and ``Recheck`` markers of a
held net beyond the window's edge. The splice with the check took 2 min 57 s
at four threads.

The check on the block
----------------------

``reports/eco_check.txt``::

    windows 6, wires copied 3259, router markers kept from before 21, new 8, antenna violations 0
    new: 0 | Lef58EolKeepOut | net:_001892_ | (12.5690, 103.7520) - (12.5950, 103.7700) on Layer M2
    new: 0 | Corner Spacing | net:_038564_ net:net4342 | (19.8050, 90.5400) - (19.8220, 90.5580) on Layer M2
    new: 0 | Corner Spacing | net:_040494_ net:net3193 | (19.2830, 103.7340) - (19.2910, 103.7520) on Layer M2
    new: 0 | Min Width | net:_066326_ | (17.0640, 99.7250) - (17.0820, 99.7400) on Layer M3
    new: 1 | Lef58EolKeepOut | net:clknet_leaf_10_clk_regs | (71.7840, 52.0380) - (71.7930, 52.0560) on Layer M2

(two more end-of-line lines of ``_001892_`` and one of
``clknet_leaf_153_keypoint_extract.gate.gated_clk`` against ``_066326_``).
None of the eight is among the router's own markers at the end of its
window.

Sign-off on that database (r19s: a clean clone of d4c4672 with a copy of
r14's build, the spliced database as ``5_3_eco.odb``, ``make signoff`` from
the fill stage on, without ``--record``) flagged one of them::

    FAIL  routing      5 of 6 items passed, 2100 s
            fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _038564_ and net4342 at 19.813 90.549 um
    SIGNOFF FAIL bandicoot_aln (not signed off): 28 passed; failed: routing; ...

The window's router had mended that corner with a patch on the held net
``net4342``, an M2 rectangle from (19.805, 90.558) to (19.823, 90.576) um
written as a path of one point with a rectangle (``point 19791 90567``,
``rect 14 -9 32 9``). The splice copied only the routed nets, so the patch
stayed behind. The path iterator leaves patches out, which is why a listing
of the shapes within 1 um of the corner showed the same 86 objects in both
databases; giving ``net4342`` the wire from the window's database brought
the patch and removed the marker, while removing the special shapes, the
guides or the cells away from the window did not. The splice now copies
every patch that the router added to a held net inside the window, and
sends the stage to the whole-block route on any other change to a held wire
there.

With the patch copied, seven of the eight stayed new. Checked again in a
box of 2 um around each, the router marked none of them, and sign-off had
flagged none of them on the database above. The router's DRC thus gives
markers in a window's box that it does not give around the same spot, so
the splice counts a new marker only when a check in a box of its own marks
the same pair or net again. On the same windows the stage then ended with
"windows routed":

.. code-block:: text

    windows 6, wires copied 3259, patches on held nets 1, other changes to held wires 0,
      router markers kept from before 21, new 0, new but not marked again in a box of their own 7,
      antenna violations 0

Both guards were seen to fail on a bad input. Without the patch copy the
splice marked the ``net4342`` corner again and chose the whole-block route
(``new: 0 | Corner Spacing | net:_038564_ net:net4342``). With the wire of
the held net ``net3193`` replaced by another net's wire in a window's
database, it listed ten changes to held wires and chose the whole-block
route. A held net whose wire the router removed altogether would not be
listed: the splice skips held nets without a wire in the window's database.

The router's DRC keeps the design that it reads at its first call in a
session. With the check before and after the copy in one session, the
second call reported 304 markers of old wires against new ones, so the
check before the copy moved into ``eco_place.tcl``. In the figures above,
the markers before come from that first splice session's check before its
copy, on the database that ``eco_place.tcl`` wrote, and the markers after
from a check that ran first in a session of its own.

DRT-1231 in a window
--------------------

A window session that routed only the changed nets around ``net6740``
(die from x = 5.13 um, the grid's origin there) stopped in iteration 0::

    [ERROR DRT-1231] Pin keypoint_extract.store\[71\]\[38\]$_DFFE_PP_/D does not have access point

The pin's M2 shape runs from x = 17.078 to 17.230 um and its access point
lies at x = 17.109 um. The edge between iteration 0's workers (seven cells of
0.57 um from the origin) lies at 5.13 + 3 x 3.99 = 17.100 um, so the west
worker holds 22 nm of the pin and not its access point, and the net's held
wire (``_021228_``, M2 from 16.992 to 17.109 um) crosses that edge. With
the window's origin one cell further west (4.56 um), iteration 0 ended
without the error (22 markers; the trial stopped there). With the same
net routed in the session (the local nets above), the window routed to the
end without it.

r14's pin has the same arrangement: 29 nm of the SE pin of
``pose_out.pose_data[68]`` lie west of iteration 2's worker edge at
x = 204.630 um, its access point is at x = 205.605 um, and the ECO route
read that net's wire from the database. In the block's first route (r18's
e2) the router built that net itself, and the same worker ran without the
error. So the error comes where a worker holds part of a pin but not its
access point, on a net whose wire the router read rather than routed.
Why the router copes with that for its own wires and not for read ones is
inside the router and was not found. The whole-block ECO route keeps its
retry, which routes that net anew.

Result
------

==========================  =======================  =======================
                            r14 (whole block)        r19 (windows)
==========================  =======================  =======================
pin access                  4 min 10 s, 12 threads   34 s to 2 min 28 s a
                                                     window, one thread
detailed route              about 60 min with the    12 s to 25 min a window
                            DRT-1231 retry           (one thread, loaded)
router markers at the end   about 200 (clock-tree    21 as before, 7 not
                            spacing)                 marked again, 0 new
sign-off                    SIGNOFF PASS             one corner pair before
                                                     the patch copy; run r20
                                                     for the flow
==========================  =======================  =======================

The flow's splice (``flow/eco_splice.tcl``) has the patch copy and the check
again; the trial patch in ``runs/r19_scripts`` keeps the form without them.
