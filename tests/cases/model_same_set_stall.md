# Same-set read in the next access

Found by the bank pipeline model (`model/murphi/tsf_pipeline.m`) with
`STALL_RULE` set to false. Bench run: `same_set`.

## Sequence

Edges are counted as in the specification's pipeline table, from the bank's
first access.

1. Edge 1: lookup A, a fill into set S (a miss with a free way), enters the
   bank input register.
2. Edge 2: A reads set S. Lookup B, a hit on way 1 of set S, enters the bank
   input register.
3. Edge 3: without the stall, B reads set S in the next access. A's read data
   is registered.
4. Edge 4: A's compare is registered. B's read data is registered.
5. Cycle before edge 5: A's update (its fill of the free way) is being
   computed, so nothing holds it yet. B compares against the SRAM data of
   edge 2 and misses A's fill.
6. Edge 6: B's update is computed from the stale set and overwrites the way
   or age that A changed.

The model stops at step 5 with "lookup reads a stale set".

## Expected behaviour

B's read waits one cycle (edge 4), so its compare runs after A's update is
registered and takes it from the update register by bypass. B sees A's fill.

## Directed test

Two lookups of lines in one set, accepted in consecutive cycles, with the
first a fill into the set's last free way and the second a fill or a hit in
the same set. Check that both lines are tracked afterwards (an Evict of each
answers `hn_rsp_hit` 1) and that the second fill took a different way (a
third fill into the set moves the oldest of the two into the pool).
