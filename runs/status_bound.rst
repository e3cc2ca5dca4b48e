Status bound
============

Runs Q1 (``make status-bound``, 30 prefixes) and Q2 (``make LEVEL=lpm36
status-bound``, 36 prefixes) ran at commit d2a22ea. They measure the bound
that the interface gives in Update status: a status comes at most 519
cycles after its packet's transfer.

The bench's ``status_bound`` run builds seven VRFs in which a DELETE of a /0
route releases a shared level-three bucket that holds the route, then the
level-two and root buckets above it (six slots, the longest sequence in the
specification's Sequences). With lookups offered on about 30% of the free
cycles, it sends one such DELETE alone and then six back to back. The first
of the six walks in its own cycle, the next four fill the queue, and the
sixth is transferred into the fourth queue entry as the engine takes the
first of the four ahead of it. The target runs the bench with
``+status_bound=519``, which must pass, and with 518, which must fail with
the bound's line.

Q1, from the target's output (Q2 gives the same cycle counts, at other
edges)::

    status_bound: status SHARED 102 cycles after its transfer at edge 19236, alone, 6 slots, the last 90 cycles after the transfer (edge 19338)
    status_bound: status SHARED 102 cycles after its transfer at edge 19339 (edge 19441)
    status_bound: status SHARED 205 cycles after its transfer at edge 19340 (edge 19545)
    status_bound: status SHARED 308 cycles after its transfer at edge 19341 (edge 19649)
    status_bound: status SHARED 411 cycles after its transfer at edge 19342 (edge 19753)
    status_bound: status SHARED 514 cycles after its transfer at edge 19343 (edge 19857)
    status_bound: status SHARED 519 cycles after its transfer at edge 19442 (edge 19961)
    status_bound: longest time from a configuration packet's transfer to its status: 519 cycles, bound 519 (edge 20392)
    status_bound: bound 519 kept
    status_bound: bound 518 fails as it must: BENCH FAIL status_bound edge 19961: status of DELETE vrf 66 key 000a7d1f98ef0cdc length 0 tag 1550 (edge 19442) came 519 cycles after its transfer, bound 518

In both runs, the lone DELETE is answered after 102 cycles, and its last slot
is 90 cycles after its transfer. The queued statuses come 104 cycles apart,
and the sixth DELETE is answered 519 cycles after its transfer. This is the
figure that the specification derives. The run covers this one worst case
and not every sequence. The argument that no sequence is longer is the
specification's, by reading the engine. The hang check of every other bench
run still allows 1,000 cycles.
