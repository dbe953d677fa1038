# Grant request that is not urgent holding off a lookup

Found by the bank pipeline model (`model/murphi/tsf_pipeline.m`) with
`GRANT_RULE` set to false, so that a grant request holds off every read
after one blocked cycle, urgent or not. The model stops with "uncontended
lookup waits at the arbiter". Design review, finding B2.

## Sequence

1. A hit and a fill of set 0 pass through the bank. The fill finds the set
   full and moves its way into the pool as nominated.
2. The scanner reads the full set 0 in an idle slot.
3. The scheduler asks for a grant while the scanner read is in the compare
   stage. A scanner read of a full set may change the pool, so the grant
   waits a cycle.
4. A hit of set 0 enters the bank input register. No fill is parked, so the
   request is not urgent, and the bank holds no other lookup.
5. The grant request, blocked once, holds off reads, and the hit waits.

## Expected behaviour

A request that is not urgent waits for a cycle in which the compare stage
holds no read that may change the pool, and holds off scanner reads only.
Only an urgent request, made while a fill waits on a full pool, holds off
lookups, and such a lookup is not uncontended.

## Directed test

`same_set` with the sweep on, under grant requests from `pool_races`
traffic in the other banks.
