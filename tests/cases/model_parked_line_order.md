# Later lookup of a parked line

Found by the message model (`model/murphi/tsf_messages.m`) with
`LINE_ORDER_RULE` set to false. Second review case 4. Bench run:
`recall_races` and `pool_races`.

## Sequence

1. Core 1 ReadShared X: fill.
2. Core 0 ReadShared Y: the set is full, X moves into the pool as nominated,
   Y fills. Core 0 then drops Y silently.
3. The scheduler asks for a grant.
4. Core 1 CleanUnique X: X hits its nominated entry and is cancelled. The set
   is full, so X swaps with Y, which enters the pool as nominated. Core 1 is
   granted X unique.
5. Core 1 ReadShared Y: Y hits its nominated entry, swaps back with X, and X
   enters the pool (nominated, presence {1}, unique).
6. The bank grants X's entry, which is issued.
7. Core 0 ReadShared X: X hits the issued entry and parks.
8. Core 1 evicts X. Without the rule the Evict is applied at once, ahead of
   the parked ReadShared of step 7.

The model stops with "lookup overtakes a parked lookup of its line". Here
the Evict changes nothing, but any later lookup of a parked line answered
from the state before the parked fill breaks the order of lookups of one
line.

## Expected behaviour

A new lookup of a line that a parked lookup holds parks behind it and is
applied after it, when the recall completes.

## Directed test

Park a fill on an issued recall (hold the snoop response), then send an
Evict and, from a third core, a ReadShared of the same line. Check that
their responses come after the parked fill's, in request order, and that
the ReadShared sees the parked fill's core as a holder.
