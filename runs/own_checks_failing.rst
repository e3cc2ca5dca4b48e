Own checks on bad inputs (N1)
=============================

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
