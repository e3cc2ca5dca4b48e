Suevite-LPM specification
=========================

Suevite-LPM is the algorithmic longest-prefix-match route-lookup engine of the
switch. Eight copies share the route space by VRF and leading address bits.
Each copy holds the routes of its share in a three-level compressed multibit
trie of stride 6 and in 256 buckets, answers one lookup per cycle of ``clk``
(943 ps at SS, 0.63 V, 100 C), and applies route inserts and deletes that
arrive in band on the request channel. The block is one hardened level,
closed on ASAP7 with M8 and M9 removed, so signals and the power grid share M1
to M7, and the top level owns every third M7 track.

The behaviour at the ports is given in the interface specification
(Suevite-LPM interface), which is written to verify from. This page describes
the structure behind it.

Names and size
--------------

=====================  ==============================================
Item                   Name or value
=====================  ==============================================
Top module and level   ``lpm``
Clocks                 ``clk`` (943 ps), ``scan_clk`` (10 ns, shift only)
Modes                  ``func``, ``shift``
Sizing parameter       ``PREFIXES``, prefixes per bucket, 30
Bucket macros          ``PREFIXES / 3`` = 10 of fakeram7_256x256
Trie macros            4 of fakeram_256x128
Free-list macro        1 of fakeram7_256x32
=====================  ==============================================

``PREFIXES`` is chosen by the static IR drop first and by instance count
second. The plan's grid calculation gives 3.2% at 36 prefixes with M3 straps,
for 110 mW (85 mW of macros and 25 mW of cells at TT). For a block fed from
its north and south edges, the drop at the middle is I H / (8 W s) for a
current I spread evenly over a core of width W and height H, with s the sheet
conductance of the vertical grid. With W = 1.6 H that is I / (12.8 s), which
does not depend on the outline, so the drop scales with the power alone.

========  ===========  ==========  ===========  ====================
PREFIXES  All macros   Macro mW    Total mW     Calculated drop
========  ===========  ==========  ===========  ====================
30        15           73          95           2.76%
33        16           79          103          2.99%
36        17           85          110          3.2%
42        19           97          124          3.6%
========  ===========  ==========  ===========  ====================

Only 30 keeps a margin below the 3% limit, so ``PREFIXES`` is 30. The table
is the plan's, whose memory figures (6, 3 and 1 mW) stood in for the whole
memory power. The locked limits now add their figure to each memory's own
Liberty power, which gives 75 mW of memories at 30 (see Static IR drop). With
the 7.1 mW of cells that the workload draws (run I1), the block takes 82.4 mW,
and the calculation gives 2.39%. The cost is a smaller block than the
instance target of about 50,000. The trial placement count and the expected
routed count are recorded in the run records. Each row of bucket macros then
holds five macros, two facing pairs and one unpaired macro at the east end.

Lookup pipeline
---------------

A request transferred at edge 0 is answered by the response register at edge
11, and the receiver samples it at edge 12. The pipeline never stalls. A cycle
in which no request is transferred sends a bubble down it, and the update
engine uses such bubbles, which it asks for, to reach the tables.

=====  =========  ==============================================================
Edge   Stage      Work
=====  =========  ==============================================================
0      in         Request register at the west edge, or an engine bubble
1      root       Root macro reads row vrf
2      root_q     Root row registered with eight per-byte counts of the bitmap below key[63:58]
3      l2         Level-two macro reads child_base plus the sum of the counts
4      l2_q       Row registered with per-byte counts below key[57:52]
5      l3         One of the two level-three macros reads
6      l3_q       Row registered
7      bucket     Every bucket macro reads the deepest valid pointer of the path
8      capture    Bucket row registered in the compare array after a cycle that only crosses the bus
9      match      Per entry: match, exact, under-node and covering flags, length, next hop
10     select     Longest matching length and its next hop
11     respond    Response register at the west edge, default next hop when nothing matched
=====  =========  ==============================================================

A node write happens at the edge where its macro is read (1, 3 or 5), and a
bucket write at edge 7. A slot therefore meets the writes of every earlier
slot at every stage, and none of a later one.

The popcount that turns a bitmap bit into a child address is split across two
cycles. In the read cycle eight per-byte counts of the masked bitmap are
formed from the macro output and registered, and the next cycle adds eight
4-bit counts and the 9-bit child base. A whole 64-bit count and the add in one
cycle would take about 850 ps at LVT.

The select stage finds the longest match in parallel. A 65-bit vector marks
the lengths present among matching entries, a priority encoder takes the
highest, and an AND-OR tree gathers the next hop of the lowest-numbered entry
at that length.

Memories
--------

=================  ==========  ==========================================
Macro              Instances   Contents
=================  ==========  ==========================================
fakeram_256x128    1           Roots, one row per VRF
fakeram_256x128    1           Level-two nodes
fakeram_256x128    2           Level-three nodes 0 to 255 and 256 to 511
fakeram7_256x256   10          Bucket rows, three entries per macro
fakeram7_256x32    1           Free list: occupancy, node count, link
=================  ==========  ==========================================

==========  ======================================
Node bits   Field
==========  ======================================
[63:0]      Child bitmap
[72:64]     Child base
[80:73]     Bucket pointer
[81]        Bucket pointer valid
[95:82]     Default next hop (roots)
[96]        Default valid (roots)
==========  ======================================

A bucket entry is 85 bits: value [84:21], length [20:14] and next hop [13:0].
Entry k is held in bucket macro k / 3 at bit 85 (k mod 3), and bit 255 is
written as 0. A free-list row holds the occupancy in [5:0], the node count in
[15:6] and the next-free link in [23:16].

Every macro sits behind a wrapper that holds its chip and write enables low
while ``scan_mode`` is 1. The macros' behavioural models are the project's own
(models/), because the kit's models OR new data into the old row and the
256x256 model is an empty stub. The models overwrite on a write and return the
row's old contents on ``rd_out`` in a write cycle, as the kit's models do. The
engine uses that only in NODE_COPY, to learn which bucket the target row held.

After reset the engine writes every row of the four node macros (in parallel)
and every free-list row, in 256 cycles, with ``req_ready`` low.

Update engine
-------------

The engine takes one configuration packet at a time, in arrival order, from
a four-entry queue in the front end. Lookups behind a queued packet go ahead
of it. The engine never reaches a node or bucket macro directly. It asks the
front end for a slot, the front end holds ``req_ready`` low for a cycle, and
the engine's bubble passes every stage as a lookup would. A bubble can walk
the trie for a key, override the level-two, level-three or bucket address,
write any node macro from one of two 128-bit node buffers, write the bucket
row from the write lanes, and load the write lanes. The free-list macro is
the engine's alone and costs no slot. At most one bubble is in flight, which
adds latency but no slots.

A packet that finds the engine idle and the queue empty walks in its own
transfer cycle, which carries no lookup. A packet that waited spends a bubble
on that walk. The engine records, for its own slots, the three node rows,
which node's pointer the bucket stage used, and the per-entry flags of the
match stage.

Write lanes
~~~~~~~~~~~

Bucket write data is formed in one write lane per bucket macro, placed at that
macro's pins. A lane holds the macro's 255 data bits. It loads them from the
macro's read data when an engine slot asks for it, either whole or, for a
merge, only those incoming entries that are occupied and that the engine
allows. For a write, each of its three entries takes one of keep, empty or
the engine's 85-bit new entry. The only wide bus in the block is therefore
the read bus into the compare array.

Sequences
~~~~~~~~~

Each row below is one bubble.

=======================  ========================================================
Update                   Bubbles after the walk
=======================  ========================================================
Insert into room         Write B with the route in its first empty entry
Replace                  Write B with the new next hop in each equal entry
First route              Write N whole and point the root at N
Split                    S1: write F and point C at F. S2: write B without U, with the route if it covers C
Delete                   Write B with the equal entries emptied
Delete, merge tried      M1: read the partner's row and bucket, load the lanes. W: write B, merged or not, and point the partner at B if merged
Delete that frees B      X1: read the bucket above, A. X2: write A without the covering routes and clear O's pointer (X2 alone when there is no A)
Delete that empties A    After X2, when A is empty: X3 read the next bucket up, R. X4: write R without the routes covering A's node and clear that node's pointer (X4 alone with no R). X5 clears the root's pointer when X4 empties R
Delete, B shared         W: write B with the equal entries emptied, then X1 and X2 as above. With no equal entry in B, X1 and X2 alone
NODE_WRITE, NODE_COPY    Write the row
=======================  ========================================================

A delete that leaves B with nothing but its equal entries and stale copies
releases B, whatever B's node count. The engine lowers the count of B as it
asks for X1 (or X2 when there is no A), and the free list frees B when the
count reaches 0. A bucket above that X2 empties is released in the same way,
its count lowered as the engine asks for X2. When B is shared and holds the route, the other rows
still read B, so W empties the route there before X1. Before X1 and X3 the
engine waits until the write before has passed the select stage, so that one
bubble is in flight and the read's flags are the ones that the engine takes.
Release 1.0 waited only until the capture stage, so the chain's read in X3
could take the select pulse of X2 and judge the bucket above from the wrong
row (found by the release 1.1 testbench).

In S1, C's node stage comes before the bucket stage, so a lookup behind the
bubble that reads C's new pointer also reads the new F.

Each bubble after the walk waits for a stage of the bubble before, and a
free-list operation keeps the list busy for one cycle, so a sequence takes a
fixed number of cycles whatever the lookups do. The longest is the delete
that releases a shared B holding the route and the buckets at both depths
above (W and X1 to X5): its last bubble comes 90 cycles after its walk, and
its status 102 cycles after. Queued behind each other, such deletes answer
104 cycles apart, so a waiting packet walks 2 cycles after the status of the
packet before. The longest time to a status is that of a packet transferred
into the fourth queue entry one cycle before the engine walks for the first
of four such packets ahead of it: 1 + 102 + 3 x 104 + 104 = 519 cycles, the
bound in the interface's Update status. Runs Q1 and Q2 (``make
status-bound`` at 30 and 36 prefixes, run record Status bound) measured
these counts with background lookups, and the same run fails at a bound of
518.

Race argument
~~~~~~~~~~~~~

At every stage, a lookup meets the writes of all bubbles ahead of it and none
behind it, so it sees the tables exactly as earlier bubbles left them. A
pointer flip and the reuse of the bucket that it orphaned are ordered by the
bubbles that carry them, and no drain counter is needed. While the control
plane keeps to the sharing rules of the interface (Shared buckets), an update
has at most one visible write for each key:

- A split's S1 changes only the keys under C, which see their routes and the
  new route in F. S2 changes only keys that read B, by the new route if it
  covers C.
- A merge's W adds to B only entries that no key under O matches, and points
  the partner at a row that gives its keys the same results as Q did.
- A delete that releases a shared B changes, in W, only the keys that match
  the deleted route. From W to X2 the keys under O read an empty B and get
  the default, and after X2 they read A without the routes covering O, which
  gives them the same result. A copy against the third sharing rule can leave
  a route under O in A, which those keys get after X2 and not from W to X2,
  so they see a state that is neither before nor after.
- A delete that frees B changes keys under O and the keys that read A in the
  one bubble X2. When X2 empties A, the keys that read A see no route from X2
  on, and X4 and X5 change what they read to the next bucket up, without the
  routes that cover A's node, or to no bucket, which gives them the same
  result.

Two lookups of different keys may see one update at different times. The
interface specification states the order rule per VRF and key for that
reason.

Changes to the plan
~~~~~~~~~~~~~~~~~~~

The plan wrote a merge into a new bucket G. Here G is the first sibling's own
bucket B, which is written in place. The partner's entries that B takes do
not match any key under the first sibling, so the write is invisible to those
lookups. A merge then needs no free bucket, so the plan's reserve bucket is
dropped, and a merge costs two slots rather than three. Merging only buckets
with a node count of 1 keeps a merge from leaving copies in a bucket shared
with another node, but a split of a shared bucket can still leave copies that
no key of the remaining owner matches (case M1 of the design review).

After the RTL freeze, a DELETE also empties these stale copies (interface,
DELETE). The packet model's counterexample to the frozen rule is the reason
for that RTL change (run record Protocol fix, run F1). A merge after such a
split put a route into one bucket twice, and in a larger case showed a
deleted route again. The engine forms the stale set from the flags that the
walk already captures (occupied, under and covering at O's depth, exact) and
the node count, so the change costs no slot and no logic in the lookup path.

The same applies to the second change after the freeze (case M3, run F2). A
delete that frees a bucket and empties the bucket above frees that one too,
and rewrites the next one up, which costs up to three more slots (five for
the packet).

Release 1.1 changes the engine a third time, for the shared cases of M3. A
bucket that deletes emptied while other rows pointed at it stayed allocated,
and so did a bucket above those rows that held a covering copy, since no
DELETE reached it. The engine holds no list of the rows that point at a
bucket, and NODE_COPY can share a bucket with any row of a level, so finding
the other owners would cost a scan of up to 512 rows, far beyond the 8 slots
allowed. The control plane, which issues every NODE_COPY, knows them. A
DELETE therefore releases only its own row's share. When a bucket holds
nothing but the route and stale copies, the row is released whatever the
node count, the bucket is freed when the count reaches 0, and the answer
SHARED tells the control plane to release the other rows with a DELETE
through each. The route need not be in the bucket, so that DELETE works on
an empty bucket. Each release cleans the buckets above the released row in
the same bubbles as a freeing delete, which removes the stale covering
copies of case three. The cost is one slot (W) when the bucket was shared
and held the route, seven slots in all at most, and no logic in the lookup
path. A reclaim that scanned rows in idle cycles was not chosen, because it
would need the path above each row to clean the buckets above, and it would
leave buckets allocated while traffic keeps the pipeline busy.

A delete that frees a bucket also removes the routes covering its node from
the bucket above, since the empty bucket shows that none of them is live. A
split tries every node of the key's path from the shallowest usable depth, so
that a bucket whose routes all lie under one node is still split one level
further down.

Clocks, resets and modes
------------------------

``clk`` and ``scan_clk`` meet in one clock-mux wrapper near the clock pins,
selected by ``scan_mode``. The design has one functional clock domain and no
crossings. Clock gates are ICG wrappers with ``scan_en`` as the test enable,
on the capture registers (one per bucket macro), the write lanes, the wide
pipeline registers and the engine's buffers.

Every flop has a synchronous reset or none. ``rst_n`` is sampled by a
two-stage reset pipeline that resets the rest of the design. ``req_ready``,
the in register's valid and ``rsp_valid`` are reset from ``rst_n`` directly,
so they are low from the edge after ``rst_n`` is first sampled low, and only
the handshake at that edge is void. The minimum reset of four edges covers the
two pipeline stages, the edge that clears every stage valid, and one more.

=====  ============  =================================  ==========================================
Mode   Clock         Held by case analysis              Timed
=====  ============  =================================  ==========================================
func   clk 943 ps    ``scan_mode`` 0, ``scan_en`` 0     Functional paths, ports at their budgets
shift  scan_clk 10   ``scan_mode`` 1                    Shift and capture paths, every port at 2 ns
=====  ============  =================================  ==========================================

Full scan uses SDFH flops in eight chains of equal length (within 5%),
stitched by location after the first global placement, each from
``scan_in[i]`` to ``scan_out[i]`` on the west edge. Memories are not in the
chains. Each scan output is gated with ``scan_mode``, because the last flop
of a chain is a data register that may have no reset value, and the RTL
ties the outputs to 0.

Floorplan
---------

The outline is a rectangle of about 1.6 to 1 with the short side west, at a
starting utilization of 48% (standard cells, taps and macros over the core).
With 33,899 um2 of macros and the 5,202 um2 of cells of the first synthesis
(run R1), the floorplan of run R2 has a core 361.5 um wide and 226.0 um tall
(1.60 to 1), and a die of 365.85 um by 230.31 um (84,259 um2). This outline
is frozen with the RTL. The west region is 112.3 um wide and the middle band
58.0 um tall.

- The bucket macros stand in two rows, one against the north edge and one
  against the south edge, in facing pairs: a macro with its pins east, a
  channel of about 25 um, a macro with its pins west. The channel holds both
  macros' write lanes. An unpaired macro has its own channel at the east end
  of its row. Bucket macros turn their read data toward the middle band
  (north row R0 and MY, south row MX and R180), and trie macros turn their
  address pins toward it.
- The compare array runs along the middle band between the rows. Each
  macro's capture flops and entry comparators sit beside its channel, so each
  part of the read bus is at most about one macro height long.
- The west region holds the trie macros as two facing pairs (root and level
  two against the south edge, the two level-three macros against the north
  edge), the free-list macro, the front end, the update engine and the select
  and response stages.
- The macros draw about three quarters of the power and sit against the north
  and south edges, where the supply enters.

Top-level nets own every M7 track whose index, counted from the die's west
edge, is a multiple of three. The floorplan script blocks those tracks for
the block's own routing. The LEF abstract states the same contract to the
top's router: every M7 track that the block owns is obstructed over the
block's whole height, each reserved track is left open over that height,
and M1 to M6 are obstructed over the whole block except the access to the
signal pins at the west edge. Nothing is drawn on M8 or above.

The grid uses M1 and M2 rails, M5 straps (over the macros too, joining their
M4 supply), M6 straps and one-track M7 straps on free tracks. Each of M5, M6
and M7 is held within 25% of its unreserved tracks. M3 straps, which that
limit does not cover, are added where signal routing allows. IR analysis
feeds each rail only at its M7 strap ends on the north and south edges.

Static IR drop
--------------

Each rail must drop at most 3% of 0.7 V, at TT, with the power of the
bench's sustained lookup run (one lookup per cycle) and the supply applied
only at the M7 strap ends on the north and south edges
(``signoff/lpm.sources.toml``, written by ``make power-sources``). The
layout aims at 2.8%, so that later ECOs keep the drop under 3%.

The power of a memory is its Liberty power at the workload plus the locked
limits' ``macro_mw`` for its master. The kit's memory Liberty carries about
3.0 mW at 1.06 GHz for every size (1.345 pJ on each clock edge and 0.13 mW of
leakage), so the totals are as below.

=================  ========  ===============  ================  ========
Macro              Count     Liberty (I3)     Limits' figure    Total
=================  ========  ===============  ================  ========
fakeram7_256x256   10        3.02 to 3.05 mW  3.0 mW            6.0 mW
fakeram_256x128    4         2.98 to 3.00 mW  none              3.0 mW
fakeram7_256x32    1         2.98 mW          none              3.0 mW
=================  ========  ===============  ================  ========

The memories draw 75.3 mW and the cells 7.5 mW (run R19, 82.8 mW in all,
against 82.7 mW in run R13 on release 1.0's layout). The 256x32 stays 2 mW above the 1 mW that its requirement gives,
because its Liberty power alone exceeds that figure. The limits list no
added power for the 256x128 and the 256x32, because the sign-off command
takes an added figure only above zero. An earlier copy listed them at 0 mW, which stopped
power and IR in runs R9 to R12, and runs I1 to I3 were made with those rows
left out.

``make ir`` finds the drop of both rails on a stage (``IR_STAGE``, by
default 7_repair) in two sessions on its DEF. The first finds each
instance's power at TT. Cells take the activity of a sign-off run where
``IR_ACTIVITY`` names its ``activity/activity.tcl`` (a default rate of 0.05
otherwise), each memory gets the limits' figure on top of its Liberty power,
and before the clock tree is built the clock net's power is spread over its
sinks and the memories' internal power is scaled to the workload's clock
rate. The second solves the grid in the open solver that sign-off uses,
with the kit's layer resistance, and feeds each rail over the last 0.25 um
of every M7 strap at the north and south edges. ``make ir-map IR_RUN=NAME
IR_RUN_DIR=DIR`` draws each rail's drop from a sign-off run's ``ir``
folder.

=========================================  ==========  ==========
Analysis                                   VDD         VSS
=========================================  ==========  ==========
``make ir``, placed stage, R11 layout      2.49%       2.49%
``make ir``, routed, R11 layout            2.64%       2.68%
Sign-off IR check, R11 layout (R13)        2.64%       2.68%
Sign-off IR check, L1 layout (R16)         2.77%       2.63%
Sign-off IR check, E14 layout (R19)        2.64%       2.69%
=========================================  ==========  ==========

The placed figure reads about 0.2 points low, because the cells draw less
before the clock tree is built (4.8 mW against 7.7 mW in the routed
analysis), so a placed figure of 2.6% or more leaves no margin to the aim.

==========  ==========  ====================================================
Rail        Drop (R19)  Worst point
==========  ==========  ====================================================
VDD         2.64%       clock leaf buffer north of the band (250.5, 152.0)
VSS         2.69%       clock leaf buffer south of the band (152.3, 85.9)
==========  ==========  ====================================================

The E14 layout keeps release 1.0's grid, cells and clock tree but for the
patch, and its drop equals release 1.0's (R13) to 0.01 points.

Most of the drop lies on the north-south path across the macro rows, where
only M5 and M7 (and M3 in the channels) carry current, and the worst points
are clock buffers at the edges of the middle band between x = 150 and
251 um. About a third of it arises within a few microns of the feed edges,
where the one-track M7 straps carry all of the current to the first M6
strap.

Timing budget
-------------

=========================================  =================================================
Path                                       Plan at SS
=========================================  =================================================
Request port to in register                380 ps outside, registered at the pin; ``req_valid`` and the opcode bits of ``req_data`` also reach the next state of ``req_ready`` and the enable of the packet clock gate, under the same 380 ps
root_q to level-two address                Sum of eight counts and a 9-bit add, about 350 ps, plus 55 ps macro setup
l3_q to the bucket address pins            Pointer select and a fan-out to ten macros, about 600 ps
Bucket macro to capture                    218 ps read plus 10% derate, plus the bus, about 450 ps
Capture to match                           64-bit masked compare and reduce, about 400 ps
Match to select                            Length vector, priority encoder, next-hop gather, about 700 ps
respond to rsp port                        Registered output, 425 ps outside
=========================================  =================================================

The fakeram Liberty is typical only, so its 50 ps input hold (55 ps with the
10% derate) applies at FF too. Hold cells at the bucket macros' inputs are
budgeted in the channels, and the trie and free-list macros get delay cells
on their inputs.

Known risks
-----------

The requirements name three risks. Their measured figures below come from the
release 1.1 layout (runs P14 and E14, the patch of release 1.0's routed
layout, built from the tree of commit 697ddb7). The layout figures are
printed by ``make figures`` at SS, with the final stage's extraction, and
can be refreshed on any later layout. In that extraction the block's worst
setup slack is +18.5 ps, against the +41.3 ps of sign-off run R19,
which extracts afresh.

The bucket read is the bus of 2,550 bits from the ten bucket macros into the
compare array. Each read has its own cycle, from the macro's clock at edge 7
to the capture registers at edge 8, and every capture register sits beside its
macro's channel. The data path from the macro's clock pin to the capture
register is mostly the macro's read time, and the wire share is the part of
it spent on nets:

=================  ===========  ==========  ==========  ===========
Bucket macro       Data path    On wires    Wire share  Setup slack
=================  ===========  ==========  ==========  ===========
``g_ram[0]``       250.5 ps     10.7 ps     4.3%        685.2 ps
``g_ram[1]``       249.0 ps     9.2 ps      3.7%        686.7 ps
``g_ram[2]``       244.4 ps     4.6 ps      1.9%        669.4 ps
``g_ram[3]``       250.0 ps     10.2 ps     4.1%        661.7 ps
``g_ram[4]``       256.1 ps     16.3 ps     6.3%        693.2 ps
``g_ram[5]``       249.9 ps     10.1 ps     4.1%        681.2 ps
``g_ram[6]``       250.3 ps     10.5 ps     4.2%        679.9 ps
``g_ram[7]``       243.7 ps     3.9 ps      1.6%        681.0 ps
``g_ram[8]``       254.2 ps     14.4 ps     5.7%        665.9 ps
``g_ram[9]``       251.1 ps     11.3 ps     4.5%        665.9 ps
=================  ===========  ==========  ==========  ===========

The bus therefore does not limit the clock. Its largest wire share is at the
unpaired macro at the east end of the north row.

The grid and the signals share M5, M6 and M7. The table gives the share of
each layer's track length, east of the west region, in the two macro rows and
in the middle band (58.0 um tall) between them. The reserved share is the
top's third of M7. The supply share is the grid's metal area over the track
pitch, without the spacing around it, so it reads lower than the grid-share
check (23.0%, 15.7% and 24.7% of the unreserved tracks over the whole die, on
the E14 build). The signal share is the routed wire length over the track length.

===========  =====  ========  ======  ======  =====
Region       Layer  Reserved  Supply  Signal  Free
===========  =====  ========  ======  ======  =====
North row    M5     0.0%      20.5%   8.6%    70.9%
North row    M6     0.0%      9.9%    8.2%    81.9%
North row    M7     33.3%     8.3%    5.7%    52.7%
Middle band  M5     0.0%      21.1%   9.1%    69.7%
Middle band  M6     0.0%      10.4%   14.0%   75.6%
Middle band  M7     33.3%     8.3%    7.6%    50.8%
South row    M5     0.0%      20.5%   8.7%    70.8%
South row    M6     0.0%      10.2%   8.3%    81.5%
South row    M7     33.3%     8.3%    5.8%    52.6%
===========  =====  ========  ======  ======  =====

Routing did not crowd the upper layers. At least half of every layer's track
length is free in each region. The middle band's M6, which runs along the
band, is the most used at 14.0%.

The pointer flip must not race lookups in flight. The pipeline model (see
Update protocol models) covers it with two assertions. At edge 7 a lookup
must read a bucket row written for the same owner as the pointer that it
read, and at edge 12 its result must lie in one of the table states of the
updates in flight. The model passes with 6,980,221 states, and the planted
fault in which a split flips C in its first bubble and writes F in its second
fails the first assertion after 354,917 states (a count taken on an earlier
version of the model). The model follows the interface's rules, which now
carry the fixes for cases M1, M2 and M3, and its scenario 7 releases a
shared bucket (W, X1 and X2) with lookups in flight. On the RTL
the flip is covered only by the testbench, which checks every lookup's result against the table states
allowed for it in every run, the race test included. No assertion in the RTL
and no formal proof on the RTL cover it.

The third risk, the grid under ten macros that read every cycle, is the static
IR drop, which meets its limit at 2.64% on VDD (18.5 mV) and 2.69% on VSS
(18.8 mV) against 3%, at 82.8 mW, in sign-off run R19 on the E14 layout. The top's own drop
adds to these figures.

Derivative lpm36
----------------

``lpm36`` is the same design at the planned size, ``PREFIXES`` = 36, as a
second hardened block. Its top module ``lpm36`` sets the parameter on
``lpm``, so the ports, packets, statuses, clocks, modes and port names are
``lpm``'s, and so is the lookup latency of 12 cycles. It is built with ``make
LEVEL=lpm36`` into ``build/lpm36`` and signed off against its own limits
(``signoff/lpm36.toml``).

=====================  ===========================================================
Item                   Value
=====================  ===========================================================
Bucket macros          12 of fakeram7_256x256, three facing pairs in each row
All macros             17, 39,485 um2
First synthesis        42,176 cells, 10,038 of them registers (plan 40,000)
Core                   390.042 um by 243.810 um (1.60 to 1), 2.16 um inside the die
Die                    394.362 um by 248.130 um, 97,853 um2 (at most 100,000)
West region            107.5 um
Middle band            75.8 um
=====================  ===========================================================

The floorplan script sizes the core from the first synthesis at 48%
utilization (cells, taps and macros over the core), as for ``lpm``, and
prints 48.2%. Every row of bucket macros holds three facing pairs with no
unpaired macro, and the 18 um of extra height goes to the middle band.

The static IR drop was estimated column by column. About 91% of the power
is drawn in the 84 um rows of macros against the north and south edges, and
each bucket column draws the same 6 mW in both blocks, so two more macros
add columns rather than current per column. The band draws about 0.02 mW
per um of height, and summed over a column the load on a feed grows by
about 1%, to about 2.7% on ``lpm``'s grid. The measurement at the first
placement found VSS higher than VDD, because the regular M6 pattern, which
starts at the south core edge, ends about 5 um from the north edge on VSS
in the taller core. The feed current then runs that far on the one-track M7
straps, at about 1.5 mV per um, before it reaches an M6 strap of its own
rail. One VSS strap on M6 is therefore added by each of the north and south
core edges, so that neither rail's first M6 strap is more than 3.4 um from
its feeds. M7 keeps ``lpm``'s tracks and pitch.

The longest path of ``lpm`` runs from the level-two count registers into
the address and enables of the level-three memories, and the taller band
adds about 18 um to it. The 32 count registers are held in a placement
region of 21 um by 12 um between the address pins of the level-three pair,
so that the extra wire falls into the level-two read cycle, which has about
240 ps of read and per-byte counts.

Each output ends in a ``BUFx4_ASAP7_75t_R`` placed at its pin. The net from
the buffer to the pin is fixed before the clock tree, so hold repair puts
its delay cells ahead of the buffer, and no output of ``lpm36`` is driven
by a hold delay cell.

Verification
------------

The interface specification and a SystemVerilog reference model (a package
used by the testbench, which cannot use DPI) are written ahead of the RTL. Two
Murphi models check the update protocol against lookups in flight (see Update
protocol models). The testbench is written from the interface specification
independently of the RTL. Its runs print these figures, which the locked
limits hold:

==================================  =======================================================  ============
Line                                Meaning                                                  Bound
==================================  =======================================================  ============
``FIGURE lookup_rate_pct N``        Lookups per 100 cycles, one offered every cycle          at least 100
``FIGURE lookup_latency_cycles N``  Longest lookup latency seen in the run                   at most 14
``FIGURE split_merge_slots N``      Most slots one split or merge took, at the request port  at most 8
``FIGURE splits N``                 Splits done in the run                                   at least 1
``FIGURE merges N``                 Merges done in the run                                   at least 1
==================================  =======================================================  ============
