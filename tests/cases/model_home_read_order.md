# Second read of a line while a downgrade's data is being written back

Found by the message model (`model/murphi/tsf_messages.m`) with
`HOME_ORDER_RULE` set to false: the home node issues a read of a line while
another read of it is in progress. No bench run covers it while the bench's
home-node driver orders reads of one line.

## Sequence

1. Core 1 ReadUnique X: fill, X unique at core 1. Core 1 writes X.
2. Core 0 ReadShared X: X is unique at core 1, so a SnpShared to core 1 is
   raised (probe dirty) and X becomes shared with presence {0, 1}. Core 0
   waits for `hn_cmp`.
3. Core 1 answers the SnpShared with the modified data, which enters the
   dirty recall buffer. The cache slice has not yet accepted the writeback.
4. Core 1 drops its now clean shared copy silently.
5. Core 1 ReadShared X: X hits the tags as shared with core 1's bit set, no
   probe is needed, and the home node reads X from the slice at once.

The slice still holds the data from before step 1. The model stops with
"home node read stale data".

## Expected behaviour

The home node holds the read of step 5 until core 0's read has been granted,
which follows `hn_cmp`, which follows the writeback's acceptance.

## Directed test

With `cs_wb_ready` held low, make a core's modified line downgrade by
another core's ReadShared, then issue a ReadShared of the same line from the
first core. The bench's home-node driver must hold it until `hn_cmp`; check
that it reads the written-back data.
