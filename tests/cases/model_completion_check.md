# Evict crossing an issued recall, completion without its check

Found by the message model (`model/murphi/tsf_messages.m`) with
`COMPLETION_CHECK` set to false, which frees an issued entry when an Evict
empties its presence and frees an entry on a completion by index alone, as
the first version of the plan did. Review finding R2. Bench run:
`recall_races`.

## Sequence

Two cores (0, 1), lines X and Y in one set of one way, a pool of one entry.

1. Core 1 ReadShared X: fill, X in the way, presence {1}.
2. Core 0 ReadShared X: presence {0, 1}.
3. Core 0 CleanUnique X: SnpUnique to core 1, presence {0}, unique. Core 1
   answers, and core 0 is granted X unique.
4. Core 1 ReadShared Y: the set is full, so X moves into the pool
   (nominated, presence {0}) and Y takes the way with presence {1}.
5. Core 0 evicts X (Evict lookup queued).
6. The scheduler asks for a grant and the bank grants X's entry: issued, with
   tracker entry 1.
7. The Evict of X reaches the bank. Without the rule, it clears core 0's bit,
   the presence is empty and the issued entry is freed.
8. Core 0 ReadShared X: X misses, the way holds Y, so Y moves into the free
   pool entry (nominated, presence {1}) and X fills the way.
9. The recall of step 6 sends SnpInvalid X to core 0, which answers clean.
10. The recall completes to the bank with entry 0. Without the check the bank
    frees the entry, which now holds Y.

Core 1 still holds Y, which no longer has a presence bit anywhere. The model
stops with "every holder is tracked" failed.

## Expected behaviour

At step 7 the Evict answers `hn_rsp_hit` 1 with the entry's presence and
changes nothing. At step 8 core 0's ReadShared parks until the recall
completes. At step 10 the completion's entry, transaction number and line
address all match the issued entry, which is freed, and the parked fill
replays as a miss.

## Directed test

Drive the sequence at the ports: after a grant (the first `mesh_snp_flit`
with opcode SnpInvalid for X), send the Evict of X before answering the
snoop, then a ReadShared of X by the same core, then the snoop response.
Check that the Evict answers hit with the entry's presence, that the
ReadShared answers only after the response, as a miss, and that Y stays
tracked (an Evict of Y by core 1 answers hit).
