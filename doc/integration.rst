Integration notes
=================

Suevite-LPM is delivered as one hardened block, ``lpm``, for the top of the
switch, which instantiates eight copies. The block is closed on ASAP7 with M8
and M9 removed, draws nothing above M7, and leaves every third M7 track to
the top.

This page describes ``lpm`` as release 1.1 left it, which release 1.2 keeps
unchanged. The derivative ``lpm36`` has a page of its own (Integration
notes, lpm36). Every figure on it comes from the build
whose final stage is the patch of release 1.0's routed layout (runs P14 and
E14, from the tree of commit 697ddb7), on which sign-off run R19 and release
run R20 ran. The layout figures come from ``make views`` and ``make
figures`` on that build, which print them again on any later layout.
Changes from release 1.0 lists what moved at the interface.

Views
-----

``make views`` builds the GDS and the hand-off views from the final database
into ``build/views/``. The LEF abstract and the three timing models are also
committed under ``views/``, and sign-off checks that they equal the ones just
built. The committed copies are those of the E14 build. Write them again
with ``make views update-views`` whenever the layout changes.

==========================  ====================================================================
File                        Contents
==========================  ====================================================================
``build/gds/lpm.gds``       Layout merged with the kit's cells, M1 to M7 only, memories as empty cells
``views/lpm.lef``           Abstract: pins, supply pins and obstructions on M1 to M7
``views/lpm_ss.lib``        Timing model at SS (0.63 V, 100 C)
``views/lpm_tt.lib``        Timing model at TT
``views/lpm_ff.lib``        Timing model at FF
``lpm.v``                   Final netlist, without taps and fill
``lpm.spef``                Parasitics of the routed block, for every corner
``lpm_func_CORNER.sdc``     Functional constraints at SS, TT or FF, with the budgets as numbers
``lpm_shift_CORNER.sdc``    Scan shift constraints at SS, TT or FF, with the budgets as numbers
==========================  ====================================================================

Use the views by corner and mode as follows:

======  ===============  ======================================  ==============================
Corner  Check            Timing model                            Constraints
======  ===============  ======================================  ==============================
SS      Setup            ``lpm_ss.lib``                          ``lpm_func_ss.sdc``
TT      Power, typical   ``lpm_tt.lib``                          ``lpm_func_tt.sdc``
FF      Hold             ``lpm_ff.lib``                          ``lpm_func_ff.sdc``
any     Scan shift       none, time the netlist and SPEF flat    ``lpm_shift_CORNER.sdc``
any     Flat sign-off    none, time the netlist and SPEF flat    the top's own
======  ===============  ======================================  ==============================

Each timing model is written in a session with only its own corner loaded,
and from a copy of that corner's functional constraints without
``set_driving_cell``, so that no driver is counted into the arcs. The kit's
extraction rules hold one RC model, so the single SPEF serves all three
corners.

``make view-check`` times the block's ports at each corner once through the
model and once flat from the netlist and SPEF, under the same constraints.
Setup and hold at every input and clock-to-output at every output agree
within 5 ps. On the E14 build the largest difference is 1.13 ps (SS, the
late arrival at ``rsp_data[32]``), against 0.58 ps at TT and 0.63 ps at FF
(run V3, recorded in the run record Release 1.1).

Changes from release 1.0
------------------------

Release 1.1 changes the update engine so that buckets emptied while they
are shared are freed (Suevite-LPM interface, DELETE and Shared buckets).
The ports, the packet formats and every lookup result are unchanged, and
DELETE answers the new status SHARED (code 6). The control plane must
release shared buckets as the interface describes, or they stay allocated
as in release 1.0.

The layout is release 1.0's routed layout with a functional patch and a
timing ECO, whose new wires were routed inside release 1.0's abstract. The
outline, rows, pins, memory places, power grid and reserved tracks are
release 1.0's, and so is the abstract: ``views/lpm.lef`` is release 1.0's
file unchanged. ``make abstract-check`` compares it with release 1.0's (202
pins, 2,082 pin shapes, 26,031 obstructions, all equal) and holds every
shape that the layout draws on M1 to M7 against its obstructions and pins:
none lies outside. Keep the abstract that you have.

``make arc-compare`` lists every arc of the timing models that moved by more
than 1 ps against release 1.0's, in the generated table Timing arcs of the
models in views against release commit e91b11a (``doc/arc_changes_1_1.rst``).
The largest change of each group, at any index point of its tables, is:

=========================================  ======  =========  =========  =========
Ports and arcs                             Arcs    SS (ps)    TT (ps)    FF (ps)
=========================================  ======  =========  =========  =========
``req_data`` setup                         119     +31.5      +19.6      +13.5
``req_data`` hold                          119     -26.4      -16.6      -10.7
``rst_n`` setup, hold                      2       +11.5      -9.3       +8.8
``scan_in`` setup, hold                    16      +6.0       +4.6       +3.8
``req_valid`` setup, hold                  2       +4.8       +4.0       +3.4
``clk`` period, pulse width, tree paths    4       +5.5       +4.8       +4.3
``req_ready``, ``rsp_valid`` to output     4       +4.6       +3.8       +3.3
``rsp_data`` to output                     96      +1488.2    +853.9     +509.0
=========================================  ======  =========  =========  =========

The port budgets are the same as in release 1.0, and the block meets them
at every corner, so a top that was closed to the budgets still meets them.
Time the top again with the new models; no other action is needed. Most
arcs moved by 4 to 6 ps, because the clock's mean insertion at SS is 5.3 ps
later than in release 1.0 (419.1 against 413.8 ps), which the models
carry. The patch and its ECO placed a new register and routed the clock
nets of the cells they added or moved again, which is the likely cause;
it was not traced path by path.
The output changes of several hundred ps are transitions at the models'
largest loads on ``rsp_data[30]``, ``rsp_data[32]``, ``rsp_data[44]`` and
``rsp_data[45]``, which the patch's hold repair now drives through a hold
delay cell, as 44 other outputs were in release 1.0 (see Known limits of
the views). Keep the load on those four near the budgets' 10 fF.

Outline and placement
---------------------

==================  =============================================================
Item                Value
==================  =============================================================
Die                 365.85 um by 230.31 um, origin at the south-west corner
Core                361.53 um by 225.99 um, 2.16 um inside the die on every side
Layers              M1 to M7, nothing on M8 or above
Signal pins         200, on M4 at the west edge
Supply pins         VDD and VSS, 1,882 in all, on M7 at the north and south edges
Orientations        R0, and MX with the pin order reversed
==================  =============================================================

Place the block with its west edge on the top's M7 track grid, so that its M7
track k (at 0.016 + 0.064 k um from its west edge) is a track of the top.
The supply straps and reserved tracks then line up with the top's. R90 and
R270 are not allowed, because M7 runs north to south. MY and R180 move the
pins to the east edge and the straps off the top's pattern, so they are not
allowed either. MX keeps every track, but turns the pin order shown below
upside down.

The block's own cells stay 2.16 um inside its outline, so the top's cells may
be placed against the north, south and east edges. Keep a placement halo of
at least 2 um along the west edge, so that the top's wires can reach the 200
M4 pins.

Routing over the block
----------------------

The top may route over the block only on the reserved M7 tracks, which are
the tracks whose index k is a multiple of three (1,906 of 5,716). The block
draws nothing on them and nothing within 0.048 um of their centre lines.
Every other M7 track and all of M1 to M6 belong to the block. The abstract
shows the block's own M7 metal and one obstruction a wire wide over
each reserved track, over the block's whole height, and obstructs M1 to M6
where the block uses them.

``make check-layers`` checks the GDS, the DEF and the abstract: nothing above
M7, no block shape on or beside a reserved track, an obstruction over every
reserved track, and one supply pin at each M7 strap end of the DEF.

Supply
------

The block's M7 straps are one track wide (0.032 um) and run the full height
of the block. VDD takes the tracks 12 n + 1 and VSS the tracks 12 n + 7, so
each net has a strap every 0.768 um (471 VDD straps and 470 VSS straps). The
supply pins are the strap ends, 0.032 um squares on the north and south
edges. Your M7 straps must continue on the same tracks and meet the block's
at the north and south edges. The block has no other supply pin.

The block's own static IR drop, with the supply applied at exactly those
strap ends, is 2.64% on VDD (18.5 mV) and 2.69% on VSS (18.8 mV) at 82.8 mW
(sign-off run R19 on the E14 layout). Both rails are under the block's 3%
limit. The drop of your grid to the strap ends adds to this figure, so the
budget for the sum has to be shared between the top and the block.

Clocks
------

``clk`` and ``scan_clk`` enter on the west edge and meet in the block's clock
mux, which ``scan_mode`` selects. The insertion delay is the clock arrival at
the block's registers after the edge at the clock pin, driven by a
``BUFx4_ASAP7_75t_R``. The mean is the latency that your clock tree balances
to. The timing models hold it in their arcs.

=========  ======  ==========  =================  ===============
Clock      Corner  Registers   Mean insertion     Earliest, latest
=========  ======  ==========  =================  ===============
clk        SS      8,803       419.1 ps           315.4, 466.2 ps
clk        TT      8,803       314.7 ps           242.4, 352.3 ps
clk        FF      8,803       256.9 ps           192.8, 289.7 ps
scan_clk   SS      8,803       418.1 ps           314.7, 464.8 ps
scan_clk   TT      8,803       313.7 ps           241.9, 351.0 ps
scan_clk   FF      8,803       256.0 ps           192.2, 288.4 ps
=========  ======  ==========  =================  ===============

The register count holds the 8,788 flops and the 15 memories.

``clk`` has a period of 943 ps and ``scan_clk`` of 10 ns. Both carry a setup
uncertainty of 28 ps and a hold uncertainty of 8 ps, and the constraints
derate cells and nets by 5% early and late.

Port budgets
------------

The block was closed with the budgets below, each counted from the clock
arrival at the register nearest the mean arrival. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

=====================================================  ======  ===========================
Ports                                                  Mode    Outside the block
=====================================================  ======  ===========================
``req_valid``, ``req_data``, ``rst_n``, scan inputs    func    380 ps late, 0 ps early
``req_ready``                                          func    380 ps late, 0 ps early
``rsp_valid``, ``rsp_data``, ``scan_out``              func    425 ps late, 0 ps early
every port                                             shift   2,000 ps late, 0 ps early
=====================================================  ======  ===========================

The hand-off constraints give the same budgets as numbers from the edge at
the block's clock pin, so that they stand alone. The views stage measures
them on the final layout, at each corner in a session of its own:

- An input's delay is the budget plus the late arrival at the reference
  register for ``-max``, and the early arrival for ``-min``.
- An output's ``-max`` delay is the budget less the capture time that the
  block's constraints give at the port, which is the early arrival at the
  reference register plus the reconvergence credit between the two clock
  paths. Its ``-min`` delay is the budget less the late arrival less that
  credit. Each output takes the credit of its own launch register, and
  outputs with equal numbers share a line. The scan outputs are constant in
  the functional mode and take the bare arrivals.

``make view-check`` times the block flat under the hand-off constraints and
under its own, and fails on any port whose setup or hold slack differs by more
than 0.5 ps. On the E14 layout none differs by more than 0.5 ps at any
corner in either mode (run V3).

======================================  =======  =======  =======
Functional delay (ps)                   SS       TT       FF
======================================  =======  =======  =======
Request and other inputs, max           827.80   715.90   654.38
Request and other inputs, min           390.44   293.39   239.52
``req_ready``, max                      -39.38   70.57    122.95
``rsp_valid`` and ``rsp_data``, max     5.62     115.57   167.95
``scan_out``, max                       34.56    131.61   185.48
Outputs but ``scan_out``, min           -418.86  -319.86  -256.84
``scan_out``, min                       -447.80  -335.90  -274.38
======================================  =======  =======  =======

======================================  =======  =======  =======
Shift delay (ps)                        SS       TT       FF
======================================  =======  =======  =======
Inputs, max                             2446.37  2334.64  2273.14
Inputs, min                             389.76   292.80   238.96
Outputs, max, lowest                    1582.05  1678.53  1744.19
Outputs, max, highest                   1589.10  1691.83  1748.86
Outputs, min, lowest                    -425.24  -319.27  -260.96
Outputs, min, highest                   -418.18  -305.97  -256.28
======================================  =======  =======  =======

Pins
----

Every signal pin is on M4 at the west edge, within the middle band. From
south to north: the request channel (``req_data`` ascending, then
``req_valid`` and ``req_ready``), then ``rst_n``, ``clk``, ``scan_clk``,
``scan_mode``, ``scan_en`` and the scan chain pairs, then the response
channel (``rsp_valid``, then ``rsp_data`` ascending). The request channel lies
south of the response channel, as the key extractor and the next-hop stage
expect.

Reset
-----

``rst_n`` is active low and sampled at rising edges of ``clk``. Hold it at 0
for at least 4 consecutive rising edges. ``req_ready`` rises within 270
cycles of the first edge that samples it at 1, after the engine has cleared
its tables. The interface specification (Suevite-LPM interface, Reset and
initialization) gives the behaviour in full.

Scan
----

======  =============  =============  ==================================
Mode    ``scan_mode``  ``scan_en``    Clock of every register
======  =============  =============  ==================================
func    0              0              ``clk``
shift   1              1 to shift     ``scan_clk``, memories disabled
======  =============  =============  ==================================

The eight chains run from ``scan_in[i]`` to ``scan_out[i]``. The flops are cut
into eight stripes of equal count from south to north, and chain i takes
stripe i in a serpentine that starts and ends at the west edge. Chains 1, 3,
5 and 7 hold 1,099 flops and the others 1,098. The memories are not in the
chains. Each ``scan_out`` is 0 while ``scan_mode`` is 0, and the chains invert
data in places, so the values that leave a chain are fixed by the netlist.

Known limits of the views
-------------------------

- The memories have a typical Liberty view only. The block's constraints
  derate them by 10% and raise their setup and hold checks by 10%, and every
  model rests on that estimate at SS and FF.
- The timing models describe the functional mode only. ``scan_out`` and
  ``scan_clk`` have no arcs in them, so time scan shift flat.
- A model's delay arcs carry no derate, while its setup and hold checks
  already hold the block's own. The models agree with flat timing when your
  constraints derate the block's cells by the same 5% as its own constraints
  do, which the view check uses.
- The hand-off constraints derate the memories by name
  (``get_lib_cells */fakeram*``), which matches nothing where only the models
  are read.
- A router that reads the abstract as it stands sees the reserved tracks
  blocked. Route your nets over the block on those tracks by your own track
  assignment, or from a copy of the abstract without the reserved-track
  obstructions, and never on other M7 tracks.
- Every output is driven by the last cell that hold repair left before the
  port, which is a hold delay cell (``HB1xp67``) on 48 outputs of release
  1.1 (44 of release 1.0, the same ones and ``rsp_data[30]``,
  ``rsp_data[32]``, ``rsp_data[44]`` and ``rsp_data[45]``). Its transition
  at the model's largest loads runs to over a nanosecond. Keep the load on
  the outputs near the 10 fF of the budgets. The generated table Output
  transitions of lpm gives each output's transition at 10 fF and 40 fF.
- The committed views and the figures on this page are those of the E14
  layout, signed off in run R19 and released in run R20.
