Placement at 1.0 GHz on the designed floorplan
==============================================

``make place`` on commit f4896d5 (2 refiner lanes, 26 scan chains), 8
threads: synthesis 3.5 minutes, floorplan to scan swap 1 minute, global
placement 12 minutes, scan stitching, repair and detailed placement 3
minutes.

Outline and macros: core 204.93 x 129.60 um at 52.0% starting utilization
(9,172 um2 of cells and 4,635 um2 of macros before scan), all ten macros
flush with the north or south edge, pin edges facing their channels (hash
pair 15.0 um, vote pair 20.0 um). After scan, repair and legalization the
cells take 14,662 um2, 55% of the core. Cell mix after placement: LVT 27.7%,
RVT 64.0%, SLVT 8.3%.

Timing at SS in ``func`` with ideal clocks, scan flops, clock gates, 5% OCV,
10% on the macros and 30 ps uncertainty::

    worst slack max 88.89
    tns max 0.00

The worst path runs from the hash table's fetch valid through the pair
former's issue decision to the enable of the 660-flop keypoint window, with
four buffers of fanout 30 to 48 (about 350 ps of the path). It is the first
candidate for a duplicated enable in the RTL if the clock tree eats the
margin.

=====================  ==============  ==============
figure                 15 chains       26 chains
=====================  ==============  ==============
placed WNS             +95.6 ps        +88.9 ps
placed TNS             0               0
longest chain          780 flops       468 flops
floorplan check        19 passed,      44 passed,
                       15 failed       0 failed
=====================  ==============  ==============

The floorplan and scan check was seen to fail on bad inputs made from this
database: with ``px_valid`` moved to the east edge it printed ``FAIL pins
left: 1 of 67 misplaced, first: px_valid`` and exited 1, and a signal wire
on M8 failed "signal layers".

``signoff run --early`` on this database passed lock, sdc, exceptions and
the taps, and failed ``constrained``: the shift of the scan ports to 26 bits
had left ``scan_in[15]`` and ``scan_out[15]`` out of the SDC's port lists.
The lists were corrected; the run after it is in the run table.

Not run: clock tree, hold, the FF corner, global and detailed routing.
