# Joined flag left on a freed pool entry

Found by the bank pipeline model (`model/murphi/tsf_pipeline.m`) with
`JOIN_CLEAR_RULE` set to false, so that the completion's free leaves the
entry's joined flag and the joined read's waiting grant as they were. The
model stops with "answer names no joined read" failed. `make model` runs
this configuration (`pipeline_join_clear`) and requires it to fail. Design
review, case C1.

## Sequence

Edges are counted from the model's first edge. Sets 0 and 1 have one way
each, and the pool has one entry.

1. Edges 1 to 12: the scanner reads set 1 while it is empty, hits write the
   ways of sets 0 and 1, and a read of set 1 takes the waiting grant (its
   update at edge 9).
2. Edge 13: the scanner reads set 0, which is full. At edge 16 its update
   nominates the way of set 0 into the pool.
3. Edge 17: a grant request. Edge 18: the bank grants the entry, which is
   now issued, and the read of set 1 is acknowledged.
4. Edge 19: a read of the issued entry's line by a core outside its
   presence enters the bank input register, for set 0. The SRAM samples
   its set at edge 20, the read data is registered at edge 21, and its
   compare register is written at edge 22, noting that the entry still
   holds the line.
5. Edge 23: the recall completion reaches the pool, and the read joins in
   the update stage at the same edge. It fills set 0 and takes the waiting
   grant. The answer registered at this edge takes the join from the update
   stage and names the read's waiting grant.
6. Edge 24: the top takes the answer, and the completion frees the entry.
   Without the rule the entry keeps its joined flag and the read's waiting
   grant.
7. Edge 25: the joined read's waiting grant is acknowledged.
8. Edge 26: the scanner reads set 1, and a read that fills set 0 enters
   the bank input register at the same edge. At edge 29 the scanner's
   update nominates the way of set 1 into the same pool entry. At edge 30
   the fill finds set 0 full and the pool taken, and parks.
9. Edge 30: a grant request. Edge 31: the bank grants the entry for a
   second recall.
10. Edge 32: the second recall's completion reaches the pool. Its answer
    takes the joined fields from the entry, which still say joined, and
    names the waiting grant of the read that joined the first recall.
11. Edge 33: the top takes an answer that reports a joined read, whose
    join was answered at edge 24 and whose waiting grant was acknowledged
    at edge 25.

## Expected behaviour

Freeing an entry clears its joined flag. The free at edge 24 leaves the
entry unjoined, the second recall's answer at edge 32 reports no join, and
its free lets the parked fill replay. With the rule, the pipeline model
passes.

## Directed test

`recall_races` runs joined and plain recalls one after another, and the
scoreboard fails any `hn_cmp` for which no answered probing read waits.
