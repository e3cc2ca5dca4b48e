Protocol fix (F1, F2)
=====================

Both runs change the update engine after the RTL freeze at commit db9e665.
The reason for each change is a counterexample of the packet model (Update
protocol models, Findings), which the interface's DELETE rule now answers.

Cause and fix
-------------

F1 (case M1). When a bucket shared by two nodes is split at the key's own
node, the bucket that the other node keeps holds copies that no key of that
node matches. The packet model showed a later merge putting a route into one
bucket twice (3,408,584 states), and in a larger case a deleted route seen
again. A DELETE now empties such stale copies with the equal entries. The
engine builds the stale set from the walk's occupied, under, covering and
exact flags and the node count, so no slot is added.

F2 (case M3, first case). A DELETE that frees a bucket rewrites the bucket
above without the covering routes, and the model's shortest trace left that
bucket empty and allocated (639,707 states). The engine now reads the node
count of the bucket above in the same read bubble, frees it when the rewrite
empties it, and rewrites the next bucket up in turn. The packet model with
this rule passes, and its new check that no bucket with one node is left
empty fails without it (196,211 states).

Directed runs on the frozen engine
----------------------------------

Both cases are sections of the ``review`` run, scaled to the block: M1 as a
merge of root nodes 4 and 9 followed by a /5 route that splits their shared
bucket, and M3 as a /0 route split into a root, a level-two and a
level-three bucket and then deleted through all three. On the engine before
each change (with the reference model already changed), the first failing
lines were:

.. code-block:: text

   BENCH FAIL review edge 41003: status of DELETE vrf 100 key 26c304058e4613e5 length 24 tag 17a1
     (edge 40974): expected status OK split 0 merge 0 bucket 248 occupancy 14 ...,
     seen status OK split 0 merge 0 bucket 248 occupancy 15 ...
   BENCH FAIL review edge 41582: DELETE vrf 103 key 0002cba01f97ec68 length 0 tag 1836
     (edge 41538, OK) took 2 slots, expected 5
   BENCH FAIL review edge 41595: status of DELETE vrf 103 key 0091e61377d92d8e length 0 tag 183d
     (edge 41583): expected status NOT_FOUND ... bucket 0 occupancy 0 ...,
     seen status NOT_FOUND ... bucket 1 occupancy 0 ...

The first M1 line is the stale copy counted in the occupancy. In the M3 run
the level-two bucket stayed allocated, and the root's copy of the /0 route
answered lookups that the reference model gave the VRF default. After each
change every run passes, in the simulator and in Verilator.

Results
-------

The sign-off figures come from ``signoff run signoff/lpm.toml --only
design,bench,coverage,mutants`` on the tree of commit 393e1ba (run F2).
Synthesis was run with ``make synth`` on the frozen RTL and on that commit.

==========================================  ================  ===================
Figure                                      Frozen (R6, R1)   After F2
==========================================  ================  ===================
Bench runs passed                           12 of 12          12 of 12
Line coverage                               passed            100 %
Branch coverage                             passed            99.3 % (413 of 416)
Mutants caught, all modules                 28 of 30          29 of 30
Mutants caught, control logic               20 of 20          20 of 20
Packet model states, check time             4,534,282, 64 s   4,493,879, 61 s
Pipeline model states, check time           5,703,435, 122 s  5,703,435, 111 s
Synthesized cells                           36,215            36,256
Synthesis slack estimate                    +3 ps             0 ps
==========================================  ================  ===================

The one surviving mutant holds the clock gate of capture register 9 open,
which changes power alone, as in R6. The worst path of the synthesis estimate
runs from the compare array to the response stage, which the change does not
touch. The 3 ps are the tool's estimate moving with 41 more engine cells.

Case M2
-------

The ``review`` run now builds case M2 at block scale. Level-two siblings A and
B own buckets Q and X, A's child A0 owns R, and a DELETE in B under A0's slice
leaves X at a quarter and merges Q into it. The design passes, as does
``signoff run signoff/lpm.toml --only design,bench,coverage,mutants`` on
commit c177bb2 (run M2: 12 of 12 bench runs, 100 % of lines, 99.3 % of
branches, 29 of 30 mutants, the same figures as after F2). A scratch copy of
the engine whose merge read follows A's bitmap to level three and takes the
deepest valid pointer read R, which is above a quarter, and failed at the
merge:

.. code-block:: text

   BENCH FAIL review edge 119804: status of DELETE vrf 104 key 1433830000000000 length 24 tag 5131
     (edge 119757): expected status OK split 0 merge 1 bucket 5 occupancy 12 ...,
     seen status OK split 0 merge 0 bucket 5 occupancy 7 ...

Not checked
-----------

- The pipeline model does not carry the F2 freeing, so the cycles of its
  extra bubbles are checked only by the testbench.
- Buckets that deletes empty while they are shared, and covering copies
  above nodes that share a bucket, stay allocated (M3, open). The M3 run with
  siblings reports how many are kept and checks that each has more than one
  node, and the run without siblings checks that every bucket returns.
- Removing the level mask alone does not fail the M2 section, because the
  engine also keeps the level-three read off for a level-two owner. The
  scratch copy therefore changes both. In the simulator, whose random stream
  differs, that copy failed first in the M3 section with siblings.
