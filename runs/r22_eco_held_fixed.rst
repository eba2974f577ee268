ECO windows with the held wires fixed, r22: a trial
====================================================

r22 asked whether the window's router can be kept from reading held wires
as ordinary nets, which is where DRT-1231 comes from (run record r19): a
held net that is special is neither routed nor given pin access, so the
error could not arise. The trial ran on r20's placed ECO
(``5_3_eco_place.odb``, its six windows and its checks before the copy),
with ``flow/eco_window.tcl`` changed as in ``runs/r22_scripts/held_fixed.patch``
(the patch is of variant C below), on the working tree of 202c445. Windows
ran at one or two threads each, beside the closing run r21's detailed
route at twelve, so their times are slow by that load. The trial is not in
the flow.

Variants
--------

==  ===============================================  ============================================
    held nets in the window's detailed route         result
==  ===============================================  ============================================
A   special (as for its global route), wires left     windows 1, 3 and 5 routed (window 3: 1 min
    as ordinary wires                                 of detailed route, r20 11 min 14 s); windows
                                                      0, 2 and 4 stopped when the router wrote its
                                                      result back: ``[ERROR DRT-0300] Preferred
                                                      access point is not found``
B   A, and the held nets' pins taken off their nets   all six routed, the longest window in 3 min
    for the route, put back before the database is    11 s; the splice's check after the copy found
    written                                           5,255 markers in the six windows (1,323 of
                                                      them shorts in window 0): the router does
                                                      not read a special net's ordinary wire, so
                                                      it routed over the held wires. Stopped after
                                                      25 min while it checked new markers again
C   B, and each held wire mirrored into a special     all six routed (window 1: 9 min 7 s, r20 13
    wire of its net (segments, vias and patches),     min 40 s; window 3: 2 min 39 s, r20 11 min
    removed before the database is written            14 s); splice: 0 changes to held wires, 127
                                                      new markers marked again in a box of their
                                                      own, all Corner Spacing; the stage's guard
                                                      sent it to the whole-block route
==  ===============================================  ============================================

Of variant C's 127 new markers, 125 lie between a routed net and a held
one, and two between held nets at the read data of vote bank 2 (window 5;
these two were not examined). The router keeps every other spacing rule to
the mirrored held wires, but not the corner spacing, so the routed nets
came too close to the held wires' corners.

DRT-1231
--------

The reproduction of r19 (the window around ``net6740`` cut at x = 5.13 um,
the changed nets alone routed, iteration 0 only) ran twice on the same
input: as in r19, it stopped with::

    [ERROR DRT-1231] Pin keypoint_extract.store\[71\]\[38\]$_DFFE_PP_/D does not have access point

With the held nets special (variant A), iteration 0 ended with no marker
and without the error, and the session stopped at DRT-0300 when the result
was written back. Two further runs of the reproduction kept the held nets
ordinary and stopped with the same DRT-1231: one with every held net
marked do-not-touch, one with the wire of the pin's own net
(``_021228_``) encoded anew as FIXED. In these runs the error came only
while the held net was an ordinary net of the router; a held net kept out
of the router's nets did not give it.

Result
------

No variant is in the flow: A stops, B and C leave markers that the guard
rejects. The flow keeps the windows of r20 with held nets as ordinary nets
without guides, where DRT-1231 can still stop a window on a net that
crosses the window's edge; that window's failure sends the stage to the
whole-block route, which keeps its retry. A held wire fixed for the router
would need the router to apply corner spacing to special wires, or the
held wires' corners given to it in another form; neither was tried.
