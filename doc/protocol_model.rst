Update protocol models
======================

The update protocol of Suevite-LPM is model-checked before the engine's RTL is
written. Two Murphi models cover it, both checked with rumur:

- ``model/lpm_packets.m`` is the model of the packets and statuses. A control
  plane sends INSERT, DELETE, NODE_WRITE, NODE_COPY and bad packets into the
  front-end queue, and the engine applies them one at a time, by the rules of
  the Updates section of the Suevite-LPM interface, and answers each with a
  status.
- ``model/lpm_pipeline.m`` is the model of the lookup pipeline, cycle by cycle,
  with the bubble sequences of the Suevite-LPM specification (Update engine).
  Lookups and the engine's bubbles share the twelve stages, the node tables and
  bucket rows are memories that each slot reads or writes at its own stage, and
  the engine decides only from what its own slots captured.

Both models are as small as they can be while requests still collide. They
have two entries per bucket, three buckets, a trie of one root, three level-two
nodes and two level-three nodes, and keys of three bits.

Running the models
------------------

Run ``model/run.sh`` from any directory. It generates each verifier with rumur
into ``build/model/``, compiles it with ``gcc -O2 -mcx16``, runs it on four
threads (set ``THREADS`` to change that) and prints one line per model. The
full output of each verifier, with its counterexample trace if it fails, is
kept in ``build/model/NAME.log``. The script exits with 1 if a model fails and
with 2 if rumur or gcc is missing (``apt-get install -y rumur``).
``make model`` runs the same script, which is not part of CI. To check one
model, name it (``model/run.sh lpm_packets``). With ``DELETE_RULE=10`` the
script checks a copy of each model with the DELETE rule of release 1.0,
named ``NAME-rule10``.

The current run (``make model`` on the commit that adds scenario 7) gives:

================  ===========  ========  =======
Model             States       Check     Verdict
================  ===========  ========  =======
``lpm_packets``   11,753,477   217 s     pass
``lpm_pipeline``  6,980,221    174 s     pass
================  ===========  ========  =======

Generating and compiling the two verifiers takes about another two minutes.
Each model must stay under five minutes of checking. If a change pushes one
past that, cut its size and record here what it no longer covers.

With the release 1.0 DELETE rule the packet model fails, as it should, and the
pipeline model fails only its covers of the SHARED status:

=========================  ===========  ========  ===============================================
Model                      States       Check     First failure
=========================  ===========  ========  ===============================================
``lpm_packets-rule10``     300,767      3 s       Every bucket is free once every route is removed
``lpm_pipeline-rule10``    6,563,760    34 s      Covers of SHARED and of its write not hit
=========================  ===========  ========  ===============================================

Both models carry the interface's DELETE rule for stale copies (M1), and the
pipeline model the merge read of the partner's own pointer (M2). Both carry
the release 1.1 DELETE rule. A row lets go of its bucket once the bucket holds
nothing but the route for the row's keys, whatever its node count, and a
shared bucket is written without the route (bubble W) before the bucket above
is read. The packet model also carries the release of an emptied bucket above
(M3) and the control plane's sharing rules. The pipeline model does not carry
that release, so the cycles of bubbles X3 to X5 are checked only by the
testbench. A pipeline scenario that reaches it stops the check.

Scaled geometry
---------------

The trie keeps its shape but every stride shrinks. The top two key bits select
the level-two node and the next bit the level-three node, so the number 6d of
the interface (the key bits above depth d) becomes 2 at depth 1 and 3 at
depth 2. A route covers a level-two node when its length is below 2 and a
level-three node when it is below 3. The scan order of a node follows bit 0 of
its slice, as in the interface.

==========================  ==============  ===============
Quantity                    Block           Models
==========================  ==============  ===============
Key bits                    64              3
Slice at depth 1 and 2      6 and 6 bits    2 and 1 bits
Entries per bucket (P)      30              2
Buckets                     256             3
VRFs (root rows)            256             1
Level-two and -three rows   256 and 512     4 and 3
Merge limit                 P/4             1 entry
Queue entries               4               2
Next hops                   14 bits         2 values
==========================  ==============  ===============

P/4 rounds to 0 for any P below 4, which would never let a merge run, so the
models use a merge limit of one entry. The trie is built by NODE_WRITE packets
from the reset state. It has level-two nodes A, B and C below root slices 0, 1
and 2, and level-three nodes A0 and A1 below A. Keys 0 and 1 lie under A (A0
and A1), 2 and 3 under B, 4 and 5 under C, and keys 6 and 7 read the root's
bucket only. One spare row is kept at each level for NODE_COPY. Routes are
written as value/length with a three-bit value, so 010/2 is the route of keys
2 and 3.

The packet model
----------------

The model holds the interface's tables (node rows, bucket rows, node counts
and the free list), the two-entry queue, the engine and a control plane. The
engine is a state machine that exchanges messages with the pipeline. A packet
walks in its own transfer cycle when it finds the engine idle and the queue
empty, and in a walk bubble otherwise. The write bubbles of its outcome follow,
one in flight at a time, and then its status. A bubble returned in a state that
does not expect it, a second bubble in flight, or a status that the control
plane does not expect stops the check.

The control plane works on one operation at a time and sends its packets
without waiting for their statuses:

==========================  ==========================================================
Operation                   Packets
==========================  ==========================================================
Add a route                 One INSERT per bucket that the route covers, steered by
                            the first key that reads the bucket
Remove a route              One DELETE per covered bucket, likewise
Undo a failed add           After FULL or NO_BUCKET, one DELETE per covered bucket
Release buckets             After a removal or undo, one DELETE per row whose bucket
                            holds nothing for its keys, repeated while one of them
                            lets go
Share a bucket              A DELETE that releases the target's own bucket, if it has
                            one, then NODE_COPY of the source onto the target
Refresh a node              NODE_COPY to the spare row, NODE_COPY back, NODE_WRITE
                            with new_node on the spare row
Copy a node onto itself     One NODE_COPY with source equal to target
Bad packet                  Opcode 5
==========================  ==========================================================

A release DELETE is steered by the first key that reads the bucket through
the row, and names that key's own /3 route, which is never installed, since
the bucket would otherwise hold it for the row's keys. A bucket is shared by
the rules of the interface (Shared buckets). The source and the target are
rows without children, the source points at a bucket, and the target's keys
read no installed route that lies under the target. The source's bucket holds
every installed route that covers the target, with its next hop, and no other
entry that matches the target's keys. A target that still points at a bucket
must hold nothing for its keys, so that the DELETE through it releases the
bucket. With the release 1.0 rule such a DELETE never releases, so the model
then copies only onto a row without a bucket. A refresh and a copy onto itself
leave the row pointing where it did, and no sharing rule applies to them.

The routes are 000/0, 000/1, 000/2, 000/3, 001/3, 010/2, 010/3 and 100/2, at
most four installed at once. Only 000/0 may take either next hop, which is
enough to check that a replace reaches every copy of a replicated route.

The model checks:

=================================================  =====================================
Property                                           When
=================================================  =====================================
The free list holds no bucket twice                Every state
A bucket is free exactly when no row points at it  Every state
Each node count equals the rows pointing at it     Every state
Every key finds its longest installed route, or    Between control-plane operations
the default, or a miss
Every key's bucket holds each installed route      Between control-plane operations
that matches the key exactly once, and no other
matching entry
No bucket with one node that a key reads is empty  Between control-plane operations
Every bucket is free once every route is removed   Between control-plane operations
Statuses come back in packet order                 At each status
Each packet's slots match the interface's table    At each status
A SHARED status gives the occupancy of its bucket  At each status
A releasing DELETE's key reads no empty bucket     At each status
The release before a copy is never NOT_FOUND       At each status
A release names no installed route                 At each release
Every packet gets its status (no deadlock, and a   Whole state graph
state with no operation open is always reachable)
=================================================  =====================================

The check on empty buckets covers only the buckets that a key reads. A bucket
above rows whose keys all read deeper buckets can be emptied through another
row that shares it. It then stays with one node until one of the rows below
lets go of its own bucket, which releases the bucket above in the same step.
In the form that covered every bucket with one node, the check fails on the
current rules (7,229,009 states, one thread). In its counterexample A and B
share bucket Y after a merge, and A0 and A1 share another bucket by a copy.
The DELETE of 000/1 through B empties Y and answers SHARED, and Y stays with
A, whose keys all read the bucket of A0 and A1.

The slot check takes the extra slot of a shared release from the status and
the route's presence, not from the bubbles that the engine planned, so a
missing W is seen.

Covers confirm that the run reaches every outcome, among them first route,
replace, route into room, split (with a covering route, and of a shared bucket
by its own node), merge tried, run and dropping a covering copy, a freed
bucket with and without a bucket above, the release of a bucket above and of
a shared bucket above, a shared bucket written without the route and keeping
entries for other rows, the release of a bucket that holds nothing for the
row's keys, a copy target released first, FULL, NO_BUCKET, NOT_FOUND, BAD,
SHARED, a copy that releases a bucket and a row copied onto itself.

The packet model leaves out lookups in flight, which the pipeline model
covers, and it never grows or prunes the trie among routes or changes the
root's default next hop. NODE_COPY at the root level, BAD packets other than a
bad opcode, reset in mid-traffic and more than four installed routes are not
modelled.

The pipeline model
------------------

Each clock edge moves every slot one stage on. A slot holds a lookup, one of
the engine's bubbles, or nothing, and at most two lookups are in flight. At
edge 1, 3 and 5 a slot reads or writes the root, level-two and level-three row
of its walk, at edge 7 it reads or writes a bucket row, at edge 8 the write
lanes load for an engine slot, at edge 9 the engine takes the slot's flags and
decides, at edge 11 the response register takes the lookup result or the
status, and the receiver samples it at edge 12. A write returns the row's old
contents, which NODE_COPY uses to release the old target's bucket. Rows of
freed buckets keep their old contents, and rows never written are undefined,
so a read of either shows up.

The engine holds what its slots captured (the three node rows, whether each
node exists, the pointer that the bucket stage used and the bucket row it
read), the lanes, the free list and node counts, and one set of bubble
commands, held while the bubble is in flight. It asks for the next bubble at
edge 9 of the previous one. The front end then holds ``req_ready`` low for one
cycle and the in stage loads the bubble at the next edge, so no stall or
bypass exists besides those ``req_ready``-low cycles.

The bubbles are those of the specification's sequences, namely the walk
(with LOAD_ALL for INSERT and DELETE), first route, bucket write, the two split
bubbles, merge read and write, the read and rewrite of the bucket above, the
row write of NODE_WRITE and the row write of NODE_COPY. When a row lets go of
a shared bucket that holds the route, the bucket write W comes first, because
it writes the bucket from the lanes that the walk loaded, and the read of the
bucket above (X1) loads them again.

Each run starts from one of eight scenarios. The setup packets are applied
before the first cycle, and the scenario packets then arrive at any cycle that
the front end accepts them, between lookups of three keys:

========  ======================================================  ===========
Scenario  Packets                                                 Keys
========  ======================================================  ===========
0         First route, route into room, split below A             0, 1, 2
1         Covering route that splits the root bucket, the same    0, 2, 4
          route through B with a new next hop, a bad packet
2         Merge of A's bucket into B's, route into the shared     1, 2, 3
          bucket, split of it by A (reusing the freed bucket)
3         Last route of A's bucket with the root bucket above,    0, 2, 4
          last route of the root bucket, a route that no bucket
          holds
4         Merge try of B against A, whose child A0 owns a         0, 1, 2
          bucket, then a first route with no free bucket
5         Copy of B to the spare row and back, release of the     0, 2, 4
          spare row
6         Copy of C over A (freeing A's bucket), a split that     0, 2, 4
          reuses it, a root default next hop
7         B and C share F = [000/0, 010/3] by a copy, and the     2, 3, 4
          root bucket holds [000/0, 110/3]. C lets go of F by
          DELETE 000/0 (SHARED, W, X1, X2), then a route into F
          through B, and a delete through B that tries a merge
========  ======================================================  ===========

Beside the pipeline the model keeps the interface's tables as a reference and
applies each packet to it at the packet's transfer. It checks:

===========================================================  =====================================
Property                                                     When
===========================================================  =====================================
Every lookup returns the result of its key in one of the     At edge 12 of each lookup
table states from the last status before its response to
the last packet transferred before it, and never one older
than an earlier lookup of the same key returned
A lookup reads a bucket row written for the same owner as    At edge 7 of each lookup
the pointer that it read (no bucket is reused under it)
Statuses come back in packet order and equal the             At edge 12 of each status
interface's (code, split and merge flags, bucket,
occupancy)
The free list holds no bucket twice                          Every state
Ownership and node counts hold, and the tables equal the     Once every packet is answered
interface's
Every packet gets its status                                 Whole state graph
At most one bubble is requested at a time                    At each request
===========================================================  =====================================

The owner of a bucket row is tracked by a generation that advances when the
bucket leaves the free list. A row's pointer carries the generation it was
written with, and a bucket row the generation of the bubble that allocated it.

Covers confirm that lookups saw an update before its status and saw the
tables before an update in flight, that packets walked in their own cycle and
waited in the queue, and that every kind of bubble, each of the interface's
special cases and the NO_BUCKET, NOT_FOUND, BAD and REPLACED statuses were
reached with lookups in flight.

In scenario 7, two more covers confirm that lookups in flight during C's
release saw the tables before it, and saw it applied before its SHARED status.

The pipeline model leaves out reset, initialization and scan, a third lookup
in flight, keys outside each scenario's three, the release of an emptied
bucket above (X3 to X5), and the FULL outcome (whose timing is that of
NO_BUCKET and NOT_FOUND). It carries the release of a bucket by a DELETE
whose route is not in it, but no scenario reaches that case. The free-list
macro is updated when the engine decides, without modelling its port. Its read of B's node
count after the walk (address at edge 7 with the bucket address, data
registered at edge 8) leaves cycles 9 and 10 for the FULL, NO_BUCKET and
NOT_FOUND decision, so a status with no write goes out at edge 11 of the walk
as planned. The lanes are one per entry, not one per macro, which changes
nothing at three entries per macro.

Control-plane cooperation
-------------------------

The route check of the packet model holds only for a control plane that
cooperates. It must send each INSERT and DELETE once for every bucket that the
route covers, with a steering key that reads that bucket, and it learns the
buckets from the statuses' bucket fields. It must wait for the statuses of
one operation before the next, and it must delete a route again everywhere
when an INSERT of it ended FULL or NO_BUCKET. It builds the trie before it
installs routes, writes a new row with new_node before the parent points at
it, and writes the parent last.

A covering route inserted before a split needs nothing more, because the
split copies it into the new bucket F. The control plane's later DELETE or
replace must then address F as well. A covering route inserted after a split
needs one packet per bucket. When the control plane sends a single packet
per route, the model fails as follows (52,731 states):

.. code-block:: text

   INSERT 000/0 key 0      OK        root bucket X = [000/0, --]
   INSERT 000/1 key 0      OK        X = [000/0, 000/1]
   INSERT 100/2 key 4      OK split  C gets F = [000/0, 100/2]
   INSERT 000/0 hop 2 key 0  REPLACED  X only, F keeps hop 1
   -> key 4 finds 000/0 with hop 1: "every key's bucket holds each route ..."

The rule that a split also writes a covering new route into B (the second
bubble of a split) exists for exactly this control plane. Without it, a route
inserted once into a full bucket lands in F only (4,304 states, see Checks
seen failing).

The control plane must also keep to the sharing rules and release buckets as
the interface's Shared buckets section asks. The model's control plane
releases every row whose bucket holds nothing for its keys, which it finds in
its copy of the tables. That includes every bucket that a SHARED status names
and every shared bucket above that a release empties, and may include more.
An engine that keeps a bucket which the interface would release is therefore
not seen by the checks between operations, and the check at the status of a
release catches it instead.

Decisions taken to write the models
-----------------------------------

- The merge is written in place, as in the interface and the specification's
  changes to the plan. B takes Q's entries and Q is freed, and no bucket is
  kept back for merges.
- A merge is tried, and costs two slots, even when the parent has no other
  child, as the interface's slot table says. The models' trie never reaches
  that case.
- NODE_COPY raises the source bucket's count when the walk has read the source
  row, and lowers the old target's count when the write returns the old row,
  so a row copied onto itself never frees its bucket.
- A packet is in progress from its transfer until its status enters the
  respond stage, 11 cycles after its last slot, as in the interface's Slots
  section. A packet that arrives in that time waits in the queue and pays the
  walk bubble.
- The engine updates the free list and node counts when it decides (edge 9 of
  the walk or merge read, or the node edge of the NODE_COPY write), and a freed
  bucket's row keeps its contents.
- The queue holds two entries, and the control plane of the packet model
  sends up to six packets in one operation (the trie build), so it meets a
  full queue.
- In the pipeline model, each lookup may return any table state that the
  interface allows, and once a lookup of a key returned the state after some
  packet, later lookups of that key must too.

Findings
--------

Stale copies after a split of a shared bucket
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a bucket B shared by two nodes is split by the key's own node O
(INSERT step 4 with C equal to O), B stays with the other owner. B keeps the
entries that cover O, and when the new route covers O it gains that route too,
although neither may match any key of the remaining owner. The copy is
invisible until a merge points a sibling back at B, so merging only buckets
with a node count of 1 does not keep copies from surviving, as the
specification's changes to the plan expect. The packet model finds this
with the current rules (3,408,584 states, one thread):

.. code-block:: text

   (setup: B and C share X = [100/2, 010/2] after a merge)
   INSERT 000/1 key 2   OK split  B gets F = [000/1, 010/2],
                                  X = [100/2, 000/1] for C alone
   DELETE 010/2 key 2   OK        F = [000/1, --]
   DELETE 100/2 key 4   OK merge  X = [--, 000/1] merges with F: F's 000/1
                                  does not match key 4, so it moves in
                                  X = [000/1, 000/1] for B and C
   -> route 000/1 twice: "every key's bucket holds each route ... once"

In a larger configuration (four-bit keys) the same cause showed a deleted
route again to a sibling's keys. The proposed change to DELETE in the
interface is this. In a bucket whose node count is 1, an entry that neither
lies under O nor covers O is a stale copy and counts as empty. Step 2 applies
when E is all of B's entries besides stale copies, step 3 empties the stale
copies with E, and they leave room for the partner's entries in a merge. The
engine has the flags for this at the walk (occupied, under at O's depth, match
and length), so no slot is added. The bucket write and the merge write set
EMPTY on stale entries, and LOAD_MERGE allows them. Both models contain this
rule.

The merge read takes a level-three child's bucket
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge read bubble overrides the level-two or level-three address with the
partner's row and lets the bucket stage take the deepest valid pointer. When O
is a level-two node, the level-three read that follows uses the partner's
bitmap with the key's depth-2 slice. If the partner has a child there with a
bucket of its own, the bucket stage reads that child's bucket instead of the
partner's bucket Q, and the engine judges and loads the merge from the wrong
row. The pipeline model finds this in scenario 4 (912,857 states, one
thread):

.. code-block:: text

   setup: A -> Q = [--, 000/2], A0 -> R = [000/2, --],
          B -> X = [010/3, 011/3], root without bucket, free list empty
   c1   DELETE 010/3 key 2 walks in its own cycle, X keeps 011/3
   c12  merge read: level-two override = A's row, level three follows A's
        bitmap to A0, bucket stage reads R instead of Q
   c23  merge write: X = [000/2, 011/3], A -> X, Q freed
   c35  status OK merge occupancy 2, interface: OK no merge occupancy 1
        (Q's 000/2 sits in entry 1, which X still uses)
   -> "status differs from the interface"

The proposed change to the engine is that the bucket stage of the merge read
takes the pointer of the level whose address was overridden (the partner's own
row), not the deepest valid one. The alternative is a bucket override taken
from the partner row that the bubble registered at l2_q or l3_q, which is
there by edge 7. The pipeline model contains the first form.

Buckets that are not returned
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the release 1.0 DELETE rule, a bucket is freed only when its node count
falls to 0, and three cases keep a bucket with no route allocated. A freeing
DELETE can empty the bucket above, DELETEs can empty a shared bucket, and a
bucket above can keep a covering copy that no DELETE reaches because the
nodes below it share a bucket. Such buckets are used again by the next INSERT
on their path, so no route is lost, but the free list can run out with few
routes installed. The first case was fixed earlier (M3). The bucket above is
freed when the rewrite empties it and its node count is 1, and the bucket
above that one is rewritten in turn. The model's 1.0 rule includes that fix.

The shared cases are fixed by the release 1.1 rule. A row lets go of its
bucket when the bucket holds nothing but the route for the row's keys,
whatever the node count. A shared bucket keeps the other rows' entries, and
the SHARED status gives their number. The control plane then releases the
bucket from each other row with a DELETE that names a route which is not
installed. The model's control plane is the same for both rules, and with the
1.0 rule its releases answer NOT_FOUND. The packet model's check that every
bucket is free once every route is removed then fails (1,419,439 states, 59 s,
one thread, and 300,767 states in 3 s on four threads):

.. code-block:: text

   INSERT 000/1 key 0   OK         root bucket X = [000/1, --]
   INSERT 000/2 key 0   OK         X = [000/1, 000/2]
   INSERT 100/2 key 4   OK split   C gets F = [100/2, --]
   DELETE 000/1 key 0   OK         X = [--, 000/2]
   DELETE 000/2 key 0   OK         X freed
   NODE_COPY C onto B   OK         B and C share F
   DELETE 100/2 key 4   OK         F = [--, --], node count 2
   DELETE 010/3 key 2   NOT_FOUND  release through B
   DELETE 100/3 key 4   NOT_FOUND  release through C
   -> no route, F still allocated: "every bucket is free once every route
      is removed"

With the 1.1 rule, DELETE 100/2 through C answers SHARED with occupancy 0,
and the release through B answers OK and frees F. The model passes every
check with it (11,753,477 states).

A copy onto a row with a bucket
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first sharing rules of the interface allowed a NODE_COPY onto any row
without children whose keys read no route under it. A copy clears the
target's pointer without removing the dead covering copies from the buckets
above, as NODE_WRITE with new_node does, and the target's keys then read
them. The packet model found this with the 1.1 rule as it then stood
(1,476,878 states, one thread):

.. code-block:: text

   INSERT 000/1 key 0   OK         root bucket X = [000/1, --]
   INSERT 100/2 key 4   OK         X = [000/1, 100/2]
   INSERT 000/2 key 0   OK split   A gets Y = [000/1, 000/2]
   INSERT 010/2 key 2   OK split   B gets Z = [000/1, 010/2]
   DELETE 010/2 key 2   OK         Z = [000/1, --]
   DELETE 000/1 key 0   OK merge   Y = [--, 000/2] for A and B, Z freed,
                                   X keeps 000/1, which no key reads
   DELETE 000/1 key 2   NOT_FOUND
   NODE_COPY C onto B   OK         C has no bucket, B's pointer is cleared
   -> keys 2 and 3 read X and find the deleted 000/1: "every key finds its
      longest route"

The interface now asks the control plane to copy only onto a row that points
at no bucket, and to release the target's bucket first with a DELETE through
it, which removes those copies from the buckets above. The source's bucket
must hold every installed route that covers the target and no other entry
that matches the target's keys, so a copy does not change any key's result.
The packet model keeps to these rules and passes.

Checks seen failing
-------------------

The checks were seen to fail on deliberately broken rules, one rule at a time,
and each rule was then restored. The broken copies live only in
``build/model/``, and the states are those explored before the failure, on
four threads, by the model as it stood when the row was added. In the packet
model a stalled engine is reported as a deadlock before the liveness property
is examined, so that property was seen failing in the pipeline model only.

========  =====================================================  ==============================================  =========
Model     Broken rule                                            Check that failed                               States
========  =====================================================  ==============================================  =========
packets   A freed bucket is put on the free list twice           Free list holds no bucket twice                 3,641
packets   NODE_COPY does not count the source's new node         Node count equals the rows pointing at it       2,009
packets   NODE_COPY lowers the old target's count first          Free exactly when no row points at it           3,118
packets   A split leaves the covering route out of B             Every key finds its longest route               4,304
packets   A merge also takes Q's entries that match the key      Each route once in every key's bucket           468,579
packets   A split is sent with one write bubble                  Slot count of the interface's table             538
packets   Every status carries tag 0                             Statuses in packet order                        25
packets   A bubble is left in flight after the status            Second bubble in flight                         11
packets   A write bubble is returned as a second walk            Bubble returned in a state that expects none    876
packets   The engine never takes a queued packet                 Deadlock                                        16
packets   A freeing DELETE leaves the emptied bucket above       No bucket with one node is left empty           196,211
packets   The same, with the release 1.1 rule                    A releasing DELETE's key reads no empty bucket  163,048
packets   The release 1.0 DELETE rule                            Every bucket is free once every route is        300,767
                                                                 removed
packets   The control plane never releases a bucket              No bucket with one node that a key reads is     160,168
                                                                 empty
packets   A shared release leaves out W and its write            Slot count of the interface's table             80,532
packets   A shared release writes the bucket without its         Slot count of the interface's table             32,483
          bubble
packets   W writes the shared bucket with the route kept         Each route once in every key's bucket           61,524
packets   SHARED answers occupancy 0                             SHARED occupancy equals the bucket's            53,523
packets   A copy goes onto a target whose bucket still holds     The release before a copy is never NOT_FOUND    58,300
          routes for its keys
packets   The control plane releases every row that a key reads  A release names no installed route              3,054
pipeline  A split flips C in its first bubble, writes F in its   Bucket row written for another owner than the   354,917
          second                                                 pointer that the lookup read
pipeline  A freeing DELETE leaves the bucket above as it was     Lookup result in an allowed table state         375,307
pipeline  A freeing DELETE leaves its owner pointing at it       Lookup result in an allowed table state         384,097
pipeline  The engine takes the newest queued packet first        Statuses in packet order                        966,688
pipeline  The merge read takes the deepest valid pointer         Status equals the interface's                   1,064,720
pipeline  The split's second bubble keeps the entries under C    Tables equal the interface's                    2,649,748
pipeline  A freed bucket is put on the free list twice           Free list holds no bucket twice                 38,301
pipeline  A copy frees the old target's bucket, count unchanged  No row points at a free bucket                  3,563,953
pipeline  A merge leaves the merged bucket's count at 1          Node counts equal the rows pointing at them     4,574,525
pipeline  The engine never asks for a queued walk bubble         Every packet gets its status                    5,228,856
pipeline  The match stage asks for two bubbles at once           One bubble requested at a time                  40,245
pipeline  A shared release leaves out W                          Lookup result in an allowed table state         828,764
pipeline  A shared release issues W after X2                     Lookup result in an allowed table state         1,697,294
pipeline  Scenario 7's root bucket holds only 000/0, so X2       Scenario reaches the release of the bucket      76
          empties it                                             above
========  =====================================================  ==============================================  =========

Each counterexample above, and each finding, should become a directed test of
the testbench. The traces give the packets, their order and, for the pipeline,
the cycle of each lookup.
