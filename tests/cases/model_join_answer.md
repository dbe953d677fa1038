# Join at the edge at which the completion reaches the pool

Found by the bank pipeline model (`model/murphi/tsf_pipeline.m`) with
`JOIN_ANSWER_RULE` set to false, so that the answer to a completion takes
the joined fields from the pool entry alone and not from a join in the
update stage at the same edge. The model stops with "every joined read gets
its answer" failed. `make model` runs this configuration
(`pipeline_join_answer`) and requires it to fail. Design review, case C1.

## Sequence

Edges are counted from the model's first edge. Sets 0 and 1 have one way
each, and the pool has one entry.

1. Edges 1 to 7: a hit writes the way of set 0, and a read that fills set 0
   then finds it full. At edge 7 its update moves the way into the pool as
   nominated and takes the waiting grant.
2. Edge 8: a grant request. Edge 9: the bank grants the entry, which is now
   issued, and the fill's read is acknowledged.
3. Edge 10: a read of the issued entry's line by a core outside its
   presence enters the bank input register, for set 1. The SRAM samples
   its set at edge 11, the read data is registered at edge 12, and its
   compare register is written at edge 13, noting that the entry still
   holds the line.
4. Edge 14: the recall completion reaches the pool. At the same edge the
   read's update finds the entry issued and not being freed, so the read
   joins. It fills set 1, takes the waiting grant and marks the entry
   joined. Without the rule the answer registered at this edge is taken
   from the entry as it was before the join, and reports no join.
5. Edge 15: the top takes the answer, and the completion frees the entry
   and clears its joined flag.

After edge 15 neither the entry nor an answer in flight reports the joined
read's waiting grant.

## Expected behaviour

The answer to a completion takes the joined fields from the update register
as well as from the pool. At edge 14 the answer reports the join with the
read's waiting grant, and the top takes it at edge 15, before the read's
waiting grant can be acknowledged. With the rule, the pipeline model
passes.

## Directed test

`recall_races`: the recall's only response is let go at each offset from
-10 to 30 cycles around the acceptance of a read outside its presence, so
that the completion meets the read's update. Every read answered with
`hn_rsp_probe` must get its `hn_cmp` in time.
