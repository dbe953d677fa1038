# Read waiting in its bank for a waiting grant

Found by the message model (`model/murphi/tsf_messages.m`) in its order
window configuration with `RESERVE_AT_INGRESS` set to false and one waiting
grant, so that a read is accepted whatever the bank's free grants and waits
at the head of the bank's queue for one. The model finds a state from which
the work can never drain ("work drains unless the slice stalls for good"
violated). `make model` runs this configuration (`messages_bank_wait`) and
requires it to fail. Design review, case A1.

With two cores the model needs one waiting grant for the case, because only
another core's probing read can hold a grant that does not come back. The
bank's eight grants call for eight such reads.

## Sequence

The trace reaches the state below in 26 steps:

1. The filter holds X shared by cores 0 and 1, and core 1 has dropped its
   copy silently. Core 1 ReadUnique X hits, takes the only waiting grant,
   and its SnpUnique of X to core 0 enters the demand queue.
2. Core 0 ReadShared Y is accepted. The order window holds core 1's
   response and then core 0's, and Y waits at the head of the bank's queue
   with no waiting grant free.
3. The demand probe starts while core 0's read is still in the window, so
   its `hn_cmp` waits until that read has left it.

Core 1's acknowledgement must follow its `hn_cmp`, `hn_cmp` waits for
core 0's response, and core 0's read waits in the bank for the grant that
core 1's acknowledgement frees.

## Expected behaviour

The top's ingress counts the free waiting grants of each bank less the
reads accepted for it and not yet applied, and `hn_req_ready` needs one
left in every bank. Core 0's read is not accepted until core 1's
acknowledgement, and every accepted read finds a free grant when it is
applied. With the rule, the order window configuration passes.

## Directed test

`ack_window`: eight probing ReadUniques into one bank, a read behind them,
and acknowledgements held until after `hn_cmp`, under a progress timeout.
