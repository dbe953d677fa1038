# Two scanner reads in flight delay an uncontended lookup

Found by the bank pipeline model (`model/murphi/tsf_pipeline.m`) with
`SCAN_RULE` set to false, so that the scanner may read whenever the arbiter
has an idle slot. The model stops with "uncontended lookup waits at the
arbiter". `make model` runs this configuration (`pipeline_scan_overlap`)
and requires it to fail. Design review, finding B2.

## Sequence

Edges are counted from the model's first edge. Sets 0 and 1 have one way
each.

1. Edges 1 and 2: a fill of set 0 and a hit of set 1 enter the bank. Their
   updates fill both sets.
2. Edges 4 and 5: the scanner reads set 0 and then set 1 in two idle slots.
   Each takes its lookup's update by bypass and finds its set full.
3. Edge 7: the scanner read of set 0 nominates its way in the update stage,
   and the scanner read of set 1 is in the compare stage. A fill of set 0
   enters the bank input register. No other lookup is queued, in flight or
   parked, so it must be answered in seven cycles.
4. Edge 8: the nomination's update waits for the port. It cannot give its
   slot to the fill, because the compare stage holds a scanner read of a
   full set that will register a second update behind it. The fill waits a
   cycle.

## Expected behaviour

The scanner keeps at most one access in the pipeline, and issues no further
read until its read has passed the update stage and any nomination has been
written. The compare stage then holds no scanner read while a nomination's
update is pending, and the update always gives its slot to such a lookup.
With the rule the pipeline model passes.

## Directed test

`same_set` with the sweep on checks the seven-cycle bound on every isolated
lookup.
