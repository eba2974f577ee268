ECO route of the changed nets alone, r16 and r17: fast, but SIGNOFF FAIL
=======================================================================

The ECO stage's routing was replaced by three sessions (scripts in
``runs/r16_scripts``, not in the flow):

- ``eco_place.tcl`` legalizes the added cells with every other cell held
  firm, takes the wires of the changed nets and writes the database and a DEF;
- ``eco_route_changed.tcl`` reads the DEF into a fresh database, turns every
  untouched net into a special net whose special wires have the shapes of
  its wire (1,374,986 shapes), routes the changed nets globally and in detail
  and, when markers against held nets remain after ten iterations, names those
  held nets for a next round (at most three) that reroutes them too;
- ``eco_splice.tcl`` copies the routed wires op by op into the placed
  database, compares every copy op by op with its source, and checks antennas.

The splice's comparison was seen to fail: with the copy of patches left out,
it stopped on ``apb_paddr[10]`` ("the copy of net apb_paddr[10] differs from
its routed wire"). An earlier form compared only the path iterator's shapes,
which leave patches out, and passed that bad copy. Copying 747 wires of
r14's ``5_3_hold.odb`` into a second copy of it gave identical op lists.

Runs
----

r16: commit 271a8b0, a clone whose ``build/`` was a copy of r14's (its
stamps matched, so make started at the ECO stage), ``make signoff
SIGNOFF_ARGS=--record FLOW_THREADS=12 THREADS=8``. r17: commit 621ba87
(the op-by-op comparison), the same start, ``FLOW_THREADS=6 THREADS=6``.
Both gave the same result:

==========================  =============================  ======================
step                        r14 (whole-block ECO route)    r16
==========================  =============================  ======================
cells, nets                 29 added, 57 nets              29 added, 57 nets
routing                     about 60 min, DRT-1231 retry   round 1: 3 min 12 s,
                                                           3 M2 shorts against
                                                           3 held nets; round 2
                                                           (60 nets): 2 min 14 s,
                                                           0 markers
splice                      ,                              28 s
ECO stage in all            85 min                         26.5 min
flow's slack after the ECO  +34.4 / +5.0 ps                +34.5 / +5.1 ps
sign-off                    SIGNOFF PASS, 28               SIGNOFF FAIL, 26 passed
==========================  =============================  ======================

Sign-off's ``routing`` and ``drc`` failed (``signoff run --record``, r16)::

    FAIL  routing      5 of 7 items passed
        fail rules/Corner_Spacing/M2: 3 ...: _061060_ and net6741 at 75.757 45.567 um,
             _061075_ and net6741 at 75.974 49.851 um, net3406 and net6740 at 19.069 96.795 um
        fail rules/Corner_Spacing/M3: 3 ...: _010408_ and net6758 at 113.319 2.334 um,
             _060991_ and net6741 at 77.859 50.827 um, net4169 and net4473 at 73.287 43.565 um
    FAIL  drc          3 of 4 items passed
        fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (113.32, 2.33)

Each of the six pairs is a net of the ECO (net6740, net6741, net6758,
net4473) against an untouched net that the session held as special
wiring. The special wires have the held wires' shapes (compared for
``_061060_``: the same M2 and M3 rectangles), so the router's own check
passed the ECO nets' corners against special wiring that it would mark
against a routed net: the OpenROAD router's DRC on the spliced database,
in a box around the first five, marks the same pairs as Corner Spacing.
Why the router leaves the corner rule out against special wiring was
not established.

Nets made special in the routed database itself stopped the router where
it writes access points (DRT-0300, run record r15), which is why the
session reads a DEF.

A trial that also rerouted every held net with M1 to V2 shapes within a
micron of a changed cell (511 nets) left 1,562 markers after iteration 0
at 8 threads (5 min 15 s) and was stopped.

DRT-1231
--------

(The account below was tested in run record r18 and does not hold: the
marker lies 0.21 um outside that worker, and in the block's first route
the same worker had markers going into iteration 2 and did not stop.)

In r14's whole-block ECO route, the router's iteration 2 (workers of seven
global-routing cells with an offset of five) stopped on the SE pin of
``pose_out.pose_data[68]``. Its access point is the same in
``5_2_route.odb``, ``5_3_hold.odb`` and ``5_3_eco.odb`` (x = 205.605 um),
so the ECO did not move it. From iteration 1 on, the router reruns only
workers with markers. r14's ECO left a marker of the clock tree's
non-default spacing at (202.30, 100.68) um (``clknet_0_solver.clock_gate.gated_clk``
against ``VDD``, ``reports/eco_drc.rpt``), inside the iteration-2 worker
whose edge at x = 204.630 um holds 29 nm of the pin and none of its access
points, so that worker ran and stopped. The block's first route left no
marker there at its end; that it had none in this worker at iteration 2 is
inferred, since that iteration's marker list was not written. The error
thus follows from the non-default-rule markers of the whole-block ECO
route, and is a fault of the router's worker set-up on such a pin.

Result
------

The flow keeps the whole-block ECO route of release 1.0 (commit 47e46e6;
the two commits were reverted, and ``flow/`` is again that of b50c82f).
Routing only the changed nets brings the ECO stage from 85 to 26.5
minutes, and needs the corner spacing between the ECO's wires and the held
nets to be kept before it can be the default: for example by giving the held
nets at such corners back to the router, found with the router's DRC on the
spliced database around the ECO's nets.
