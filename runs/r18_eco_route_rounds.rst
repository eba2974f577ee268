ECO route of the changed nets in checked rounds, r18: not converged
==================================================================

r16 and r17 routed the ECO's changed nets alone, with every untouched net
held as special wiring, and failed sign-off on six corner-spacing pairs
between the ECO's wires and held nets. r18 adds a check after each routing
round and routes again what the check finds, to see whether such rounds end
clean in a few minutes. They did not; the flow keeps the whole-block ECO
route of release 1.0 (``flow/`` is unchanged by this record).

Set-up
------

All trials started from r16's ECO placement (``5_3_eco_place.odb`` and its
DEF, made from a copy of r14's build: 29 cells added, 57 nets to route) in a
scratch folder, on the working tree of commit 2f20c7f with the trial
scripts below, at eight threads unless stated. The scripts are kept as
patches in ``runs/r18_scripts`` (not applied by make):
``kept_nets.patch`` takes r16's three scripts and ``flow/flow.mk`` to the
last variant (D below); ``keepouts.patch`` takes that variant's routing and
splice scripts to variant C.

Each round is two sessions:

- a routing session that reads the DEF of the last round's result, takes
  the wires of the round's nets, holds the other nets as special wiring and
  routes globally and in detail (iterations 0 to 4 from C3 on; 10 and 8
  before);
- a splice session that copies the routed wires op by op into the last
  round's database, then runs the router's own DRC (``drt::check_drc``) in
  boxes around every routed wire (its bounding box and half a micron,
  boxes merged when their union costs less than another call), on the
  database where every net is an ordinary net, and writes the next round's
  nets from the markers that name a net or a cell of the ECO.

The check
---------

On r16's spliced database the check marks the six pairs that sign-off
marked, and no others of the ECO; on r14's signed-off database the same
boxes give only markers of single untouched nets (``_000761_``,
``net4470``), which sign-off does not flag. A call of the check takes about
5 s before it looks at any metal: 60 boxes, one per net, took 300 s at
eight threads; the merged boxes (5 in round 1, 611 um2) took 35 to 42 s.

Variants and results
--------------------

==========  ==========================================  ==================================
variant     nets of the next round                       nets routed per round
==========  ==========================================  ==================================
A           every ordinary net at an ECO marker          57, 16, 11, 13 (stopped)
C1          the ECO's nets at a marker, with a           57, 10, 5 (stopped: markers at
            keep-out (marker box and 30 nm) in the       keep-outs kept nets in the list)
            next routing session; every net at a
            router marker
C2          C1, router markers at keep-outs left out     57, 10, 4 (stopped)
C3          C2, and the untouched net too when the       57, 10, 5, 3, 3, 5 after round 5
            same pair meets again
D1          round 1 keeps every net without a            round 1 stopped in iteration 0
            non-default rule within a micron of the
            pins of a net to route as an ordinary net
            with its wire and no guide (2,643 nets)
D2, D3      D1 from round 2 only (2,592 nets; D3:        round 2 stopped in iteration 0
            within half a micron of the last round's
            shapes, 2,041 nets)
E           round 1 with every untouched net an          round 1 stopped in iteration 0
            ordinary net whose DEF wiring is FIXED
            instead of ROUTED (72,487 nets), no guide
==========  ==========================================  ==================================

Round 1 is the same in every variant: 3 min 17 s to 4 min 21 s of routing
with the router's own 3 M2 shorts against held nets
(``clknet_3_4__leaf_apb_pclk``, ``net3546``, ``net4544``), then 19 check
markers, 9 of them the ECO's: the 3 shorts, r16's six corner-spacing
pairs and one more (``net6761`` and ``apb_paddr[9]``, M3).

- A: every net routed again meets new held nets at corners
  (``net4169`` against ``_061157_`` and ``_048048_``, ``net3164`` against
  ``_020372_``, ``net6700`` and ``_039324_``), so the list did not shrink.
- C: a net at its own pin cannot leave the spot; the router left spacing
  markers against the keep-outs of ``net6740``, ``net6741``, ``net6752`` and
  ``net6762``, and ``net6740`` met ``net3406`` at the next track
  (19.067, 96.822 um) after the keep-out at (19.067, 96.786 um). Released
  by C3, ``net3406`` (a long net) then shorted with ``net3883`` and
  ``net3165``, and ``net6762``, moved round after round, ended against
  ``VSS`` (M3 metal spacing at 115.815, 2.717 um). A routing session took
  2 min 10 s to 6 min 48 s; the router's first stubborn-tiles sweep
  (iteration 5) alone took 2 min 54 s for ten nets, hence the cap at
  iteration 4.
- D: a kept net costs pin access on its cells: 5 min 30 s (43 CPU minutes)
  in D1 and 6 min 39 s (53 CPU minutes) in D2, against 5 to 11 s with every
  net held; then iteration 0 ran at 14 to 15 GB and had 92 markers at 30%
  (D1) and 206 at 80% after 6 min 41 s (D2). D3 spent 8 min 43 s at six
  threads in pin access. All three were stopped.
- E: global routing took the 57 nets alone, but pin access covered the
  whole block (8 min 20 s, 66 CPU minutes) and iteration 0 reached 30%
  after 6 min 46 s at 25 GB with 35 markers; stopped. Its DEF was edited by
  a one-off script (every ``+ ROUTED`` of an untouched net made
  ``+ FIXED``), not kept.

What the router does not see
----------------------------

The router's DRC on a routing session's database (every untouched net
special) gives no marker in a box around ``net6740``/``net3406`` or around
``net6741``/``_061060_``; on the spliced database it marks both. Made
special in the spliced database, ``net3406`` alone is still marked against
``net6740``; with the 207 nets whose pins lie within a few microns of that
spot made special, the marker goes, while with every net but ``net6740``
and ``net6741`` made special (in the database, not from a DEF) the
``_061060_`` pair is still marked and the ``net3406`` pair is not. So the
router's corner check depends on which neighbouring metal is special, not
only on the pair; the rule in the router that does this was not found. A
net's shapes turned into obstructions are not marked either.

DRT-1231 again
--------------

Two more runs on a copy of r14's build, at twelve threads, wrote the
router's markers after each iteration (``-drc_report_iter_step 1``) and
stopped after iteration 2:

- e1, release 1.0's ECO route (``flow/eco_route.tcl`` without its retry)
  on r14's ``5_3_hold.odb``: 300 markers after iteration 0, 204 after
  iteration 1, and DRT-1231 on the SE pin of ``pose_out.pose_data[68]``
  in iteration 2, as in r14. So the error repeats.
- e2, the block's first detailed route (``flow/detail_route.tcl``'s
  call) on r14's ``5_1_global_route.odb``: 23,262 markers after iteration
  0, 2,683 after iteration 1, and iteration 2 ended with 1,609 and no
  error.

The pin (M1 and M2, x = 204.601 to 205.640 um, y = 103.4 to 103.6 um) lies
in the iteration-2 worker of x = 200.64 to 204.63 um and y = 100.89 to
104.88 um (seven global-routing cells of 0.57 um, offset by five). After
iteration 1 of e1 the only markers within about 5 um are the non-default
spacing markers of ``clknet_0_solver.clock_gate.gated_clk`` at
(202.30, 100.68) um, 0.21 um below that worker. After iteration 1 of e2
there are markers inside it, for example ``_006479_`` against ``VDD``
(M3, 202.43, 103.43 um) and an end-of-line pair of ``_005758_`` and
``_005759_`` (M2, 200.65, 102.13 um), and iteration 2 passed. So r16's
account (the ECO's non-default markers make that worker run, and a worker
that runs stops on the pin) does not hold: the worker had work in the
first route too and did not stop, and r16 put the ECO's marker inside the
worker, which it is not. What differs in the ECO's session was not found;
the stage still routes that pin's net anew.

Result
------

Routing the changed nets in checked rounds does not end clean in a bounded
number of rounds on r14's ECO: the check is sound, but every net routed
again can meet held metal that the router does not judge, and letting the
router judge the neighbours (as kept or FIXED ordinary nets) costs as much
as the whole-block route's pin access and more memory. The ECO stage keeps release 1.0's whole-block route (about an hour
in r14) with its DRT-1231 retry. No sign-off run was made in r18.
