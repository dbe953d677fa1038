# Two fills in different sets taking one free pool entry

Found by the bank pipeline model (`model/murphi/tsf_pipeline.m`) with
`POOL_RULE` set to false and two park slots. With one park slot a fill
issues only while no other fill is in flight, so the case cannot form. The
architecture plan states only the same-set stall and the set bypass, which
leave this case open. Bench run: `same_set` and `pool_races`.

## Sequence

1. The pool has exactly one free entry. Sets 0 and 1 are full.
2. Edge 1: lookup A, a fill into set 0, enters the bank input register.
3. Edge 2: A reads set 0. Lookup B, a fill into set 1, enters.
4. Edge 3: B reads set 1 (another set, so no stall).
5. Cycle before edge 4: A compares, finds the pool entry free and claims it
   for its victim.
6. Cycle before edge 5: B compares. A's claim is only in A's compare
   register, so the entry still reads free and B claims it too.
7. Edge 5 and edge 6: both updates move their victims into the same entry,
   and A's victim is lost while its holders still have it.

The model stops at edge 6 with "pool entry taken twice".

## Expected behaviour

The compare stage treats the entry claimed by the lookup in the update stage
as taken. B then finds no free entry and parks (its fill waits on a recall),
and `nom_urgent` rises.

## Directed test

Withhold snoop credits so that nominated entries stay in the pool, turn the
sweep off, and fill two sets of one bank. Bring that bank's pool to one free
entry with fills into other full sets of the bank, then accept two fills of
new lines in the two sets in consecutive cycles. Both victims must stay tracked: an Evict by each victim's
holder answers `hn_rsp_hit` 1, and the second fill's response comes after a
recall (`FILL_WAITS` counts one).
