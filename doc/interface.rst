Suevite-LPM interface
=====================

Suevite-LPM answers one longest-prefix-match lookup per cycle of ``clk`` and
applies route and node updates that arrive in band on the same request
channel. This page describes the block as it is seen at its ports, and it
is written so that a testbench can be built from it alone. The sizes below
are for ``PREFIXES`` prefixes per bucket (P in formulas), which is 30 in the
delivered block.

Ports
-----

=============  ====  =====  ====================================================
Port           Dir   Width  Description
=============  ====  =====  ====================================================
``clk``        in    1      Functional clock, 943 ps
``scan_clk``   in    1      Shift clock, 10 ns, used only while ``scan_mode`` is 1
``rst_n``      in    1      Reset, active low, synchronous to ``clk``
``req_valid``  in    1      Request valid
``req_ready``  out   1      Request ready, driven from a register
``req_data``   in    128    Lookup or configuration packet
``rsp_valid``  out   1      Response valid, one cycle per response, no back-pressure
``rsp_data``   out   48     Lookup result or update status
``scan_mode``  in    1      Test mode: selects ``scan_clk`` and blocks every SRAM enable
``scan_en``    in    1      Scan shift enable, also the test enable of every clock gate
``scan_in``    in    8      Scan chain inputs
``scan_out``   out   8      Scan chain outputs, 0 while ``scan_mode`` is 0
=============  ====  =====  ====================================================

A request is transferred at a rising edge of ``clk`` where ``req_valid`` and
``req_ready`` are both 1. Until then, ``req_valid`` may fall and ``req_data``
may change. Every transferred request gets exactly one response.
Keep ``scan_mode`` and ``scan_en`` at 0 in functional operation.

Request packets
---------------

Bits [127:125] hold the opcode. Reserved bits are ignored.

======  ==========  =================================================
Code    Opcode      Meaning
======  ==========  =================================================
0       LOOKUP      Longest match of a key in a VRF
1       INSERT      Add a route, or replace the next hop of an equal one
2       DELETE      Remove a route
3       NODE_WRITE  Write the structure fields of one trie node
4       NODE_COPY   Copy a whole node row to another row of its level
5 to 7  (none)      Answered with status BAD
======  ==========  =================================================

Every packet but a LOOKUP is a configuration packet.

LOOKUP, INSERT and DELETE

=========  ===========  ================================================
Bits       Field        Notes
=========  ===========  ================================================
[124:117]  vrf          Selects the root
[116:53]   key          Search key, and for INSERT and DELETE also the steering key
[52:46]    length       INSERT, DELETE: prefix length, 0 to 64
[45:32]    next_hop     INSERT only
[31:16]    (reserved)
[15:0]     tag          Returned in the response
=========  ===========  ================================================

The route of an INSERT or DELETE is the pair (value, length), where value is
the key with every bit below the top ``length`` bits cleared. The bits of the
key below ``length`` still steer the packet through the trie.

NODE_WRITE

=========  ================  =====================================================
Bits       Field             Notes
=========  ================  =====================================================
[124:123]  level             0 root, 1 level two, 2 level three
[122:114]  address           Row within the level
[113]      new_node          1: clear the row's bucket pointer and release its bucket
[112:49]   bitmap            Child bitmap, written as 0 at level three
[48:40]    child_base        First child's row in the next level
[39:26]    default_next_hop  Root only, written as 0 at other levels
[25]       default_valid     Root only, written as 0 at other levels
[15:0]     tag
=========  ================  =====================================================

NODE_COPY

=========  ========  =======================================
Bits       Field     Notes
=========  ========  =======================================
[124:123]  level     0, 1 or 2 as above
[122:114]  source    Row that is read
[113:105]  target    Row that is overwritten
[15:0]     tag
=========  ========  =======================================

A configuration packet is BAD, and changes nothing, when its opcode is 5 to 7,
when an INSERT or DELETE has a length above 64, when a NODE_WRITE or NODE_COPY
has level 3, or when a row number is 256 or more at level 0 or 1. Level three
has rows 0 to 511.

Responses
---------

Bit 47 gives the kind of response.

Lookup response (bit 47 = 0)

=========  ================  =================================================
Bits       Field             Notes
=========  ================  =================================================
[46]       hit               A route matched, or the VRF default was used
[45]       default_used      No route matched and the root's default is valid
[44:38]    length            Length of the matching route, 0 with the default
[37:24]    next_hop          Next hop of the matching route or of the default
[23:16]    (zero)
[15:0]     tag               The request's tag
=========  ================  =================================================

With no match and no valid default, hit, default_used, length and next_hop
are all 0.

Update response (bit 47 = 1)

=========  ================  =================================================
Bits       Field             Notes
=========  ================  =================================================
[46:44]    status            See below
[43]       split             A split ran
[42]       merge             A merge ran
[41:34]    bucket            The bucket that the update touched
[33:28]    occupancy         Occupied entries of that bucket afterwards
[27:16]    (zero)
[15:0]     tag               The packet's tag
=========  ================  =================================================

====  ==========  ================================================================
Code  Status      Meaning
====  ==========  ================================================================
0     OK          Done
1     REPLACED    INSERT found an equal route and wrote the new next hop
2     NOT_FOUND   DELETE found no equal route
3     FULL        INSERT found the bucket full and no node at which to split it
4     NO_BUCKET   INSERT needed a new bucket and the free list is empty
5     BAD         Malformed packet, nothing changed
6     SHARED      DELETE emptied its bucket, which other rows still point at
====  ==========  ================================================================

The bucket and occupancy fields are 0 for NODE_WRITE, NODE_COPY and BAD, and
for a NO_BUCKET or NOT_FOUND whose key reads no bucket. Otherwise they are given
in the tables of the operations below.

Tables
------

The engine holds these tables. They are not visible at the ports, but every
result is defined from them, and every one of them is cleared by a reset.

==============  ====  =======================================================
Table           Rows  Row contents
==============  ====  =======================================================
Roots           256   bitmap, child_base, bucket pointer and valid, default next hop and valid
Level two       256   bitmap, child_base, bucket pointer and valid
Level three     512   bucket pointer and valid (bitmap always 0)
Buckets         256   P entries of (value 64, length 7, next hop 14), length 127 for an empty entry
Free list       256   per bucket: occupancy, node count (rows that point at it), link
==============  ====  =======================================================

Trie walk
~~~~~~~~~

A key K in VRF v walks the trie as follows. The slice at depth 1 is K[63:58]
and the slice at depth 2 is K[57:52].

1. The root is row v of the roots. It is the node at depth 0.
2. If bit K[63:58] of the root's bitmap is set, the node at depth 1 is row
   (child_base + the number of set bitmap bits below bit K[63:58]) mod 256 of
   level two.
3. If that node exists and bit K[57:52] of its bitmap is set, the node at depth
   2 is row (child_base + the number of set bits below bit K[57:52]) mod 512 of
   level three.

The nodes found are the key's path. The owner is the deepest node on the path
whose bucket pointer is valid, and its bucket is the bucket that the key reads.

An entry matches K when its length L is 64 or less and its value equals K in
the top L bits. A route lies under a node at depth d of the path when its
length is 6d or more and it equals K in the top 6d bits. A route covers that
node when it matches K and its length is below 6d.

Lookup result
~~~~~~~~~~~~~

The result is the matching entry of the key's bucket with the greatest length,
and of those the one with the lowest entry number. With no owner, or no
matching entry, the result is the root's default if it is valid, and a miss
otherwise.

Entry order within a bucket
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new route goes to the first empty entry of the bucket in the scan order of
the node that points at that bucket on the key's path. For a root the order
is ascending from entry 0. For a node at depth d, it is ascending from entry 0
when bit 0 of the key's slice at depth d is 0, and descending from entry P-1
when it is 1. Entries that are copied keep their numbers.

Free list
~~~~~~~~~

After a reset every bucket is free, and buckets are taken in the order 0, 1,
2 and so on. A freed bucket is put at the head of the list, so it is the next
one taken. A bucket is freed when its node count falls to 0, or as stated
below.

Updates
-------

Configuration packets are applied one at a time, in arrival order, and their
statuses appear in that order. Each is decided on the tables as all earlier
packets left them.

INSERT
~~~~~~

Let B be the bucket that the key reads and O its owner.

1. With no owner, a free bucket N is taken, written with the route in entry 0
   and every other entry empty, and pointed at by the root. Status OK, bucket
   N, occupancy 1. With no free bucket, NO_BUCKET.
2. If B holds entries equal to the route (same length and value), each gets the
   new next hop. Status REPLACED, bucket B, occupancy unchanged.
3. Otherwise, if B has an empty entry, the route goes into the first empty
   entry in scan order. Status OK, bucket B, its occupancy.
4. Otherwise B is full and is split. The candidates are the nodes of the path
   at depth d0 and below, where d0 is O's depth when B's node count is above 1
   and O's depth plus 1 when it is 1. For a candidate C at depth d, let U be
   the entries of B under C and V the entries of B that cover C. C is usable
   when U and V together leave at least one entry of P free, and, if the new
   route covers C, U is not empty. The first usable candidate, from the
   shallowest, is taken.

   - With none, the status is FULL, with bucket B and occupancy P.
   - With no free bucket, NO_BUCKET, with bucket B and occupancy P.
   - Otherwise a free bucket F is taken. F holds U and V at their entry
     numbers, and the new route in its first empty entry in C's scan order.
     C points at F. B loses U, and, if the new route covers C, gains it in its
     first empty entry in O's scan order. If C was O, B's node count falls by
     one. Status OK with the split flag, bucket F, F's occupancy.

DELETE
~~~~~~

Let B be the bucket that the key reads, O its owner, and E the entries of B
equal to the route. When B's node count is 1 and O is not a root, an occupied
entry of B that neither lies under O nor covers O is a stale copy, and S is
the set of them. A split of a bucket shared by two nodes leaves such copies
in the bucket that the other node keeps (INSERT step 4 with C equal to O).
When the node count is above 1, or O is a root, S is empty, since such an
entry may be another row's route. The rest of B is its occupied entries
outside E that lie under O or cover O.

1. With no owner, the status is NOT_FOUND with bucket 0 and occupancy 0. With
   E empty and the rest of B not empty, it is NOT_FOUND with bucket B and its
   occupancy, in which stale copies count.
2. If the rest of B is empty, O releases B. The entries of E and S are
   emptied, O's pointer is cleared, and B's node count falls by one, so B is
   freed when no other row points at it. The route need not be in B: a DELETE
   whose key reads a bucket that holds nothing for O's keys releases it too. If a
   node above O on the path has a valid pointer, the deepest such node N's
   bucket A loses, in the same step, every entry that matches the key with a
   length below 6 times O's depth. If that empties A, N releases A in the same
   way: N's pointer is cleared and A's node count falls by one. The rule then
   repeats with N in place of O, so the bucket of the deepest node above N
   with a valid pointer loses the entries that match the key with a length
   below 6 times N's depth, and is released when that empties it. Buckets are
   put on the free list in the order they are freed, B first. The status is
   OK when B is freed, with bucket B and occupancy 0, and SHARED when other
   rows still point at B, with bucket B and the entries that B keeps for them.
3. Otherwise the entries of E and S are emptied. If then B holds P/4 entries
   or fewer (rounded down), B's node count is 1 and O is not a root, a merge is
   tried:

   - The partner is the node of O's level whose bit in the parent's bitmap is
     the nearest set bit to O's bit, on either side, the lower on a tie. The
     parent is the node above O on the path.
   - The merge runs when the partner has a valid pointer to a bucket Q other
     than B, Q's node count is 1, Q holds P/4 entries or fewer, and every entry
     of Q that is occupied and does not match the key is empty in B.
   - B then takes those entries of Q at their entry numbers, the partner points
     at B, and Q is freed. The entries of Q that match the key are dropped,
     because they are copies of covering routes that B holds.

   Status OK (with the merge flag if it ran), bucket B, B's occupancy.

A bucket that DELETEs empty therefore stays allocated only while other rows
point at it, and the SHARED status says so. Shared buckets below tells how
the control plane releases it.

NODE_WRITE
~~~~~~~~~~

The row gets the packet's bitmap, child_base and (at a root) default fields.
Its bucket pointer and valid bit are kept unless new_node is 1. In that case
they are cleared, and the bucket that the row pointed at has its node count
reduced by one, and is freed at 0. Status OK.

NODE_COPY
~~~~~~~~~

The target row becomes equal to the source row, bucket fields included. The
source's bucket, if valid, gains one node. The bucket that the target pointed
at before, if valid, loses one and is freed at 0. Status OK.

Shared buckets
~~~~~~~~~~~~~~

Rows share a bucket when a NODE_COPY copies a row with a valid pointer, and
when a merge points the partner at B. The control plane issues every
NODE_COPY, and it can work out each merge partner from the bitmaps that it
wrote, so it can keep the node count of every bucket as the engine does.

When you share a bucket by NODE_COPY, keep to these rules, so that every key
still reads each installed route that matches it exactly once:

- Copy a row without children (a level three row, or a row whose bitmap is
  0). Copied children would be reached by two paths, and one path's DELETEs
  would take the other path's entries for stale copies.
- Copy only onto a row that points at no bucket. Release the target's own
  bucket first with a DELETE through it, because a copy, like NODE_WRITE with
  new_node set, clears the pointer without removing the dead covering copies
  from the buckets above, and those would come back.
- Copy only onto a row whose keys read no route that lies under it. Such a
  route, in a bucket above, would be hidden by the copy and come back when
  the target releases the bucket.
- The source's bucket must hold every installed route that covers the
  target, and no other entry that matches the target's keys.

Breaking them also voids the order rule of Lookups against updates for the
keys of the rows concerned.

A DELETE that answers SHARED has released its own row, and the bucket holds
nothing more for that row's keys. Once the routes of the other rows are
deleted too, release the bucket from each of them with a DELETE steered by a
key that reads the bucket through that row. Name a route that is not
installed, such as a /64 route of the steering key, since the DELETE would
remove an equal route. Each answers SHARED until the last row lets go, which
answers OK and frees the bucket, and each removes the dead covering copies
from the buckets above its row. A bucket above that such a release empties is
released by its own row in the same step. If other rows still point at that
bucket, the status does not name it, so find it in your copy of the tables
and release it in the same way. A row that no key reaches, such as a spare
row, is released with NODE_WRITE and new_node set to 1, since no lookup reads
it.

Once every route is deleted and every emptied bucket is released, every
bucket is free, as after a reset.

Slots and timing
----------------

Lookups
~~~~~~~

A lookup transferred at edge 0 is answered at edge 12, which means that
``rsp_valid`` is 1 at the twelfth rising edge after the transfer. Lookups are
answered in transfer order. While no configuration packet is waiting or in
progress, ``req_ready`` stays 1 and a lookup can be transferred at every edge.

Slots
~~~~~

The engine reaches the tables only through the lookup pipeline. Each access
costs one slot, which is a cycle in which ``req_ready`` is 0 and no request
can be transferred. A configuration packet that finds no other packet waiting
or in progress reads its path in its own transfer cycle, which costs no slot.
A packet that waits behind another costs one more slot for that read. A packet
is in progress until 11 cycles after its last slot, or after its own transfer
when it used none. The slots taken in each case are as follows.

======================================================  =====
Operation and outcome                                   Slots
======================================================  =====
LOOKUP                                                  0
BAD, NOT_FOUND, FULL, NO_BUCKET                         0
INSERT OK into a bucket with room, REPLACED             1
INSERT OK with no bucket on the path                    1
INSERT OK with a split                                  2
DELETE OK, no merge tried, bucket not freed             1
DELETE OK, merge tried (whether it runs or not)         2
DELETE that releases the bucket, no bucket above        1
DELETE that releases the bucket, bucket above           2
The same, SHARED with the route found in the bucket     one more
Each bucket above that such a DELETE releases as well   one more
Each further bucket above that it then rewrites         one more
NODE_WRITE, NODE_COPY                                   1
Any of the above after waiting behind another packet    one more
======================================================  =====

So a split or a merge takes at most three slots, and a DELETE that releases
buckets at all three depths takes five, or six when the deepest bucket was
shared and held the route, and one more after waiting. ``req_ready`` may
also be 0 while configuration packets are waiting in the four-entry queue. A
testbench should not depend on the exact cycles of that.

Update status
~~~~~~~~~~~~~

The status of a configuration packet goes out in the response slot of the last
slot that the packet used. That is 12 cycles after its last slot, or after its
own transfer when it used none. A status therefore never coincides with a
lookup response. A status comes at most 519 cycles after its packet's
transfer.

Lookups against updates
~~~~~~~~~~~~~~~~~~~~~~~

A lookup whose response comes after an update's status sees the tables with
that update applied. A lookup transferred after an update but answered before
its status may see the tables before or after the update, for its own VRF and
key. For one VRF and key, once a lookup sees an update applied, every later
lookup of that VRF and key sees it too. Splits and merges do not change the
result of any lookup. What can be seen is the route that the packet adds or
removes, the covering routes that a DELETE removes from the buckets above when
it frees a bucket, and the structure that a NODE_WRITE or NODE_COPY changes.
Two lookups of different keys may see one update at different times.

Two updates to the same bucket or node are applied in arrival order, each on
the result of the one before. Nothing else in the order is free.

Reset and initialization
------------------------

``rst_n`` is sampled at rising edges of ``clk``. Hold it at 0 for at least 4
consecutive rising edges.

- ``req_ready`` and ``rsp_valid`` are 0 from the first edge that samples
  ``rst_n`` at 0. A request transferred at that edge is void. It gets no
  response and changes nothing. A response sampled at that edge is valid.
- A request that was transferred before and not yet answered is dropped, and
  a configuration packet in progress may be left half done. The tables are
  cleared anyway.
- After ``rst_n`` is sampled at 1, the engine clears every node row and builds
  the free list, which takes 256 cycles. ``req_ready`` rises within 270 cycles
  of the first edge that samples ``rst_n`` at 1. Until then ``rsp_valid``
  stays 0.
- After reset every lookup misses, and every bucket is free.

The block has one functional clock and one reset.

Scan
----

With ``scan_mode`` at 1 every register runs on ``scan_clk``, every SRAM chip
enable and write enable is held at 0, and with ``scan_en`` at 1 the eight
chains shift from ``scan_in[i]`` to ``scan_out[i]``. Because the chains
invert data in places, the value that leaves a chain is fixed by the stitched
netlist.
Functional operation after scan needs a reset.
