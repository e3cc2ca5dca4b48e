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

D9 to D21 ran on ``lpm36`` (seeds 301 to 313) and D22 to D33 on ``lpm``
(seeds 105 to 114, 119 and 120). D34 to D73 ran later from one queue that
took the blocks in turn until seed 330, and from seed 330 ``lpm36`` alone,
so that one block would reach 90% in the time left; the draws ran side by
side on 15 cores (three at ``-j 4`` and one at ``-j 3``, and the last two
at ``-j 8`` and ``-j 11``): 24 on ``lpm36`` (seeds 314 to 337) in this tree
at commit f01f20a, whose ``lpm36`` layout is still X5's (final DEF SHA-256
6f0d3289...c51cb1), and 16 on ``lpm`` (seeds 115 to 118 and 121 to 132) in
the fresh clone of R21 (final DEF SHA-256 5ed3b62c..., E14's). D74 to D82
ran later on ``lpm`` alone (seeds 133 to 141), three side by side at ``-j
5`` on 15 cores, in the same clone with the same layout; the queue held
seeds up to 150 and was stopped once the count passed 800 windows, so seeds
142 to 150 did not run. From D34 the rows stand in the order the draws
ended. The last column counts the windows that the draw and every row
above it for the same block covered, starting from the release runs' own
draw (200 windows of ``lpm36`` in R22 and R23, 178 of ``lpm`` in R21 and
R24). Every draw passed with 0 violations, 0 wires, vias or pins missing
from the GDS and 0 cells that differ. The stock markers lie in the rules
that stock blocks break too, which the command does not judge. The command
printed this for D82, the last draw (seed 141):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1061 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram7_256x32, fakeram_256x128
           note: the deck ran on 178 of the die's 888 windows; --seed draws others
           note: 292019 markers lie in 13 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL lpm (not signed off): 1 passed; not run: lock, design, ...

While the draws after D51 ran, the disk filled: eight draws (``lpm36``
seeds 323 to 326 and ``lpm`` seeds 126 to 129) stopped on a write error of
the command and are not counted, and they ran again with the same seeds
once space was made. Since then the window layouts and marker files of
every draw are kept compressed (gzip), which takes a draw's folder from
about 2.2 GB to 0.45 GB, and ``make drc-windows`` reads ``window*.gds.gz``
as well as ``window*.gds``. The bad-input suite (``make
own-checks-negative``) now gives the window count a run made by
``tests/negative/window_faults.py`` with two windows, one of them
compressed, which it counts as 2, and three bad runs, which it fails: one
window twice (once compressed), a window without grid straps and a run
without windows. On the builds of X5 and E14 the suite passed 27 of 27
cases, and its view cases 22 of 22, in 125 s.

===  =========  ====  =======  ==================  =============  =========  ================
Run  Block      Seed  Windows  Result              Stock markers  Wall time  Covered together
===  =========  ====  =======  ==================  =============  =========  ================
D9   ``lpm36``  301   200      pass, 0 violations  324,995        1,765 s    290 (29.0%)
D10  ``lpm36``  302   200      pass, 0 violations  323,317        1,702 s    352 (35.2%)
D11  ``lpm36``  303   200      pass, 0 violations  320,655        2,000 s    403 (40.3%)
D12  ``lpm36``  304   200      pass, 0 violations  323,025        2,029 s    450 (45.0%)
D13  ``lpm36``  305   200      pass, 0 violations  328,992        1,758 s    487 (48.7%)
D14  ``lpm36``  306   200      pass, 0 violations  341,599        1,935 s    517 (51.7%)
D15  ``lpm36``  307   200      pass, 0 violations  320,502        1,853 s    544 (54.4%)
D16  ``lpm36``  308   200      pass, 0 violations  326,655        1,715 s    564 (56.4%)
D17  ``lpm36``  309   200      pass, 0 violations  325,952        1,671 s    584 (58.4%)
D18  ``lpm36``  310   200      pass, 0 violations  334,680        1,716 s    612 (61.2%)
D19  ``lpm36``  311   200      pass, 0 violations  327,350        1,703 s    627 (62.7%)
D20  ``lpm36``  312   200      pass, 0 violations  324,562        1,933 s    647 (64.7%)
D21  ``lpm36``  313   200      pass, 0 violations  323,241        1,902 s    665 (66.5%)
D22  ``lpm``    105   178      pass, 0 violations  283,338        3,068 s    253 (28.5%)
D23  ``lpm``    106   178      pass, 0 violations  281,834        3,068 s    316 (35.6%)
D24  ``lpm``    107   178      pass, 0 violations  296,230        1,508 s    363 (40.9%)
D25  ``lpm``    108   178      pass, 0 violations  282,789        1,592 s    404 (45.5%)
D26  ``lpm``    109   178      pass, 0 violations  282,990        1,465 s    443 (49.9%)
D27  ``lpm``    110   178      pass, 0 violations  291,851        1,486 s    475 (53.5%)
D28  ``lpm``    111   178      pass, 0 violations  296,895        1,487 s    500 (56.3%)
D29  ``lpm``    112   178      pass, 0 violations  290,243        1,478 s    526 (59.2%)
D30  ``lpm``    113   178      pass, 0 violations  290,803        1,682 s    544 (61.3%)
D31  ``lpm``    114   178      pass, 0 violations  286,545        2,146 s    568 (64.0%)
D32  ``lpm``    119   178      pass, 0 violations  299,817        2,004 s    580 (65.3%)
D33  ``lpm``    120   178      pass, 0 violations  296,473        1,912 s    595 (67.0%)
D34  ``lpm``    115   178      pass, 0 violations  280,013        1,507 s    616 (69.4%)
D35  ``lpm``    116   178      pass, 0 violations  288,704        1,556 s    629 (70.8%)
D36  ``lpm36``  315   200      pass, 0 violations  331,174        1,836 s    680 (68.0%)
D37  ``lpm36``  314   200      pass, 0 violations  323,555        2,346 s    702 (70.2%)
D38  ``lpm``    117   178      pass, 0 violations  291,010        1,678 s    639 (72.0%)
D39  ``lpm36``  316   200      pass, 0 violations  325,353        1,936 s    716 (71.6%)
D40  ``lpm36``  317   200      pass, 0 violations  323,366        1,956 s    730 (73.0%)
D41  ``lpm``    118   178      pass, 0 violations  280,848        2,087 s    653 (73.5%)
D42  ``lpm``    121   178      pass, 0 violations  290,952        1,662 s    662 (74.5%)
D43  ``lpm36``  318   200      pass, 0 violations  318,188        1,880 s    746 (74.6%)
D44  ``lpm36``  319   200      pass, 0 violations  325,801        1,875 s    760 (76.0%)
D45  ``lpm``    122   178      pass, 0 violations  290,264        2,067 s    675 (76.0%)
D46  ``lpm``    123   178      pass, 0 violations  282,864        1,575 s    685 (77.1%)
D47  ``lpm36``  320   200      pass, 0 violations  332,634        1,904 s    769 (76.9%)
D48  ``lpm36``  321   200      pass, 0 violations  326,753        1,795 s    778 (77.8%)
D49  ``lpm``    124   178      pass, 0 violations  285,324        1,957 s    692 (77.9%)
D50  ``lpm36``  322   200      pass, 0 violations  333,549        1,848 s    788 (78.8%)
D51  ``lpm``    125   178      pass, 0 violations  285,716        1,550 s    708 (79.7%)
D52  ``lpm``    126   178      pass, 0 violations  292,400        1,472 s    715 (80.5%)
D53  ``lpm36``  323   200      pass, 0 violations  324,658        1,687 s    797 (79.7%)
D54  ``lpm36``  324   200      pass, 0 violations  324,412        1,704 s    806 (80.6%)
D55  ``lpm``    127   178      pass, 0 violations  279,075        1,823 s    726 (81.8%)
D56  ``lpm36``  325   200      pass, 0 violations  330,657        1,871 s    819 (81.9%)
D57  ``lpm``    128   178      pass, 0 violations  292,440        1,658 s    736 (82.9%)
D58  ``lpm36``  326   200      pass, 0 violations  331,318        1,855 s    828 (82.8%)
D59  ``lpm``    129   178      pass, 0 violations  285,523        1,997 s    743 (83.7%)
D60  ``lpm``    130   178      pass, 0 violations  290,769        1,437 s    750 (84.5%)
D61  ``lpm36``  327   200      pass, 0 violations  325,247        1,673 s    838 (83.8%)
D62  ``lpm36``  328   200      pass, 0 violations  330,653        1,696 s    847 (84.7%)
D63  ``lpm``    131   178      pass, 0 violations  289,705        1,912 s    755 (85.0%)
D64  ``lpm``    132   178      pass, 0 violations  282,507        1,457 s    759 (85.5%)
D65  ``lpm36``  329   200      pass, 0 violations  326,599        1,764 s    856 (85.6%)
D66  ``lpm36``  330   200      pass, 0 violations  316,408        1,684 s    867 (86.7%)
D67  ``lpm36``  331   200      pass, 0 violations  323,402        2,211 s    881 (88.1%)
D68  ``lpm36``  332   200      pass, 0 violations  327,849        1,752 s    885 (88.5%)
D69  ``lpm36``  333   200      pass, 0 violations  327,167        1,725 s    890 (89.0%)
D70  ``lpm36``  334   200      pass, 0 violations  328,889        1,648 s    893 (89.3%)
D71  ``lpm36``  336   200      pass, 0 violations  327,362        885 s      897 (89.7%)
D72  ``lpm36``  335   200      pass, 0 violations  317,366        1,915 s    902 (90.2%)
D73  ``lpm36``  337   200      pass, 0 violations  335,651        712 s      906 (90.6%)
D74  ``lpm``    134   178      pass, 0 violations  276,405        1,149 s    768 (86.5%)
D75  ``lpm``    133   178      pass, 0 violations  282,550        1,176 s    770 (86.7%)
D76  ``lpm``    135   178      pass, 0 violations  286,604        1,174 s    779 (87.7%)
D77  ``lpm``    137   178      pass, 0 violations  288,794        1,164 s    786 (88.5%)
D78  ``lpm``    138   178      pass, 0 violations  288,344        1,179 s    792 (89.2%)
D79  ``lpm``    136   178      pass, 0 violations  295,910        1,216 s    795 (89.5%)
D80  ``lpm``    139   178      pass, 0 violations  288,567        1,047 s    797 (89.8%)
D81  ``lpm``    140   178      pass, 0 violations  285,046        1,031 s    800 (90.1%)
D82  ``lpm``    141   178      pass, 0 violations  292,019        1,063 s    806 (90.8%)
===  =========  ====  =======  ==================  =============  =========  ================

``make drc-windows`` with the window count of commit 25dc1d4 (unchanged
since), run in the tree of commit 505190f over the drc folders of R22 and
D9 to D21 and the later ``lpm36`` draws (38 runs), and of R21 and the
``lpm`` draws (38 runs), gave the totals: ``together 906 of 1000 windows,
90.6% of the die`` and ``together 806 of 888 windows, 90.8% of the die``.

All runs together covered 906 of ``lpm36``'s 1,000 windows (90.6%) and 806
of ``lpm``'s 888 (90.8%), which meets the 90% that was asked on both dies.
The draw is not uniform. Windows wholly inside a memory (210 of
``lpm36``'s windows, 154 of ``lpm``'s) held about 5% of the windows drawn
against their 17 to 21% of the die, and the draws return to the windows
with logic: in ``lpm36``'s first eleven draws, 1,903 drawn logic windows
covered only 508 of 790. The nine ``lpm`` draws D74 to D82 added 47 new
windows, 2 to 9 each. The 82 windows of ``lpm`` and 94 of ``lpm36`` that
no run drew were not checked. No draw found a violation, so no layout
changed.
