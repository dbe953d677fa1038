# Fill parked on a set whose every way is named

Found by the message model (`model/murphi/tsf_messages.m`) in its order
window configuration with `UNNAMED_WAY_RULE` set to false. The set then has
no spare way, so it stands for a set whose every valid way is named by a
waiting grant, as 16 waiting grants a bank could name all eight ways of a
set. A fill or a cancel into such a set parks, and an acknowledgement
replays it. The model finds a state from which the work can never drain
("work drains unless the slice stalls for good" violated). `make model`
runs this configuration (`messages_named_park`) and requires it to fail.
Design review, case A12.

## Sequence

The trace reaches this state in 55 steps, through a recall of Y that is
granted and sent to core 1:

1. Y is in the pool, issued, and its SnpInvalid is on its way to core 1.
   X is in the set's one way, unique at core 0.
2. Core 1 ReadUnique X hits. Its waiting grant names X's way, and a
   SnpUnique of X to core 0 enters the demand queue.
3. Core 0 ReadShared Y is accepted. The order window holds core 1's response
   and then core 0's.
4. The order window releases core 1's response. Core 1 now waits for
   `hn_cmp` before its data.
5. The demand probe starts with core 0's read still in the window, so its
   `hn_cmp` must wait until that read has left it.
6. Core 0's ReadShared Y hits the issued entry and parks.

When the recall of Y completes, the read replays, misses, and finds its only
way named by core 1's read. It parks again. Core 1's acknowledgement waits
for `hn_cmp`, `hn_cmp` waits for core 0's response, and that response waits
for the acknowledgement.

The same cycle forms without probes when the naming reads were accepted
after the parked read, because their responses wait behind it in the order
window.

## Expected behaviour

A bank has no more waiting grants than a set has ways, and a read holds its
grant from its acceptance, so at most seven other ways of its set are named
when it is applied. A fill or a cancel into a full set always finds a way
that no grant names, and no lookup parks for a named way. With the rule,
the order window configuration passes.

## Directed test

A fill parked on a recall, then reads of its set's other lines that name
every way, with their acknowledgements held until after `hn_cmp`. Every
response must still come out, under a progress timeout (`ack_window`).
