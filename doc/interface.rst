Bandicoot-ALN interface
=======================

This document specifies what is seen at the ports and registers of
``bandicoot_aln``, fully enough to verify the block from it. Formats and the
function are in the specification.

Ports
-----

=====================  ===  =====  ==========  ======================================
port                   dir  width  clock       function
=====================  ===  =====  ==========  ======================================
``clk``                in   1      ,           main clock, 1.0 GHz
``rst_n``              in   1      async       main reset, active low
``px_valid``           in   1      ``clk``     beat valid
``px_sof``             in   1      ``clk``     first beat of a field
``px_data``            in   64     ``clk``     eight pixels, pixel ``i`` at ``[8i+7:8i]``
``px_ready``           out  1      ``clk``     beat accepted when high with ``px_valid``
``pose_valid``         out  1      ``clk``     pose record valid
``pose_data``          out  128    ``clk``     pose record
``pose_ready``         in   1      ``clk``     record taken when high with ``pose_valid``
``apb_pclk``           in   1      ,           APB clock, 100 MHz
``apb_presetn``        in   1      async       APB reset, active low
``apb_psel``           in   1      ``pclk``    APB3 select
``apb_penable``        in   1      ``pclk``    APB3 enable
``apb_pwrite``         in   1      ``pclk``    APB3 write
``apb_paddr``          in   14     ``pclk``    byte address, bits [1:0] ignored
``apb_pwdata``         in   32     ``pclk``    write data
``apb_prdata``         out  32     ``pclk``    read data
``apb_pready``         out  1      ``pclk``    transfer done
``apb_pslverr``        out  1      ``pclk``    transfer error
``test_mode``          in   1      static      0 in function; 1 in scan
``scan_en``            in   1      ``clk``     scan shift enable
``scan_in``            in   26     both        chain inputs; chain 25 on ``apb_pclk``
``scan_out``           out  26     both        chain outputs
=====================  ===  =====  ==========  ======================================

Both streams use valid/ready. A source must hold ``px_valid`` and its data
until accepted. ``pose_valid`` and ``pose_data`` are held until accepted.
``px_ready``, ``pose_valid`` and ``pose_data`` come straight from flops.

Pixel stream
------------

A field is 16,384 beats, the first with ``px_sof``. Fields may follow each
other with no idle cycle. The block takes one beat a cycle while it keeps
up. ``px_ready`` is low:

- while the main domain is in reset, and in the cycle after;
- while the run bit is clear and no field is open (see Run bit);
- while the keypoint record FIFO is near full, which happens only when the
  processing of earlier fields has fallen behind (bank conflicts, a held
  ``pose_ready``).

Framing. A field is open from its ``px_sof`` beat to its 16,384th beat.

- A beat with ``px_sof`` while a field is open and past its first beat closes
  that field short. The short field is processed with what it has, and its
  record has the framing error flag set. The ``px_sof`` beat opens the next
  field.
- A beat without ``px_sof`` while no field is open is accepted and dropped.
  The first such beat after a field closes counts one framing error, and the
  next field's record has the framing error flag set. Beats before the first
  ``px_sof`` after a main reset are dropped without an error.
- A beat with ``px_sof`` inside a field that the port accepted while the run
  bit was clear, and that the block reaches while run is still clear, closes
  the field short with the framing flag and is dropped, since no new field
  may open.
- ``FRAMING_ERRORS`` counts both cases.

Keypoints. More than 256 keypoints in a field: the first 256 in raster order
are kept, the rest are dropped without slowing the stream, their number goes
to ``DROPPED_KEYPOINTS`` at the end of the field, and the record has the
keypoint overflow flag set. A beat with up to six keypoints (the most that
eight centres can hold) is taken like any other.

Pose records
------------

One record per field, in field order, with the layout of the specification.
A record whose ``den`` is not positive has ``valid = 0`` and zero pose terms;
its counts are still given. While ``pose_ready`` is low, records wait in the
pose output, then in the solver; processing then stops before the peak select
of the next field, the lists fill, and finally ``px_ready`` falls. No record
is dropped or changed by a stall.

Registers
---------

APB3, 32 bits, word addresses. Reset values apply after a main reset.

==========  ======================  ====  ==============  ================================
address     name                    type  reset           fields
==========  ======================  ====  ==============  ================================
``0x0000``  ``CTRL``                RW    ``0x0``         [0] run, [1] accumulate
``0x0004``  ``THRESHOLD``           RW    ``0x80``        [7:0] binarization threshold
``0x0008``  ``GATE``                RW    ``0x08``        [7:0] gate in pixels
``0x000C``  ``STATUS``              RO    ``0x1``         [0] idle, [1] field open,
                                                          [2] processing (from the
                                                          start of a field's sweep to
                                                          the start of its solve),
                                                          [3] record waiting at the
                                                          pose output
``0x0010``  ``FIELD_COUNT``         RO    ``0x0``         [15:0] records handed to the
                                                          pose output, wrapping
``0x0014``  ``FRAMING_ERRORS``      RO    ``0x0``         [15:0] saturating count
``0x0018``  ``DROPPED_KEYPOINTS``   RO    ``0x0``         [16:0] keypoints dropped in
                                                          the last field that closed
``0x001C``  ``ID``                  RO    ``0x414C4E01``  block identifier
``0x1000``  vote grid window        RW    kept            see below
``0x2000``  hash table window       RW    kept            see below
==========  ======================  ====  ==============  ================================

Unused bits read 0 and ignore writes. An access to an address outside the
map, or a write to a read-only register, completes with ``apb_pslverr`` and
no effect; a read of it returns 0. ``THRESHOLD`` and ``GATE`` may be written
only while ``STATUS.idle`` is 1. ``FRAMING_ERRORS``, ``DROPPED_KEYPOINTS``
and ``STATUS.field_open`` follow the beats as the block takes them from its
input, up to three beats behind the port while ``px_ready`` is low.

Hash table window, ``0x2000`` to ``0x3FFF``: the 32-bit entry at
``0x2000 + 0x800*bank + 8*bucket + 4*entry``.

Vote grid window, ``0x1000`` to ``0x1FFF``: at
``0x1000 + 0x400*bank + 8*word + 4*half``, counts of slots ``2*half``
(bits [15:0]) and ``2*half + 1`` (bits [31:16]). A write sets both counts.

The memory windows are open only while ``STATUS.idle`` is 1. An access at
any other time completes with ``apb_pslverr`` and no effect, and a read of
it returns 0. Memory contents
are kept through either reset, but a window write in flight when a reset
starts may or may not land; power-up contents are unknown, so software
writes every hash entry before the first run.

Run bit
-------

Setting run lets the next ``px_sof`` beat open a field. A ``px_sof`` beat
is judged by the run bit as it stood when the port accepted it, also when
the beat then waits at the input. Clearing run takes effect at the field
boundary: a field already open is accepted to its end and processed.
``px_ready`` is registered, so up to two beats after the last one of the
field, or after the ``px_sof`` beat that closes it short, can still be
accepted into the input skid buffer. They are held there,
not processed, until run is set again; after them ``px_ready`` stays low.
``STATUS.idle`` becomes 1 when run is clear, no field is open, no beat
accepted while run was set waits at the input, every list and unit is
empty, and the last record has left the solver. A record may still wait in
the pose output, and beats may still be held in the input skid buffer.

Accumulate bit
--------------

With accumulate clear, the vote grid is cleared before pass 1 of every field.
With it set, the grid is kept and each bank's peak is seeded from its counts
before pass 1, so that counts add over fields and APB preloads, saturating at
65,535. The bit is read when a field's processing starts.

Resets
------

``rst_n`` resets the main domain, ``apb_presetn`` the APB slave. Either must
be held low for at least 60 ns (six ``apb_pclk`` periods); both may be low
together in any order. The main domain enters reset on the third ``clk``
edge after ``rst_n`` falls and leaves it on the third after ``rst_n`` rises.
``px_ready`` and ``pose_valid`` fall on the edge on which it enters.

============================  ===============================================
event                         outcome
============================  ===============================================
main reset                    registers to reset values, fields, lists, FIFOs,
                              passes, solver and pose output emptied,
                              ``px_ready`` and ``pose_valid`` low, sequence
                              number and counters to 0; SRAM contents kept
APB access while the main     completes with ``apb_pslverr``, no effect,
domain is in reset            read data 0
APB access in flight when a   either completes normally and took effect, or
main reset starts             completes with ``apb_pslverr`` and took no effect
APB reset                     the bridge drops its request and drives
                              ``apb_pready`` low until the reset ends; the
                              main side finishes a handshake it has begun and
                              takes no new one; the main domain is not reset
APB access in flight when     aborted; a write may or may not take effect
the APB reset starts
first cycle after a reset     the first beat with ``px_sof`` offered in the
                              second cycle after the main reset ends may be
                              held off by ``px_ready`` (run is clear); an APB
                              access started in the first ``apb_pclk`` cycle
                              after either reset ends completes normally, or
                              with ``apb_pslverr`` while the main domain has
                              not left reset; an access that starts three
                              ``clk`` cycles and two ``apb_pclk`` periods
                              after ``rst_n`` rises completes normally
============================  ===============================================

Collisions and order
--------------------

===============================================  =================================
case                                             outcome
===============================================  =================================
two to four votes for one bin in one cycle       all counted, saturating
two to four votes for one word in one cycle      merged into one bank entry, one
                                                 read-modify-write
a vote for a word still in flight                merged through the bypass, the
                                                 count is exact
votes for two words of one bank in one cycle     the second word waits a cycle
both pairs of a cycle in one hash bank           the second pair waits a cycle
APB access to a memory window while not idle     ``apb_pslverr``, no effect
APB access in flight at either reset             see Resets
``px_sof`` inside a field, or missing            see Framing
more than 256 keypoints                          see Keypoints
a beat with six keypoints (the most possible)    taken without a stall
``pose_ready`` held low while fields arrive      see Pose records
run cleared in mid-field                         see Run bit
vote order within a field                        free; counts, peak and moments
                                                 do not depend on it
===============================================  =================================
