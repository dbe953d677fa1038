Scan chains by leaf clock net
=============================

The chains were stitched by location after global placement, before the
tree existed. A link between flops on two leaf clock nets carries the skew
between the leaves and the 5% clock derate below their common point, which
the hold check counts in full, while a link within one leaf sees only its own
delay. Counting the loads of every hold buffer in the routed databases:

====================  ==========================  =====================
level                 hold buffers feeding SI     of those, in chains
====================  ==========================  =====================
bank                  1,467                       355
top                   3,220                       1,325
====================  ==========================  =====================

About one link in three needed a hold buffer, and the top's two repair
rounds inserted 2,416 and 2,438 hold buffers.

Fix
---

``reorder_scan_chains`` (``flow/common/scan.tcl``) runs right after the tree
is built at both levels. It walks each chain from its head through the
repeaters that repair placed on it, groups the flops by the net on their
clock pin in the order the chain first reaches them, and links them again
from QN to SI directly, keeping each chain's flops, ends and port buffers.
Repeaters left without loads are removed, and the repair after the tree
buffers the links again where it must. A chain that cannot be walked (a net
that reaches two scan inputs, or no end) stops the stage.

The top's 11 chains now change leaf net 1,020 times over 8,907 flops, and the
bank's 8 chains 802 times over 4,328.

==========================================  ==============  ==============
figure (RTL of commit eaf24cd)              before          after
==========================================  ==============  ==============
top hold buffers, tree stage / route stage  2,416 / 2,438   488 / 922
bank hold buffers, tree stage / route stage n/a             409 / 712
bank placed cells (sign-off placement)      21,870          20,094
bank setup / hold, SS_aged / FF             +73.7 / +9.9 ps +64.7 / +10.5 ps
top setup / hold (own run, views)           +64.6 / +7.3 ps +84.4 / +9.5 ps
==========================================  ==============  ==============

The shift simulation of every chain (``own-scan``) was not repeated on these
databases; it runs again with the closure runs.
