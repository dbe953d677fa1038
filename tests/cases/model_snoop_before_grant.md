# Recall reaching a core before its grant

Found by the message model (`model/murphi/tsf_messages.m`) with
`CORE_HOLDS_SNOOP` set to false, before the grant acknowledgement was part
of the design. Second review case 2.

With the acknowledgement the case no longer forms. A line is protected from
its read's update until its acknowledgement, which follows the data, so no
recall of it reaches the core in that time, and the home node issues no
other read of the line, so no demand probe does either. The main and order
window configurations both pass with `CORE_HOLDS_SNOOP` set to false. The
sequences below need `ACK_RULE` set to false as well.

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

The order window configuration fails the same way with no demand probe at
all, even with the core's hold:

1. Core 1 ReadShared X: a miss and a fill, whose response waits in the order
   window.
2. Core 0 ReadShared Y: X moves into the pool as nominated and Y fills.
3. The bank grants X's entry and SnpInvalid X goes to core 1, which has no
   answer yet and answers clean.
4. The order window releases core 1's response and the home node grants X.
5. The recall completes and X's entry is freed while core 1 holds X.

A response can wait in the order window behind a parked fill for a whole
recall round trip, so this part of case 2 is the wider one. It is kept as
`messages_noack` (the grant acknowledgement test case).

## Expected behaviour

From the read's update until its acknowledgement the line is never
nominated, so step 6 takes another way and no SnpInvalid of X is sent.
The core's hold from the home node's answer until its data stays in the
integration notes, and the bench's cores follow it without a time limit.

## Directed test

`ack_window` checks that no SnpInvalid of a line is sent between a read's
response and its acknowledgement.
