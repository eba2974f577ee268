Bandicoot-ALN verification plan
===============================

The reference model in ``model/`` computes every result of the block bit for
bit from the specification: keypoints, lists, pairs, lookups, the vote grid
with saturation and the peak rule, the gate, the moments, the solver and the
pose record. Its generator writes the stimulus and the expected results of
each test into ``tests/cases/NAME/``, and the self-checking testbench in
``tb/`` plays them at the ports of ``bandicoot_aln`` and compares. The
testbench reaches nothing inside the design.

Case files
----------

Every case file is read with ``$readmemh``: one hexadecimal value a line, no
other text. The generator writes a header comment into none of them, so each
case folder has a ``README`` saying that it is generated and by which command.

==================  ==========================================================
file                contents
==================  ==========================================================
``params.hex``      16 words of 32 bits: [0] number of fields, [1]
                    ``THRESHOLD``, [2] ``GATE``, [3] ``CTRL`` accumulate bit,
                    [4] 1 when ``grid.hex`` is to be checked, [5] 1 when
                    ``preload.hex`` is to be written before the first field,
                    [6] expected ``FRAMING_ERRORS``, [7] expected
                    ``DROPPED_KEYPOINTS`` after the last field, [8..15] 0
``table.hex``       2,048 words of 32 bits, the hash entry at APB address
                    ``0x2000 + 4*line``
``fields.hex``      256 words of 64 bits for each field ``f``, from line
                    ``256*f``. Line 0 is the field header: [7:0] number of
                    rectangle lines ``r`` (at most 255), [22:8] beats sent
                    from the ``px_sof`` beat on (0 means all 16,384; fewer
                    means the field is cut short by the next ``px_sof``),
                    [34:23] beats sent without ``px_sof`` before it (drawn
                    as background, dropped by the block). Lines 1 to ``r``
                    are rectangle arrays: [63:55] ``x0``, [54:47] ``y0``,
                    [46:38] ``x1``, [37:30] ``y1`` (corners inclusive),
                    [29:22] x pitch, [21:14] x count, [13:6] y pitch, [5:0]
                    y count. A count of 0 means 1. Copies stand at
                    ``(x0 + i*xpitch, y0 + j*ypitch)`` and are clipped to
                    the field
``expect.hex``      one 128-bit pose record a field, in order
``grid.hex``        1,024 words of 32 bits, the vote grid window after the
                    last field, at APB address ``0x1000 + 4*line``
``preload.hex``     1,024 words of 32 bits for the vote grid window
==================  ==========================================================

Pixel values. A field is drawn from its rectangles. Pixel ``(x, y)`` is
``128 + ((x + 3*y) mod 128)`` inside any rectangle and ``(5*x + 3*y) mod 100``
outside, so that every data bit toggles and the default threshold of 128
separates the two.

Runs
----

The testbench takes ``+test=NAME`` and runs one test. Each test has a
watchdog, prints ``BENCH PASS`` as its last line when every check held, and
``BENCH FAIL`` with the first mismatch otherwise.

=================  ==========================================================
run                what it checks
=================  ==========================================================
``workload``       seven fields of 256 kept keypoints back to back (contact
                   array, 2 px grating, vertical and 64 px horizontal
                   repeats with full buckets, shifted layout crops); every
                   record, and ``FIGURE cycles_per_field``, at most 16,384
``hotbin``         all four lanes into one bin (3,167 pair cycles with four
                   votes in the hot bin, the longest run 1,167), records and
                   the whole vote grid read back
``conflicts``      hash-bank and vote-bank conflicts, random gaps on
                   ``px_valid`` and random ``pose_ready``; then six main
                   resets cutting pass 1 in accumulate mode, after each of
                   which every count lies between its old value and the old
                   value plus the field's own count
``framing``        a field cut short by ``px_sof``, orphan beats,
                   ``FRAMING_ERRORS``
``overflow``       fields of up to 57,800 keypoints, overflow flags,
                   ``DROPPED_KEYPOINTS``, cycles per field
``saturate``       accumulate mode over a preloaded grid, counts saturating
                   at 65,535, records and grid
``degenerate``     blank, single-keypoint and single-point fields (no
                   solution), each followed by an idle source
``regs``           reset values, read and write, errors, windows refused
                   while not idle, run cleared in mid-field
``reset_main``     main reset in mid-traffic and with the clock gates closed,
                   then a clean field and a first-cycle access
``reset_apb``      APB reset in mid-traffic and in mid-access
``reset_cross``    a main reset at every offset of a write and a read
                   handshake, checked against the outcome rule; both resets
                   together
``stall``          ``pose_ready`` held low while fields arrive (solver
                   interlock); no record lost or changed
=================  ==========================================================

The hot-bin run cannot hold four votes in one bin for 2,000 consecutive
cycles. A bin is 16 x 16 pixels of ``mx - ox``, so all anchors of such a run
must lie in one aligned 16 x 16 block of the image, which holds at most 121
keypoints (2 x 2 squares at a 3 px pitch), or 1,936 pair cycles. The case
therefore stacks a second cluster whose keys differ, which gives 3,167 cycles
with all four votes in the hot bin, of which the longest unbroken run is
1,167.

Mutants that no port shows. The sign-off mutation check draws its mutants at
random. Three survivors of the current draw change no output that the
interface allows, and no test can catch them: the vote bank's read enable held
high during window states (the read data is used only after reads that the
design makes anyway), the queue head of a vote bank left out of the reset (it
is cleared on the second edge of any reset of the specified length), and the
pass 1 drain also waiting for an idle refiner (the refiner is always idle
then).

Four-state run. ``make xsim`` runs ``regs`` in Icarus, which keeps unknown
values where Verilator picks 0 or 1, so that the bench's check that
``px_ready``, ``pose_valid``, ``apb_pready`` and ``apb_pslverr`` are never
unknown after reset means something. With the reset of ``apb_pslverr``
removed from a scratch copy of the bridge it failed with ``unknown on
apb_pready (0) or apb_pslverr (x) at 160.4 ns``.

Layout checks
-------------

Three scripts of our own judge a database, each from make with the
database's path in a variable. Each prints a line for every check and ends
with ``N passed, M failed``, and each fails when it cannot measure.

==================  ====================================================
target              what it checks
==================  ====================================================
``scan-sim``        traces every chain in the database from ``scan_in[i]``
                    through SI and QN pins, buffers and inverters to
                    ``scan_out[i]``, compares length, clock and flop order
                    with the stitch report, then shifts a random pattern
                    through all 26 chains at once in Icarus with the kit's
                    cell models (``test_mode`` and ``scan_en`` high, both
                    clocks at 10 ns) and checks every bit at the outputs,
                    inverted where the chain's parity says so
``metrics``         Vt mix (SLVT at most 32% of standard cells),
                    utilization (standard cells and macros over the core,
                    at most 70%), ``clk`` insertion delay at SS and the
                    port registers' offset from the mean arrival at SS and
                    FF (specification, Clock trees), each corner in a
                    session of its own
``check-floorplan`` outline, pins, macro places and keep-outs, chains and
                    layers against the flow's settings
==================  ====================================================

The scan run is zero-delay and shows connectivity and shifting, not
timing, which sign-off's shift mode covers. It failed on an SI link moved
to a wrong flop, on a stitch report one flop short and on a tied SE, and
passed on the placed database in about four minutes. ``metrics`` failed on
the placed database (no tree), on a copy with 34,870 cells swapped to SLVT
and with a corner's Liberty missing.

Hand-off views
--------------

``make views`` ends with two checks of its own, and each fails when a view
is missing or cannot be read. ``flow/views/check.tcl`` reads every view back
against the routed database:

- the LEF's size, its pins by edge and layer as the pin table of the
  specification and at the database's places, the south pins between the
  south macros, the supply straps on M8 and M9 (1.6 um wide at 21.6 um) and
  obstructions over M1 to M7 that leave open only the signal pins;
- the ports, macros and instance counts of both netlists and the nets of
  the SPEF;
- the clocks, port delays, supply ports and file paths of each SDC;
- the ports, supply pins, voltages, area, pin capacitances and clock
  insertion arcs of the four Liberty views, SS against FF and early against
  late;
- the top cell, outline and empty cells of the GDS.

``flow/views/model_check.tcl`` times the Liberty views of each corner under
a top cell and compares every port slack with the flat block (Bandicoot-ALN
integration notes, section Hand-off views).

On the views of the first complete pass (r08), with the files they lacked
taken from the new views, ``check.tcl`` reported 41 failures: the LEF
covered every signal pin and the supply straps, both SDC files named the
supply ports, and both Liberty views had ``VDD`` and ``VSS`` as plain pins,
the cell area and no supply pins named on the signal pins. The model check
failed on the SS view as ``write_timing_model`` wrote it, with 612 of 660
port slacks beyond 5 ps. On the new views of the r08 database both model
checks pass, and ``check.tcl`` passes all but one check. 36 south pins lie
in front of the south macros, which stands as a listed miss (Bandicoot-ALN
integration notes, section Open items).
