# Read applied with no waiting grant left

Found by the bank pipeline model (`model/murphi/tsf_pipeline.m`) with
`RESERVE_RULE` set to false, so that the ingress accepts a read without
counting the waiting grants. The model, with one waiting grant, stops with
"no waiting grant for a read". Design review, case A1.

## Sequence

1. Edge 1: a fill of set 0 is accepted and takes the only grant count.
2. Edge 2: a hit of set 1 that is a read is accepted as well.
3. Edge 5: the fill is applied in the update stage and takes the waiting
   grant. The hit reaches the update stage next with none left.

## Expected behaviour

The top's ingress counts the free waiting grants of each bank less the
reads accepted for it and not yet applied, and `hn_req_ready` needs one
left. The hit is not accepted until the fill's acknowledgement frees the
entry, and every read finds a free entry when it is applied.

## Directed test

`ack_window`, with reads at full rate into one bank and acknowledgements
held back, checks that `hn_req_ready` falls before the bank's entries run
out.
