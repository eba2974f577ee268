Bandicoot-ALN specification
===========================

Bandicoot-ALN is the care-area anchor locator of one swath tile of the
image processor. It takes a field of 512 x 256 pixels, extracts up to 256
keypoints, pairs and hashes them, votes for the translation between the
design layout and the image, refines the peak by least squares, and emits
one 128-bit pose record per field. The design layout is loaded over APB as a
hash table. The block is one flat ASAP7 hard macro, top module
``bandicoot_aln``, closed at 1.0 GHz at the SS corner (0.63 V, 100 C) with
hold met at FF. APB runs on its own 100 MHz clock.

Ports, registers and the outcome of every collision are in the interface
document. This document gives the function bit for bit, the pipeline and its
cycle budget, the units, and the physical plan. The Python model in
``model/`` follows it exactly.

Function
--------

Pixel stream and fields
~~~~~~~~~~~~~~~~~~~~~~~

A field is 512 x 256 pixels (u8), sent as 16,384 beats of eight pixels in
raster order. Beat ``b`` of a field carries row ``b / 64`` and pixels
``x = 8 * (b mod 64) + i`` for ``i = 0..7``, with pixel ``i`` in
``px_data[8i+7:8i]``. ``px_sof`` marks the first beat.

Binarization and keypoint types
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pixel is foreground when ``pixel >= THRESHOLD``. A centre is a pixel with
``1 <= x <= 510`` and ``1 <= y <= 254``; border pixels are never centres. A
centre is a keypoint when its 3 x 3 binary neighbourhood equals one of the
eight masks below exactly (rows top to bottom, ``1`` foreground). The masks
are disjoint, so no priority is needed.

====  ================  =========  =========  =========
type  name              row y-1    row y      row y+1
====  ================  =========  =========  =========
0     top-left corner   ``000``    ``011``    ``011``
1     top-right corner  ``000``    ``110``    ``110``
2     bottom-left       ``011``    ``011``    ``000``
3     bottom-right      ``110``    ``110``    ``000``
4     line end, up      ``000``    ``010``    ``010``
5     line end, down    ``010``    ``010``    ``000``
6     line end, left    ``000``    ``011``    ``000``
7     line end, right   ``000``    ``110``    ``000``
====  ================  =========  =========  =========

A 2 x 2 foreground square gives four corners, a rectangle of any larger size
gives its four corner pixels, and a one-pixel-wide line gives an end at each
free end. Because a middle pixel of a horizontal run of three or more
foreground pixels matches no mask, at most six of any eight consecutive
centres of a row are keypoints.

Keypoints are numbered in raster order (``y``, then ``x``). The first 256 of
a field are kept. Later ones are dropped and counted, and the field's record
carries the keypoint overflow flag.

Beat records and list words
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rows ``r = 2..255`` of a field produce beat records. When beat ``k`` of row
``r`` arrives, the eight centres ``x = 8k - 1 + i`` (``i = 0..7``) of row
``y = r - 1`` are classified; their neighbourhoods lie in rows ``r - 2`` to
``r`` and in pixels ``8k - 2`` to ``8k + 7``, all of which have arrived. Every
centre of the row is covered once. A record holds ``row = y`` (8 bits),
``beat = k`` (6 bits), the keypoint mask (bit ``i`` for centre
``8k - 1 + i``) and a type for each centre (3 bits each). Records with an
empty mask are not kept, except the end-of-field marker.

A keypoint list word (27 bits) holds one or two keypoints of one record:

=========  =============================================
bits       field
=========  =============================================
[7:0]      row ``y``
[13:8]     beat ``k``
[16:14]    first keypoint offset ``i`` (``x = 8k - 1 + i``)
[19:17]    first keypoint type
[22:20]    second keypoint offset
[25:23]    second keypoint type
[26]       second keypoint valid
=========  =============================================

A record is drained lowest offset first, two keypoints a word, so a record of
``m`` keypoints takes ``ceil(m / 2)`` words and cycles.

Pairs and hashing
~~~~~~~~~~~~~~~~~

With ``K`` keypoints in the list, each anchor ``i`` pairs with partners
``j = i + 1 .. min(i + 32, K - 1)``; there is no wrap. 256 keypoints give
7,664 pairs. For anchor ``(ax, ay, ta)`` and partner ``(bx, by, tb)``:

- ``qdx = (bx - ax + 512) >> 2`` (8 bits), ``qdy = (by - ay) >> 2`` (6 bits,
  ``by >= ay`` in raster order);
- ``key[19:0] = {ta, tb, qdy, qdx}``;
- ``h[9:0] = key[9:0] ^ key[19:10]``, hash bank ``h[1:0]``, bucket
  ``h[9:2]``;
- observed type pair ``tp = {ta, tb}``, observed position ``(ox, oy) =
  (ax, ay)``.

The two pairs of a cycle have neighbouring partners, which usually differ in
the low bits of ``qdx``. The hash bank is ``qdx[1:0] ^ qdy[3:2]``, so the two
lookups of a cycle meet in one hash bank less often than with a spread by the
high bits (about a third of the cycles on irregular layouts, more on regular
lattices whose pitch is a multiple of 16 pixels).

Hash table
~~~~~~~~~~

Four banks of 256 buckets of 64 bits. Entry 0 of a bucket is bits [31:0] and
entry 1 bits [63:32]. An entry is:

=========  ===============================================
bits       field
=========  ===============================================
[8:0]      model anchor ``mx``
[16:9]     model anchor ``my``
[22:17]    type pair (anchor type [22:20], partner type [19:17])
[23]       valid
[31:24]    not used by the function, read back as written
=========  ===============================================

An entry matches a pair when it is valid and its type pair equals ``tp``. A
pair therefore gives 0, 1 or 2 matches. Matches are the same in both passes.

Votes and the vote grid
~~~~~~~~~~~~~~~~~~~~~~~

For a match, ``dx = mx - ox`` (-511..511) and ``dy = my - oy`` (-255..255).
The bin is ``bin_x = (dx + 512) >> 4`` (0..63) and ``bin_y = (dy + 256) >> 4``
(0..31), and its index is ``bin = 64 * bin_y + bin_x`` (11 bits). The grid is
stored in four vote banks of 128 words of four 16-bit counts:

- vote bank ``(bin_x[1:0] + bin_x[3:2] + bin_x[5:4] + bin_y[3:2]) mod 4``;
- word ``{bin_y[4:2], bin_x[5:2]}``;
- count slot ``bin_y[1:0]``, at word bits ``[16s+15:16s]``.

Bins 1, 4 or 16 apart in x, or 4 apart in y, always lie in different
banks, which spreads vertically and horizontally repeated patterns over the
banks.

In pass 1 each match adds one to its bin. Counts saturate at 65,535, so
``count = min(65535, count + votes)`` in any order. Unless the accumulate bit
is set, the grid is cleared before pass 1 of every field. In accumulate mode
the counts carry over from earlier fields or from APB preloads.

The peak is the bin of the highest count, the lowest bin index among equal
counts. With no votes after a clear it is bin 0 with count 0. The rule makes
the peak independent of vote order.

Gate and moments
~~~~~~~~~~~~~~~~

Pass 2 forms the same pairs and matches. The peak centre is
``peak_dx = 16 * peak_bin_x - 504`` and ``peak_dy = 16 * peak_bin_y - 248``.
A match is a correspondence when ``|dx - peak_dx| <= GATE`` and
``|dy - peak_dy| <= GATE``. With ``x = ox``, ``y = oy``, ``u = mx``,
``v = my``, each correspondence adds to the moments:

===========  ======================  ===========================
moment       sum of                  width
===========  ======================  ===========================
``n``        1                       14 bits, at most 15,328
``Sx``       ``x``                   23 bits
``Sy``       ``y``                   23 bits
``Su``       ``u``                   23 bits
``Sv``       ``v``                   23 bits
``Sxx``      ``x*x + y*y``           33 bits unsigned
``Sxu``      ``x*u + y*v``           33 bits unsigned
``Sxv``      ``x*v - y*u``           32 bits signed
===========  ======================  ===========================

A field gives at most 7,664 pairs and 15,328 matches, and every width above
holds that many terms of the largest value (511 and 255), so the sums never
wrap.

Solver
~~~~~~

The pose maps image to layout as ``u = a*x - b*y + tx`` and
``v = b*x + a*y + ty``. All steps are exact integer arithmetic in this order:

1. ``den = n*Sxx - Sx*Sx - Sy*Sy``. If ``den <= 0`` (``n < 2`` or all points
   equal) the record has ``valid = 0`` and ``tx = ty = a = b = 0``.
2. ``num_a = n*Sxu - Sx*Su - Sy*Sv`` and ``num_b = n*Sxv - Sx*Sv + Sy*Su``.
3. ``A = sat18(rnd(num_a * 2^16, den))`` and ``B = sat18(rnd(num_b * 2^16,
   den))``, the s18.16 values of ``a`` and ``b``.
4. ``TX = sat16(rnd(Su*2^16 - A*Sx + B*Sy, n * 2^12))`` and
   ``TY = sat16(rnd(Sv*2^16 - B*Sx - A*Sy, n * 2^12))``, the s16.4 values of
   ``tx`` and ``ty``.

``rnd(p, q)`` for ``q > 0`` rounds half away from zero:
``sign(p) * floor((2|p| + q) / (2q))``. ``sat18`` limits to
-131,072..131,071 and ``sat16`` to -32,768..32,767. s16.4 is a 16-bit two's
complement number with four fraction bits, and s18.16 an 18-bit one with 16.
The largest intermediate, ``n*Sxx``, needs 47 bits.

Pose record
~~~~~~~~~~~

=============  ==========================================================
bits           field
=============  ==========================================================
[15:0]         ``tx``, s16.4
[31:16]        ``ty``, s16.4
[49:32]        ``a = m cos(theta)``, s18.16
[67:50]        ``b = m sin(theta)``, s18.16
[81:68]        ``n``, correspondences
[97:82]        peak count
[108:98]       peak bin ``{bin_y, bin_x}``
[117:109]      keypoint count ``K`` (0..256)
[118]          solution valid
[119]          keypoint overflow (keypoints were dropped)
[120]          framing error (see the interface document)
[127:121]      field sequence number, modulo 128, 0 for the first field
               after a main reset
=============  ==========================================================

Pipeline and cycle budget
-------------------------

Field N+1 is ingested while field N is processed, so the pixel stream sets
the throughput: 16,384 cycles a field. The two keypoint lists are used in
turn. A list is filled during its field's ingest, processed after it, and
released when pass 2 ends.

========================  ============  ==========================================
phase                     cycles        notes
========================  ============  ==========================================
ingest                    16,384        overlaps all below, one beat a cycle
clear or seed sweep       128           all four vote banks, one word a cycle each
pass 1, vote              3,832         7,664 pairs, two a cycle
peak select               about 8       waits until the solver is free
pass 2, refine            3,832         up to 7,664 at 2 refiner lanes
solve                     at most 600   overlaps the next field's sweep and pass 1
========================  ============  ==========================================

Without conflicts a field's processing takes about 7,800 cycles (about 11,600
at 2 lanes). The rest of the 16,384 is the conflict budget. When processing
of field N has not released its list by the time field N+2 produces its first
record, the record FIFO fills and ``px_ready`` falls.

Keypoint FIFO depth. A record of ``m`` keypoints drains in ``ceil(m/2)``
cycles and records arrive one a beat, so the backlog grows by one record for
every cycle of drain work beyond the first of each record. At most 256
keypoints of a field are pushed. The worst burst is a run of ``a`` records of
five keypoints (three cycles each) followed by ``b`` records of one: the
backlog after ``a + b`` beats is ``2(a + b)/3`` while ``b <= 2a``, and with
``5a + b <= 256`` it peaks at 72 records (``a = 36``, ``b = 72``). Runs of
threes and ones, or of sixes and ones, peak at 64. The FIFO holds 80 records,
which covers 72 plus the extractor's pipeline and the end-of-field marker, so
no field of up to 256 keypoints stalls the stream.

Solver interlock. Peak select of field N+1 waits until the solver has handed
record N to the pose output. The solver latches the keypoint count, flags,
sequence number and peak of field N when it starts, because list N is
released then and field N+1's pass 1 changes the bank peaks. The refiner's
sums are cleared at the start of pass 2, which cannot begin before the solver
is free. A ``pose_ready`` held low therefore stalls processing, then the
lists, then ``px_ready``, and no record is lost or mixed.

Vote loop
~~~~~~~~~

Each vote bank is a short pipeline beside its macro:

- **Queue.** Two entries. An entry is a word address and four 3-bit slot
  increments (0..4). The head, B0, drives the read address.
- **B1.** The entry whose read was taken on the last edge. The macro's read
  data arrives about 218 ps after the edge (240 ps with the 10% derate of its
  typical-only view). The base word is R when R holds the same word, else R2
  when R2 holds it, else the read data.
- **R.** Base plus increments, each count saturated. R drives the write port
  with a write mask of the slots that have a non-zero increment.
- **R2.** The word that R wrote on the last edge. A two-port read of a word
  written on the same edge is undefined, so R2 covers it.

R to bypass select to saturating adder to R is the one-cycle loop. It is
timed register to register with no exception. The word compares for B1
against R and R2 are made in B0, one cycle early, from the head's address.
An entry is written into the macro on the third edge after it reaches B0 and
at most five edges after it enters the queue.

Each bank tracks its own peak (count, bin) from every word it writes and,
in accumulate mode, from every word its seed sweep reads. Field control
compares the four bank peaks after pass 1.

Units
-----

Every unit is one module in one file under ``rtl/``. The top is
``bandicoot_aln``. Sizes are from synthesis (see the run records).

=========================  =====================================================
unit                       function
=========================  =====================================================
``aln_pixel_in``           input registers at the west pins, two-beat skid
                           buffer, registered ``px_ready``
``aln_keypoint_extract``   binarize, two previous binary lines in flops,
                           classify, framing, keypoint limit, 80-record FIFO
``aln_keypoint_list``      drains records into list words, two lists in
                           ``fakeram7_256x32`` macros, ownership and counts
``aln_pair_former``        33-keypoint window, two pairs a cycle, hash
``aln_hash_table``         four ``fakeram_256x64`` banks, two lookups a cycle,
                           bank-conflict stall, APB window port
``aln_vote_lane``          one bucket entry: type check, bin, gate test (x4)
``aln_vote_crossbar``      lanes to banks, merge of votes for one word
``aln_vote_bank``          queue, read-modify-write with bypass, peak, sweeps,
                           APB window port, one ``fakeregfile_128x64`` (x4)
``aln_refiner``            correspondence queue, ``REFINE_LANES`` lanes of
                           products and accumulators, sum of lanes
``aln_solver``             sequential solve, rounding, saturation, record
``aln_pose_out``           output register slice at the east pins
``aln_apb_bridge``         APB3 slave on ``apb_pclk``, four-phase handshake
``aln_regs``               registers, counters, memory windows on ``clk``
``aln_field_ctrl``         list ownership, sweeps, passes, peak select, solve
``aln_sync``               two-flop synchronizer
``aln_reset_sync``         reset synchronizer with ``test_mode`` bypass
``aln_clock_gate``         wrapper of ``ICGx1_ASAP7_75t_L``
``aln_sram_256x32``        wrapper of ``fakeram7_256x32``
``aln_sram_256x64``        wrapper of ``fakeram_256x64``
``aln_sram_2p_128x64``     wrapper of ``fakeregfile_128x64``
=========================  =====================================================

``REFINE_LANES`` is a parameter of the top (2 to 4), set to 2. The first
synthesis at 4 lanes gave 78,911 cells and the refiner alone maps to about
16,400 cells at 4 lanes and 10,300 at 2, so 2 lanes come nearest the planned
size of about 50,000 cells (see the run records). Each refiner lane takes
one correspondence a cycle. At fewer than four lanes the correspondence queue
stalls pass 2 when more matches fall in the gate than the lanes take.

Unit interfaces
~~~~~~~~~~~~~~~

All signals below are on ``clk``, active high, and ``rst`` is the main
domain's synchronized reset. A ``valid``/``ready`` pair transfers when both
are high on an edge. "Pulse" means high for one cycle.

``aln_pixel_in``:
``px_valid``, ``px_sof``, ``px_data[63:0]``, ``px_ready`` (ports);
``beat_valid``, ``beat_sof``, ``beat_data[63:0]`` out, ``beat_ready`` in.

``aln_keypoint_extract``:
``beat_*`` in, ``beat_ready`` out; ``threshold[7:0]``, ``run`` in;
record stream out: ``rec_valid``, ``rec_ready`` in, ``rec_row[7:0]``,
``rec_beat[5:0]``, ``rec_mask[7:0]``, ``rec_types[23:0]`` (type of offset
``i`` at ``[3i+2:3i]``), ``rec_last`` (end-of-field marker, mask may be
empty), ``rec_framing``, ``rec_overflow`` (valid with ``rec_last``);
status out: ``field_open``, ``fifo_empty``, ``framing_event`` (pulse),
``dropped_count[16:0]`` and ``dropped_valid`` (pulse) at each field's end.

``aln_keypoint_list``:
record stream in; ``list_full[1:0]`` out and for each list
``list_keypoints[9*i+8:9*i]``, ``list_words[9*i+8:9*i]``,
``list_framing[i]``, ``list_overflow[i]``; ``list_release[1:0]`` in
(pulse); read port ``rd_en``, ``rd_sel``, ``rd_addr[7:0]`` in,
``rd_data[26:0]`` out one cycle later. Lists are filled 0, 1, 0, 1 from
reset; a record is taken only while the list being filled is free.

``aln_field_ctrl``:
list status in, ``list_release`` out; ``sweep_start`` (pulse),
``sweep_seed`` (accumulate), ``sweep_done[3:0]`` from the banks;
``pass_start`` (pulse), ``pass_two``, ``pass_list``, ``pass_keypoints[8:0]``,
``pass_words[8:0]`` to the pair former, ``pass_done`` from it;
``engine_idle`` from the lanes, crossbar and banks, ``refiner_idle``;
bank peaks in; ``peak_bin[10:0]``, ``peak_count[15:0]`` out (held from peak
select until the next one); ``refiner_clear`` (pulse); ``solve_start``
(pulse) with ``solve_keypoints``, ``solve_framing``, ``solve_overflow``,
``solve_peak_bin``, ``solve_peak_count``; ``solver_busy`` in; ``run``,
``field_open``, ``fifo_empty`` in; ``idle`` out.

``aln_pair_former``:
pass control in, ``pass_done`` out; list read port out; pairs out:
``pair_valid[1:0]``, ``pair_ready`` in (both pairs move together),
for pair ``p``: ``pair_bank[2p+1:2p]``, ``pair_bucket[8p+7:8p]``,
``pair_ox[9p+8:9p]``, ``pair_oy[8p+7:8p]``, ``pair_tp[6p+5:6p]``.

``aln_hash_table``:
pairs in; lookups out to the lanes: ``look_valid[1:0]``, ``look_ready`` in,
``look_entries[128p+...]`` (the 64-bit bucket of pair ``p``),
``look_ox``, ``look_oy``, ``look_tp`` per pair; APB window port
``win_req``, ``win_write``, ``win_addr[10:0]`` (``{bank, bucket, entry}``),
``win_wdata[31:0]`` in, ``win_ack`` (pulse) and ``win_rdata[31:0]`` out.

``aln_vote_lane``:
one lookup entry in, ``pass_two``, ``peak_bin``, ``gate[7:0]`` in;
pass 1 out: ``vote_valid``, ``vote_bank[1:0]``, ``vote_word[6:0]``,
``vote_slot[1:0]``, ``vote_ready`` in; pass 2 out: ``corr_valid``,
``corr_x[8:0]``, ``corr_y[7:0]``, ``corr_u[8:0]``, ``corr_v[7:0]``,
``corr_ready`` in; ``busy`` out.

``aln_vote_crossbar``:
four votes in with their ``vote_ready`` out; for each bank ``enq_valid``,
``enq_word[6:0]``, ``enq_inc[11:0]`` (slot ``s`` at ``[3s+2:3s]``),
``enq_ready`` in; ``busy`` out.

``aln_vote_bank`` (parameter ``BANK``):
queue input as above; ``sweep_start``, ``sweep_seed`` in, ``sweep_done``
out; ``busy`` out; ``peak_count[15:0]``, ``peak_bin[10:0]`` out; APB window
port ``win_req``, ``win_write``, ``win_addr[7:0]`` (``{word, half}``),
``win_wdata[31:0]`` in, ``win_ack`` (pulse), ``win_rdata[31:0]`` out.

``aln_refiner``:
four correspondences in with ``corr_ready`` out; ``clear`` in; ``idle`` out;
sums out: ``sum_n[13:0]``, ``sum_x``, ``sum_y``, ``sum_u``, ``sum_v``
(23 bits), ``sum_xx``, ``sum_xu`` (33 bits), ``sum_xv`` (32 bits, signed),
valid whenever ``idle`` is high.

``aln_solver``:
``solve_start`` and the latched field values and sums in; ``busy`` out;
record out: ``rec_valid``, ``rec_data[127:0]``, ``rec_ready`` in. The
solver keeps the sequence number and counts it up for each record.

``aln_pose_out``:
record in, ``pose_valid``, ``pose_data[127:0]``, ``pose_ready`` (ports).

Clocks, resets and modes
------------------------

============  ============  =========  ========  =================================
clock         port          func       shift     domain
============  ============  =========  ========  =================================
``clk``       ``clk``       1.0 ns     10 ns     everything but the APB slave
``apb_pclk``  ``apb_pclk``  10 ns      10 ns     ``aln_apb_bridge``
============  ============  =========  ========  =================================

The clocks are asynchronous. Uncertainty is 30 ps setup on ``clk``, 300 ps
on ``apb_pclk`` and 10 ps hold on both, with 5% OCV on cells and nets and 10%
on the SRAM macros, whose Liberty is a typical view only.

Every flop has a synchronous reset or none. ``rst_n`` and ``apb_presetn`` are
asynchronous pins, each taken through ``aln_reset_sync`` (two flops) into its
own domain. ``test_mode`` bypasses both synchronizers so that scan controls
the resets. Each domain sees the other's synchronized reset through
``aln_sync``.

The only crossings are the four-phase request and acknowledge of the APB
bridge (request, write flag, address and data held while the request is
high; read data and error held while the acknowledge is high), the two reset
status synchronizers, and the reset pins. The main side's acknowledge, read
data and error registers have no reset. They are loaded only on the edge on
which an access is carried out, and the acknowledge falls only when the
request has fallen. This keeps read data stable for the bridge and makes the
outcome of an access in flight at a main reset exact (see the interface
document). The main side leaves reset waiting for the request to be low, so a
request raised before or during a main reset is never carried out.

Reset lengths. Either reset must be held low for at least six ``apb_pclk``
periods (60 ns, 60 ``clk`` cycles): two periods for the other domain's
synchronizer plus one for a late resolution, one for the bridge, and margin
for the main pipeline to clear.

Clock gates. ``aln_clock_gate`` wraps the kit's ``ICGx1_ASAP7_75t_L`` with
its test enable on ``scan_en``. Each gate's enable includes the domain's
synchronized reset, so that gated registers see their synchronous reset, and
the occupancy of the stages behind it, so that a unit always drains after its
input stops. Gates sit on the extractor, the pair former and lanes, the
refiner, the solver and each vote bank.

Clock trees. The tree builder drives each clock from its port with BUFx4 to
BUFx12 buffers, its wires estimated on M5, and clusters the registers by
location below the clock gates. It would give the ten macros a tree of their
own, clocked well ahead of the registers, so their clock pins leave ``clk``
before the tree is built.

- Each macro then gets a BUFx4 beside its clock pins, fed from a net of the
  free-running tree of ``clk`` (above every clock gate, so that the macro's
  clock never stops) that arrives ahead of the macro's target, through a
  chain of BUFx2 beside the BUFx4 that makes up the rest. The chain starts
  with a BUFx4 at the tapped net's driver, so that the long wire to the
  macro loads that buffer and not the register tree's net: without it the
  free-running registers came out 30 ps later than the gated ones and the
  port registers 50 ps late (run record r11, placed estimate). The target
  is 50 ps ahead of the registers' mean arrival at SS. The macro inputs need
  50 ps of hold at every corner, and the lead gives them most of it without
  hold buffers in the channels, where the vote loop closes. The lead also
  adds to the read data's cycle, and the macro inputs have over 200 ps of
  setup to spare (placed block, before repair).
- The scan chains are ordered again once the tree is built. A chain keeps its
  flops and ports, and the flops of one leaf net follow each other, so that a
  shift path leaves its leaf only where the chain leaves a cluster. Within a
  leaf the shift paths see almost no skew and need no hold buffer.
- Port registers are the registers of ``clk`` on a path from or to a data
  port: the ``px_*`` and ``pose_*`` registers, the registers at the ends of
  the scan chains (their ``scan_out`` paths are timed in ``func`` too) and
  the first flop of each chain. The tree builder balances their leaves only
  as well as the rest, and the routes of some branches came out up to 45 ps
  later than the placed estimate (the vote banks' gated branches, run record
  r26). Every leaf buffer and clock gate above a port register is therefore
  tuned three times: at the tree on the placed estimate, after global
  routing on its routes, before the repair there, and after the ECO on the
  extracted wires.

  - A late leaf buffer or clock gate is fed from a net up to three levels
    higher on its own branch, below the same clock gate, through a BUFx4
    beside that net's driver (a tap), or it joins a tap that another leaf
    made on that net. A net feeds at most three taps: taps heaped at a driver
    of the upper tree spread in legalization and load it with their wires. A
    clock gate may also take the higher net directly, which skips the tree's
    delay buffers before it.
  - A chain of BUFx2 beside the leaf buffer or gate makes up the rest, and
    alone delays one that is early.
  - Each choice is timed with the nets that it changes estimated from
    placement, so the wire and the load that it adds are in its arrival. A
    later stage counts each choice as the change in the placed estimate added
    to the register's offset on its better parasitics. The choice that puts
    the port registers nearest the mean wins, with 2 ps charged for each
    level up the branch and 0.5 ps for each cell.
  - A node is tuned when its port registers lie more than 12 ps from the mean
    at SS (placed estimate and global routes) or 15 ps (extracted wires).
    After the ECO a tap comes only from a leaf's parent net, since a tap on
    the upper tree takes the wires off a long clock net, and a shift is
    taken only where the setup at SS and the hold at FF of every register
    below the node keep 5 ps over it. The global-route stage tunes in up to
    three rounds, routing again after each.

- A clock gate's own clock pin is a sink one level above its branch, so the
  gates are clocked about 150 ps before the registers. They are not counted
  in the register spread.

The targets for the built tree, at SS with the placed block's estimates, are:

=========================================  ====================================
figure                                     target
=========================================  ====================================
``clk`` insertion delay at SS              at most 500 ps, registers and macros
register arrivals, gated and free          within 100 ps of each other
macro clock pins                           50 ps before the registers' mean,
                                           within 25 ps
port registers against the mean arrival    within 30 ps, at SS and at FF
``apb_pclk`` insertion delay               no target (10 ns period)
=========================================  ====================================

The register spread is what the tree builder reaches with clustering by
location, and the gated branches, one gate deeper, sit about 20 ps later than
the free ones on average. The hold repair covers the spread between
neighbouring leaves.

The port budgets count from the mean arrival at the registers (section Port
timing budgets), so the spread of the port registers is what the tree takes
from them.

Modes. ``func`` runs ``clk`` at 1.0 ns. ``shift`` runs both clocks at 10 ns
with ``scan_en`` high and ``test_mode`` high. Full scan uses muxed-D scan
flops: 25 chains on ``clk`` and 1 on ``apb_pclk``, each under 500 flops,
stitched by location after global placement and ordered by clock leaf after
the tree is built, with no chain ending on a synchronizer's first stage. The first synthesis has 11,699 flops on ``clk``,
so 15 chains as first planned would hold 780 flops each; 25 chains hold at
most 468.

Floorplan
---------

The ten macros stand in two rows along the north and south core edges, and
the logic fills the channels between them and the band across the middle.
Data flows from west to east. The flow derives the outline from the
synthesized netlist (``flow/floorplan.tcl``) and places the macros by query
(``flow/macros.tcl``), so the figures below are those of the current
synthesis and are fixed at RTL freeze.

Outline
~~~~~~~

The core is sized for 52% starting utilization, counted as standard-cell and
macro area over core area, at an aspect ratio of 1.6:1. The core height is a
whole number of eight-row steps (2.16 um, a multiple of the M4 pitch), so
that macros flush with the north edge keep their pins on track. The die adds
2.16 um on each side for the pin shapes.

=========================  ===========  ========================================
item                       area (um2)   basis
=========================  ===========  ========================================
standard cells             9,172        synthesis at 2 refiner lanes, before scan
macros                     4,635        two 256x32, four 256x64, four 128x64
core                       26,559       204.93 x 129.60 um (1.58:1), 52.0%
die                        28,023       209.25 x 133.92 um
=========================  ===========  ========================================

Macros
~~~~~~

The macros' signal pins all lie on one side edge (the west edge in R0), on
M4. Each macro is flush with the north or south core edge, so that no short
row is left beside it without taps. The hash and vote banks stand in pairs
whose pin edges face one shared channel, and the keypoint lists face east
into the channel of the list drain and the pair former. The columns are
placed at fixed fractions of the core width (0.10, 0.36 and 0.68 for the
lists, the hash pair's channel and the vote pair's channel).

Coordinates are the lower-left corner in die coordinates, from the placed
database of the run in the run records.

=====  ======================  ===============  ======  ===============  =========
macro  master                  instance         orient  lower left (um)  pins face
=====  ======================  ===============  ======  ===============  =========
KL0    ``fakeram7_256x32``     list 0           MY      22.68, 89.76     east
KL1    ``fakeram7_256x32``     list 1           MY      22.68, 2.16      east
HT0    ``fakeram_256x64``      hash bank 0      MY      51.68, 89.76     east
HT2    ``fakeram_256x64``      hash bank 2      MY      51.68, 2.16      east
HT1    ``fakeram_256x64``      hash bank 1      R0      83.43, 89.76     west
HT3    ``fakeram_256x64``      hash bank 3      R0      83.43, 2.16      west
VB0    ``fakeregfile_128x64``  vote bank 0      MY      123.17, 98.16    east
VB2    ``fakeregfile_128x64``  vote bank 2      MY      123.17, 2.16     east
VB1    ``fakeregfile_128x64``  vote bank 1      R0      151.52, 98.16    west
VB3    ``fakeregfile_128x64``  vote bank 3      R0      151.52, 2.16     west
=====  ======================  ===============  ======  ===============  =========

Halos and channels
~~~~~~~~~~~~~~~~~~

Each macro has a placement halo of 2 um. The hash pair's channel is 15.0 um
wide and the vote pair's 20.0 um. The vote channel is wider because it holds
the read-modify-write of two banks, whose bypass loop must close beside the
macro, and about five hold buffers on each of the 2x201 macro inputs. The
middle band between the rows is 45.6 um high beside the lists and hash banks
and 62.4 um beside the vote banks. It holds the pair-former window, the
lanes, the crossbar and, east of the vote banks, the refiner and the solver.
The APB bridge and registers sit near their south pins.

Pins
~~~~

Pin counts follow the port widths in the interface document. Pins on the
west and east edges are on M4, and pins on the north and south edges on M5.

=====  ===============================================  =====  ==================================
edge   ports                                            pins   placement
=====  ===============================================  =====  ==================================
west   ``px_valid``, ``px_sof``, ``px_data``,           67     centred on the west region
       ``px_ready``
east   ``pose_valid``, ``pose_data``, ``pose_ready``    130    over the full height of the east
                                                               region
south  ``apb_*`` (85), ``test_mode``, ``scan_en``,      139    spread over the south edge
       ``scan_in``, ``scan_out`` (52)                          between the macros
north  ``clk``, ``rst_n``                               2      within 4 um of the north centre
=====  ===============================================  =====  ==================================

The north centre (die x 104.6 um) lies in the gap between HT1 and VB0, so
the clock and reset enter the middle band without crossing a macro.

Power grid
----------

The block has one supply (``VDD``, ``VSS``). Signals are routed on M2 to M7
(M1 is used only inside the cells), and M8 and M9 carry only the supply.

=====  ==========  =====================================  ==========  ================
layer  direction   use                                    width (um)  pitch (um)
=====  ==========  =====================================  ==========  ================
M1     along rows  followpins                             0.018       0.54
M2     along rows  followpins                             0.018       0.54
M5     vertical    straps                                 0.12        5.4
M6     horizontal  straps                                 0.288       5.4
M7     vertical    connections from M6 to M8              0.544       10.8
M8     horizontal  straps, block pins                     1.6         10.8
M9     vertical    straps, block pins                     1.6         21.6
=====  ==========  =====================================  ==========  ================

The pitch is that of one net, and the ``VDD`` and ``VSS`` straps of a layer
stand side by side. The grid takes 4% of the M5 tracks and 10% of the M6 and
M7 tracks. The via arrays from M6 to M7 and from M8 to M9 need a cut pitch
wider than the tool default to meet the V6 and V8 spacing rules.

Each macro has its own grid, which replaces the core straps on M5 to M7 over
the macro and its 2 um halo. The macros' supply pins are M4 bars across the
macro, 0.768 um apart for each net.

=====  ==========  ==========================================  ==========  ==========
layer  direction   use                                         width (um)  pitch (um)
=====  ==========  ==========================================  ==========  ==========
M5     vertical    straps over the macro, vias to the M4 bars  0.12        1.08
M6     horizontal  straps over the macro                       0.288       5.4
M7     vertical    straps over the macro, vias to M8           0.544       5.4
=====  ==========  ==========================================  ==========  ==========

Over a macro the grid takes 22% of the M5 tracks and 20% of the M7 tracks.
Signals cross the macros on M5 to M7 only, since the macros block M1 to M4.

Static IR drop
~~~~~~~~~~~~~~

The requirements allow 3% per rail, and the drops of the chip grid and of
the block add. The block's share is 1.0% per rail at the typical corner
(7 mV at 0.7 V), measured from its M9 pins to the cells. The chip grid and
bumps take the other 2.0% (Bandicoot-ALN integration notes, section Power).

Most of the current goes into the macros. Their views charge 1.345 pJ for
each edge at every clock pin, which is 2.7 mW a pin at 1 GHz, and the stated
macro power comes on top. Both are estimates, because the views are typical
only.

=======================  ==========  =======================================
load                     power (mW)  basis
=======================  ==========  =======================================
``fakeregfile_128x64``   7.4 each    two clock pins, 2.0 mW stated
``fakeram_256x64``       5.7 each    one clock pin, 3.0 mW stated
``fakeram7_256x32``      4.2 each    one clock pin, 1.5 mW stated
macros (ten)             61          four of each of the first two, two of
                                     the last
logic                    12          workload at TT
total                    73          105 mA per rail
=======================  ==========  =======================================

A register file draws about 10.5 mA into 281 um2, about fifty times the
density of the logic, and its current enters the grid through the M4 bars.
The core grid alone crosses an 8.36 um wide macro with one M5 strap of each
net and often with no M7 strap. The whole current of the macro would then run
along one M5 strap and out along the M6 straps to the nearest M7 strap. With
the macro grid, the M4 bars reach M5 straps every 1.08 um, and M7 straps
every 5.4 um carry the current up to an M8 strap above the macro.

We estimate the drop with OpenROAD's static solver on the placed design, with
the sheet and via resistances of the kit's extraction values (1.27 ohm/sq on
M1, 0.83 on M2, 0.38 to 0.49 on M4 to M7, 0.4 on M8 and M9, and 6.3 to 17.2
ohm a via cut) and the loads above, the logic spread by cell area. The worst
point is a register file: 3.4 mV on ``VDD`` and 4.1 mV on ``VSS`` (0.58%),
against 15.7 and 17.4 mV with the core grid alone (run record r23). The
routed figures are in the integration notes.

Port timing budgets
-------------------

Port delays count from the mean clock arrival at the block's registers, so
the clock insertion delay is not charged to the ports. What is left inside
the block is the period less the external delay and the setup uncertainty.
OCV (5%) and the spread of the port registers around the mean arrival come
out of that.

==============================  ====  ===========  ============  ============  ===========
ports                           dir   period (ps)  outside (ps)  uncertainty   inside (ps)
                                                                 (ps)
==============================  ====  ===========  ============  ============  ===========
``px_valid``, ``px_sof``,       in    1,000        650           30            320
``px_data``
``px_ready``                    out   1,000        650           30            320
``pose_ready``                  in    1,000        450           30            520
``pose_valid``, ``pose_data``   out   1,000        450           30            520
APB inputs and outputs          both  10,000       5,000         300           4,700
``scan_in``, ``scan_out``       both  10,000       5,000         30 (300 on    4,970
(shift)                                                          chain 25)     (4,700)
all other ports                 both  period       half the      as the clock  the rest
                                                   period
==============================  ====  ===========  ============  ============  ===========

The pixel stream ports are the tight ones, because the upstream tile sits
across the die. Each of them ends or starts at a register at the west pins
(``aln_pixel_in``), and ``px_ready`` comes straight from a register that is
fed by the back-pressure logic over a full cycle. The path that matters is
from that register to the pin.

=================================================  ===========
``px_ready``, register to pin                      ps
=================================================  ===========
inside the block                                   320
OCV on the launch clock (5% of an estimated 300)   -15
register clock within 30 ps of the mean arrival    -30
left for clock to output, buffer and wire          275
clock to output at SS (``DFFHQNx1``, small load)   about 70
output buffer into 5 fF and wire (estimate)        about 40
margin (estimate)                                  about 165
=================================================  ===========

The input registers see the same 320 ps less the early OCV on their clock
(15), the 30 ps spread and their setup time, about 260 ps for the input
buffer and wire (estimate). To keep these margins, the pixel-stream
registers are placed within the west region next to their pins, and the
pose registers within the east region.

Derived sizes
-------------

Moment accumulators
~~~~~~~~~~~~~~~~~~~

A field has at most 15,328 correspondences (7,664 pairs of two matches).
Because 15,328 < 2^14, 14 guard bits over the width of the largest term hold
any sum. A single refiner lane can receive all correspondences of a field,
and each lane accumulator therefore has the full width. The sum of the lanes
is bounded by the same figure and needs no further bit.

===========  ===============  ==========  ==========  ============  =====
moment       largest term     term bits   largest     bits needed   width
                                          sum
===========  ===============  ==========  ==========  ============  =====
``n``        1                1           15,328      14            14
``Sx``       511              9           7,832,608   23            23
``Sy``       255              8           3,908,640   22            23
``Su``       511              9           7,832,608   23            23
``Sv``       255              8           3,908,640   22            23
``Sxx``      326,146          19          4.999e9     33            33
``Sxu``      326,146          19          4.999e9     33            33
``Sxv``      +-130,305        18 signed   +-1.997e9   32 signed     32
===========  ===============  ==========  ==========  ============  =====

``Sy`` and ``Sv`` carry one spare bit. The solver's ``n*Sxx`` is at most
7.66e13 < 2^47.

Vote counts
~~~~~~~~~~~

One field gives at most 15,328 votes to one bin, well below the saturation
value of 65,535. Counts saturate only when they add up over fields in
accumulate mode or start from APB preloads, which is why saturation is tested
in accumulate mode. Four lanes can add at most four votes to one bin in a
cycle, and a slot increment is 3 bits (0 to 4).

Conflict budget
~~~~~~~~~~~~~~~

=================================  ===========  ===========
phase                              4 lanes      2 lanes
=================================  ===========  ===========
clear or seed sweep                128          128
pass 1                             3,832        3,832
peak select                        8            8
pass 2                             3,832        7,664
total without conflicts            7,800        11,632
budget (16,384 less the total)     8,584        4,752
budget per pair and pass           0.56         0.31
=================================  ===========  ===========

The budget is spent on stall cycles. A hash-bank conflict (both pairs of a
cycle in one hash bank) costs one cycle in either pass. A vote for a second
word of one vote bank in the same cycle costs one cycle once that bank's
queue is full. At fewer than four refiner lanes, pass 2 stalls when more
correspondences arrive than the lanes take, which the 2-lane column already
counts at its worst. The first record of field N+2 arrives at the earliest
128 beats into that field, and the record FIFO then absorbs a few tens of
beats more before ``px_ready`` falls. We keep both as margin and do not count
them in the budget.

Queue depths
~~~~~~~~~~~~

==============================  =======  ==================================================
queue                           depth    reason
==============================  =======  ==================================================
input skid buffer               2 beats  ``px_ready`` is registered, so one beat is in
                                         flight when it falls and one more is held in the
                                         input register
vote bank queue                 2        the head (B0) is read while the crossbar delivers
                                         the next entry, so a one-cycle word conflict
                                         passes without stalling the lanes
keypoint record FIFO            80       derived in Pipeline and cycle budget
==============================  =======  ==================================================
