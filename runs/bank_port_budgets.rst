Bank port budgets
=================

The bank's functional constraints give every bank input and output an
external delay of 50% of the 1.111 ns period (555.5 ps), counted from the
bank's reference register, the register whose clock arrival is nearest the
mean arrival of the bank's tree. The top times its side of the same paths
against the bank's timing views. This record measures, on the layouts of
release 1.1.1, how much of the period the top's side takes at every bank
pin, and the budget per group that follows from it.

Figures come from ``make port-budgets`` on the release build (clean checkout
of a49eef9, both levels SIGNOFF PASS), with the constraints of that commit,
which are those of this branch:

.. code-block:: sh

   R=/var/cache/torrent-sf/rel111
   make port-budgets BUDGET_OUT=build/own/budgets_rel111 \
     BUDGET_TOP_DB=$R/build/top/pnr/5_eco.odb \
     BUDGET_TOP_SPEF=$R/build/top/pnr/reports/5_eco_after.spef \
     BUDGET_BANK_DB=$R/build/bank/final/tsf_bank.odb \
     BUDGET_BANK_VIEWS=$R/build/bank/views BUDGET_GRADE_DIR=$R/build/grade \
     BUDGET_TOP_SDC=$R/constraints/torrent_sf.sdc BUDGET_BANK_SDC=$R/constraints/tsf_bank.sdc

Method
------

Two sessions run at each corner (``scripts/port_budgets.tcl``):

* The top: its ECO database ``5_eco.odb`` with the extraction that the ECO
  stage made of it (``5_eco_after.spef``), the bank's LEF and timing view of
  the corner, and the top's functional constraints with propagated clocks,
  as the top's flow times it. The scan ports are timed with ``scan_en``
  free, as in the flow. Every other pin is timed with ``scan_en`` held at 0,
  as in the sign-off. For every pin of every bank instance the session
  writes the worst path of each edge: at an input the arrival and the bank
  clock pin's arrival as the capture sees it (early latency plus the
  pessimism credit), at an output the required time at the pin.
* The bank: its final database with the view's extraction and the bank's
  own constraints, read after the parasitics as in the sign-off, so that the
  constraints pick their reference register from the tree as it stands. The
  session writes that register's early and late latency from the bank's
  clock pin and the bank's own worst slack at every port.

``scripts/port_budgets.py`` turns each pin into the external delay at which
the bank's own check of that pin gives the top's slack:

==================  ===================================================================
check               external delay that the top's side takes
==================  ===================================================================
input, setup        arrival - (bank clock, early, plus credit) - reference, late
output, setup       period - 35 ps + bank clock, late + reference, early - required
input, hold         arrival - (bank clock, late, less credit) - reference, early
output, hold        bank clock, early + reference, late + 10 ps - required
==================  ===================================================================

The 35 ps and 10 ps take out the uncertainty that the top's required time
holds, because the bank's own check applies it again.
The budget of a group is its largest setup share plus a margin of 5% of the
period (55.6 ps) for the skew between the levels and later layout changes,
rounded up to a whole percent. For hold the budget is the smallest minimum
delay less 2% of the period (22.2 ps), rounded down. The bank's own slack
under the derived budget is its present worst slack in the group, shifted by
the change of budget.

The views session is used rather than flat timing because a bank pin is a
timing node only where the bank is a cell. In the flat session the boundary
is a hierarchical pin, and the net from the top's driver to the bank's first
cell is one net. The views agree with flat timing on the worst paths
through the bank pins within 4.5 ps for setup and 4.7 ps for hold (own
checks, section Targets and results of the README). The clock terms agree as well. At
``SS_aged`` the reference register of ``u_bank1`` lies at 561.4 ps late
from the top's clock edge (216.9 ps at the bank's clock pin and 344.5 ps
inside), against 565.8 ps in the flat session's latency table of the
release's own checks.

The equivalence was checked by hand on five pins of ``u_bank1`` at
``SS_aged``, rising data. The bank's own session was run with its
constraints as they stand, and its slack moved by the difference between
the pin's delay and 555.5 ps:

=================  ==========  =============  =================  ===========
pin                delay       bank at 50%    bank at the delay  top's slack
=================  ==========  =============  =================  ===========
``lk_addr[20]``    617.3 ps    262.6 ps       200.8 ps           196.8 ps
``ack_entry[4]``   636.4 ps    247.2 ps       166.3 ps           173.7 ps
``rst_n``          417.7 ps    68.3 ps        206.1 ps           191.3 ps
``nom_ack``        552.6 ps    233.9 ps       236.8 ps           226.2 ps
``rsp_seq[3]``     718.8 ps    260.1 ps       96.8 ps            92.0 ps
=================  ==========  =============  =================  ===========

They agree within 15 ps, or 1.3% of the period, which the 5% margin covers.
At the outputs part of the difference is the bank's own pessimism credit
between its reference register and the launching register (20.0 ps on both
outputs above). The 14.8 ps at ``rst_n`` was not traced.

Reference register
------------------

=========  ==============================================  ==============  ============
corner     reference register                              early / late    tree's mean
=========  ==============================================  ==============  ============
SS_aged    ``u_pipeline.upd_presence[6]$_SDFF_PP0_/CLK``   291.0 / 344.5   317.7 ps
FF         ``u_pool.nom_txn_q[7]$_DFF_P_/CLK``             151.6 / 176.0   163.8 ps
FF_aged    ``u_pool.cfg_high_water_q[1]$_DFF_P_/CLK``      159.2 / 185.3   172.2 ps
=========  ==============================================  ==============  ============

Latencies are in ps from the bank's clock pin. The bank's clock pins lie at
188.2 to 193.2 ps (early) and 216.9 to 223.2 ps (late) from the top's clock
edge at ``SS_aged``.

Setup at SS_aged
----------------

Lines of ``groups.txt``:

.. code-block:: text

   group          interface           pin time   clock  inside   share  budget  50% is          bank    then  pin
   from the top   lookup                1167.5   205.7   344.5   55.6%     61%  too loose 11%   206.1    83.9  u_bank1/lk_addr[20] rise (input)
   to the top     response               865.0   216.9   291.0   64.7%     70%  too loose 20%   192.9   -29.3  u_bank1/rsp_seq[3] rise (output)
   reset          reset                 1010.7   208.2   344.5   41.2%     47%  too tight 3%    65.3    98.7  u_bank3/rst_n rise (input)

=================  =================  =====  ======  =============  ==========  ======================
SDC group          interface          share  budget  50% is         bank slack  pin that sets it
                                                                    now / then
=================  =================  =====  ======  =============  ==========  ======================
from the top       lookup             55.6%  61%     too loose 11%  206 / 84    ``u_bank1/lk_addr[20]``
from the top       grant              57.3%  63%     too loose 13%  209 / 65    ``u_bank1/ack_entry[4]``
from the top       recall completion  44.9%  50%     right          201 / 201   ``u_bank1/rcl_addr[18]``
from the top       configuration      53.8%  59%     too loose 9%   217 / 117   ``u_bank1/cfg_high_water[2]``
to the top         response           64.7%  70%     too loose 20%  193 / -29   ``u_bank1/rsp_seq[3]``
to the top         nomination         57.9%  63%     too loose 13%  126 / -18   ``u_bank0/nom_ack``
to the top         status             59.6%  65%     too loose 15%  156 / -10   ``u_bank1/rcl_answer``
to the top         events             57.5%  63%     too loose 13%  183 / 39    ``u_bank1/evt_fill``
reset              ``rst_n``          41.2%  47%     too tight 3%   65 / 99     ``u_bank3/rst_n``
scan               ``scan_en``        44.3%  50%     right          59 / 59     ``u_bank3/scan_en``
scan               chains             56.2%  62%     too loose 12%  200 / 67    ``u_bank1/scan_in[4]``
=================  =================  =====  ======  =============  ==========  ======================

The status group holds ``bank_ready``, ``nom_avail``, ``nom_urgent``,
``pool_count`` and the ``rcl_answer`` outputs. A share is the top's part of
the period as the bank's constraints count it, so "too loose" means that the
bank's own sign-off assumes more of the period than the top leaves it. The
bank's slack is in ps.

Largest share by bank instance:

=================  =======  =======  =======  =======
interface          u_bank0  u_bank1  u_bank2  u_bank3
=================  =======  =======  =======  =======
lookup             29.0%    55.6%    33.1%    46.8%
grant              38.4%    57.3%    42.9%    48.0%
recall completion  32.6%    44.9%    39.2%    44.2%
configuration      24.1%    53.8%    28.0%    45.8%
response           61.9%    64.7%    60.9%    61.0%
nomination         57.9%    49.7%    51.6%    45.1%
status             53.8%    59.6%    55.0%    56.6%
events             15.2%    57.5%    33.6%    51.5%
reset              28.8%    37.6%    38.6%    41.2%
scan (all)         39.0%    56.2%    43.8%    50.2%
=================  =======  =======  =======  =======

Every input group but the reset and the scan enable is set by
``u_bank1``, the southeast bank, which is the farthest from the top's
ingress and grant registers at the west end of the spine (``lk_addr[20]``
at (19.4, 158.0) um, ``u_bank1`` from x = 194.8 um). Each of those
registers drives all four banks.
The same ingress register ``lk_addr[20]`` reaches the pin of ``u_bank0``
at 801.6 ps and that of ``u_bank1`` at 1167.5 ps from the top's clock edge,
a share of 241 ps against 617 ps. The outputs are set by logic behind the
pin rather than by distance. The worst response pin of every bank is a
``rsp_seq`` bit or ``rsp_valid``, which feed the ingress's outstanding count,
``hn_req_ready`` and the scheduler's demand count, at 61% to 65% in every
bank.

The release closes because the bank's own side is shorter than its budget.
The top's slack at ``u_bank1/rsp_seq[3]`` is +92.0 ps, and at
``u_bank1/lk_addr[20]`` +196.8 ps. With the derived budgets the bank's
present layout would miss by 29.3 ps (response), 18.2 ps (nomination) and
10.3 ps (status), so on those groups the two levels leave less than the 5%
margin between them. The reset is the one group that could give the bank
more, and it is the bank's second worst port after ``scan_en``.

Hold at FF and FF_aged
----------------------

The bank assumes a minimum external delay of 0 at every port.

=================  =================  =========  ========  ==================  ============================
SDC group          interface          smallest   budget    bank hold slack     pin, corner
                                      delay                now / then
=================  =================  =========  ========  ==================  ============================
from the top       lookup             50.4 ps    28 ps     31.7 / 59.7         ``u_bank0/lk_seq[5]``, FF
from the top       grant              63.1 ps    40 ps     31.6 / 71.6         ``u_bank3/nom_req``, FF
from the top       recall completion  82.3 ps    60 ps     31.9 / 91.9         ``u_bank0/rcl_addr[36]``, FF
from the top       configuration      59.7 ps    37 ps     36.2 / 73.2         ``u_bank0/cfg_high_water[3]``, FF
to the top         response           -11.6 ps   -34 ps    38.0 / 4.0          ``u_bank2/rsp_presence[2]``, FF_aged
to the top         nomination         2.2 ps     -20 ps    63.3 / 43.3         ``u_bank1/nom_addr[34]``, FF_aged
to the top         status             19.8 ps    -3 ps     65.2 / 62.2         ``u_bank3/nom_urgent``, FF
to the top         events             5.9 ps     -17 ps    62.6 / 45.6         ``u_bank0/evt_parity_error``, FF
reset              ``rst_n``          125.9 ps   103 ps    36.4 / 139.4        ``u_bank0/rst_n``, FF
scan               ``scan_en``        98.3 ps    76 ps     36.6 / 112.6        ``u_bank0/scan_en``, FF
scan               chains             1.2 ps     -21 ps    34.2 / 13.2         ``u_bank0/scan_in[0]``, FF
=================  =================  =========  ========  ==================  ============================

At every functional input the data from the top changes at least 50 ps after
the bank's reference register is clocked, so the minimum of 0 is safe there,
and the bank's hold repair at its inputs works against a minimum that the
top exceeds by 50 ps or more. At the outputs the minimum of 0 is not safe
for the response group. The order window's registers lie in the spine
between ``u_bank0`` and ``u_bank2`` (the worst pin's at (107.1, 179.3) um),
so the paths from those banks' response pins are short, and 27 response pins
of those two banks need their data held 2.7 to 11.6 ps longer than the bank
guarantees. The top's own hold slack there is +47.6 ps
(``u_bank2/rsp_presence[2]`` at ``FF_aged``), so the release is safe, and
the bank's hold slack at its response ports (38.0 ps) covers a minimum
output delay of -34 ps. The script exits 1 on this group for that reason.

Untimed pins
------------

The views have no check at ``lk_addr[7:6]`` and ``rcl_addr[7:6]``, which the
bank does not use, and ``bank_id`` and ``scan_en`` (in the functional case)
are constants. The top reads no ``pool_count``, ``rsp_seq[5:4]`` or
``nom_entry[5]``. These pins have no share.

Bad inputs
----------

``make port-budgets-bad`` on the tables of this run, and the top's session
with a view folder that holds no Liberty view:

.. code-block:: text

   PASS without the pin: port budgets: build/own/bad/budgets_no_pin.tsv: 1 bank pins are missing, such as u_bank2/lk_valid
   PASS without the view: port budgets: no bank view: [Errno 2] No such file or directory: 'build/own/bad/no_such_view.lib'
   Error: port_budgets.tcl, 62 port budgets: no library build/own/bad/views_no_lib/tsf_bank_SS_aged.lib
   make: *** [scripts/own_checks.mk:263: port-budgets] Error 2

Not checked
-----------

* The top was timed on the flow's own extraction, not on the sign-off's, and
  the bank's reference register comes from the view's extraction. The
  sign-off picked other registers near the same mean
  (``u_pipeline.cmp_victim_presence[11]`` at ``SS_aged``), whose latency was
  not compared.
* The bank's own check takes a pessimism credit between its reference
  register and the launching register of an output path (13.9 ps on
  ``rsp_valid``, 20.0 ps on ``nom_ack``), which the equivalent delays leave
  out. Only the five pins above were checked for the equivalence.
* Hold at SS and ``SS_aged``, the typical corner and the shift mode were not
  timed.
* Neither level was built or signed off with the derived budgets, and the
  constraints were not changed. Whether a minimum input delay of 28 ps
  would take hold cells out of the bank was not tried.
* The chains' shares start at the top's ``scan_in`` ports, with the 10% that
  the top's constraints give the outside.
* Where the bank's layout reads a second constraint file that holds
  ``scan_en`` at 0, ``make port-budgets`` reads it too. A run on the release
  with such a file gave the same shares and reference registers, and no bank
  slack for the scan enable.
* The figures through the SRAMs rest on their typical-only views and are
  estimates, which does not touch the port paths themselves.
