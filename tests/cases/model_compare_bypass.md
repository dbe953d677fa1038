# Update registered or written after a reader's SRAM read

Found by the bank pipeline model (`model/murphi/tsf_pipeline.m`) with
`BYPASS_RULE` set to false (distance 2), and in a scratch copy without the
bypass from the last written update (distance 3). Bench run: `same_set`.

## Sequence at distance 2

1. Edge 1: lookup A, a hit on way 0 of set 0, enters the bank input
   register.
2. Edge 2: A reads set 0. Lookup B of set 1 enters.
3. Edge 3: B reads set 1. Lookup C, a hit on way 0 of set 0, enters.
4. Edge 4: C reads set 0. The previous access read set 1, so there is no
   stall.
5. Edge 5: A's update is registered. C's read data (from edge 4) lacks it.
6. Cycle before edge 6: C compares. Without the bypass from the update
   register it sees way 0 and the age word as they were before A.

## Sequence at distance 3

1. Edge 1: lookup A, a hit on way 0 of set 0, enters.
2. Edge 2: A reads set 0.
3. Edge 4: lookup B, a hit on set 0, enters.
4. Edge 5: A's update is registered, and B reads set 0 (the update is only
   pending from this edge, so the read goes first).
5. Edge 6: A's update is written, after B's read.
6. Cycle before edge 7: B compares. Without the bypass from the last written
   update it sees set 0 without A's change.

The model stops with "lookup reads a stale set" in both.

## Expected behaviour

The compare stage takes, way by way, the update register first, then the
update written in the previous access, then the SRAM data.

## Directed test

Lookups of one set at distances 2, 3 and 4 from a hit that changes presence
(a ReadShared by a new core), with the second lookup's outcome depending on
the first (for example a ReadUnique by a third core, whose probe mask must
include the new sharer).
