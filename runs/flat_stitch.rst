Flat timing with both parts of the boundary nets
================================================

Flat timing links the top's final netlist with the bank's and reads the
bank's SPEF once for each of the four copies (``read_spef -path u_bankN``),
then the top's. Each level's extraction ends at the bank pin, so a net that
crosses a bank boundary comes in two parts, one in each file, that meet at
the port node of the bank and at the top's node of the hierarchical pin
(``u_bank2:rsp_seq[1]``).

Cause
-----

The timer files a hierarchical net's parasitics under its highest net, the
top's, and a later ``*D_NET`` for that net replaces the earlier one. Only the
top's part of a boundary net therefore reached the delay calculator:

* Into a bank, the banks' parts from the pin to their loads were missing.
  The clock net ``clknet_leaf_0_clk`` (from ``clkbuf_leaf_0_clk`` into
  ``u_bank0/clk`` and ``u_bank2/clk``) was timed on the top's 5.15 fF alone,
  without the 4.56 fF that each bank's part carries to its root buffer
  ``clkbuf_0_clk``.
* Out of a bank, the top's part has no node at the driver inside the bank,
  so the timer reduced no network at all and the net carried its pin
  capacitance only. ``_09120_`` (from ``u_bank2/output8811/Y`` through
  ``u_bank2/rsp_seq[1]`` to ``rebuffer2854/A``) showed no wire, where its
  top part holds 3.17 fF and its bank part 0.18 fF.

The annotation report lists neither net, since a network exists for both.
The lumped loads of commit 5123c2d stood in only for the nets whose loads
all lie in a bank, without their resistance.

Fix
---

``scripts/spef_stitch.py`` writes a third SPEF (``build/own/flat/stitch_CORNER.spef``)
that holds one ``*D_NET`` for every top net that reaches a used bank pin:
the top's part, and each connected bank's part for that port with its nodes
and pins under the instance path. The bank's port node takes the name of the
top's node at the hierarchical pin, which joins the two. The connection
section lists the leaf pins of both levels, the total is the sum of the
parts, and the ``*D_NET`` takes the top's net name even where a bank drives
it. Coupling capacitance is grounded at the net's own node, as the session
does for every other net (no ``-keep_capacitive_coupling``). A bank port
that nothing inside the bank uses (for example ``rcl_addr[6]``) has no bank
part, and its net keeps the top's part alone.

The stitch exits 2 on anything it cannot read or join: a bank pin in use
without a ``*D_NET`` for its port, a port node or hierarchical pin node
missing from its part, an unknown name index, a net with other than one
driver across the boundary, or written capacitance that differs from the
sum of the parts' totals. The flat session reads the joined file after the
others and drops the lumped loads. It then takes every net with leaf pins on
both sides of a bank boundary from the netlist and requires it to be joined,
with a part for every bank that holds its pins, and requires the wire
capacitance at its driver to match the sum of the parts within 0.005 fF and
0.2%. A dropped part shows there because the timer subtracts the pin
capacitance of every load, including loads missing from its network.

On the sign-off runs ``build/signoff/tsf_bank`` and
``build/signoff/torrent_sf`` (the same extraction at every corner), the stitch
joined 1,261 nets, 822 of them driven from a bank and 51 reaching several
banks::

    spef stitch: 1261 nets joined across the boundary of u_bank0 u_bank1 u_bank2 u_bank3
    flat timing: 1261 nets across the bank boundary, each with both parts

Results
-------

========================================  ========================  ========================
figure                                    before                    after
========================================  ========================  ========================
``_09120_`` wire / total, fF              0 / 0.38 to 0.52          3.35 / 3.73 to 3.87
``clknet_leaf_0_clk`` wire / total, fF    0.80 to 1.95 / 5.15       14.28 / 17.44 to 18.63
func SS setup, ps                         -20.3                     -57.8
func SS_aged setup, ps                    -83.9                     -123.3
func SS_aged hold, ps                     26.6                      26.6
func FF_aged setup, ps                    278.3                     271.0
func FF_aged hold, ps                     8.9                       8.9
SS_aged across the bank, setup / hold     -83.9 / 53.9              -123.3 / 51.8
FF_aged across the bank, setup / hold     457.3 / 14.2              447.7 / 15.2
clk skew at SS / SS_aged, ps              93.2 / 96.4               100.5 / 104.8
clk insertion at SS_aged, ps              574.0                     582.3
========================================  ========================  ========================

The total capacitance is given at the low and high bound of the pin
capacitance. Every other corner and the shift mode moved by less than
21 ps (the own checks record). The clock skew over both levels now misses
the specification's 100 ps at SS and SS_aged, because the banks' clock
roots see the whole clock net and the bank registers, which are the latest,
move later still. The worst setup path is the same as before, from the bank's
response register to the top's ingress. It now starts 24.1 ps later, since
the bank's clock root sees the whole clock net, and its bank output buffer
drives 3.9 fF instead of 0.5 fF::

    before  585.4  585.4   clock network delay (propagated)
            1    0.5   11.7   41.9  919.1 ^ u_bank2/output8811/Y (BUFx3_ASAP7_75t_R)
                             -83.9   slack (VIOLATED)
    after   609.5  609.5   clock network delay (propagated)
            1    3.9   27.8   50.8  952.1 ^ u_bank2/output8811/Y (BUFx3_ASAP7_75t_R)
                            -123.3   slack (VIOLATED)

Seen to fail
------------

=====================================  ==============================================  ==============================================================
case in ``tests/cases``                bad input                                       result
=====================================  ==============================================  ==============================================================
``stitch_bank_without_port.awk``       bank SPEF without the net of ``rsp_seq[1]``     ``no *D_NET for port rsp_seq[1], which u_bank2 ...``, exit 2
``stitch_unknown_name.awk``            bank SPEF without the name ``output8811``       ``unknown name index *70178``, exit 2
``flat_one_part.awk``                  joined SPEF without ``_09120_`` and             ``2 of 1261 nets across the bank boundary lack a part``, exit 1
                                       ``clknet_leaf_0_clk``
=====================================  ==============================================  ==============================================================

The flat session named both nets::

    clknet_leaf_0_clk (wire 1.945 fF, both parts 14.280 fF); _09120_ (wire 0.000 fF, both parts 3.345 fF)

``make own-stitch-bad`` applies the first two cases to the bank's SS SPEF
and passes only where the stitch fails with the expected message. The third
was run once by hand on the SS_aged session.

Not modelled
------------

Coupling is grounded, so crosstalk across the boundary is not timed, as it
is not for any other net of the session. Each bank copy is read with the
one bank extraction, which does not see the top's wires over the bank. No
bank output drives a top port directly in this netlist, so that case of the
stitch has not run on real data. The estimate target (``make
own-flat-estimate``) now also goes through the stitch and was not rerun.
Figures through the SRAMs rest on typical-only views and are estimates.
