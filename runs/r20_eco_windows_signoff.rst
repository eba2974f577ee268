ECO stage in windows, r20: the flow's run
=========================================

r20 is the first run of the ECO stage that routes windows (commit 5d6c7e3,
run record r19 for how it came about). It ran ``make signoff
SIGNOFF_ARGS=--record FLOW_THREADS=12 THREADS=8`` on a clean clone of
5d6c7e3 whose ``build/`` was a copy of r14's: the stamps of every stage
before the ECO matched, so make started at the ECO stage and rebuilt it and
everything after it. The stages up to detailed route are r14's, built from
an empty folder by the flow of b50c82f, whose inputs to those stages are
the same. CI (``.ci/run`` on a clean clone of 5d6c7e3) ran beside it from
23:49 to 00:23, so the times below are slow by that load.

The ECO
-------

The repair sessions made the same changes as in r14 (29 cells added, none
resized or removed, 57 nets), and the windows were those of r19::

    eco windows: 6 windows, 1443 um2 (5.1% of the die), 57 changed and 3202 local nets
    eco splice: 1 patches on held nets copied, 0 other changes to held wires
    eco splice: 3259 wires copied, 21 router markers as before, 0 new, 0 antenna violations
    eco after: func setup 34.1 ps, hold 5.1 ps
    eco after: shift hold 10.8 ps

``reports/eco_route_status.txt`` reads "windows routed". The seven
markers that the router did not mark again in a box of their own are the
seven of r19.

==========================  ===============================  ===============================
step                        r14 (whole-block route)          r20 (windows)
==========================  ===============================  ===============================
placement and windows       in the route session             1 min 10 s
routing                     about 60 min, DRT-1231 retry     15 min 24 s (six windows at two
                                                             threads each; the longest
                                                             13 min 40 s of detailed route)
splice and check            ,                                2 min 31 s
ECO stage in all            85 min                           41 min 30 s
==========================  ===============================  ===============================

Most of each longer window's time went to the router's stubborn-tiles
iterations on markers of held clock trunks that it cannot move (r19).

Sign-off
--------

The whole ``signoff run --record`` on that database passed::

    PASS  routing      6 of 6 items passed, 1978 s
    PASS  drc          3 of 3 items passed, 2016 s
    PASS  slack        36 of 36 items passed, 935 s
    SIGNOFF PASS bandicoot_aln: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ===============  ===============
figure (sign-off)           r14              r20
==========================  ===============  ===============
setup slack, SS, func       +34.4 ps         +34.1 ps
hold slack                  +5.0 ps          +5.1 ps
power (TT)                  73.78 mW         73.77 mW
wire length                 410,420 um       410,403 um
cell area                   10,448 um2       10,448 um2
==========================  ===============  ===============

The project's own checks passed on the same database in the same call:
``make scan-sim`` (26 chains), ``make metrics`` (16 checks),
``make check-floorplan`` (44), ``make worst-paths`` (vote loop +133.0 ps
at SS, register to register), ``make xsim`` and ``make views``.
``runs/signoff.csv`` now holds r20's figures. The block was not rebuilt
from an empty folder with this flow: the stages up to detailed route are
r14's, so a ``make signoff`` of the whole flow from an empty ``build/`` is
still to be run on it.
