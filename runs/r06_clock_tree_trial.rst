First clock tree, without repair
================================

``flow/clock_tree.tcl`` and ``flow/clock_tree_report.tcl`` (``make cts``) on
the placed database of r04, 8 threads, about 6 minutes. The tree is the tool's
stock one, with clock wires estimated on M5, BUFx4 to BUFx12 buffers and sink
clustering. No timing or hold repair follows yet. The figures come from a run of the
same commands before they were committed as these two scripts, which add
only ``check_placement`` and the database name; ``make cts`` itself has not
been run. Reported at SS only, with
placement parasitics::

    Clock clk
     488.22 source latency main_reset_sync.pin_sync$_DFF_P_/CLK ^
    -163.81 target latency keypoint_extract.gate.gate_cell/CLK ^
    worst slack max -67.88
    worst slack min -96.36
    tns max -4181.35

=======================  ============  ===================
figure                   placed (r04)  after the tree
=======================  ============  ===================
setup WNS at SS          +88.9 ps      -67.9 ps
setup TNS at SS          0             -4,181 ps
hold WNS at SS           ,             -96.4 ps
``clk`` latency          ideal         334 to 508 ps
``clk`` skew             ideal         174 ps (rise)
=======================  ============  ===================

The tool built a separate tree for the 26 macro clock pins and one for the
1,329 free-running registers, with the twelve gated branches below them (the
extractor's gate alone drives 5,176 flops). The worst setup paths are still
the pair former's window-shift enable, now 157 ps worse because the skew of
174 ps lands on them. The hold misses are scan inputs of flops with short
paths from neighbouring flops on earlier branches.

Next, in this order: hang the macro clock pins on the register tree (the
kit's notes show a separate macro tree clocked 150 ps early), source the SDC
again and repair setup and hold at SS and FF, and split the window-shift
enable in the RTL if repair does not recover the 68 ps. Not run: FF corner,
repair, routing.
