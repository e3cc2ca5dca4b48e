Release 1.3 (V4, V5, A1 to A4, N3, N4, R25 to R28)
==================================================

Release 1.3 keeps both layouts of release 1.2 and changes their views. The
abstracts of release 1.2 stated the routing contract the wrong way round
(design review, Hand-off abstracts, HV1 and HV2): they obstructed every
reserved M7 track over the block's height, the block's own M7 tracks only
where it draws metal, and M1 to M6 only under the block's own shapes. The
new abstracts obstruct every owned M7 track and leave the reserved ones
open, and close M1 to M6 but for the pin access. The views stage also
writes timing models of scan shift. The runs below ran on a machine
whose build folder started empty. The rebuild and the views runs V4 and V5
ran in the working tree just before the commits that hold their scripts
(27332b3 to 4504c28), with those scripts as committed, and the views they
wrote equal the committed ones file for file; A1 to A4, R25 and R26 ran
at commit 4504c28, and N3 at fdd458e. After those runs the layout scripts
were found to call commands and options of the place-and-route tool's own,
which now sit behind the layout hooks; both layouts were rebuilt with the
hooks, byte for byte, and the release runs R27 and R28, which release 1.3
rests on, and N4 ran at commit ecf6658 (Layout hooks, and release runs R27
and R28).

Rebuild on an empty build folder
--------------------------------

``make final gds`` and ``make LEVEL=lpm36 final gds`` ran side by side on
4 threads each. ``lpm``'s build rebuilt release 1.0's routed layout from
commit e91b11a, patched it (499 s) and ran the timing ECO (150 s), in 32
minutes in all; ``lpm36``'s ran from synthesis to GDS in 16 minutes.

==============  ==========================================  ==========================================
Block           Final DEF SHA-256                           Against the signed-off layout
==============  ==========================================  ==========================================
``lpm``         5ed3b62c6704b6f712acc3d2a406b534            equal to E14's (run record Release 1.1),
                c44048b7a5143c95e91417af8f714797            which R19, R24, R26 and R28 signed off
``lpm36``       6f0d32891c42dea5b3b14c9eab8969b6            equal to X5's (run record Derivative
                60a2fd52c3754d997a405bd8e9c51cb1            lpm36), which R22, R23, R25 and R27 signed
                                                            off
==============  ==========================================  ==========================================

The GDS records the time it was written, so its SHA-256 differs at every
merge, as the run record Release 1.2 notes. ``scripts/gds_digest.py``
hashes it with the dates of the library and cell headers set to zero.
Two merges of ``lpm36``'s final DEF, minutes apart (``make LEVEL=lpm36
gds`` and the same into ``GDS_DIR=build/lpm36/gds-again``), gave SHA-256
02efb8ef... and 3a4486fc... and the same digest without write times,
d3a1b5e5...7d7813, over 281 headers. The merge script, the LEFs and the
cells' GDS are those of release 1.2, so the GDS holds release 1.2's
layout; the sign-off command's layout check compares each GDS with its
database in R25 and R26. The GDS that release 1.2's runs read is not on
this machine, so its digest without write times was not taken. The
release 1.2 figures and DRC coverage rest on the final DEFs, which are
equal.

Abstracts
---------

``flow/abstract.tcl`` writes each abstract at the end of the views stage,
in the SS functional session. It first checks that the layout's M7
routing blockages are the reserved tracks (every third track of the
block's M7 grid), then writes the layout's own shapes without bloat for
the abstract check, and then the abstract: the writer's pins and outline
as written, one obstruction a wire wide over the block's height on each
owned M7 track, one obstruction over the whole block on M1, M2, M3, M5 and
M6, and on M4 the whole block but for a channel to each signal pin.

A channel runs from the west edge to the pin's east end (0.084 um) and
clears the pin by 0.072 um north and south: the spacing that the
technology LEF's M4 table gives for a shape as wide as the block is high,
since the rest of M4 is one obstruction. On M7 the obstructions are a wire
wide, so that a minimum wire on a reserved track keeps the plain minimum
spacing of 0.032 um to them; one obstruction over two neighbouring owned
tracks would be a wide shape, which the table keeps 0.072 um from a wire.
A drawn M4 shape of another net inside a channel stays obstructed as
drawn: ``lpm`` has one, beside ``scan_out[5]`` (x 0.037 to 0.084 um,
y 123.888 to 123.912 um), and ``lpm36`` none.

Obstruction rectangles by layer, as ``scripts/abstract_check.py
--obstructions list`` counts them between release 1.2's committed abstract
and the new one of each block (the new ones from runs V5 and V4):

=====  ===========  ===========  ===========  ===========
Layer  ``lpm`` 1.2  ``lpm`` 1.3  ``lpm36``    ``lpm36``
                                 1.2          1.3
=====  ===========  ===========  ===========  ===========
M1     28           1            30           1
M2     968          1            1,180        1
M3     4,154        1            5,548        1
M4     3,469        203          4,386        202
M5     3,638        1            4,018        1
M6     2,510        1            3,299        1
M7     11,264       3,810        11,579       4,108
All    26,031       4,018        30,040       4,315
=====  ===========  ===========  ===========  ===========

The same comparison found the 202 pins of each block equal to release
1.2's (2,082 pin shapes in ``lpm`` and 2,232 in ``lpm36``), with the same
class, origin and size.

The abstract check of the views stage found every shape that each layout
draws on M1 to M7 under the new obstructions or pins (0 pieces outside on
every layer, both blocks). ``make abstract-check`` compared ``lpm``'s new
abstract with release 1.0's: 202 pins (2 supply) and 2,082 pin shapes
equal, class, origin and size equal (neither abstract names a site or a
symmetry), and the obstructions listed as changed on
every layer (26,031 to 4,018), which it reports without judging. ``make
check-layers`` passed on both blocks with the GDS, the DEF and the new
abstract:

.. code-block:: text

   check_layers: lpm.lef: every one of 1906 reserved tracks is open over the block's height, with no obstruction within 0.048 um of its centre line
   check_layers: lpm.lef: every one of 3810 owned M7 tracks is obstructed over the block's height
   check_layers: lpm.lef: M4 is obstructed over the whole block except 200 pin channels
   check_layers: lpm.lef: M5 is obstructed over the whole block
   check_layers: lpm36.lef: every one of 2054 reserved tracks is open over the block's height, with no obstruction within 0.048 um of its centre line
   check_layers: lpm36.lef: every one of 4108 owned M7 tracks is obstructed over the block's height
   check_layers: pass

The views and models that these runs wrote equal the committed ones, file
for file, for both blocks.

Shift models and the view check, V4 and V5
------------------------------------------

The views stage writes each corner's model in a session of its own for
each mode: the functional model from ``model_CORNER.sdc`` and the shift
model from ``model_shift_CORNER.sdc``, the hand-off constraints of that
mode without ``set_driving_cell``. The functional models are byte for
byte release 1.2's. ``make view-check`` (V5 for ``lpm``, V4 for
``lpm36``) timed every port flat and through the model in both modes at
each corner, and passed:

=========  ======  ==========================  ==========================
Block      Corner  Functional, largest diff    Shift, largest diff
=========  ======  ==========================  ==========================
``lpm``    SS      +1.13 ps, ``rsp_data[32]``  +1.14 ps, ``rsp_data[32]``
``lpm``    TT      -0.58 ps, ``rsp_data[43]``  -0.56 ps, ``rsp_data[43]``
``lpm``    FF      +0.63 ps, ``rsp_data[32]``  +0.63 ps, ``rsp_data[33]``
``lpm36``  SS      +1.22 ps, ``rsp_data[24]``  +1.21 ps, ``rsp_data[24]``
``lpm36``  TT      +0.50 ps, ``rsp_data[34]``  +0.51 ps, ``scan_out[7]``
``lpm36``  FF      +0.68 ps, ``rsp_data[35]``  +0.68 ps, ``rsp_data[28]``
=========  ======  ==========================  ==========================

The limit is 5 ps. The hand-off constraints agreed with the block's own
within 0.5 ps at every port, corner and mode. In a shift model ``scan_clk``
has its pulse width, period and clock tree arcs, ``scan_en`` and
``scan_in`` their setup and hold, and ``scan_out`` its clock-to-output;
``scan_en`` is free in that mode, so the other ports keep their capture
and launch arcs under ``scan_clk``, and ``clk`` and ``scan_mode`` have
none. An SS shift model read in place of the FF one fails the check:

.. code-block:: text

   $ make view-check VIEW_CHECK_CORNERS=FF VIEW_CHECK_SHIFT_MODEL=build/views/lpm_shift_ss.lib ...
   compare_port_timing: FF shift: 375 misses beyond 5.0 ps, FAIL
   view_check: FAIL

That case is in the bad-input suite (N3), where it ran on the models of V5.

Top routing trial, A1 to A4
---------------------------

``make top-trial`` (Integration notes, Top routing trial) ran for each
block with its committed abstract and with release 1.2's, on 4 threads,
at commit 4504c28 while the release runs ran beside it, each into its own
folder (``TRIAL_DIR=build/trial-A1`` and so on; release 1.2's abstracts
taken by ``git show 465780e:views/NAME.lef``).

====  =========  ============  =======  ==========  ================  =============  ========  =======
Run   Block      Abstract      Route    Router      M7 inside block,  Shapes below   Pins      Verdict
                               time     violations  off reserved      M7 in block    reached
====  =========  ============  =======  ==========  ================  =============  ========  =======
A1    ``lpm``    release 1.3   1 s      0           0 (300 on)        0              52 of 52  PASS
A2    ``lpm``    release 1.2   115 s    508         2,184             9,514          52 of 52  FAIL
A3    ``lpm36``  release 1.3   1 s      0           0 (300 on)        0              52 of 52  PASS
A4    ``lpm36``  release 1.2   55 s     141         2,585             8,594          52 of 52  FAIL
====  =========  ============  =======  ==========  ================  =============  ========  =======

In A1 and A3 all 300 south-to-north nets cross the block on a reserved
M7 track, the 52 pin nets enter the block only on M4 in their own
channels, no top shape overlaps an obstruction, all 352 nets are joined
and every supply pin square meets its strap. In A2 and A4 the router
crosses on the block's own tracks and below M7 and runs over
obstructions (787 and 337 shapes), and only 138 and 137 of the 300 nets
cross on M7; each fails four of the seven checks (router, tracks, layers,
clear). A1:

.. code-block:: text

   top_trial: router    pass  0 violations in droute.drc.rpt, 0 in a fresh check (check_drc.rpt)
   top_trial: tracks    pass  300 M7 shapes inside the block on reserved tracks, 0 off them, 300 of 300 nets from the south edge to the north cross on M7
   top_trial: layers    pass  0 shapes on M1 to M6 or a via layer inside the block, 52 M4 shapes inside pin channels
   top_trial: clear     pass  0 top shapes inside the block over an obstruction of the abstract
   top_trial: pins      pass  52 of 52 block pins reached by their wire
   top_trial: nets      pass  352 of 352 nets joined, 0 unrouted, 0 open
   top_trial: straps    pass  1882 of 1882 supply pin squares continued by a strap of their net to the die edge
   top_trial: PASS

A2:

.. code-block:: text

   top_trial: router    FAIL  508 violations in droute.drc.rpt, 512 in a fresh check (check_drc.rpt)
   top_trial: tracks    FAIL  0 M7 shapes inside the block on reserved tracks, 2184 off them, 138 of 300 nets from the south edge to the north cross on M7
   top_trial: layers    FAIL  9514 shapes on M1 to M6 or a via layer inside the block, 52 M4 shapes inside pin channels
   top_trial: clear     FAIL  787 top shapes inside the block over an obstruction of the abstract
   top_trial: FAIL

The trial's top holds no cells, and its crossing nets have one pin on
each die edge; congestion from a top's own logic at the block's edges
was not tried.

Bad-input suite, N3
-------------------

``make own-checks-negative`` ran at commit fdd458e on the builds above,
after ``make own-checks`` for both blocks had passed (layer check, grid
share, floorplan and scan, SLVT share, scan shift, four-state reset check,
and for ``lpm36`` the output driver check). It passed 46 of 46 cases of
the layout checks in 253 s and 23 of 23 of the view checks in 18 s. The
cases new in release 1.3:

- The layer check on each block's committed abstract, with the DEF's
  tracks and straps (``CHECK_ABSTRACT_ONLY=1``), passes; on release 1.2's
  abstract it fails with three lines of its own, for ``lpm``:

  .. code-block:: text

     check_layers: lpm.lef: FAIL, 1906 M7 obstructions on a reserved track or within 0.048 um of its centre line, such as (0,0;0.032,230.31), ...
     check_layers: lpm.lef: FAIL, 2869 of 3810 owned M7 tracks are not obstructed over the block's height, such as x = 0.080, 0.144, 0.272
     check_layers: lpm.lef: FAIL, M5 is open outside the pin channels in 204 places over 48442.490 um2 of 84259 um2, such as ...

  and for ``lpm36`` with 2,054 obstructed reserved tracks, 3,092 of 4,108
  owned tracks open and M5 open over 54,192 um2 of 97,853 um2.
- The top routing trial passes on each committed abstract and fails on
  release 1.2's with its tracks, layers and router lines (the figures of A2
  and A4 again, to the shape).
- The view check at FF passes with its own models and, with ``lpm``'s SS
  shift model read in place of the FF one, fails in the shift comparison
  alone (375 misses beyond 5 ps) while the functional comparison passes.
- The abstract check's case that drops an M7 obstruction now has the
  change listed rather than failed, with the layer's count (``obstructions
  on M7: ... (listed only)``); moved pins, a changed size, a dropped supply
  pin and a cut file still fail.

A first run of the suite at be682bf failed 17 cases, and the failures were
the suite's own: the layout checks of ``lpm`` read the flow's own placed
stages (``2_pdn``, ``5_stitch``), which a build of the patched layout
alone does not make until ``make own-checks`` has run, and the command
that wrote release 1.2's abstracts left the files empty, which the layer
check and the trial failed without their fault lines. The second run
showed the view check's bad case matched on a hand-off line that passes,
so its pattern now names the shift miss line itself.

CI
--

``.ci/run`` in a fresh clone of commit be682bf, with an empty HOME and a
build folder of its own, passed all 14 steps in 799 s, among them the two
new ones: the top routing trial of each block around its committed
abstract, 1 s each.

Release runs, R25 and R26
-------------------------

Both release runs started side by side in the tree of commit 4504c28, on
the layouts of E14 (``lpm``) and X5 (``lpm36``) rebuilt above and the
views of V4 and V5. The commits made while they ran (97e6bdd, be682bf)
change the picture script and the bad-input suite, which the sign-off
command does not read.

.. code-block:: text

   signoff run signoff/lpm36.toml --release -j 6 --out build/lpm36/signoff-R25
   signoff run signoff/lpm.toml --release -j 5 --out build/signoff-R26

====  =========  ===========  ========================================================================
Run   Block      Last check   Verdict
====  =========  ===========  ========================================================================
R25   ``lpm36``  3,027 s      SIGNOFF PASS lpm36: 30 passed; not applicable: frozen, antenna, levels,
                              faults
R26   ``lpm``    2,376 s      SIGNOFF PASS lpm: 30 passed; not applicable: frozen, antenna, levels,
                              faults
====  =========  ===========  ========================================================================

The rebuilt check compared the seven committed views of each block (the
abstract, three functional and three shift models) with the ones just
built, and passed. Each run found its 19 recorded figures within
tolerance, and the figures of the README's table are those of R24 and R23
to the last digit that the report gives:

=========================================  ===========================  ===========================
Figure (report.json)                       R26, ``lpm``                 R25, ``lpm36``
=========================================  ===========================  ===========================
Setup, func, SS / TT / FF                  +41.3 / +272.9 / +333.0      +78.2 / +269.4 / +331.9
Setup, shift, SS / TT / FF                 +5,768.5 / +6,450.7 /        +6,437.1 / +6,920.4 /
                                           +6,837.2                     +7,196.5
Hold, SS / TT / FF                         +36.7 / +22.4 / +14.4        +33.1 / +20.6 / +13.6
Static IR drop, worst rail                 2.69 %                       2.47 %
Power at the workload, TT                  82.8 mW                      95.4 mW
Mutants caught, all / control              96.7 / 100 %                 96.7 / 95 %
Router and DRC violations                  0 / 0                        0 / 0
DRC windows drawn                          178 of 888                   200 of 1,000
=========================================  ===========================  ===========================

The lock check passed in both. R26:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  design       14 of 14 items passed, 47 s
   PASS  structure    7 of 7 items passed, 49 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  crossings    4 of 4 items passed, 139 s
   PASS  placement    4 of 4 items passed, 201 s
   PASS  coverage     3 of 3 items passed, 331 s
   PASS  bench        16 of 16 items passed, 333 s
   PASS  lvs          7 of 7 items passed, 396 s
   PASS  grid         7 of 7 items passed, 408 s
   PASS  rtl          7 of 7 items passed, 456 s
   PASS  gatesim      24 of 24 items passed, 753 s
   PASS  power        3 of 3 items passed, 807 s
   PASS  macros       15 of 15 items passed, 1023 s
   PASS  electrical   13 of 13 items passed, 1181 s
   PASS  parasitics   3 of 3 items passed, 1184 s
   PASS  slack        36 of 36 items passed, 1186 s
   PASS  corners      11 of 11 items passed, 1186 s
   PASS  exceptions   3 of 3 items passed, 1524 s
   PASS  clocks       10 of 10 items passed, 1524 s
   PASS  constrained  19 of 19 items passed, 1524 s
   PASS  sdc          21 of 21 items passed, 1524 s
   PASS  routing      6 of 6 items passed, 1804 s
   PASS  mutants      2 of 2 items passed, 2016 s
   PASS  drc          3 of 3 items passed, 2102 s
   PASS  ir           2 of 2 items passed, 2376 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lpm: 30 passed; not applicable: frozen, antenna, levels, faults

R25:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  design       14 of 14 items passed, 53 s
   PASS  structure    7 of 7 items passed, 57 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  crossings    4 of 4 items passed, 259 s
   PASS  bench        16 of 16 items passed, 318 s
   PASS  coverage     3 of 3 items passed, 323 s
   PASS  grid         7 of 7 items passed, 438 s
   PASS  rtl          7 of 7 items passed, 543 s
   PASS  lvs          7 of 7 items passed, 607 s
   PASS  gatesim      24 of 24 items passed, 659 s
   PASS  power        3 of 3 items passed, 1027 s
   PASS  placement    4 of 4 items passed, 1088 s
   PASS  macros       15 of 15 items passed, 1212 s
   PASS  electrical   13 of 13 items passed, 1442 s
   PASS  parasitics   3 of 3 items passed, 1442 s
   PASS  slack        36 of 36 items passed, 1445 s
   PASS  corners      11 of 11 items passed, 1446 s
   PASS  mutants      2 of 2 items passed, 1691 s
   PASS  drc          3 of 3 items passed, 1798 s
   PASS  exceptions   3 of 3 items passed, 1830 s
   PASS  constrained  19 of 19 items passed, 1830 s
   PASS  clocks       10 of 10 items passed, 1830 s
   PASS  sdc          21 of 21 items passed, 1830 s
   PASS  routing      6 of 6 items passed, 3017 s
   PASS  ir           2 of 2 items passed, 3027 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lpm36: 30 passed; not applicable: frozen, antenna, levels, faults

Layout hooks, and release runs R27 and R28
------------------------------------------

A check of every command and option in the layout scripts (``flow/*.tcl``
and ``scripts/*.tcl``) against OpenROAD's own help found five that are the
place-and-route tool's alone: the detailed router's time limit
(``route_and_mend`` in ``flow/settings.tcl``), ``repair_design
-case_ports`` and two reports in ``flow/repair.tcl``, and
``extract_parasitics -for_timing`` in ``flow/patch.tcl`` and
``flow/eco.tcl``. They now sit behind procedures of
``tools/layout_hooks.tcl`` (commits b14201e and 60aed28), which
``flow/settings.tcl`` loads from ``LAYOUT_HOOKS``; the commands that run
are the same. Release 1.0's own scripts, rebuilt from commit e91b11a,
still call them directly. ``drt::check_drc`` and ``set_thread_count`` were
read as OpenROAD's (the machine's notes use the first in OpenROAD).

The hooks file and the settings are inputs of every layout stage, so
``make final gds`` and ``make LEVEL=lpm36 final gds`` ran every stage again
from the same synthesized netlists (``lpm``'s patch 516 s and timing ECO
150 s; ``lpm36`` from the floorplan). Both final DEFs came out byte for
byte equal to the ones before (``cmp``; SHA-256 5ed3b62c...f714797 and
6f0d3289...c51cb1), so the GDS inputs were unchanged and the merge did not
run again. The views, ``make view-check``, ``make check-layers``, ``make
abstract-check``, ``make top-trial`` and ``make own-checks`` of both blocks
passed again, and all seven views of each block equal the committed ones.
``make own-checks-negative`` (N4) passed 46 of 46 and 23 of 23 cases.

Both release runs then ran side by side in the tree of commit ecf6658
(the runs started at a commit with the same tree, whose tools commit was
later given a reworded message, which made it ecf6658):

.. code-block:: text

   signoff run signoff/lpm36.toml --release -j 6 --out build/lpm36/signoff-R27
   signoff run signoff/lpm.toml --release -j 5 --out build/signoff-R28

====  =========  ===========  ========================================================================
Run   Block      Last check   Verdict
====  =========  ===========  ========================================================================
R27   ``lpm36``  3,398 s      SIGNOFF PASS lpm36: 30 passed; not applicable: frozen, antenna, levels,
                              faults
R28   ``lpm``    2,747 s      SIGNOFF PASS lpm: 30 passed; not applicable: frozen, antenna, levels,
                              faults
====  =========  ===========  ========================================================================

Every figure in the reports of R27 and R28 equals R25's and R26's (the
table above), but the bench's simulation time. CI in a fresh clone of the
same commit, with an empty HOME, passed all 14 steps in 889 s while the
release runs ran beside it. R28:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  structure    7 of 7 items passed, 61 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 312 s
   PASS  crossings    4 of 4 items passed, 352 s
   PASS  coverage     3 of 3 items passed, 376 s
   PASS  placement    4 of 4 items passed, 379 s
   PASS  bench        16 of 16 items passed, 379 s
   PASS  lvs          7 of 7 items passed, 407 s
   PASS  rtl          7 of 7 items passed, 488 s
   PASS  gatesim      24 of 24 items passed, 814 s
   PASS  grid         7 of 7 items passed, 910 s
   PASS  power        3 of 3 items passed, 1300 s
   PASS  electrical   13 of 13 items passed, 1303 s
   PASS  parasitics   3 of 3 items passed, 1306 s
   PASS  corners      11 of 11 items passed, 1309 s
   PASS  slack        36 of 36 items passed, 1309 s
   PASS  exceptions   3 of 3 items passed, 1808 s
   PASS  clocks       10 of 10 items passed, 1809 s
   PASS  constrained  19 of 19 items passed, 1809 s
   PASS  sdc          21 of 21 items passed, 1809 s
   PASS  macros       15 of 15 items passed, 1910 s
   PASS  routing      6 of 6 items passed, 2055 s
   PASS  drc          3 of 3 items passed, 2302 s
   PASS  mutants      2 of 2 items passed, 2312 s
   PASS  ir           2 of 2 items passed, 2747 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lpm: 30 passed; not applicable: frozen, antenna, levels, faults

R27:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 57 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  crossings    4 of 4 items passed, 160 s
   PASS  placement    4 of 4 items passed, 162 s
   PASS  bench        16 of 16 items passed, 162 s
   PASS  coverage     3 of 3 items passed, 178 s
   PASS  rtl          7 of 7 items passed, 503 s
   PASS  gatesim      24 of 24 items passed, 578 s
   PASS  electrical   13 of 13 items passed, 1055 s
   PASS  parasitics   3 of 3 items passed, 1058 s
   PASS  corners      11 of 11 items passed, 1059 s
   PASS  slack        36 of 36 items passed, 1060 s
   PASS  lvs          7 of 7 items passed, 1092 s
   PASS  grid         7 of 7 items passed, 1237 s
   PASS  power        3 of 3 items passed, 1389 s
   PASS  mutants      2 of 2 items passed, 1737 s
   PASS  exceptions   3 of 3 items passed, 1765 s
   PASS  clocks       10 of 10 items passed, 1766 s
   PASS  constrained  19 of 19 items passed, 1766 s
   PASS  sdc          21 of 21 items passed, 1766 s
   PASS  macros       15 of 15 items passed, 1848 s
   PASS  drc          3 of 3 items passed, 1986 s
   PASS  routing      6 of 6 items passed, 2451 s
   PASS  ir           2 of 2 items passed, 3398 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lpm36: 30 passed; not applicable: frozen, antenna, levels, faults
