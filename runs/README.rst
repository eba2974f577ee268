Run records
===========

Each row is a run that decided something. Slack is at SS in ``func``; hold
is at FF. Records are the files beside this one. From r08 on, slack is
sign-off's, and the area column of r08 is sign-off's cell area without fill
and taps. r09 and r10 give the flow's own figures (r09 at global route, r10 after the
routed ECO), worst over SS, TT and FF, and the design area that the flow
reports. r11 gives sign-off's figures in ``func``; its one miss was hold in
``shift`` (-6.0 ps at FF on ``rst_n``). r15 is a routing trial on r14's ECO
input that was stopped before it gave a database. r16 and r17 routed
the ECO's changed nets alone; their DRC column counts sign-off's six
corner-spacing markers of ``routing`` and one of the kit's deck; their
``slack`` check passed (36 of 36 items), and its figures were not read. r18
routed the same ECO's nets in rounds checked by the router's DRC, on the
working tree of 2f20c7f with the trial patches of ``runs/r18_scripts``; no
variant ended clean and no sign-off run was made. r19 routed the same ECO
in windows with the trial patch ``runs/r19_scripts/windows.patch``; the
router's check of the block found eight new markers, and no sign-off run
was made. r20 is the flow's first run of the ECO stage in windows, from
r14's routed database, and r21 the same flow built from an empty folder.
r22 tried held wires kept from the window's router on r20's placed ECO;
the guard rejected it and no sign-off run was made. r23 laid out the run-bit
repair and the macro straps from an empty folder and failed sign-off on
open nets and port skew. r24 and r25 ran the fix stage on r23's routed ECO;
both passed sign-off, and each missed a clock target of ``make metrics``
(r25: the pose registers, listed in ``signoff/pending``). r26 built the
block with the port register clocks tuned at the tree, after global routing
and after the ECO, from an empty folder on a clean clone, and passed
sign-off, the release run and every own check. ``signoff.csv`` holds the
figures of the last whole sign-off run (r26).

======  =======  ==================  ========  ========  ==========  ========  ===  ================
record  commit   stage reached       WNS (ps)  TNS (ps)  hold (ps)   overflow  DRC  area (um2)
======  =======  ==================  ========  ========  ==========  ========  ===  ================
r01     8c5e224  synthesis           ,         ,         ,           ,         ,    14,667 (4 lanes)
r01     d947757  synthesis           ,         ,         ,           ,         ,    13,807 (2 lanes)
r02     9eaf3de  RTL simulation      ,         ,         ,           ,         ,    ,
r03     9eaf3de  function sign-off   ,         ,         ,           ,         ,    ,
r04     f4896d5  detailed placement  +88.9     0         ,           0.10      ,    14,662 cells
r05     8668f54  detailed placement  +88.9     0         ,           0.10      ,    14,662 cells
r06     ed8e7b2  clock tree          -67.9     -4,181    -96.4 (SS)  ,         ,    ,
r07     5dc30cf  global route        -1.7      -2.6      +6.9        0         ,    15,725 cells
r08     497ca67  GDS, sign-off       +21.6     0         +1.8        0         0    10,947 cells
r09     0ed2bf3  global route        +7.1      0         +2.3        0         ,    15,216 design
r10     6638a24  ECO, GDS            +28.5     0         +5.1        0         0    15,216 design
r11     7a34999  GDS, sign-off       +34.4     0         +5.0        0         0    10,446 cells
r12     47e46e6  SIGNOFF PASS        +34.4     0         +5.0        0         0    10,448 cells
r13     47e46e6  release PASS        +34.4     0         +5.0        0         0    10,448 cells
r14     b50c82f  release PASS        +34.4     0         +5.0        0         0    10,448 cells
r15     b50c82f  ECO route trial     ,         ,         ,           ,         ,    ,
r16     271a8b0  SIGNOFF FAIL        ,         ,         ,           0         7    ,
r17     621ba87  SIGNOFF FAIL        ,         ,         ,           0         7    ,
r18     2f20c7f  ECO route trial     ,         ,         ,           ,         ,    ,
r19     d4c4672  ECO route trial     ,         ,         ,           ,         ,    ,
r20     5d6c7e3  SIGNOFF PASS        +34.1     0         +5.1        0         0    10,448 cells
r21     202c445  SIGNOFF PASS        +34.2     0         +5.1        0         0    10,448 cells
r22     202c445  ECO route trial     ,         ,         ,           ,         ,    ,
r23     b5ad02e  SIGNOFF FAIL        +8.2      0         +5.8        0         0    10,477 cells
r24     cab48cc  SIGNOFF PASS        +8.2      0         +5.4        0         0    10,477 cells
r25     13ecdd6  SIGNOFF PASS        +8.2      0         +2.5        0         0    10,477 cells
r26     eb23e4b  release PASS        +0.25     0         +4.0        0         0    10,457 cells
======  =======  ==================  ========  ========  ==========  ========  ===  ================

A comma marks a figure that the stage does not give.
