Hand-off views of the R11 build
===============================

These runs build and check the hand-off views on the R11 build (commit
57caa04, with the same layout up to commit d46ba52). Sign-off run R11 passed
27 checks on that layout and left power and IR open. The abstract and the
three timing models committed under ``views/`` are the ones built from it.
The stage was first written and tried on the R8 build (commit dcb8b56), and
the failing copies below date from that build, but for the one of run V1.

Before these runs, the views stage wrote one constraint file with the block's
reference-pin budgets, which no other tool can read without the sign-off
command's helper, and the abstract listed the threshold implants as
obstructions and every reserved track twice. The stage now writes hand-off
constraints for each mode and corner with the budgets as numbers, writes each
timing model from a copy without port drivers, and keeps only M1 to M7 in the
abstract.

Timing models against flat timing
---------------------------------

``make view-check`` times the 200 ports of each corner twice, through the
timing model and flat from the netlist and SPEF, under the corner's
constraints without port drivers. The table gives the largest difference,
model less flat, of each figure over all ports. On the R11 build::

    SS      rsp_data      late        48     48      737.4         +1.12  rsp_data[31]
    TT      rsp_data      early       48     48      382.0         -0.56  rsp_data[43]
    FF      rsp_data      late        48     48      397.6         +0.62  rsp_data[34]
    view_check: PASS

=============  ============  ============  ================  ================  ======
Corner         Input setup   Input hold    Clock-to-output,  Clock-to-output,  Result
                                           late              early
=============  ============  ============  ================  ================  ======
SS             -0.03 ps      0.00 ps       +1.12 ps          -0.39 ps          pass
TT             -0.02 ps      0.00 ps       +0.43 ps          -0.56 ps          pass
FF             -0.01 ps      0.00 ps       +0.62 ps          -0.41 ps          pass
FF, SS model   +70.96 ps     -130.42 ps    +396.73 ps        +320.98 ps        FAIL
=============  ============  ============  ================  ================  ======

The last row is the check of the FF corner with the SS model in place of the
FF one (``make view-check VIEW_CHECK_CORNERS=FF
VIEW_CHECK_MODEL=build/views/lpm_ss.lib``). It was run on the R8 build and
failed with 358 misses beyond 5 ps.

A first try on the R8 build counted no derate on the model's cell, on the
view that the models hold the block's derates. The clock-to-output times were
then 34 to 38 ps off at SS: the models' delay arcs carry no derate, while
their setup and hold checks already hold the block's own. The check therefore
derates the model's cell as the constraints derate every cell, and the
integration notes ask the top to do the same.

The same make target times the block flat under the hand-off constraints and
under its own, in both modes. On the R11 build no port's slack differed by
more than 0.01 ps at any corner in the functional mode. In the shift mode
the hand-off constraints gave the outputs less slack than the block's own,
until the change described below::

    compare_port_timing: SS shiftrsp_data      setup       48     48     7636.5         -6.93  rsp_data[8]
    compare_port_timing: TT shiftscan_out      setup        8      8     7759.8        -13.16  scan_out[6]
    compare_port_timing: FF shiftrsp_data      setup       48     48     7822.6         -4.58  rsp_data[37]

On the R8 build, a copy of the SS constraints with the request budget
loosened by 20 ps failed that comparison on every request input (+20.00 ps).

Shift-mode outputs
------------------

The shift-mode outputs lost the same amount at every port of a corner at SS
and FF, and only ``scan_out[5]`` to ``scan_out[7]`` lost it at TT. Timed under
the block's shift constraints at TT, the path to ``scan_out[6]`` launches
from a compare-lane register whose clock shares the tree with the reference
register ``u_engine.under1_b[9]`` down to ``clkbuf_5_1__f__11896_``, while
``req_ready`` shares less of it::

    scan_out[6]   28.11 10288.53   clock reconvergence pessimism   slack 7784.35
    req_ready     14.96 10275.37   clock reconvergence pessimism   slack 7750.91

The views stage gave a group of outputs one number, from the port with the
least credit, so the other ports lost the difference (13.15 ps at TT). The
block's own check is the contract, so the hand-off side was wrong. The
views stage now gives each output the required time of its own path, and
outputs with equal numbers share one line. The check now compares setup and
hold slack both ways and fails beyond 0.5 ps, where it had failed only on a
looser hand-off.

Run V1 (``make view-check`` on the build of commit 5f2a59e, whose layout is
R11's, with the views stage of commit 12e3fd3) finds the two sides within
0.01 ps at every corner in both modes, and the timing models unchanged. A
copy of the TT hand-off constraints that gives ``scan_out[5]`` to
``scan_out[7]`` the old shared number fails::

    compare_port_timing: TT shift: miss: scan_out[6] setup: 7784.35 against 7771.19 ps, -13.16 ps
    compare_port_timing: TT shift: 3 misses beyond 0.5 ps, FAIL

Left unchecked: ``scan_out``, ``scan_clk``, ``scan_mode`` and ``scan_en`` have
no path in the functional mode, so neither side times them, and the nine
reserved request bits (``req_data[24:16]``) are unread. The models are
functional only, so the shift mode is checked for its constraints but has no
model to compare.

Layer and track check of the abstract
-------------------------------------

``make check-layers`` now also reads the abstract. On the R11 build::

    check_layers: lpm.lef: size 365.85 by 230.31 um, as the DEF's die
    check_layers: lpm.lef: no pin or obstruction above M7
    check_layers: lpm.lef: every one of 1906 reserved tracks is covered by an obstruction on M7 over the block's height
    check_layers: lpm.lef: 1882 supply pins of VDD and VSS, one at each M7 strap end on the north and south edges
    check_layers: lpm.lef: 200 signal pins on M4 at the west edge
    check_layers: pass

==================================  =======================================================  ======
Copy of the abstract                Finding                                                  Result
==================================  =======================================================  ======
As built                            none                                                     pass
One reserved track obstruction cut  1 of 1906 reserved tracks open, at x = 0.016 um           FAIL
One M8 obstruction added            1 shape above M7                                         FAIL
One VDD pin moved by a track        1 strap end without a pin, 1 pin off a strap end         FAIL
==================================  =======================================================  ======

The three altered copies were made from the R8 build's abstract. The first
try of the cut copy passed, because the abstract listed every reserved track
twice. The views stage now writes each obstruction once, and the cut copy
fails.

Sign-off of the committed views
-------------------------------

Run R11, the whole sign-off of the R11 build, finds the committed views
equal to the ones built from its layout::

    PASS  rebuilt      4 of 4 items passed, 0 s
