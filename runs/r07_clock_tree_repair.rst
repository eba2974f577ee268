Clock tree with the macros on the register tree, repair, global route
=====================================================================

``flow/clock_tree.tcl``, ``flow/cts_repair.tcl`` and ``flow/global_route.tcl``
of commit 5dc30cf, run by hand on the placed database of r04 (8 threads for
the tree and its repair, 4 for global routing). Repair runs with SS and FF
loaded in one session. Slack is as the flow reports it, with placement
parasitics after the tree and global-route parasitics after routing.

The first attempt hung each macro clock pin directly on the nearest leaf net
of the free-running registers. Before repair it missed setup by 106 ps, all
of it on the two first stages of the reset synchronizers::

    Endpoint: main_reset_sync.pin_meta$_DFF_P_
      500.0  946.3 ^ input external delay
     1000.0 1000.0   max_delay
      -85.5   slack (VIOLATED)

The external delay of ``rst_n`` counts from the mean clock arrival (446 ps),
and ``-ignore_clock_latency`` drops only the capture side, so a bound of one
period left nothing for the pin's buffer. The bound is now 1,500 ps, one
period beyond the external delay. The macro pins on that attempt sat 47 to
59 um from their leaf buffers, and a vote-bank macro was clocked 120 ps after
the gated registers that feed it (hold -74.5 ps at its ``wdata_in``). Each
macro now gets a BUFx4 beside its clock pins, fed from the net above the
nearest leaf buffer.

Hold repair ran twice: once in the function mode, once with ``scan_en`` and
``test_mode`` held high, so that shift paths between scan flops are repaired
as well. With ``scan_en`` simply left free, the function-period setup check
on the scan enable (-1,881 ps) stalled the repair.

==========================  ===============  ===============  ===============
figure                      tree, no repair  after repair     global route,
                                                              after repair
==========================  ===============  ===============  ===============
setup WNS (ps)              -3.2             +12.9            -1.7
setup TNS (ps)              -8.2             0                -2.6
hold WNS (ps)               -96.8            +10.1            +6.9
hold endpoints violating    5,364            0                0
hold buffers added          ,                8,518            37
cell area (um2)             ,                15,721 (59%)     15,725 (59%)
overflow                    ,                ,                0
==========================  ===============  ===============  ===============

Most hold endpoints are SI pins fed straight from the previous flop of the
chain, and the macro inputs, which need 50 ps of hold. The global router
used 41% of M2, 33% of M3 and under 15% above.

``make metrics`` on the repaired database: ``clk`` insertion delay 273 to
516 ps at SS (mean 417) and 147 to 295 ps at FF; the latest pin is the clock
of vote bank 1, 16 ps over the 500 ps target, and the furthest port register
(``pose_out.pose_data[70]``) is 30.7 ps from the mean at SS, 0.7 ps over its
target. Both stand as open items until the routed database measures them.

Signoff's structure and crossings checks on the repaired database found the
scan outputs driven twice in the written netlist (the old tie buffers kept
the ports' names) and two unread address bits; the stitch stage now removes
those buffers, and the bits are listed. The APB handshake crossings passed.
Not run here: detailed routing, FF-only timing, sign-off timing.
