Release rebuild r14: make signoff from an empty build folder at the release flow
================================================================================

A clean clone of commit b50c82f ran
``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12 THREADS=8`` from an
empty ``build/``. Every input of the flow at b50c82f is that of 47e46e6, the
flow of release 1.0: the commits after it change only ``README.md``,
``doc/integration.rst``, the routed picture and ``runs/``. The placed
database is bit for bit that of r11 (md5 of ``3_place.odb`` 4189890e...).

The first call stopped in the ECO stage. The kernel's out-of-memory killer
ended its detailed route (26.9 GB) at 05:12, when a routing trial beside it
(run record r15) grew to 17.6 GB::

    Out of memory: Killed process 12358 (openroad.bin) total-vm:27568944kB, anon-rss:26905468kB
    make: *** [flow/flow.mk:122: build/flow/5_3_eco.odb] Error 137

The same command was called again in the same clone at 05:13. Make kept
the databases up to ``5_2_route.odb``, which the first call had built from
the empty folder, and made the whole ECO stage (extraction, repair, the six
hold sessions, routing, extraction again), fill, GDS, the views, the own
checks and the sign-off run anew. The release run followed on the same
database. No input changed between the two calls.

Stages
------

====================  ===========  ==============================================
stage                 time         result
====================  ===========  ==============================================
synthesis             2 min        72,028 cells
floorplan to          16 min       as r11
placement
clock tree and        9 min        as r11
repair
global route and      12 min       overflow 0
repair
detailed route        56 min       0 violations, 410,360 um of wire,
                                   772,979 vias (r11: 772,676)
ECO, second call      85 min       29 cells added, 57 nets; two whole-block
                                   routes (DRT-1231 and its retry)
fill, GDS, picture    1 min
sign-off (record)     40 min       SIGNOFF PASS, 28 checks, beside the views
                                   and own checks
sign-off (release)    39 min       SIGNOFF PASS, 29 checks
====================  ===========  ==============================================

The detailed route took 56 minutes against r11's 33. Small routing trials
ran beside its first minutes, and the difference was not examined further. Its result differs from r11's by 303 vias, so the
router does not give the same wires from one run to the next on this
machine, and the figures below differ from r12's in the last digits.

ECO stage
---------

The hold sessions saw what r12 saw, to within 0.3 ps
(``logs/5_3_hold_<mode>_<corner>.log``)::

    eco hold func ss before: hold 16.9 ps, setup 34.5 ps
    eco hold func ff before: hold 5.1 ps, setup 191.3 ps
    eco hold shift ss before: hold 5.9 ps, setup 4089.4 ps
    eco hold shift ss after, port paths alone: hold 24.1 ps, setup 4061.3 ps
    eco hold shift ff after, port paths alone: hold 15.0 ps, setup 4451.5 ps

and added the same 29 cells on the same 57 nets. The detailed route over the
whole block stopped in its second iteration on the pin of r11 and r12::

    [ERROR DRT-1231] Pin pose_out.pose_data\[68\]$_SDFFE_PP0P_/SE does not have access point
    eco: no access point on pose_out.pose_data\[68\]$_SDFFE_PP0P_/SE, routing net4982 anew

The retry routed the whole block again and ran all 64 iterations, ending with
204 markers of the clock nets' non-default spacing, as in r12. On the
extracted wires (``logs/5_3_eco_report.log``)::

    eco after: func setup 34.4 ps, hold 5.0 ps
    eco after: shift hold 10.8 ps

Sign-off
--------

``signoff run signoff/bandicoot_aln.toml -j 8 --record`` with
``signoff/pending`` empty::

    PASS  slack        36 of 36 items passed, 798 s
    PASS  routing      6 of 6 items passed, 1999 s
    PASS  drc          3 of 3 items passed, 2106 s
    PASS  rtl          7 of 7 items passed, 2429 s
    SIGNOFF PASS bandicoot_aln: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==================  ==================
figure (``report.json``)        r14                 r12
==============================  ==================  ==================
setup, SS / TT / FF (func)      +34.4 / +148.1 /    +34.4 / +148.2 /
                                +191.7 ps           +192.4 ps
hold, SS / TT / FF              +16.6 / +14.3 /     +19.0 / +14.3 /
(func and shift)                +5.0 ps             +5.0 ps
port registers' skew            31.2 ps (bar 50)    27.8 ps
placed standard cells           72,953,             72,953,
                                10,447.8 um2        10,447.8 um2
wire                            410,420 um,         410,411 um,
                                773,109 vias        772,832 vias
router and DRC violations       0 and 0             0 and 0
power, workload at TT           73.78 mW            73.78 mW
static IR drop                  2.64% (18.5 mV)     2.64% (18.5 mV)
coverage                        98.9% lines,        98.9%, 98.6%,
                                98.6% branches,     96.7%
                                96.7% mutants
==============================  ==================  ==================

Own checks on the same ``final.odb`` (the second call's log): ``make views``
built and checked every view (the Liberty views match the flat block within
1.19 ps at SS and 0.72 ps at FF), ``make scan-sim`` 26 of 26 chains,
``make metrics`` 16 of 16 (macro lead 31.6 to 53.6 ps at SS, register
spread 57.4 ps, port registers +15.3 ps at SS and +19.5 ps at FF from the
mean), ``make check-floorplan`` 44 of 44, ``make worst-paths`` and
``make xsim``. The views' SHA-256 sums are in the integration notes,
section Hand-off views. Only the LEF is byte for byte r12's; the other views
carry r14's slightly different wires.

Release
-------

``signoff run signoff/bandicoot_aln.toml --release -j 6 --out
build/signoff_release`` on the same database (07:24 to 08:03)::

    PASS  drc          3 of 3 items passed, 2118 s
    PASS  mutants      2 of 2 items passed, 2315 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bandicoot_aln: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars pass with nothing open. The ``record`` check compares the
run's figures with ``runs/signoff.csv`` as this run's ``--record`` wrote it
(setup 34.378 ps, power 73.7766 mW and wire 410,420 um, against r12's
34.368 ps, 73.7767 mW and 410,411 um). The README's target table takes its
figures from this record.

Commands, in a clean clone with ``build`` linked to an empty folder::

    make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12 THREADS=8   # called twice, see above
    signoff run signoff/bandicoot_aln.toml --release -j 6 --out build/signoff_release
