Bandicoot-ALN design review
===========================

The requirements and the plan of the block were reviewed twice. The
first review found seven faults (R1 to R7), and a second one raised five
further cases (S1 to S5). All twelve are fixed in the specification and the
interface document, and each is covered by a testbench run with a case that
provokes it. The second review did not grade its cases.

A case is marked as passing when its run passes on the current RTL in the
sign-off bench check (see the run records). Later changes to the plan that
came from runs on the whole design got the same review and are rows D1 to D3.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Dense rows (contacts at an 8 px pitch) gave more keypoints than a drain
       of one a cycle could take, and ingest stalled.
     - serious
     - Beat records, and list words of two keypoints drained two a cycle.
     - ``workload``, contact-array field
     - passes
   * - R2
     - Vote-bank conflicts, with the bank taken from ``bin_x[1:0]`` alone, used
       more cycles than the field allows at 2 refiner lanes, and at 4 lanes for
       vertically repeated patterns.
     - serious
     - Bank hash that includes ``bin_y[3:2]``, two-entry bank queues, pass 2 at
       two pairs a cycle with only in-gate correspondences queued, and the
       solve overlapped with the next field.
     - ``workload`` (vertical repeat field, full buckets) and ``conflicts``
     - passes
   * - R3
     - Registers behind a closed clock gate missed the synchronous reset. An
       aborted field's keypoints leaked into the next field, and valid flops
       came up random at power-up.
     - serious
     - Every gate enable includes the synchronized reset of its domain.
     - ``reset_main`` with the gates closed, and gate-level simulation of
       every run from three random starts and from all ones, on the
       synthesized and the routed netlist (sign-off gatesim, r08)
     - passes
   * - R4
     - A gated unit could not drain once its input stopped.
     - moderate
     - Gate enables include the occupancy of the stages behind the gate, and a
       pass ends only when all units are empty.
     - ``degenerate``
     - passes
   * - R5
     - Count saturation could not be reached, and the peak missed counts
       preloaded over APB.
     - moderate
     - Accumulate bit, with a seed sweep that sets the bank peaks from the
       stored counts.
     - ``saturate``
     - passes
   * - R6
     - Keypoints past the 256th throttled ``px_ready``.
     - moderate
     - They are counted and not pushed into the record FIFO.
     - ``overflow``
     - passes
   * - R7
     - A short main reset left the APB handshake half done, and a write took
       effect while an error was reported.
     - moderate
     - The main side waits for the request to be low after reset, the bridge
       waits for the acknowledge to be low after an abort, and both resets last
       at least six ``apb_pclk`` periods.
     - ``reset_cross``
     - passes
   * - S1
     - A short next field overwrote the peak and the moments while the solver
       still used them.
     - not graded
     - Peak select waits for the solver, and the solver latches the values of
       its field.
     - ``stall``
     - passes
   * - S2
     - A dense 2 px grating (four keypoints a beat for 64 beats) overflowed a
       record FIFO of 16.
     - not graded
     - The record FIFO was enlarged to the depth derived in the specification,
       section Pipeline and cycle budget.
     - ``workload``, grating field
     - passes
   * - S3
     - A main reset could corrupt APB read data that was returned without an
       error.
     - not graded
     - The main-side acknowledge, read data and error registers have no reset
       and load only on the edge that carries out the access.
     - ``reset_cross``
     - passes
   * - S4
     - Patterns at a 64 px x pitch put all votes in one bank.
     - not graded
     - Vote bank ``(bin_x[1:0] + bin_x[3:2] + bin_x[5:4] + bin_y[3:2]) mod 4``.
     - ``workload``, 64 px pitch field
     - passes
   * - S5
     - Clearing run in mid-field was undefined and could block loading of the
       hash table.
     - not graded
     - Run takes effect at the field boundary.
     - ``regs``
     - passes
   * - D1
     - The first whole-block runs took 6,900 cycles for pass 1 instead of
       3,832. The hash bank came from ``qdx[5:4]``, which the two neighbouring
       partners of a cycle nearly always share, so most cycles met a hash-bank
       conflict.
     - serious
     - Key ``{ta, tb, qdy, qdx}``, so that the hash bank is
       ``qdx[1:0] ^ qdy[3:2]``.
     - ``workload`` (16,384 cycles a field) and ``conflicts``
     - passes
   * - D2
     - A burst of 36 records of five keypoints and 72 of one backs up 72
       records, more than the 48 first derived.
     - moderate
     - Record FIFO of 80, derived again in the specification.
     - front-end runs with mixed records; ``workload``
     - passes
   * - D3
     - The first synthesis has 11,699 flops on ``clk``. 15 chains would hold
       780 flops each, over the limit of 500.
     - moderate
     - 25 chains on ``clk`` and one on ``apb_pclk`` (``scan_in`` and
       ``scan_out`` are 26 bits wide).
     - floorplan and scan check on the placed database (26 chains, at most
       468 flops)
     - passes
