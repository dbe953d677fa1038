# Recall of a line whose read is not yet acknowledged

Found by the message model (`model/murphi/tsf_messages.m`) in its order
window configuration with `ACK_RULE` set to false, so that a line awaiting
its acknowledgement (`hn_ack_valid`) may still be nominated. `make model`
runs this configuration (`messages_noack`) and requires it to fail.

## Sequence

1. Core 1 ReadShared X: a miss and a fill, X in the way with presence {1}.
   The response waits in the order window.
2. Core 0 ReadShared Y: the set is full, X moves into the pool as nominated
   and Y fills.
3. The scheduler asks for a grant, the bank grants X's entry, and the
   recall sends SnpInvalid X to core 1.
4. Core 1 has no answer from the home node yet, so it answers at once and
   clean.
5. The order window releases core 1's response, and the home node delivers
   X to core 1 and acknowledges the read.
6. The recall completes and X's pool entry is freed.

Core 1 holds X and the filter does not track it. The model stops with
"every holder is tracked" failed.

## Expected behaviour

From step 1 until the acknowledgement of step 5, X awaits its
acknowledgement and is never nominated, so step 2 takes another way of the
set and no recall of X is sent. With the rule, every configuration of the
message model passes.

## Directed test

A read whose response waits in the order window behind a parked lookup,
followed by fills into its set that make X the oldest way, with the
acknowledgement delayed past the fills. X must not be granted before
`hn_ack_valid`.
