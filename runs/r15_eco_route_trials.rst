ECO routing trials r15: routing only the changed nets
=====================================================

The ECO stage's detailed route takes as long as the block's first detailed
route, although it has a few dozen nets to connect. We looked for the
reason, and for the causes of the two faults that every ECO so far has
shown: DRT-1231 on an untouched SE pin, and about 200 markers of the clock
nets' non-default spacing. The trials ran on the ``5_3_hold.odb`` of r14's
first call (29 cells added, 57 nets to route) with a variant of ``flow/eco_route.tcl``
that is not in the flow. No trial ran to a routed database that sign-off
could take, so the flow's ECO routing is unchanged.

Where the time goes
-------------------

The router builds every net again at each call, including the nets whose
wires it reads from the database. In r14's ECO, track assignment placed
327,762 vertical and 233,581 horizontal wires, as many as the first
detailed route (327,690 and 233,542), and the first iteration took 2 h 05
min of CPU (12 min at 12 threads) before any marker was repaired.

The router routes only the nets that have guides and keeps the wires of a
net without guides. The variant therefore removed the guides of every net
that no ECO session changed, after the changed nets' wires had gone and
global routing had given them new guides::

    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {[dict exists $changed_nets [$net getName]]} continue
        $net clearGuides
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            set backup [odb::dbWire_create $block]
            $backup append [$net getWire]
            lappend lifted $net $rule $backup
            $net setNonDefaultRule NULL
        }
    }
    detailed_route {*}$route_args
    foreach {net rule backup} $lifted {
        $net setNonDefaultRule $rule
        odb::dbWire_destroy [$net getWire]
        $backup attach $net
    }

Track assignment then placed 409 and 265 wires (``DRT-0184``), but the cost
did not follow:

==========================  =====================  =====================
step                        whole block (r14)      changed nets only
==========================  =====================  =====================
pin access                  4 min 10 s, 12 thr.    10 min 08 s, 6 thr.
track assignment            41 s                   11 s
iteration 0                 12 min 07 s, 12 thr.,  21 min 02 s, 6 thr.,
                            2 h 05 min CPU         1 h 39 min CPU
iteration 1                 13 min 29 s            17 min 14 s
iteration 2 onwards         DRT-1231, then a       5 s each, 3 markers
                            second whole route     left from iteration 2
==========================  =====================  =====================

Pin access covers every cell, and the first two iterations visit every
worker of the block whatever the number of nets in it, so their CPU time
is nearly that of a whole route. The router's incremental rip-up mode, run
one step at a time (``detailed_route -single_step_dr`` and the step with
rip-up mode 3), covered the block at the same rate (3 min 29 s for a tenth
at 3 threads) and was stopped. With the router as installed, an ECO of a
few cells therefore costs pin access and two passes over the block, an
estimated 25 minutes at 12 threads from the CPU times above, not a few
minutes.

The variant also left three M2 shorts that later iterations did not clear
(iterations 2 to 25), then 15 markers, and was stopped at iteration 27
after 56 minutes. The likely reason is that a net without guides is not
routed again, so a marker against one can be repaired only from the other
side; the variant would then need the guides of the nets at each marker
given back before the repair iterations. The trial wrote no marker report,
so the nets at the three shorts were not read. It also needs
memory like a whole route (22 to 24 GB).

Clock nets' non-default spacing
-------------------------------

Every whole-block ECO route has ended with about 200 markers where the pin
shapes of a clock net on M1 and M2 lie nearer the power rails or a
neighbouring cell than the clock tree's non-default spacing (r14: 116 on
M1 and 84 on M2, and 4 M2 shorts of the same nets, ``reports/eco_drc.rpt``).
The block's first detailed route, with the same router and rule, ends with
none. Why the second route of the same nets differs was not established.
The variant does not route the untouched clock nets and takes their rule
off for the route (40 nets), to put their original wires back with the rule
after it. No marker arose on M1, where 116 of the whole-block route's lie.
Whether any of its M2 markers were of this kind was not read, because the
trial was stopped before it wrote its marker report.
Sign-off's DRC on the kit's rules passes on the markers of the whole-block
route (r12, r14).

DRT-1231
--------

The error comes from the router's set-up of a worker
(``FlexDRWorker::initNet_term``, which holds the message in the router's
binary) when the worker holds part of a pin but none of its access points.
The SE pin of ``pose_out.pose_data[68]`` is an M1 bar from x = 204.601 to
205.640 um, and its preferred access point lies at x = 205.605 um. The
global-routing cells are 0.57 um wide. With the router's default workers
of seven cells and an offset of five cells in iteration 2, where the error
comes (both taken from the router's defaults, not read from this run), one
worker edge lies at cell 359, x = 204.630 um. That worker holds 29 nm of the pin and no access point.
Why the block's first detailed route passes the same worker edge without
the error was not established. Routing only the changed nets leaves this
net untouched, so the variant never met the error.

What stays
----------

- The ECO route reroutes the whole block and takes about an hour with the
  retry (r14). With the router as installed, pin access and the first two
  iterations cover the whole block in either form.
- Routing only the changed nets avoids the M1 spacing markers and
  DRT-1231, but needs the repair of markers against untouched nets, and a
  whole sign-off run on its result, before it can replace the whole-block
  route.
