Eighth pass
===========

This run built the partition on the constraints of commit d8fd387, found it
short of setup, fixed the cause in its clock tree, and then rebuilt the top
on the new partition through the rewritten ECO stage. The top's synthesis
was run again only because it had first been started on a working tree
whose flow SDC differed, and it was restarted on the committed one.

Partition on the constraints of d8fd387
---------------------------------------

``make carrier-final`` from synthesis (8 threads) and ``signoff run
signoff/llr_carrier.toml`` failed on setup alone:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 126 s
           fail setup/func/SS: -0.033484 ns (at least 0), u_read.solver_half$_DFF_P_/QN to u_solver.product[65]$_DFF_P_/D; 11 of 8060 endpoints miss, by 0.09682 ns in all
   SIGNOFF FAIL llr_carrier (not signed off): 27 passed; failed: slack, record

Hold was +5.2 ps at FF, the rest passed. The path has 28 levels of SLVT
logic, the same as in run ``seventh_pass``, where it passed with +0.4 ps. Its
launching register hangs on the ungated register tree, which the tree
builder had put behind four balancing buffers (``delaybuf_11`` to
``delaybuf_14``), and arrives at 299.7 ps. The product registers hang on the
solver's product clock gate, which sits on the tree ahead of those buffers,
and arrive at 241.8 ps (run ``seventh_pass``: 260.2 ps). So the path lost
58 ps to skew.

A table of every clock gate in that routed partition (setup into and out of
its registers at SS, hold into them at FF) showed four more gated branches
early against their launching registers, all with room on their own outputs
(``doc/clocking.rst``). ``flow/llr_carrier/cts_after.tcl`` now puts tree
buffers in front of those gates' clock pins right after the tree is built
and before timing repair (``CARRIER_CLOCK_DELAYS``).

===================================  ==============  ==============  ==============  ==============
Figure                               d8fd387         Product gate    All five gates  Five gates and
                                                     (fa556d3)       (1bdf750)       early register
                                                                                     (303a3ac)
===================================  ==============  ==============  ==============  ==============
Global routes after repair, WNS      -52.5 ps        -31.1 ps        -7.8 ps         -1.2 ps
Worst endpoint there                 product[65]     g_s2[1].total   product[65]     lane 0 gx24
Flow's final report, setup at SS     -33.5 ps        -12.6 ps        -12.0 ps        +11.1 ps
Flow's final report, hold at FF      +3.0 ps         +2.7 ps         -0.7 ps         +2.1 ps
Sign-off                             SIGNOFF FAIL    not run         not run         SIGNOFF PASS
===================================  ==============  ==============  ==============  ==============

The first two columns were built in the main checkout, the last two in a
second checkout with a build folder of its own, from the same placement (the
stamps of synthesis, floorplan and placement matched). The last was copied
into the build cache, where ``make carrier-final`` at commit 303a3ac keeps
every stage. In the third column the path from ``u_read.solver_half`` to
``u_solver.u_multiplier.operand[9]`` was worst (-12.0 ps): that register
launches 137 endpoints, every path into it had 608 ps to spare and every hold
from it 27.5 ps or more at FF, so the fourth column moves its clock pin one
tree level up (35.9 ps earlier at SS).

A fifth build repaired setup on the global routes to 10 ps instead of 0 (a
hook before global routing, from the fourth column's tree). Its repair ended
at -7.6 ps with 7 endpoints short, worse than the 0 ps target's +0.1 ps before
hold repair, so it was stopped before detailed routing and is not in the flow.

Sign-off of the fourth column (``signoff run signoff/llr_carrier.toml``,
excerpt in ``runs/eighth_pass/llr_carrier_signoff.txt``):

=====================================  ====================  ====================
Figure                                 Run ``seventh_pass``   This run
=====================================  ====================  ====================
Setup at SS, function mode             +0.4 ps               +11.1 ps
Hold at FF                             +8.2 ps               +4.2 ps
Router passes                          10,128 ... 0 (5)      9,936, 1,125, 685,
                                                             2, 0
Detailed route time                    1 h 27 min            1 h 7 min
Clock latency (mean), port skew SS     264, 34 ps            271, 16 ps
IR drop                                0.32%                 0.32%
Cell area                              4,866.7 um2           4,886.4 um2
Power                                  19.10 mW              19.16 mW
Verdict                                SIGNOFF PASS          SIGNOFF PASS,
                                                             29 passed
=====================================  ====================  ====================

The worst setup path is still ``u_read.solver_half`` to
``u_solver.product[65]``, and the worst hold at FF ends at
``u_write.write_enable[0]``. Sign-off also ran on the port entries of
``signoff/llr_carrier.toml`` that commit 9371d64 brought to every budget of
``constraints/llr_carrier/budgets.tcl``.

ECO stage on the route of run seventh_pass
------------------------------------------

The rewritten ECO stage (commit 0c4dfbf: ``eco.tcl`` as plain steps, the
routing loop in ``eco_route.tcl``) ran in a scratch folder on a copy of the
routed top of run ``seventh_pass``, with that run's partition views, on 6
threads:

=====================================  ==================  ==================
Figure                                 Before              After
=====================================  ==================  ==================
Setup at SS, worst and TNS             +12.1 ps, 0         +12.1 ps, 0
Hold at SS                             -21.9 ps            +17.6 ps
Hold at FF                             -25.7 ps            +4.6 ps
Pins over the 320 ps slew limit        2                   0
Worst input hold at FF                 -9.2 ps (sym3_i)    +4.6 ps (sym3_i)
=====================================  ==================  ==================

It inserted 29 cells (4 slew buffers and 25 delay cells, one endpoint in a
second round) and routed 86 nets again. The router needed one attempt: 140,
1 and 0 violations in 34.8 min, no DRT-1231, and no antenna violation after
it. The same stage on that route had been killed for memory in its second
pass in run ``seventh_pass``.

Top on the signed-off partition
-------------------------------

``make top-final`` (8 threads, detailed routing 12) was started on the
partition above at commit e82da96. The abstract step measured the
partition's registers at 253.5 ps (SS) and 131.2 ps (FF) after its clock pin
on average, and the tree lined the top's registers up with them:

.. code-block:: text

   [INFO FLW-0926] cts_after: slow registers at 474.2 ps, partition pins at 214.4 ps plus their registers at 253.5, gap +6.2 ps
   [INFO FLW-0926] cts_after: fast registers at 252.2 ps, partition pins at 127.6 ps plus their registers at 131.2, gap -6.6 ps

==============================  ====================  ====================
Figure                          Run ``seventh_pass``  This run
==============================  ====================  ====================
After the tree, setup / hold    +0.2 / +7.1 ps        -0.3 / +2.5 ps
Global routes, overflow         0                     0
Usage M2 / M3 / M4              24.9 / 18.9 / 16.7%   24.7 / 18.7 / 16.7%
Setup at SS after repair        +0.7 ps, TNS 0        -3.2 ps, TNS -8.9 ps
Hold at FF after repair         -0.2 ps               +10.0 ps
Cell area                       4,670.2 um2           4,656.2 um2
==============================  ====================  ====================

The worst setup paths on the global routes run from ``harq_out_tready`` to
the enables of the combiner's output register, as in run ``seventh_pass``,
where the ECO's extraction of the detailed route read them at +12.1 ps. The
same class led a trial of this top on the partition of commit fa556d3 (global
routes -6.3 ps). Detailed routing (12 threads) left 6,577 violations after
its first pass of about 20 minutes (run ``seventh_pass``: 7,318 in 19 min).

What was not run
----------------

When this record was written, the top's detailed route, ECO and finish were
still to come, and neither its sign-off nor flat timing of both levels had
run on this partition. The build cache keeps every finished stage by its
inputs' content, so these continue from the same commit.
