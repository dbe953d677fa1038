# Read of a recall's target that joins the recall

Found by the message model (`model/murphi/tsf_messages.m`) in its main
configuration with `JOIN_HOLDER_RULE` set to false, so that a read of a core
in an issued entry's presence joins the recall instead of parking. The model
stops with "no SnpInvalid to a core whose read awaits acknowledgement"
(the protection property) failed. `make model` runs this configuration
(`messages_holder_join`) and requires it to fail. Design review, case C2.

The review expected this run to fail on progress. Protection is checked in
each state as it is reached, and progress only once every state has been
reached, so protection stops the run first (specification, section Protocol
models).

## Sequence

Two cores (0, 1), lines X and Y in one set of one way and a spare way, and a
pool of one entry. The trace has ten steps:

1. Core 1 ReadShared X: a miss and a fill, X in the way with presence {1}.
   The home node delivers X shared and acknowledges the read.
2. Core 0 ReadShared Y: the set is full, so X moves into the pool as
   nominated with presence {1}, and Y fills the way with presence {0}.
3. Core 1 asks CleanUnique X, which waits in the lookup queue.
4. The top asks for a grant, and the bank grants X's entry (tracker
   entry 1). The entry is issued with presence {1}.
5. Core 1's CleanUnique of X reaches the bank. Without the rule it joins the
   recall, although core 1 is in the entry's presence. X fills the spare way,
   unique with presence {1}, the entry is marked joined with core 1, and
   core 1's read takes a waiting grant and waits for `hn_cmp`.
6. The top takes the grant answer. Its tracker entry becomes the recall of
   X, with the SnpInvalid to core 1 not yet sent.

The SnpInvalid of X now waits in the tracker for core 1, whose CleanUnique
of X awaits its acknowledgement.

## Expected behaviour

A read of a core in an issued entry's presence parks until the recall
completes and never joins. At step 5 core 1's CleanUnique parks, the
recall's SnpInvalid reaches core 1 while no read of X by core 1 awaits
acknowledgement, and the completion frees the entry and replays the
CleanUnique. A join here would close a cycle, because core 1 holds the
SnpInvalid from its read's response until its data, the data waits for
`hn_cmp`, and `hn_cmp` waits for the response to that SnpInvalid. With the
rule, every configuration of the message model passes.

## Directed test

`recall_races`: a read of a core in the recall's presence, with no join and
after a join, is not answered while the recall is held, counts once in
`FILL_WAITS`, and is answered only after the recall completes. The
scoreboard checks every SnpInvalid flit per core against the reads that
await acknowledgement.
