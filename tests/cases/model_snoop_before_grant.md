# Recall reaching a core before its grant

Found by the message model (`model/murphi/tsf_messages.m`) with
`CORE_HOLDS_SNOOP` set to false. Second review case 2, which stays open:
the block has no input that tells it when the home node has granted a line.
No bench run covers it, because the bench's cores follow the integration
notes' rule.

## Sequence

1. Core 1 ReadShared X: fill, X in the way.
2. Core 1 ReadShared Y: the set is full, X moves into the pool as nominated,
   Y fills.
3. Core 1 evicts Y: the way is freed.
4. The scheduler asks for a grant.
5. Core 0 ReadUnique X: X hits its nominated entry, is cancelled and returns
   to the free way. Core 1 is a sharer, so a SnpUnique to core 1 is raised
   and X becomes unique with presence {0}. Core 0 waits for `hn_cmp`.
6. Core 1 ReadShared Y: the set is full, X moves into the pool (nominated,
   presence {0}), Y fills.
7. The bank grants X's entry, and the recall sends SnpInvalid X to core 0.
8. Core 1 answers the SnpUnique. Core 0, which has not yet received X,
   answers the SnpInvalid clean.
9. The demand probe completes, `hn_cmp` is given, and the home node grants X
   unique to core 0.
10. The recall completes and X's pool entry is freed.

Core 0 holds X and the filter does not track it. The model stops with "every
holder is tracked" failed.

## The same through the order window

The order window configuration, with `HOLD_AT_APPLY` set to false (the core
holds snoops only from the home node's answer), fails the same way with no
demand probe at all:

1. Core 1 ReadShared X: a miss and a fill, whose response waits in the order
   window.
2. Core 0 ReadShared Y: X moves into the pool as nominated and Y fills.
3. The bank grants X's entry and SnpInvalid X goes to core 1, which has no
   answer yet and answers clean.
4. The order window releases core 1's response and the home node grants X.
5. The recall completes and X's entry is freed while core 1 holds X.

A response can wait in the order window behind a parked fill for a whole
recall round trip, so this part of case 2 is the wider one. The model runs
with the hold taken from the bank's answer.

## Expected behaviour

The integration notes require a core whose read the home node has ordered
(its lookup has been answered) to hold a snoop of that line until its data
arrives, and then apply it. Core 0 then invalidates X after receiving it and
answers, and the recall completes with X untracked and not held. The home
node also orders reads of one line, so that two cores never hold each
other's snoops.

## Directed test

None in the bench while the cores follow the rule. A bench whose cores
answer at once would show the miss with the steps above.
