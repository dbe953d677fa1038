# Read that joins at the edge of its recall's free

Found by the bank pipeline model (`model/murphi/tsf_pipeline.m`) with
`JOIN_BYPASS_RULE` set to false, so that the update stage decides a join
against the entry's status without the completion's free of the same edge.
The model stops with "every joined read gets its answer" failed. `make
model` runs this configuration (`pipeline_join_bypass`) and requires it to
fail. Design review, case C1.

## Sequence

Edges are counted from the model's first edge. Sets 0 and 1 have one way
each, and the pool has one entry.

1. Edges 1 to 8: the scanner reads set 1, which is empty. A hit writes the
   way of set 0, and a read that fills set 0 then finds it full. At edge 8
   its update moves the way into the pool as nominated and takes the
   waiting grant.
2. Edge 9: a grant request. Edge 10: the bank grants the entry, which is
   now issued, and the fill's read is acknowledged.
3. Edge 11: a read of the issued entry's line by a core outside its
   presence enters the bank input register, for set 1. The SRAM samples
   its set at edge 12, and the read data is registered at edge 13.
4. Edge 14: the recall completion reaches the pool, and the bank registers
   its answer, which reports no join. The read's compare register is
   written, noting that the entry still holds the line.
5. Edge 15: the top takes the answer, and the completion frees the entry.
   Without the rule the read's update still sees the entry issued, so the
   read joins. It fills set 1, takes the waiting grant and marks the entry
   joined.

After edge 15 the entry is free and no answer is in flight, so nothing will
report the joined read's waiting grant.

## Expected behaviour

The completion's free is bypassed into the update stage. At edge 15 the
read finds the entry being freed and is applied as a plain fill, answered
with `hit` and `probe` clear, presence zero and no `rsp_joined`. Its waiting
grant is then acknowledged after its data, as for any read without probes.
With the rule, the pipeline model passes.

## Directed test

`recall_races`: the recall's only response is let go at each offset from
-10 to 30 cycles around the acceptance of a read outside its presence, so
that the free falls before, at and after the read's update. Every read
answered with `hn_rsp_probe` must get its `hn_cmp` in time, and the sweep
must show both joins and plain fills.
