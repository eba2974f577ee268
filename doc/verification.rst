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
