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

The south pins lie only between the south macros. Signal routing inside the
block uses M2 to M7 (M1 only inside the cells), and M8 and M9 carry its
supply, so the LEF blocks every layer over the block and no top-level signal
can cross it.

Clocks
------

==============  =========  =========  =====================================
port            function   shift      notes
==============  =========  =========  =====================================
``clk``         1.0 GHz    100 MHz    all of the block but the APB slave
``apb_pclk``    100 MHz    100 MHz    APB slave and scan chain 25
==============  =========  =========  =====================================

The two clocks are asynchronous, and no phase or ratio relation between them
is needed. The block's port budgets count from the mean clock arrival at its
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

``VDD`` and ``VSS`` pins are the M8 and M9 straps, 1.6 um wide at a pitch of
10.8 um for each net. The M9 straps run north to south across the whole
block, and the chip feeds them from above, along their length. A strap fed
only at the north and south edges would drop about 13 mV (1.9%) along its
own length (estimate). Fed at points at most 21.6 um apart along each strap,
the drop in M9 is about 0.5 mV.

The block's limit is 3% per rail at TT, from its M9 pins to the cells, and
the chip grid's drop to those pins comes on top of it. The chip team budgets
its own grid with the figures below.

=======================================  ==============================================
item                                     value
=======================================  ==============================================
power on the workload, TT                73.8 mW (62.0 mW in the macros, estimate)
current per rail at 0.7 V                about 105 mA
feed assumed                             every M9 pin shape of the rail, as a source
static drop, ``VDD``                     2.56% (run record r08)
static drop, ``VSS``                     2.64%, 18.5 mV (run record r08)
worst point                              west edge of vote bank 0
=======================================  ==============================================

The macro power comes from typical-only views, so the current and the drop
are estimates. The drop was measured with the whole length of each M9 strap
as a source. A chip grid that reaches the straps only at their ends adds the
strap's own drop along its length, about 1.9% (estimate), so the chip grid
should feed the straps along their length.

Hand-off views
--------------

The views are built from the routed block by ``make views`` and the GDS by
``make final``. Each Liberty view is written in a session with only its
corner loaded, from the function mode's SDC without ``set_driving_cell``, so
that no port driver is counted into the arcs. The SDC of each mode is written
as read with the tree built, so its port delays name the reference register
nearest the mean clock arrival and need none of the sign-off procedures.

==========  ====================  ==============================================
view        corner or mode        notes
==========  ====================  ==============================================
GDS         all                   the four ``fakeregfile_128x64`` macros have no
                                  layout in the kit and are empty cells
LEF         all                   outline, pins, obstructions, supply pins on M8
                                  and M9
Liberty     SS (0.63 V, 100 C)    timing model with the clock insertion delay,
                                  one corner written per session
Liberty     FF                    as above, for hold at the chip level
netlist     all                   Verilog with scan, kit cells and macros
SPEF        one RC corner         parasitics of the routed block (the kit has one
                                  set of extraction rules)
SDC         func, shift           the block's constraints in each mode
==========  ====================  ==============================================

The SRAM macros have a typical view only. Inside the block they are timed
with a 10% derate, and the Liberty views of the block include it.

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

- The block is routed and streamed to GDS, and a whole sign-off run has been
  made on it. It is not signed off: hold misses by 7.5 ps at SS on a scan
  input, 14 pins exceed the slew limit at SS, and power and IR drop are being
  measured (Bandicoot-ALN run record r08).
- On the routed block the ``clk`` insertion delay is 239 to 470 ps at SS and
  132 to 272 ps at FF, and the port registers lie within 28.6 ps of the mean
  arrival. The IR-drop figures in the specification are estimates.
- The Liberty views list ``VDD`` and ``VSS`` as plain input pins, give the
  cell area (not the outline) as the area, and the written SDC of each mode
  keeps the committed file's ``set_load`` on the supply ports.
- ``STATUS.idle`` rises only after its terms have held for 16 cycles, which
  covers the end-of-field marker travelling from the extractor into a list.
