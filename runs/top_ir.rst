Top static IR drop
==================

The first run of sign-off's power and ir checks on the routed top read
189 mW, of which 181 mW are the banks' (41.4 mW each, from the bank's own run)
and the top's SRAMs, and failed the top's share of the drop::

    fail drop/VDD: 3.4613 % (at most 1.4), 24.2 mV at u_bank0 (72.648, 68.154)
    fail drop/VSS: 3.8477 % (at most 1.4), 26.9 mV at u_bank0 (72.648, 69.93)

The worst point is the middle of a bank. Its current comes down from the
bumps through M9 and M8, which are thin for their width, and reaches the
bank's M6 supply pins only where the top's M7 straps cross them. The grid
had M8 and M9 straps of 1.6 um every 20 um a net, M7 straps every 10.8 um,
and one bump each 40 um in a checkerboard with three feed points on one
strap under its pad.

M8 and M9 now repeat every 8 um, M7 every 5.4 um, and the bumps stand on a
30 um checkerboard, each feeding every strap of its net under its 16 um pad
at three points. The bump script writes the points from the grid script.

=========================  ===========  ===========
figure                     before       after
=========================  ===========  ===========
drop on VDD                3.46%        1.26% (8.8 mV)
drop on VSS                3.85%        1.26% or less
feed points a net          92 / 96      300 / 300
=========================  ===========  ===========

The drop is static, at the typical corner, with activity from the
workload run without cell delays, and the SRAMs count only by their stated
power, so the figures are estimates. The bank's own drop (its 0.6%) is
judged in its own run and not here.
