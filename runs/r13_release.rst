Release 1.0
===========

Commit 47e46e6 (flow), on the database of run record r12.

Commands, in the clone of r11 and r12:

::

    make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12 THREADS=8   # r11 from an empty build/ at 7a34999, r12 at 47e46e6
    signoff run signoff/bandicoot_aln.toml --release -j 6 --out build/signoff_release

The hand-off views are those that ``make views`` built and checked in r12;
their SHA-256 sums are in the integration notes, section Hand-off views.

Stage times (r11 and r12 together)
----------------------------------

====================  ===========  ==========================================
stage                 time         run
====================  ===========  ==========================================
synthesis             2 min        r11
floorplan to          11 min       r11
placement
clock tree            5 min        r11
global route          7 min        r11
detailed route        33 min       r11
ECO                   43 min       r12 (per-mode hold sessions, 29 cells)
fill, GDS, picture    2 min        r12
sign-off (record)     17 min       r12, beside the views and own checks
sign-off (release)    22 min       r13
====================  ===========  ==========================================

Verdict
-------

``--release`` (22:35 to 22:57)::

    PASS  slack        36 of 36 items passed, 302 s
    PASS  drc          3 of 3 items passed, 1227 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bandicoot_aln: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars pass with nothing open. The ``record`` check compares the
run's main figures with ``runs/signoff.csv``, which r12's ``--record``
wrote, and all 17 lie within 2%. The figures are r12's (setup +34.4 ps at
SS, hold +5.0 ps at FF in both modes, 73.78 mW, IR drop 2.64%, 72,953
standard cells routed); the README's target table takes them from there.

What the release does not show: the stages up to detailed routing were
built from an empty ``build/`` at 7a34999 and kept at 47e46e6 because their
inputs are unchanged; no ``make signoff`` has yet run from an empty
``build/`` at 47e46e6 itself.
