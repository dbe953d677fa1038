# Demand probes waiting for their response to leave the order window

Found by the message model (`model/murphi/tsf_messages.m`, order window
configuration) with `WINDOW_RULE` set to false: a lookup's demand probes
start only once its response has left the order window. The model finds a
state from which the work can never drain ("work drains unless the slice
stalls for good" violated). Bench run: `pool_races` and `workload`.

## Sequence

1. Core 1 holds X shared and Y unique. X is in the pool, granted for recall
   to cores 0 and 1 (tracker entry 1), and the SnpInvalid X flits are out.
2. Core 1 CleanUnique X: X hits the issued entry and parks. Its response is
   at the head of the order window.
3. Core 0 ReadUnique Y: Y is unique at core 1, so a SnpUnique to core 1 is
   raised and Y becomes unique at core 0. The response waits in the order
   window behind core 1's, and the demand probe waits for it. The demand
   queue (one entry in the model) is now full.
4. Core 1 answers the recall, then evicts Y (an Evict lookup queued).
5. Core 0 answers the recall, the recall completes and the parked
   CleanUnique is woken.

The replay needs room in the demand queue, because it may raise probes. The
queue holds core 0's demand probe, which waits for core 0's response to leave
the window, which waits for the replay of core 1's CleanUnique at its head.
Nothing can move.

## Expected behaviour

Demand probes start as soon as the lookup that raised them is applied. Only
`hn_cmp` waits for the lookup's response to leave the order window. The same
wait would otherwise also hold the urgent recall that a fill parked on a full
pool needs, under the rule that back-invalidations wait for demand probes.

## Directed test

Park a CleanUnique or fill behind an issued recall (hold the snoop response),
then issue enough lookups that raise demand probes to fill the demand-probe
queue, then release the snoop response. Every lookup must be answered, and
`hn_cmp` of each must follow its `hn_rsp`.
