# Lookup stalled behind a scanner read of its set

Found by the bank pipeline model (`model/murphi/tsf_pipeline.m`) with
`GIVE_UP_RULE` set to false, so that a lookup waits behind a scanner read of
its set in the previous access, as it waits behind a lookup. The model stops
with "uncontended lookup waits at the arbiter" after two edges. Design
review, finding B1.

## Sequence

1. Edge 1: the scanner reads set 0 in an idle slot, and a fill of set 0
   enters the bank input register. The bank holds no other lookup.
2. Edge 2: the same-set stall holds the fill for a cycle behind the scanner
   read.

## Expected behaviour

No read waits behind a scanner read. The fill issues at edge 2, and the
scanner read, whose set is read again in the next access, gives up its
nomination. The way is left to the sweep or to the next fill of the set.

## Directed test

`same_set` and `hot_sets` with the sweep on.
