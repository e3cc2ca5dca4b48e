Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who got only the requirements and the plan. Each finding below is a case
worked through the plan that failed. The plan was then fixed. The table names
the testbench run (``+test=NAME``) or the layout run that covers each finding.
A second reading of the plan added cases R1 to R5, which were settled in the
interface specification before the engine's RTL was written.

First review
------------

====  ==========================================================================  ========  ==================================================================================  =================================
ID    Failing case                                                                Severity  Fix                                                                                 Covered by
====  ==========================================================================  ========  ==================================================================================  =================================
DR1   Node rows keep stale bucket pointers through power-up and reset             serious   Initialization clears all four node macros in parallel; NODE_WRITE has a new-node    ``reset``, ``review``
                                                                                            flag that clears the bucket fields and releases the bucket
DR2   A covering insert that splits its bucket lands only in the new bucket       serious   A new route that covers C is written into both F and B                              ``review``, ``splits``
DR3   A merged bucket can hold a route twice                                      serious   The partner's entries that match the first sibling's key are dropped; a delete or   ``review``, ``merges``
                                                                                            replace changes every equal entry
DR4   A bucket shared by two nodes cannot be split, and merges with itself        serious   A shared bucket splits at the key's own node; a merge skips a partner that shares   ``review``, ``splits``
                                                                                            the bucket (and, after R3, any shared bucket)
DR5   An insert costs two slots for one write                                     serious   A packet that finds the engine idle walks in its own cycle                          every run (slot check), ``review``
DR6   The free list never refills once it is empty                                serious   A delete that empties a bucket with one owner frees it; merges need no free bucket  ``review``, ``inserts``
                                                                                            once they write in place, so no bucket is kept back
DR7   The merge partner search is unbounded                                       serious   The partner is the nearest set bit of the parent's bitmap, read in one bubble       ``merges`` (split_merge_slots)
DR8   Static IR drop cannot reach 3% with feeds only on the north and south       serious   Macros against the feed edges, M3 straps where routing allows, PREFIXES chosen by   IR runs R3, R8, R13; no bench run
      edges                                                                                 IR (R4)
DR9   The popcount-to-address path does not fit one cycle                         serious   Per-byte counts registered in the read cycle; north trie macros mirrored            ``review`` (DR9 section), timing
                                                                                                                                                                                R2, R5, R8
DR10  The sizing rule lands on PREFIXES = 42, which the floorplan did not         serious   The floorplan script takes 10 to 14 bucket macros; PREFIXES chosen by IR first      trial placement R2; no bench run
      handle
DR11  Macro input hold at FF is not covered                                       minor     Delay cells on trie and free-list macro inputs, hold cells in the channels          hold at FF in sign-off (R13)
DR12  The select stage's delay and cell count were underestimated                 minor     Parallel select: length vector, priority encoder, AND-OR gather                     timing R2, R5, R8; no bench run
DR13  One node buffer cannot carry a merge's two flips                            minor     Two node buffers (an in-place merge flips only the partner)                         ``merges``
DR14  req_ready stays high into the first reset cycles                            minor     req_ready, the in valid and rsp_valid reset from rst_n directly                     ``reset``
DR15  The kit's macro models OR writes, and one is an empty stub                  minor     The project's own models, named as the macros' models in the sign-off setup         every run
====  ==========================================================================  ========  ==================================================================================  =================================

Second reading
--------------

====  ==========================================================================  ========  ==================================================================================  =================================
ID    Failing case                                                                Severity  Fix                                                                                 Covered by
====  ==========================================================================  ========  ==================================================================================  =================================
R1    Clearing an emptied bucket's pointer brings back a covering route that      serious   A delete that frees a bucket removes the routes covering its node from the bucket   ``review``
      was deleted from the split buckets but not from the bucket above                      above, in the same bubble that clears the pointer
R2    The split refuses a bucket whose routes all lie under one node, and         serious   Every node of the path is tried from the shallowest usable depth, and a candidate   ``review``, ``splits``
      accepts a split that leaves no room for the new route                                 must leave room for the new route in every bucket that receives it
R3    Merging a bucket that is already shared leaves stale copies, and a later    serious   A merge runs only when both buckets have a node count of 1                          ``review``, ``merges``
      merge revives a deleted route
R4    The plan misses the 3% IR limit by its own figures, and the sizing rule     serious   PREFIXES is chosen by the calculated drop first: 30                                  IR runs R3, R8, R13; no bench run
      makes it worse
R5    req_ready falls one cycle late in reset, so a request is accepted and       serious   As DR14: req_ready and the in valid reset from rst_n directly                       ``reset``, ``review``
      lost
====  ==========================================================================  ========  ==================================================================================  =================================

Protocol models
---------------

The Murphi models of the update protocol (see Update protocol models) found
three further cases. M1 and the first case of M3 are fixed after the RTL
freeze (run record Protocol fix, runs F1 and F2), and the shared cases of
M3 in release 1.1 (run record Release 1.1).

====  ==========================================================================  ========  ==================================================================================  =================================
ID    Failing case                                                                Severity  Fix                                                                                 Covered by
====  ==========================================================================  ========  ==================================================================================  =================================
M1    A split of a shared bucket at the key's own node leaves covering copies     serious   Fixed: in a bucket with one owner below the root, an entry that neither lies under  ``review`` (M1 section), packet
      that no key of the remaining owner matches; a later merge puts a route                nor covers the owner is a stale copy, and a DELETE empties it with the equal        model
      into one bucket twice, and in a larger case shows a deleted route again               entries (interface, DELETE)
M2    The merge read takes a level-three child's bucket instead of the            serious   The bucket stage of the merge read takes only the partner's own pointer (the RTL    ``review`` (M2 section), pipeline
      partner's own                                                                         masks the other levels), as the interface's merge rule already requires             model
M3    Buckets emptied by deletes without reaching a node count of 0 stay          minor     Fixed. Release 1.0: a freeing DELETE that empties the bucket above also frees it    ``review`` (M3 sections),
      allocated                                                                             and rewrites the next bucket up. Release 1.1: a DELETE releases its row whenever    ``churn``, packet model
                                                                                            the bucket holds nothing more for the row's keys, whatever the node count, and
                                                                                            the status SHARED asks the control plane to release the other rows (interface,
                                                                                            DELETE and Shared buckets; run C1)
====  ==========================================================================  ========  ==================================================================================  =================================

Derivative lpm36
----------------

The derivative ``lpm36`` was read against the budgets by arithmetic on its
plan and on ``lpm``'s figures before it was laid out, and the plan was fixed.
The runs named below are in the run record Derivative lpm36.

====  ==========================================================================  ==================================================================================  ==================================
ID    Failing case                                                                Fix                                                                                 Covered by
====  ==========================================================================  ==================================================================================  ==================================
DV1   The IR estimate scaled ``lpm``'s drop by power density and height squared,  The column estimate (about 2.7%), ``lpm``'s grid as the start, and the drop         flow IR at placement X1 to X3;
      a rule for a uniform load, while the derivative's extra height is band      measured at the first placement. That measurement found VSS short at the north      sign-off ir R22, R23
      that draws little                                                           and south edges, and X3 adds one VSS strap on M6 by each edge
DV2   M6 was named as the IR lever, but it runs east to west and carries little   Levers in order: wider M5 over the bucket columns, M3 straps in the channels and    grid-share check X4, X5;
      current to the feeds, and M7 is held by the top's strap pitch               band, M6 only to share current, M7 unchanged. Only the two M6 edge straps were      sign-off ir R22, R23
                                                                                  needed
DV3   The worst path of ``lpm``, level-two counts into the level-three address,   The 32 level-two count registers are held in a region between the level-three       placement X1, X2 (path reports);
      gains about 18 um of band                                                   pair's address pins, so the wire falls into the level-two read cycle                sign-off timing R22, R23
DV4   The plan gave about 58,000 placed instances, where the scaled logic and     The plan states about 61,000, and the README says which reading of the size each    placed instances X4, X5; README
      the taps of the larger core give about 61,000                               block meets
====  ==========================================================================  ==================================================================================  ==================================

Hand-off abstracts
------------------

The committed abstracts of release 1.2 were read against the routing
contract of the requirements, with a count of their obstruction rectangles
by layer; the specification's floorplan section now states the contract as
the abstracts do. The runs named below are in the run record Release 1.3.

====  ==========================================================================  ==================================================================================  ==================================
ID    Failing case                                                                Fix                                                                                 Covered by
====  ==========================================================================  ==================================================================================  ==================================
HV1   Each abstract obstructs every reserved M7 track over the block's height     Every owned M7 track is obstructed one wire wide over the block's height, straps    ``make check-layers`` on both
      (1,906 in ``lpm``, 2,054 in ``lpm36``) and its own tracks only where it     included, and each reserved track is left open with the layer's minimum spacing     abstracts; routing trials A1 and
      draws metal, so a top router cannot cross on the top's tracks and can       to the obstructions on either side                                                  A3; both fail on release 1.2's
      cross on the block's                                                                                                                                            abstracts (N3, A2, A4)
HV2   Below M7 the abstracts obstruct only the block's own metal (43 to 49% of    M1 to M6 are obstructed over the whole block except a channel on M4 at each         as HV1
      the die on M5 and M6 and about 70% on M3 and M4, before overlaps), so a     signal pin, from the west edge over the pin's length, clear of the pin by the
      top router can route through the block below M7                             layer's wide-metal spacing (0.072 um)
====  ==========================================================================  ==================================================================================  ==================================
