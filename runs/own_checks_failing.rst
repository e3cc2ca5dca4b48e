Own checks on bad inputs (N1, N2)
=================================

Every check that the project writes for the routed block must be seen to
fail once on a bad input. Run N1 takes the build of run R8 (commit dcb8b56)
and, for each check, makes a bad copy of the check's own input by script,
runs the check on the good input and on the copy, and compares the check's
failing line with the fault that was put in. You repeat it with::

    make own-checks-negative

The target deletes ``build/negative/``, rebuilds every copy there from the
files in ``build/pnr/`` and ``build/gds/``, and passes only when every good
input passes and every copy fails with the expected line of its check. The
layout copies are odb edits in the router's Tcl
(``tests/negative/layout_faults.tcl``), the netlist copies are text edits in
Python (``tests/negative/netlist_faults.py``) and the GDS copy is a KLayout
edit (``tests/negative/gds_faults.py``). N1 ran the scripts of commit 9de4e40
on four threads in 84 s and ended with ``21 passed, 0 failed``.

Results
-------

All figures in this section come from run N1.

===================  =====================================================  ===========================  ==========================
Check                Bad copy                                               Good input (R8 build)        Bad copy
===================  =====================================================  ===========================  ==========================
Layer and track      ``lpm.gds`` with an M8 wire and an M7 wire on          pass                         FAIL on both faults
                     reserved track 300
Grid share           ``2_pdn.odb`` with every M6 strap 0.864 um wide        pass (M6 15.7%)              FAIL, M6 38.2%
                     instead of 0.288 um
Floorplan and scan   ``5_stitch.odb`` with bucket macro ``g_ram[0]``        pass                         FAIL, macro_edges
                     1 um off the north edge
Floorplan and scan   ``5_stitch.odb`` with the SI pin of                    pass                         FAIL, scan_chains
                     ``u_front.u_queue.count[1]`` cut
Chain trace          ``final.v`` with the same SI pin tied low              pass (8 chains)              FAIL, chain 4 broken
Scan shift           ``final.v`` with an inverter put in front of the       PASS, 8 chains deliver       FAIL, chain 4, 1,101
                     same SI pin, shifted against the good chains                                        mismatches
SLVT share           ``final.odb`` with 10,102 cells swapped to SLVT        PASS, 7.1%                   FAIL, 30.0%
Four-state reset     ``final.v`` with the reset input of                    PASS, 46,378 edges           FAIL, ``req_ready``
                     ``u_engine.emit_pending`` tied idle                                                 unknown at edge 272
Flavor twins         ``final.v`` with one ``DECAPx2_ASAP7_75t_L``           165 cells mapped             FAIL, no RVT model
Clock report         ``final.odb`` with the ``clk`` port cut from           figures, exit 0              stops, exit 1
                     its load                                                                            (no verdict)
===================  =====================================================  ===========================  ==========================

Every bad copy failed for the fault it holds. These are the lines that the
checks printed on the copies::

    check_layers: lpm.gds: FAIL, shapes above the top layer: {'80/0': 1}
    check_layers: lpm.gds: FAIL, 1 shapes within spacing of a reserved track, such as (19.2,100;19.2,110;19.232,110;19.232,100)
    check_layers: FAIL
    grid_share: M6 38.2% of 3599 unreserved tracks, limit 25%: FAIL
    check_floorplan: macro_edges  FAIL  {u_compare.g_ram\[0\].u_ram.u_macro against neither edge}
    check_floorplan: scan_chains  FAIL  {chain 4 is broken after 215 flops} {883 scan flops in no chain, ...} {lengths 215 to 1099 differ by 80.4%}
    scan_chains: chain 4: broken after 215 flops, _07721_ reaches nothing
    lpm_scan_tb: chain 4: 1101 bits checked, 1101 mismatches: FAIL
    lpm_scan_tb: FAIL, 1 of 8 chains do not deliver
    vt_share: SLVT 30.0% of the logic cells, limit 25%: FAIL
    xcheck: netlist: bench FAIL reset edge 272: req_ready is unknown
    xcheck: netlist: FAIL in 0 s, log in build/negative/xcheck/bad/xcheck/netlist.log
    xcheck: rtl: pass in 2 s, log in build/negative/xcheck/bad/xcheck/rtl.log
    flavor_twins: DECAPx2_ASAP7_75t_L has no RVT model
    Error: clock_report.tcl, 24 clk drives no cell

The macro copy also failed the keep-out item, since rows now enter the
moved macro's halo.

Commands
--------

The make checks run through their own targets, with the input variables
that they already have and ``OWN_CHECKS`` pointed into ``build/negative/``
so that the logs of the good build stay as they are:

=================  ===========================================================================
Check              Command on the bad copy
=================  ===========================================================================
Layer and track    ``make check-layers CHECK_GDS=.../check_layers/lpm.gds CHECK_DEF=.../final.def``
Chain trace        ``make scan-shift SCAN_NETLIST=.../scan_shift/cut/final.v``
Scan shift         ``make scan-shift SCAN_NETLIST=.../inverted/final.v SCAN_REFERENCE=build/pnr/final.v``
SLVT share         ``make vt-share VT_DATABASE=.../vt_share/final.odb``
Four-state reset   ``make xcheck XCHECK_NETLIST=.../xcheck/final.v``
Flavor twins       ``make xcheck XCHECK_NETLIST=.../flavor_twins/final.v``
=================  ===========================================================================

The layout scripts run in the router with their input variable set:
``GRID_DB`` for ``scripts/grid_share.tcl``, ``CHECK_DB`` for
``scripts/check_floorplan.tcl``, and ``PNR_DIR`` with ``CLOCK_STAGE=final``
for ``scripts/clock_report.tcl``. They are called directly rather than
through their make targets, because those targets write their logs into
``build/pnr/`` and name the stage databases as prerequisites. Both layer
check runs take the routed DEF through a link in ``build/negative/`` for the
same reason. No check was changed.

What the runs show
------------------

The scan shift simulation traces its chains in ``SCAN_REFERENCE`` before it
shifts. An inverted link in a copy that is traced on its own is counted as
one more inversion and passes, so the copy is shifted against the chains of
the good netlist, as the make rule allows. A cut link never reaches the
simulation: the chain trace stops it first, which is why the cut copy is the
bad input of the trace.

In the four-state reset run the fault is found by the bench inside the
run, which checks ``req_ready`` and ``rsp_valid`` at every edge and ends the
run at the first unknown value. In N1 the reset module's own tally then
printed ``lpm_xcheck: PASS, 3 edges after reset without an unknown control
output`` in the same log, and the view failed only on the simulator's exit
status. The module now also fails when the bench has counted a failure, and
on the same bad copy it prints::

    xcheck: netlist: FAIL, the bench failed 1 checks, 3 edges after reset

Its own count still covers only the scan outputs and the ``scan_clk`` edges
beyond what the bench checks, and no bad input of N1 reaches that count.

The layer and track check had been seen failing on three GDS and DEF copies
after R8 (``signoff_r8.rst``), made by a script that the project does not hold. N1 repeats two of
those faults from a committed script. The flavor twin script had no record
of a failure before N1.

Unchecked
---------

The clock report could not be made to fail, because it judges nothing. It
prints the insertion delay, the port-register skew and each macro's clock
lead against its aim, and exits 0 whatever the figures are. Its only stops
are errors when it cannot trace the clock, such as the one shown above. On
the R8 build it reports bucket macro ``g_ram[1]`` clocked 224.2 ps ahead of
its registers at func SS, against an aim of 60 ps, and nothing flags it.
Port skew and clock slew are judged by the sign-off command's clock check.

View checks against the release (N2)
------------------------------------

Release 1.1 must keep the block's interface to the chip's top as release 1.0
handed it off, so two checks compare the committed views with those of the
release commit (e91b11a), which the targets take out of git. ``make
abstract-check`` fails on any change of a pin, a port shape, a supply pin, an
obstruction or the macro's SIZE, ORIGIN, CLASS, SYMMETRY, SITE and FOREIGN.
``make arc-compare`` is a report. It lists every arc whose delay, transition
or constraint values moved by more than 1 ps at SS, TT or FF, every pin, arc
or table found in one model only and every pin capacitance that moved by more
than 0.01 fF, and writes the summary to ``build/arc_compare/arc_compare.rst``.
It fails only on a model that it cannot read. Both fail when the release
commit is not in the clone, as in a shallow clone.

Run N2 needs no layout. It takes the release's views out of git, makes the bad
copies with ``tests/negative/view_faults.py`` and runs both targets on them.
You repeat it with::

    make views-negative

N2 ran the scripts of commit 5c993ff in 8 s and ended with ``17 passed, 0
failed``. The committed abstract passed, with 202 pins (2 supply), 2,082 pin
shapes and 26,031 obstructions compared, and the release's models compared
with themselves listed nothing at any corner.

===================  =====================================================  ============================
Check                Copy of the release's view                             Result
===================  =====================================================  ============================
Abstract             ``clk`` pin shape moved 0.192 um in y                  FAIL, shape removed and added
Abstract             M7 obstruction of the reserved track at x = 0.192 um   FAIL, obstruction removed
                     removed
Abstract             SIZE widened by 0.054 um                               FAIL, SIZE changed
Abstract             ``VSS`` pin removed                                    FAIL, supply pin missing
Abstract             File cut after 20,000 of 29,551 lines                  FAIL, end of file at line 20000
Abstract             Release commit 0000000, which is not in the clone      FAIL, commit missing
Arcs                 SS ``req_ready`` ``cell_rise`` value moved by 2 ps     1 arc listed, +2.00 ps
Arcs                 Same value moved by 0.9 ps                             nothing listed
Arcs                 SS model cut after 3,000 of 11,769 lines               FAIL, model not read
Arcs                 Release commit 0000000                                 FAIL, commit missing
===================  =====================================================  ============================

These are the lines that the checks printed on the copies::

    abstract_check: pin clk: removed M4 (0, 121.056) (0.084, 121.08)
    abstract_check: pin clk: added M4 (0, 121.248) (0.084, 121.272)
    abstract_check: FAIL, 2 differences
    abstract_check: obstruction: removed M7 (0.192, 0) (0.224, 230.31)
    abstract_check: SIZE 365.85 BY 230.31 changed to 365.904 BY 230.31
    abstract_check: supply pin VSS missing from the candidate
    abstract_check: pin VSS removed
    abstract_check: build/negative/views/abstract_check/truncated/lpm.lef, line 20000: unexpected end of file
    abstract_check: release commit 0000000 is not in this clone (a shallow clone lacks it), set RELEASE_COMMIT or fetch the history
    arc_compare: SS: clk to req_ready rising_edge when 1'b1: cell_rise (delay) +2.00 ps at (0 ps, 0.315 fF), 579.84 to 581.84 ps
    arc_compare: SS: 362 arcs of 202 pins compared, 1 changed by more than 1 ps, 0 pins, arcs or tables in one file only, 0 capacitance changes
    arc_compare: SS: build/negative/views/arc_compare/truncated/lpm_ss.lib, line 3000: unexpected end of file
    arc_compare: FAIL, a model could not be read

The 2 ps copy also shows in the table that the target wrote::

    ======  =========  ===========  ===========  =====  =========  =========  ===========
    Corner  Pin        Related pin  Type         Sense  Condition  Table      Change (ps)
    ======  =========  ===========  ===========  =====  =========  =========  ===========
    SS      req_ready  clk          rising_edge  -      1'b1       cell_rise  +2.00
    ======  =========  ===========  ===========  =====  =========  =========  ===========

Each check was also run once in a weakened form, to see that the run
notices. With the obstructions compared against themselves, N2 ended ``16 passed, 1
failed`` on the removed obstruction, and with the arc threshold raised
tenfold it ended ``14 passed, 3 failed`` on the 2 ps copy. A clone of
depth 1 stopped both targets with the missing-commit line above, and a full
clone passed the abstract check.

The abstract shows each supply only as 32 nm squares on M7 at the top and
bottom edges, so a change of the power grid inside the block is seen only
where it moves those squares or the obstructions. Arcs are matched by pin,
related pin, timing type, sense and ``sdf_cond``, so a renamed condition
shows as one arc removed and one added. Where a table's index changed, the
new table is interpolated at the released index points. No N2 copy changes
an index, so N2 does not exercise the interpolation.
