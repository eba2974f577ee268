Bandicoot-ALN integration notes
===============================

``bandicoot_aln`` is one flat hard macro of 209.25 x 133.92 um with one
supply (``VDD``, ``VSS``). It holds its ten SRAM macros and has no I/O cells.
The chip provides two asynchronous clocks, two resets, the scan controls and
the supply, and meets the port budgets below. The floorplan and the derived
figures are in the Bandicoot-ALN specification, sections Floorplan, Power
grid and Port timing budgets.

Pins
----

=====  ===============================================  =====  =====
edge   ports                                            pins   layer
=====  ===============================================  =====  =====
west   pixel stream (``px_*``)                          67     M4
east   pose record (``pose_*``)                         130    M4
south  APB (``apb_*``), ``test_mode``, ``scan_en``,     139    M5
       ``scan_in``, ``scan_out``
north  ``clk``, ``rst_n`` at the centre                 2      M5
=====  ===============================================  =====  =====

The south pins lie along the south edge between the south macros, as the
specification's pin table places them; placement keeps them out of the edge
in front of each south macro with 1 um on each side, and the check of the
views confirms it (run record r11). Signal routing
inside the block uses M2 to M7 (M1 only inside the cells), and M8 and M9
carry its supply. The LEF therefore blocks M1 to M7 over the block, and on
M8 and M9 it holds only the supply straps, which are the block's supply
pins. Chip signals over the block on M8 or M9 would couple into the block's
wiring without being in its parasitics, so the chip should place a routing
blockage for signals over the block on these two layers.

Clocks
------

==============  =========  =========  =====================================
port            function   shift      notes
==============  =========  =========  =====================================
``clk``         1.0 GHz    100 MHz    all of the block but the APB slave
``apb_pclk``    100 MHz    100 MHz    APB slave and scan chain 25
==============  =========  =========  =====================================

The two clocks are asynchronous, and no phase or ratio relation between them
is needed. ``apb_pclk`` may stop between APB transfers while both resets are
high. The block's port budgets count from the mean clock arrival at its
registers. The chip's clock tree must therefore balance the block's ``clk``
pin against the upstream tile and the pose consumer using the insertion
delay given in the block's Liberty views.

Resets
------

``rst_n`` resets the main domain and ``apb_presetn`` the APB slave. Both are
active low and may be asserted asynchronously. Each is synchronized inside
the block, and every flop is reset synchronously, so both clocks must run
while a reset is low.

- Each reset is held low for at least 60 ns (six ``apb_pclk`` periods).
- The two resets may be asserted together, or one without the other, in any
  order.
- At power-up we hold both low with both clocks running and release them in
  any order.

After the main reset ends, ``px_ready`` stays low until software sets the run
bit. An APB access in the first ``apb_pclk`` cycles after the resets end can
complete with ``apb_pslverr`` while the main domain is still leaving reset.
Software therefore reads ``ID`` until it returns ``0x414C4E01`` without an
error before it writes any register.

Test mode and scan
------------------

=============  ========  ========  =========
port           function  shift     capture
=============  ========  ========  =========
``test_mode``  0         1         1
``scan_en``    0         1         0
=============  ========  ========  =========

``test_mode`` is static. It must be tied low or driven from a test
controller, never toggled in function mode. With ``test_mode`` high the reset
synchronizers are bypassed and the reset pins act directly, so the tester
holds ``rst_n`` and ``apb_presetn`` high during shift and capture. ``scan_en``
also drives the test enable of the clock gates, which opens them during
shift.

There are 26 chains of fewer than 500 flops each. Chains 0 to 24 are clocked
by ``clk`` and chain 25 by ``apb_pclk``, from ``scan_in[i]`` to
``scan_out[i]``. Both clocks run at 100 MHz in shift. The kit's scan flop has
only an inverted output, so a chain can invert between stages. The polarity
of each chain follows from the delivered netlist.

Port budgets
------------

The chip must deliver and take the port signals within these external
delays, measured from the mean clock arrival at the block's registers. Each
input is driven by a ``BUFx2_ASAP7_75t_L`` or stronger, and each output
drives at most 5 fF.

==============================  ========  ===================================
ports                           mode      external delay, in and out
==============================  ========  ===================================
``px_*``                        func      650 ps
``pose_*``                      func      450 ps
APB ports                       func      5 ns
``scan_in``, ``scan_out``       shift     5 ns
all other ports                 both      half the period of their clock
==============================  ========  ===================================

The 650 ps of the pixel stream allow for the upstream tile across the die.
Inside the block ``px_ready`` then has 320 ps from the mean clock arrival.

Power
-----

``VDD`` and ``VSS`` pins are the M8 and M9 straps, 1.6 um wide. Each net has
an M8 strap every 10.8 um and an M9 strap every 21.6 um. The M9 straps run
north to south across the whole block, and the chip feeds them from above,
along their length. A strap fed only at the north and south edges would drop
about 13 mV (1.9%) along its own length (estimate). Fed at points at most
21.6 um apart along each strap, the drop in M9 is about 0.5 mV.

Static drops add from the bumps to the cells, so the 3% per rail of the
requirements is shared between the chip and the block.

===========================================  =========  ==============================
part                                         share      figure
===========================================  =========  ==============================
chip grid and bumps to the block's M9 pins   2.0%       chip's own
block, from its M9 pins to the cells         1.0%       0.93% VDD, 0.95% VSS (r26)
total per rail, at 0.7 V                     3.0%
===========================================  =========  ==============================

=======================================  ==============================================
item                                     value
=======================================  ==============================================
power on the workload, TT                74.0 mW (62.0 mW in the macros, estimate)
current per rail at 0.7 V                about 105 mA
feed assumed                             every M9 pin shape of the rail, as a source
worst point                              register files of vote banks 0 and 2
=======================================  ==============================================

The macro power comes from typical-only views, so the current and the drop
are estimates. The block's drop was measured with the whole length of each
M9 strap as a source, so the chip grid must feed the straps along their
length within its own 2.0%.

Hand-off views
--------------

``make views`` builds the hand-off set into ``build/views`` from the routed
database (``VIEWS_DB``, ``build/flow/final.odb`` by default) and the GDS
beside it, with the scripts in ``flow/views``, and checks it. Intermediate
files stay in ``build/views/work`` and the logs in ``build/views/logs``.

================  ==================  ==============================  ======================  ===========
view              corner or mode      file                            built by                checksum
================  ==================  ==============================  ======================  ===========
layout            all                 ``bandicoot_aln.gds``           ``make final``, copied  878296ec828
abstract          all                 ``bandicoot_aln.lef``           ``abstract.tcl``        9ebe7e7ffdb
timing, late      SS (0.63 V, 100 C)  ``bandicoot_aln_ss.lib``        ``timing_model.tcl``    2dc1f9f75aa
timing, early     SS                  ``bandicoot_aln_ss_early.lib``  ``timing_model.tcl``    82d4c594149
timing, late      FF (0.77 V, 0 C)    ``bandicoot_aln_ff.lib``        ``timing_model.tcl``    26b4def7b5d
timing, early     FF                  ``bandicoot_aln_ff_early.lib``  ``timing_model.tcl``    c966d94b22a
netlist           all                 ``bandicoot_aln.v``             ``netlist.tcl``         576c6af610d
physical netlist  all                 ``bandicoot_aln_physical.v``    ``netlist.tcl``         654e8a24a4c
parasitics        one RC corner       ``bandicoot_aln.spef``          ``parasitics.tcl``      5aa9b889881
constraints       func                ``func.sdc``                    ``constraints.tcl``     6ee4d017072
constraints       shift               ``shift.sdc``                   ``constraints.tcl``     681b7b4f34f
================  ==================  ==============================  ======================  ===========

The checksum column holds the first 11 digits of the SHA-256 of each file
as ``make views`` built it on the database of run record r26 (the flow of
commit eb23e4b); a file with another sum is not the delivered one. The full sums:

::

    878296ec82843047c4d729275a37ab46127a5443b62fedce31a8d4130b9038c6  bandicoot_aln.gds
    9ebe7e7ffdbad1babcc3e17fc82580fbfc64f2df842ffc6eb5fa3eacead2d37d  bandicoot_aln.lef
    2dc1f9f75aabf2e0575fcdae5df296d431993307cdcd2ef48739601d587a575d  bandicoot_aln_ss.lib
    82d4c5941495fdacd13245cd8bcc32ff091f83b08631a968979ccbf3cc4800e6  bandicoot_aln_ss_early.lib
    26b4def7b5dfd9e003178055fb831820401001ae406efef9e3636c9192c5c0ca  bandicoot_aln_ff.lib
    c966d94b22a512b2075464c9d09ed97281d61f4c8e579b593e1205c48d38f9b1  bandicoot_aln_ff_early.lib
    576c6af610d6df24343c5acfeeda7ab9020ce644bee56f271b5039938c1314ef  bandicoot_aln.v
    654e8a24a4c3b76cee2d2e0c3f43608b9a19f0651619bfcaa3bbfca465943061  bandicoot_aln_physical.v
    5aa9b8898819e550a10e53cd0a876f658624cc94a36b1509dbcb752b5fafbac5  bandicoot_aln.spef
    6ee4d01707228cd103a03b7d36487298b0ea3859a96eac6277f0219eb4031edc  func.sdc
    681b7b4f34f3edec6bc14f2db661a60be7a4f9c4c7cfdfcf2831264e2b36eb7e  shift.sdc


Layout and abstract. The GDS has the block as its one top cell over the die.
The ten SRAM macros are empty cells in it, because the kit has no layout for
any of them, so the chip's stream must merge the memories' own layouts. The
LEF gives the outline as its size and the pins at the places of the pin table
in the Bandicoot-ALN specification, section Pins. It obstructs M1 to M7 over
the whole block but for an opening of one track around each signal pin, so
that the chip reaches the pins from outside. M8 and M9 hold only the supply
straps, which are the ``VDD`` and ``VSS`` pins (1.6 um wide, one strap of
each net every 10.8 um on M8 and every 21.6 um on M9), and carry no
obstruction.

Netlists. ``bandicoot_aln.v`` holds the logic with scan and the ten macros,
for simulation and for timing with the SPEF. ``bandicoot_aln_physical.v``
holds every instance of the layout, fill, taps and decaps included, with its
supply connections, for LVS and power checks at the chip level.

Timing views. Each corner is written in a session of its own with only that
corner's libraries and the block's SPEF, from the function mode without
``set_driving_cell`` and ``set_load``. ``write_timing_model`` gives the form
of the model, and every arc is then measured on the routed block in the same
session, because the tool's own arcs left the timing derates out of setup and
hold and took the clock-to-output delays from the late paths only. With the
tool's arcs at SS, the top-level slacks of the inputs came out up to 29 ps
better than the flat run in setup and up to 28 ps in hold, and the delay of
``pose_valid`` into 5 fF stood about 60 ps above its earliest arrival in the
flat run, which a hold check at the chip would have taken. The views give:

- ``VDD`` and ``VSS`` as ``pg_pin`` at the voltage of the kit's libraries of
  the corner (0.63 V at SS, 0.77 V at FF), with the operating conditions of
  those libraries, and every signal pin names them as its related supplies;
- the outline (27,986.60 um2) as the area;
- each pin's own capacitance, without the 5 fF port load of the block's SDC,
  which the first views had added to every pin;
- the clock insertion delay of ``clk`` and ``apb_pclk`` as minimum and maximum
  clock tree path arcs;
- setup and hold of each input against its clock, as tables over the slew at
  the pin (5 to 160 ps), measured with no external delay and no clock
  uncertainty, with the block's OCV derates and the 10% derate of the SRAM
  macros;
- the clock-to-output delay and slew of each output as tables over its load
  (1.44 to 92.16 fF), the latest arrival in the late view and the earliest in
  the early view.

The late and the early view of a corner differ only in the clock-to-output
tables. Setup is checked with the late view and hold with the early one
(``read_liberty -max`` and ``read_liberty -min`` in OpenSTA). A flow that
takes one library per corner must use the early view for its hold checks,
since the late view is optimistic there.

The arcs take a sharp edge at ``clk`` and ``apb_pclk``. The chip's own timing
counts its driver's delay into the clock pin, but not a slower first stage
inside the block under a slow edge. The block's SDC drives every input,
the clocks included, from a ``BUFx2_ASAP7_75t_L``. At SS that puts the mean
``clk`` arrival 67 ps later than a sharp edge does (401.9 against 334.6 ps,
late), so the chip's clock tree should reach both clock pins with a sharp
edge from a strong buffer.

``rst_n`` and ``apb_presetn`` are bounded in the block by ``set_max_delay``
with ``-ignore_clock_latency``, which a Liberty arc cannot carry. Their
views keep the scalar setup arcs of ``write_timing_model``, which count the
block's clock latency. At the chip level they are timed as synchronous
inputs against these arcs with their budgets (section Port budgets). The
block's own bound must not be carried over onto the view, because the arc
already holds the latency that the bound leaves out, and the check would be
optimistic by the insertion delay.

Check of the timing views. For each corner a top-level run compares the
views with the flat block (``flow/views/model_check.tcl``). The flat run reads
``final.odb`` with the views' SPEF, the corner's libraries and the delivered
``func.sdc``, and records the worst setup and hold slack of every signal port.
The top-level run reads the LEF, the late and the early view of the corner
and a top cell whose only instance is the block with its ports, and applies
the same SDC with its port delays moved from the reference register to the
clock edge at the pin (the reference register's late arrival for the maximum
delays and its early arrival for the minimum) and without the derates, which
the views hold. Both runs take a sharp edge at the clock pins. A port slack
may differ by at most 5 ps (``VIEWS_SLACK_TOLERANCE`` in the views rules),
and the run fails beyond it, or where one run finds a path and the other
none. The two reset inputs, timed as synchronous at the top level, must come
out no better than in the flat run.

On the database of run record r26 (``make views``):

======  ===========  ==================  ==================  ==========================
corner  slacks       largest difference  largest difference  ``rst_n``, ``apb_presetn``
        compared     in setup            in hold
======  ===========  ==================  ==================  ==========================
SS      660          +1.16 ps            +1.18 ps            top level at most flat
FF      660          +0.75 ps            -0.72 ps            top level at most flat
======  ===========  ==================  ==================  ==========================

A positive difference is a top-level slack above the flat one. The budgets
of section Port budgets count from the mean clock arrival at the block's
registers. After a sharp edge at the pin it lies at 337.6 ps (late) and
293.3 ps (early) for ``clk`` and at 67.1 ps and 57.0 ps for ``apb_pclk`` at
SS, and at 207.3 ps, 181.1 ps, 42.4 ps and 36.3 ps at FF (run record r26). A chip run that
applies the budgets at the block's pins counts them from these arrivals.

Constraints. The SDC of each mode is the committed one as read with the tree
built, so its port delays name the reference register nearest the mean clock
arrival and need none of the sign-off procedures. It names no supply port
and no file path.

The SRAM macros have a typical view only. Inside the block they are timed
with a 10% derate, and the timing views of the block include it.

Loading the table and running fields
------------------------------------

Addresses and fields are in the Bandicoot-ALN interface, section Registers.
After reset the run bit is clear and ``STATUS.idle`` is 1, so the memory
windows are open.

1. Read ``ID`` (``0x001C``) until it returns ``0x414C4E01`` without
   ``apb_pslverr``.
2. Write ``THRESHOLD`` (``0x0004``) and ``GATE`` (``0x0008``).
3. Write all 2,048 hash entries at ``0x2000 + 0x800*bank + 8*bucket +
   4*entry``, with the valid bit (bit 23) clear in unused entries. Power-up
   contents are unknown, so no entry may be skipped.
4. For accumulate mode, preload the vote grid at ``0x1000 + 0x400*bank +
   8*word + 4*half`` if needed.
5. Write ``CTRL`` (``0x0000``) with run set, and accumulate set for
   accumulate mode.
6. Send fields on the pixel stream. One pose record leaves per field, in
   field order, and ``FIELD_COUNT`` counts them.

To change the table, software clears run and waits for ``STATUS.idle``. The
open field is completed and processed first, and a record may still wait at
the pose output. We change ``THRESHOLD`` and ``GATE`` only while
``STATUS.idle`` is 1.

Open items
----------

- The block is signed off: one ``make signoff`` from an empty build folder
  (run record r26) gave SIGNOFF PASS, and ``signoff run --release`` on the
  same database too. The views above come from that database. The port
  registers of ``clk`` lie at most 14.8 ps from the registers' mean at SS
  and 11.6 ps at FF (``make metrics``, ``px_*`` and ``pose_*``), and all 246
  port registers of ``clk`` within 16.9 ps (sign-off's clocks check), so
  the budgets of section Port budgets hold with the 30 ps they allow.
- Setup inside the block at SS is met by 0.25 ps and hold at FF by 4.0 ps
  (run record r26). A chip that loads the block's paths further, or times
  it with other derates, has no margin inside it to take from.
- The ``clk`` insertion delay at the registers is 305.9 to 406.7 ps at SS and
  171.8 to 236.1 ps at FF, and the macro clock pins lead the registers'
  mean by 30.2 to 73.9 ps at SS (``make metrics``, run record r26). The
  SRAM macros have typical views only, so the power and IR-drop figures are
  estimates.
- The block's static IR drop leaves 0.05% of its 1.0% share (0.95% on
  ``VSS``).
- ``STATUS.idle`` rises only after its terms have held for 16 cycles, which
  covers the end-of-field marker travelling from the extractor into a list.
