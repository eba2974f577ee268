First complete pass: routing, GDS and a whole sign-off run
==========================================================

A clean clone built the block with ``make place`` and ``make final`` (6
and 8 threads). The clone moved forward while it ran, and each stage was
built from the commit that was current when make reached it (synthesis and
global placement 5dc30cf, scan stitching aec5f05, the ECO stage and fill
497ca67). The flow files of 497ca67 equal those of the build, and the RTL
has not changed since r04. A later commit changes only the units of the ECO
stage's closing message. Synthesis and placement gave exactly the figures
of r04. The whole
``signoff run signoff/bandicoot_aln.toml -j 8 --record`` followed on
``final.odb`` and ``final.gds``, in 31 minutes, and wrote
``runs/signoff.csv``.

==========================  ================  ==========================
stage                       time (elapsed)    result
==========================  ================  ==========================
synthesis                   4 min             72,028 cells
floorplan to placement      17 min            WNS +88.9 ps (ideal clocks)
clock tree and repair       5 min             setup +12.9, hold +10.1 ps,
                                              8,518 hold buffers
global route and repair     19 min            overflow 0, setup +0.8,
                                              hold +5.0 ps
detailed route              1 h 27 min        0 violations
ECO (extraction, report)    5 min             setup +21.6, hold -5.6 ps
fill and GDS                2 min             ,
==========================  ================  ==========================

The detailed router started from 24,116 violations and ended clean after
seven iterations (2,645, 1,616, 29, 7, 7, 0), with 413 mm of wire and
812,705 vias::

    Total wire length on LAYER M2 = 113492 um.
    Total wire length on LAYER M3 = 160482 um.
    Total wire length on LAYER M7 = 1066 um.
    [INFO DRT-0267] cpu time = 10:51:16, elapsed time = 01:27:08

ECO round. The first ECO inserted four hold buffers for the -5.6 ps. Its
detailed route stopped after 15 minutes on a scan enable pin that it had not
touched::

    [ERROR DRT-1231] Pin keypoint_extract.store\[39\]\[13\]$_DFFE_PP_/SE does not have access point

With every placed cell held firm during legalization and that net's wires
removed, the second attempt passed the pin, but each iteration over the
whole block took about 15 minutes (360 violations after the first). The
round now runs only with ``ECO_REPAIR=1``, and this pass went to GDS with
the routed database as it is.

Sign-off
--------

24 checks pass, four fail, and six have nothing to judge (frozen, antenna,
rebuilt, levels, faults, record)::

    SIGNOFF FAIL bandicoot_aln (not signed off): 24 passed; failed: power, ir, slack, electrical

=====================  =========  =========  =========
figure                 SS         TT         FF
=====================  =========  =========  =========
setup, func (ps)       +21.6      +138.1     +183.8
setup, shift (ps)      +4,148     +4,365     +4,449
hold, func (ps)        -7.5       -0.2       +1.8
hold, shift (ps)       -7.5       -0.2       +0.1
``clk`` mean arrival   376 ps     275 ps     218 ps
=====================  =========  =========  =========

Clock skew 60 ps, clock slew 37.7 ps, port skew 31.1 ps. Router and DRC
violations 0, LVS clean (macros as black boxes), 59.2% utilization, lines
98.9% and branches 98.6% covered, mutants 96.7% (control 95.0%), gate-level
runs from random and all-ones starts on both netlists pass, equivalence
proved, RTL match with 77 of 37,267 points resting on random cycles.

- slack: two endpoints miss hold at SS, the worst the first flop of scan
  chain 6 (``banks[2].vote_bank.r_data[9]``, SI) fed from ``scan_in[6]``. Its
  clock arrives 72 ps after the reference register of the port delays, and
  the flow's repair, which ran with both corners in one session, left it at
  -5.6 ps.
- electrical: 14 pins over the 320 ps slew limit at SS, the worst 338 ps at
  the output buffer of a scan output and 331 ps on nets driven by SDFHx1
  outputs over long routed wires. The flow's last design repair used
  global-route estimates.
- power: the workload ran ``apb_pclk`` at 3.3 ns, and the function mode
  signs it off at 10 ns. The bench now takes ``+pclk_period_ns`` and the
  workload asks for 10 ns.
- ir: not run, because the power was not known.

``signoff run --only bench,power,ir --record`` then ran on the same
database with the bench and workload of 497ca67. All three pass::

    PASS  power        4 of 4 items passed, 429 s
    PASS  ir           2 of 2 items passed, 697 s
    ir drop/VSS pass 2.641 % (at most 3), 18.5 mV at banks[0].vote_bank.grid.macro

The workload draws 73.8 mW at TT (62.0 mW in the macros, 5.7 mW in the
clock, 1.4 mW of leakage), against the 43 mW estimated in the
specification. Fed only at the ten M9 pin shapes of each rail, the drop is
2.56% on VDD and 2.64% on VSS, inside the 3% limit but over the 1% that the
specification keeps for the block, which stands as an open item.

The own checks on ``final.odb``: ``make scan-sim`` 26 passed (every chain
shifts its pattern), ``make metrics`` 12 passed (SLVT 8.0%, utilization
58.7%, ``clk`` insertion 239 to 470 ps at SS, port registers within 28.6 ps
at SS and 24.2 ps at FF), ``make views`` built and checked all views, and
the floorplan and scan check passed 43 of 44. Its miss was signal wiring
that it read on M1, where sign-off measures 0 um of M1 wire. The decoded
wires hold 246,621 paths that start on an M1 pin with a single point and
climb at once through a via, and no M1 segment. The check now counts a layer
only where a wire runs between two points on it or a patch lies on it, and
passes 44 of 44 on ``final.odb``. On a copy with one 1 um M1 wire added it
fails with ``FAIL signal layers: 1 outside M2-M7, first: signal wiring on M1``.

RTL freeze is declared with this pass. The outline is fixed: core 204.93 x
129.60 um, die 209.25 x 133.92 um, 52.0% starting utilization (9,172 um2 of
cells and 4,635 um2 of macros over 26,559 um2).
