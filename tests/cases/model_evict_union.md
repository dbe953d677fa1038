# Evict by an old holder after a join

Found by the message model (`model/murphi/tsf_messages.m`) in its main
configuration with `JOIN_UNION_RULE` set to false, so that an Evict or
WriteBack of a joined line answers with the presence of the copy in the tags
alone. The model stops with "Evict answer leaves out a tracked core" (the
Evict answer property) failed. `make model` runs this configuration
(`messages_evict_union`) and requires it to fail. Design review, case C5.

## Sequence

Two cores (0, 1), lines X and Y in one set of one way and a spare way, and a
pool of one entry. The trace has twelve steps:

1. Core 1 ReadShared X: a miss and a fill, X in the way with presence {1}.
   The home node delivers X shared and acknowledges the read.
2. Core 0 ReadShared Y: the set is full, so X moves into the pool as
   nominated with presence {1}, and Y fills the way with presence {0}. The
   home node delivers Y and acknowledges the read.
3. Core 0 asks ReadShared X, which waits in the lookup queue.
4. The top asks for a grant, and the bank grants X's entry (tracker
   entry 1). The entry is issued with presence {1}.
5. Core 0's ReadShared of X reaches the bank. Core 0 is outside the entry's
   presence, so the read joins. X fills the spare way, shared with presence
   {0}, the entry is marked joined with core 0, and core 0 waits for
   `hn_cmp`. The top has not yet taken the grant answer, so no SnpInvalid
   has been sent.
6. Core 1 evicts its clean copy of X.
7. The Evict reaches the bank. The joined entry matches no Evict, so it is
   applied to the copy in the tags, and without the rule it answers with
   that copy's presence {0}.

The answer leaves out core 1, whose bit the joined entry still holds.

## Expected behaviour

An Evict or WriteBack of a joined line answers with the union of the copy's
presence and the joined entry's. At step 7 the Evict answers `hit` with
presence {0, 1}. It leaves the copy's presence {0} as it is, and the recall
of X goes on with its SnpInvalid to core 1. With the rule, every
configuration of the message model passes.

## Directed test

`recall_races`: after a join, an Evict (line held shared) or a WriteBack
(line held modified) by an old holder must answer with `hit` set, `probe`
clear and the presence of both the recall and the joined read, also once a
later fill has moved the copy into the pool held.
