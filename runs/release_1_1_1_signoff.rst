What the sign-off leaves out in release 1.1.1
=============================================

The sign-off command reports a check as passed and adds a note where it
judged less than the whole. Two such notes of release 1.1 were not in its
README. Both recur in the release runs of a49eef9
(``runs/release_tsf_bank.txt``, ``runs/release_torrent_sf.txt``).

Compare points of the top's RTL proof
-------------------------------------

The ``rtl`` check of the top proves the netlist against the RTL point by
point. Five of its 30,833 compare points are left undecided and rest on 64
random runs of 20,000 cycles::

  not a full proof: 5 of 30833 compare points rest on 20000 random cycles
  (u_tracker.s2_init_record[5], u_tracker.s2_init_record[6],
  u_tracker.s2_init_record[7] and 2 more)

The five are bits 9:5 of the recall tracker's initial record, its
``remaining`` field, which is the number of target cores less one
(``pending_targets - 1``, a count of the ones in the 32-bit target mask).
The RTL writes the count as a chain of 32 additions, and synthesis
restructures it into its own adder network. The miter of the two is small (668 AND gates
on 34 inputs, the 32 mask bits and two more), but a population count in two
different adder structures is a known hard case for SAT. The sign-off's
solver stops at its conflict limit, and a run of the same remaining miter
through ABC's SAT solver with a limit of 2,000,000 conflicts did not finish
in 20 minutes either.

Because the support is only 34 inputs, every value can be simulated.
``make miter-exhaust`` runs ``scripts/miter_exhaust.py`` on the remaining
miter that the sign-off leaves in its ``rtl`` folder, in two parts. The
script ran the same way on a copy of the miter of the release 1.1 build
(clean checkout of 9b89e44, same RTL and netlist), and all 17,179,869,184
values gave no difference, in 1,041 s for the slower part.
The release 1.1.1 run of a49eef9 left the same miter (the file differs
from release 1.1's only in its trailing comment section), and ``make
miter-exhaust`` on that build passed both parts, 958 s for the slower::

  PASS 8589934592 input values of part 0 of 2, no output is 1 (958 s)
  PASS 8589934592 input values of part 1 of 2, no output is 1 (912 s)
``make miter-exhaust-bad`` shows that the script fails on a miter that can
be 1. This stands beside the sign-off's result and does not change it: the
sign-off still counts the five points as unproved. A change that lets the
prover close them (for example a count written as the tree that synthesis
builds) changes the netlist and waits for a later release.

DRC windows
-----------

The DRC deck runs on a sample of the die's windows, not on all of them::

  the deck ran on 37 of the die's 182 windows; --seed draws others      (bank)
  the deck ran on 218 of the die's 1089 windows; --seed draws others    (top)

The rest of each layout was not checked by the deck in these runs. Markers
in rules that the kit's own blocks also break (10 rules in the bank, 14 in
the top) are counted and not judged, and the SRAMs are black boxes taken as
their LEF pins.
