# Scanner nomination holding the port from a lookup of its set

Found by the bank pipeline model (`model/murphi/tsf_pipeline.m`) with
`HANDOVER_RULE` set to false, so that a pending update gives its slot only
to a lookup of another set, as the first form of the hand-over did. The
model stops with "uncontended lookup waits at the arbiter".

## Sequence

1. Edges 1 to 6: a fill of set 0 passes through the bank and is written.
2. Edge 7: the scanner reads the full set 0 in an idle slot.
3. Edge 10: the scanner read is in the update stage and registers its
   nomination's update. A fill of set 0 enters the bank input register in
   the same edge. No other lookup is queued, in flight or parked.
4. Edge 11: the nomination's update takes the port. The fill is of the
   update's set, so the update keeps its slot, and the fill waits a cycle.

The same wait applies to a lookup behind a lookup of its set whose update
is still pending three accesses ahead. That lookup meets another lookup of
its bank, so it is not uncontended, and the specification's definition
leaves it out.

## Expected behaviour

A nomination's update gives its slot also to a lookup of its own set when
no read of that set is in the read stage. The lookup reads the set before
the write, and takes the nominated way from the write in the previous
access by bypass. With the rule the pipeline model passes, and its compare
check shows the bypass view right.

A lookup's own update cannot be handed over in this way. With the
hand-over allowed for every update, two lookups of one set ahead of a
third both update it after the third's read, and the third needs both
bypass sources at once (the model then stops with "lookup reads a stale
set").

## Directed test

`same_set` with the sweep on, a lookup offered in the cycle after a
scanner nomination of its set.
