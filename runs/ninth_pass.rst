Ninth pass
==========

This run finished the top on the partition of run ``eighth_pass``: detailed
routing, ECO and finish of the stages that run ``eighth_pass`` had built up to
global routing, then ``make signoff`` at commit b5606ec, with every stage kept
by its inputs' content, and flat timing of both levels. It also ran the
protocol models and a trial of a port budget step in the ECO.

The stage inputs are those of commit e82da96 (partition flow of 303a3ac,
constraints of d8fd387); the commits since change no stage input, so the build
cache kept synthesis to global routing of the top and every partition stage.

Detailed route
--------------

``make top-final`` from 20:57, detailed routing on 12 threads (CI ran once
beside it at low priority for 39 minutes):

=======  ======================  ======================
Pass     Run ``seventh_pass``    This run
=======  ======================  ======================
1        7,318 (19 min)          6,577 (23 min)
2        741 (30 min)            779 (32 min)
3        314 (20 min)            398 (15 min)
4        1 (11 min)              7 (8 min)
5        0 (1 min)               7 (0 min)
6        not needed              5 (5 min)
Stage    1 h 25 min, 0 left      1 h 26 min, 5 left
=======  ======================  ======================

The route stage stops after its sixth pass (``TOP_ROUTE_END_ITERATION``); the
ECO's routing loop takes the last violations on. No DRT-1231 was reported,
and the antenna check after routing found no violation.

ECO
---

``make top-eco`` (12 threads) on this route, in its own view (its extraction
with the partitions' views, function mode):

=====================================  ==================  ==================
Figure                                 Before              After
=====================================  ==================  ==================
Setup at SS, worst and TNS             +12.2 ps, 0         +12.0 ps, 0
Hold at SS                             -10.0 ps            +13.8 ps
Hold at FF                             -16.9 ps            +4.0 ps
Pins over the slew limit               1                   0
Worst input hold at FF                 -0.2 ps (sym2_q)    +4.2 ps (sym3_i)
=====================================  ==================  ==================

It swapped no cell to SLVT, put 2 buffers on nets within 20 ps of the slew
limit (``bank_addr[6]``, ``llr_data[37]``) and gave 36 endpoints a delay cell
of their own, most of them the parser's skid entries behind ``sym2_*`` and
``sym3_*``: 38 cells and 101 nets in all. Its routing loop needed one attempt
of 25.0 minutes (67, 4, 1 and 0 violations after each pass), with no
DRT-1231. The stage took about 31 minutes, and the finish stage 4 minutes;
the keep-out check on the GDS passed.

Sign-off
--------

``make signoff SIGNOFF_RUN_ARGS=--record`` at commit b5606ec kept every stage
of both levels by its stamp, ran ``signoff`` on each level and then the
project's checks. Excerpts are in ``runs/ninth_pass/llr_carrier_signoff.txt``
and ``runs/ninth_pass/llr_top_signoff.txt``; ``runs/signoff.csv`` holds the
figures that the two runs recorded.

=====================================  ====================  ====================
Figure                                 llr_carrier           llr_top
=====================================  ====================  ====================
Verdict                                SIGNOFF PASS, 28      SIGNOFF PASS, 29
                                       passed                passed
Setup at SS, function mode             +11.1 ps              +13.2 ps
                                                             (``harq_out_tready``
                                                             to the combiner's
                                                             output register)
Hold at FF, both modes                 +4.2 ps               +4.0 ps
Hold at SS                             +22.1 ps              +13.8 ps
Recovery at SS (``rst_n``)             not read              +343.9 ps
Port skew at SS, limit 44.45 ps        16.3 ps               28.6 ps
Clock slew at TT, limit 60 ps          40.7 ps               44.7 ps
Cell area                              4,886.4 um2           4,519.5 um2
Wire length                            146.2 mm              289.2 mm
Power at TT (estimate)                 19.16 mW              111.11 mW, each
                                                             partition at 19.16
IR drop, static (estimate)             0.32%                 1.58% VDD,
                                                             1.52% VSS
Mutants caught                         29 of 30, one         29 of 30, control
                                       equivalent            19 of 20
DRC                                    passed                passed, deck on 159
                                                             of 792 windows
=====================================  ====================  ====================

The top's sign-off run took 35 minutes, 18 of them in the DRC deck. A first
top run from the same build (``--out build/signoff_s10/llr_top``), started
before the partition's run had written ``build/signoff/llr_carrier``, failed
only its levels check ("no run of its own has judged this GDS") and counted
no power for the partitions (34.46 mW); ``make signoff`` runs the partition
first.

The project's checks of the same run:

=========================  ========  ==========================================
Check                      Result    Figures
=========================  ========  ==========================================
utilization                PASS      53.95% starting utilization, target 54%
targets-carrier            PASS      3,925 scan flops on 4 chains of 981 to 982
targets-top                PASS      keep-out 48.06 um, 3.04% of the die
channels                   PASS      widest plain area 10.80 um of 12
pin-tracks                 PASS      4 x 118 pin shapes, 0 off track
vt                         PASS      SLVT 7.54% (partition), 18.92% (top)
scan                       PASS      20 chains (top 1,691 to 1,692 flops,
                                     partitions 981 to 982) and 327 clock gates
                                     shifted on the routed netlists (1,218 s)
fourstate                  PASS      both levels, RTL and netlists
flat-timing                FAIL      7 budget items (below)
ir-share                   PASS      partition 0.323%, top 1.584%, together
                                     1.907% of 3% (estimates)
=========================  ========  ==========================================

Flat timing
-----------

``make flat-timing`` (the flat-timing step of ``make signoff``) linked both
levels' final netlists with their SPEF, four partition copies, at SS and FF in
both modes. Excerpts of its reports are in ``runs/ninth_pass/flat_timing.txt``.

=====================================  ==================  ==================
Figure, function mode                  SS                  FF
=====================================  ==================  ==================
Setup inside the partitions            +12.1 ps            +350.4 ps
Setup in the top                       +5.3 ps             +115.0 ps
Setup across the boundaries            +100.2 ps           +278.7 ps
Hold inside the partitions             +22.4 ps            +2.3 ps
Hold in the top                        +13.8 ps            +4.0 ps
Hold across the boundaries             +81.7 ps            +23.5 ps
Boundary registers beyond 30 ps of     0                   0
the mean
Budget items failed                    1                   6
=====================================  ==================  ==================

Scan shift mode gives the same hold figures and fails the same six items at
FF; its setup has 4.1 ns or more to spare. The failed items:

==============  ===========  =======  ==========================  ====================
Instance        Ports        Corner   Top side                    Partition side
==============  ===========  =======  ==========================  ====================
``u_carrier2``  cfg_grant    SS       297.0 of 280.0 ps           195.4 of 582.0 ps
``u_carrier0``  sym_*        FF       -4.2 ps past the minimum    +25.5 ps
``u_carrier1``  sym_*        FF       -1.6 ps                     +24.8 ps
``u_carrier0``  llr_*        FF       +54.3 ps                    -3.8 ps
``u_carrier1``  llr_*        FF       +55.1 ps                    -3.8 ps
``u_carrier2``  llr_*        FF       +30.9 ps                    -3.5 ps
``u_carrier3``  llr_*        FF       +28.2 ps                    -3.5 ps
==============  ===========  =======  ==========================  ====================

* ``cfg_grant`` of ``u_carrier2`` and ``u_carrier3`` comes straight from
  ``u_bank_ctrl/grant[2]`` and ``grant[3]`` in the east column, while carriers
  0 and 1 take theirs from a stage register of their own. At SS the path of
  ``u_carrier2`` is an SDFHx1 driving 20.1 fF with a 262 ps slew (158.9 ps)
  and an INVx1 driving the wire to the partition (88.1 ps). After the tree the
  flow and the ECO link the partition's real view, where the same path has
  419.3 ps of slack, so nothing held the budget.
* The top's registers in flat timing run at 241.3 ps at FF on average and the
  partitions' at 248.0 to 258.3 ps (midway between early and late); at SS at
  397.3 and 403.9 to 414.2 ps. The partition view of the top counts the
  partition's registers at 131.2 ps (FF) and 253.5 ps (SS) after its clock
  pin, measured by ``port_arrival.tcl`` with an ideal edge at the pin; the top
  brings the clock to ``u_carrier0`` and ``u_carrier1`` with 69 ps of slew at
  SS and to ``u_carrier2`` and ``u_carrier3`` with 49 ps. The same
  measurement with a 30 ps edge at the pin gave 137.1 ps at FF (+5.8 ps), a
  scratch run that is not a flow stage. So the top counts ``sym_*`` hold from a
  point 11 to 14 ps earlier at FF than flat timing does.
* For ``llr_*`` the partition's flow SDC asks 20 ps more hold than the -50 ps
  minimum and its own sign-off passes; why flat timing still reads its side
  3.5 to 3.8 ps short was not found in this run.

Against the top's own view, the ECO read hold in the top at +4.0 ps at FF,
as flat timing did, and setup at +12.0 ps where flat timing reads +5.3 ps on
the same ``harq_out_tready`` paths: flat timing counts the top's port budgets
from the mean over both levels' registers (405.5 ps at SS), the top alone
from its own registers' mean (397.3 ps in flat timing).

The ten worst setup paths at SS and hold paths at FF of ``u_carrier0`` and of
the top are in ``runs/ninth_pass/flat_timing.txt``. In the partition, setup is
limited by ``u_read.solver_half`` into the solver's product and multiplier
operand registers (28 levels, +12.1 ps) and by the lane's region terms into
the rounding products; hold at FF by scan inputs of the write side and the
solver (+2.3 ps). In the top, setup is limited by ``harq_out_tready`` into the
enables of the combiner's output register (+5.3 ps, with its 470 ps input
budget), and hold at FF by the drain's east data into its queue (+4.0 ps).

Port budget step in the ECO
---------------------------

A budget step in ``flow/llr_top/eco.tcl`` (``TOP_ECO_BUDGET_MARGIN`` of
5 ps in ``mk/eco.mk``) measures the top's side of every function-mode
partition input in the ECO's own view: the pin's arrival less the partition
clock pin's arrival and the partition's mean register arrival of
``port_arrival.tcl``, both brought to midway by the derates. A pin within the
margin of its maximum gets each cell of its worst path one drive strength up;
a pin within the margin of its minimum gets a delay cell in front of it.

It ran on a copy of this run's route and build cache, in a second checkout
with its own build folder (12 threads, beside ``make signoff``, so its routing
took twice as long):

=====================================  ==================  ==================
Figure                                 ECO above           With the budget
                                                           step
=====================================  ==================  ==================
Worst input to the budget, ECO view    ``u_carrier2``      ``u_carrier3``
                                       ``cfg_grant``,      ``cfg_grant``,
                                       301.9 of 280 ps     227.2 of 280 ps
Worst input hold margin, ECO view      +9.8 ps             +9.8 ps
                                       (``u_carrier0``     (same pin)
                                       ``sym_i[6]``)
Cells sized up                         0                   2 (the grant
                                                           register to SDFHx2,
                                                           the inverter to
                                                           INVx2)
Routing attempt                        25.0 min: 67, 4,    53.9 min: 86, 5,
                                       1, 0                2, 0
Setup / hold in the ECO view           +12.0 / +4.0 ps     +12.0 / +4.0 ps
Flat, ``cfg_grant`` of ``u_carrier2``  297.0 of 280 ps     207.1 of 280 ps
at SS, top side
Flat, setup in the top at SS           +5.3 ps             +3.5 ps
Flat, budget items failed (func)       1 at SS, 6 at FF    0 at SS, 6 at FF
=====================================  ==================  ==================

The hold side found no pin to delay, since the ECO's view reads the
``sym_*`` pins of ``u_carrier0`` at +9.8 ps where flat timing reads -4.2 ps
(the reference above). The flat setup in the top lost 1.8 ps on the same
``harq_out_tready`` paths.

Protocol models
---------------

``make model`` on one thread, beside the detailed route:

=========================  ==========  ============  ========  ===============================
Run                        States      Rules fired   Time (s)  Result
=========================  ==========  ============  ========  ===============================
``llr_east``               3,897,816   14,497,088    126       no error
``llr_bank_pipe``          86,616      585,262       48        no error
six seeded faults          n/a         n/a           0 to 8    each caught with its own error
=========================  ==========  ============  ========  ===============================

Other results
-------------

* ``make pin-table`` on the routed top: 746 signal pins (160 west, 44 south,
  542 east) and 2 supply pins, the same table as in run ``sixth_pass``.
* ``make views`` built the 18 views of both levels in ``build/views`` (GDS,
  LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode, and
  ``notes.txt``).
* ``make top-fence-report`` on the final database (cell area of each
  fence's members): ``spine_packer`` 1,429.8 um2 of 3,761.4 um2 (38.0%),
  ``east_column`` 2,572.5 um2 of 8,349.3 um2 (30.8%), ``spine_west`` 364.9 um2
  (4.8%), ``spine_symbol`` 142.1 um2 (5.8%).
* ``runs/ninth_pass/llr_top_layout.png`` is ``make top-image-layout`` of the
  final database.

What was not run
----------------

The budget step of the ECO was judged on the scratch copy through the finish
stage and flat timing only; ``signoff`` did not run on that copy in this
run. Run ``tenth_pass`` took that copy into the build cache and signed it off. ``make
views-selftest`` and the checks' own selftests were not run in this run. The
flat-timing items above are open (``signoff/pending``).
