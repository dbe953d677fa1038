# Back-invalidation overtaking a downgrade probe

Found by the message model (`model/murphi/tsf_messages.m`) with
`DEMAND_FIRST_RULE` set to false. Bench run: `pool_races` (with
`dirty_stall` for the data check).

## Sequence

1. Core 1 ReadShared X: fill, X in the way.
2. Core 0 ReadUnique Y: the set is full, X moves into the pool as nominated,
   Y fills with presence {0}, unique. Core 0 writes Y (modified).
3. Core 1 ReadShared Y: Y is unique at core 0, so a SnpShared to core 0 is
   raised (probe dirty), and Y becomes shared with presence {0, 1}.
4. The scheduler asks for a grant.
5. The demand probe of step 3 takes tracker entry 0 and a dirty-buffer line,
   but its flit is not yet sent.
6. Core 0 ReadShared X: X hits its nominated entry and is cancelled. The set
   is full, so X swaps with Y, and Y enters the pool as nominated, in state
   shared.
7. The bank grants Y's entry. Its state is shared, so the recall reserves no
   dirty-buffer line.
8. The recall's SnpInvalid Y reaches core 0 before the SnpShared of step 3.
   Core 0 still holds Y modified and answers with dirty data.

The dirty response arrives for a transaction with no reserved line. The model
stops with "dirty response without a reserved line". Had a line been free,
the data would have completed the recall while the later clean answer to the
SnpShared gave `hn_cmp`, and the home node would read Y from the slice
before the writeback.

## Expected behaviour

A back-invalidation is sent only while no demand probe that has reached the
top is still unsent, and the mesh delivers the snoops to one core in order.
Core 0 then sees the SnpShared first, answers it with the dirty data, and
answers the SnpInvalid clean.

## Directed test

Make a core hold a line modified, raise a SnpShared of it from another core's
ReadShared while the mesh withholds snoop credits, move the line into the
pool by a cancel and swap, and let the bank grant it. Then return credits.
The first flit to the owner must be the SnpShared. Check the writeback data
and that `hn_cmp` follows the writeback beat's acceptance.
