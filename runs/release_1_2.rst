Release 1.2 (R21, R23, R24, D9 onwards)
=======================================

Release 1.2 holds two blocks: ``lpm``, release 1.1's block unchanged, and
the derivative ``lpm36`` at 36 prefixes (run record Derivative lpm36). This
record gives the runs of ``lpm`` for the release, the release runs of both
blocks and the DRC draws.

Release 1.1 from a fresh clone, R21
-----------------------------------

Release 1.1's layout is built by rebuilding release 1.0 from its commit and
patching it (run record Release 1.1), and that build had not been run from
a fresh clone before. R21 is ``make signoff`` in a fresh clone of commit
738dcef, which holds release 1.1's design and the locked limits of both
levels, with no build folder and an empty HOME on a newly set up machine.
It rebuilt release 1.0's layout from commit e91b11a inside the clone,
patched it, ran the timing ECO, wrote the GDS and views, ran the project's
own checks and then the whole sign-off run.

=====================================  ===================================================
Item                                   R21
=====================================  ===================================================
Wall time                              3,968 s (66 min) on 4 threads, sign-off 2,196 s of it
Patch and timing ECO                   602 s and 205 s
Final DEF SHA-256                      5ed3b62c...f714797, equal to E14's
Own checks                             all pass (SLVT 5.3%, grid 23.0 / 15.7 / 24.7%,
                                       scan shift 0 mismatches, four-state reset check)
Sign-off                               SIGNOFF PASS lpm: 29 passed; not applicable:
                                       lock, frozen, antenna, levels, faults
Recorded figures                       19 of 19 within tolerance of R19's
=====================================  ===================================================

The figures of the README's table against R19's:

=========================================  ===========================  ===========================
Figure                                     R19                          R21
=========================================  ===========================  ===========================
Setup, func, SS / TT / FF                  +41.3 / +272.9 / +333.0      +41.3 / +272.9 / +333.0
Setup, shift, SS / TT / FF                 +5,768.5 / +6,450.7 /        +5,768.5 / +6,450.7 /
                                           +6,837.2                     +6,837.2
Hold, SS / TT / FF                         +36.7 / +22.4 / +14.4        +36.7 / +22.4 / +14.4
Static IR drop, VDD / VSS                  2.64 / 2.69 %                2.64 / 2.69 %
Power at the workload, TT                  82.8 mW                      82.8 mW
Logic cells (sign-off's placed cells)      45,622                       45,622
Synthesis cells                            36,207                       36,207
Mutants caught, all / control              29 of 30 / 20 of 20          29 of 30 / 20 of 20
Lookup latency, rate, split slots          12, 100 %, 2                 12, 100 %, 2
Router and DRC violations                  0                            0
=========================================  ===========================  ===========================

Nothing differs. The lock check is not applicable in a clone that has no
locked copy beside it, so R21 does not judge the limits' copy; the release
runs below do. The GDS's SHA-256 (1cf8f513...) differs from the one of
every other build, because the GDS records the time it was written; the
layout check of sign-off found no wire, via or cell that differs between
the GDS and the database.

Release runs, R23 and R24
-------------------------

Before the release runs, ``make final gds views`` in this tree took the
build folder of R21, reran synthesis and the patch stages, whose inputs had
changed (the synthesis script names the netlist after the top, and the
layout settings hold ``lpm36``'s keyed changes), and wrote a final DEF
whose SHA-256 again equals E14's (5ed3b62c...f714797), with a LEF and three
timing models equal to the committed ones. It took 854 s.

Both release runs ran side by side in the tree of commit 009d0c7, on the
layouts of E14 (``lpm``) and X5 (``lpm36``):

.. code-block:: text

   signoff run signoff/lpm36.toml --release -j 6 --out build/lpm36/signoff-R23
   signoff run signoff/lpm.toml --release -j 5 --out build/signoff-R24

====  =========  ==========  ========================================================================
Run   Block      Wall time   Verdict
====  =========  ==========  ========================================================================
R23   ``lpm36``  3,167 s     SIGNOFF PASS lpm36: 30 passed; not applicable: frozen, antenna, levels,
                             faults
R24   ``lpm``    2,556 s     SIGNOFF PASS lpm: 30 passed; not applicable: frozen, antenna, levels,
                             faults
====  =========  ==========  ========================================================================

Each found its 19 recorded figures within tolerance. R24's figures equal
R19's and R21's to the last digit that the report gives (setup +41.3 ps at
SS, hold +14.4 ps at FF, IR 2.64% and 2.69%, 82.8 mW, mutants 29 of 30 and
20 of 20 with mutant 9 surviving), and the release testbench now holds the
tests added for ``lpm36`` (run record Gate checks of lpm36), whose split
count of the workload run is unchanged at 131. R23's figures are R22's (run
record Derivative lpm36). The lock check passed in both.

DRC draws
---------

The sign-off command runs its DRC deck on a draw of the die's windows of
10 um: 178 of ``lpm``'s 888 and 200 of ``lpm36``'s 1,000 in each run, and
``--seed`` draws others. Further draws ran with their own seeds, each with
its own ``--out``, side by side with the other runs, as ``signoff run
signoff/NAME.toml --only drc --seed N -j 4``. The ``lpm`` draws ran in the
fresh clone of R21, whose layout is E14's. ``make drc-windows`` places each
window of a run on the die's grid and counts the windows that all runs
covered together.

The draws are still running; their table follows when they end.
