First full pass
===============

This run took the frozen RTL of both levels through clock tree, routing and
GDS, and ran ``signoff`` whole on each level. The partition's layout comes from
commit 14362bd (``make carrier-final``), its sign-off from commit 3bd4423.

Partition
---------

The partition reran from synthesis because its port budgets changed
(``cfg_grant`` 180 ps, ``llr_*`` 140 ps, scan 540 ps). Synthesis gave the same
32,473 cells as run ``trial``, so the outline stayed at 123.12 x 84.78 um.

The first clock tree hung the second window memory's clock pin on the leaf net
of a gated branch, because the search for the nearest tree buffer took every
``clkbuf_*`` instance:

.. code-block:: text

   [INFO FLW-0014] cts_after: u_half1.u_macro/clk on clknet_3_7__leaf_u_moments.g_gate[5].u_gate.gated_clk

The run was stopped in global routing. ``cts_after.tcl`` now walks the tree
from the clock net through buffers only and stops at clock gates, and the
second run put both memories on the ungated tree:

.. code-block:: text

   [INFO FLW-0014] cts_after: u_half0.u_macro/clk on clknet_leaf_33_clk_regs, 19.7 um from its buffer
   [INFO FLW-0014] cts_after: u_half1.u_macro/clk on delaynet_5_clk, 37.6 um from its buffer

After the tree, setup missed by 75 ps at the clock gates' enables, since a
gate is clocked ahead of the registers behind it. Repair on the built tree
left -1.15 ps and inserted 2,272 hold buffers, mostly on scan paths between
branches. Global routing repaired to -12.5 ps with no overflow (21% of the
tracks used), and detailed routing, with extracted parasitics, ended at
+1.0 ps.

=============================  ==========  ==========  ==========  ==========
Stage                          WNS (ps)    TNS (ps)    Hold (ps)   Overflow
=============================  ==========  ==========  ==========  ==========
Placement                      -0.13       -0.13       not read    n/a
Clock tree, before repair      -75.4       not read    -65.1       n/a
Clock tree, after repair       -1.15       -3.46       +9.9        n/a
Global route, after repair     -12.5       -44.5       +10.0       0
Final (flow report)            +1.02       0           +5.4        0
Sign-off, SS and FF            +1.0        0           +8.0        0
=============================  ==========  ==========  ==========  ==========

Detailed routing took 57 minutes on 8 threads, from 10,181 violations after
the first pass to none after the sixth. The whole sign-off run gave
``SIGNOFF PASS llr_carrier: 28 passed`` (runs/first_pass/llr_carrier_signoff.txt):

.. code-block:: text

   setup_slack_func_SS_ns=0.001022  hold_slack_func_FF_ns=0.007955
   clock_latency_ns=0.264  clock_skew_ns=0.059  port_skew_ns=0.035  clock_slew_ps=40.9
   ir_drop_pct=0.323  drc_violations=0  router_violations=0  power_mw=19.09

The project's own checks on the routed partition:

=================================  ==================================================
Check                              Result
=================================  ==================================================
Starting utilization               53.95% (``make carrier-utilization``)
SLVT share                         8.00% of cells (``make check-vt``)
Scan targets                       4 chains of 981 to 982 flops, 3,925 scan flops (``make check-targets-carrier``)
Scan shift                         every chain shifted its pattern in exactly its length, 64 clock gates open with scan_en (``make check-scan``, 82 s)
=================================  ==================================================

Top
---

The top reran from synthesis with the frozen RTL and the routed partition's
views (``make top-abstract TOP_CARRIER_STAGE=6_final``, one corner a session).
The floorplan is unchanged: die 326.592 x 233.01 um (76,099 um2), core
(1.08, 1.08) to (325.512, 231.93) um, keep-out 48.06 um square.

Placement ended at -12.8 ps (TNS -25.8 ps) at SS with ideal clocks. The worst
endpoints are the ``harq_out`` port registers, whose load enable now comes
from ``harq_out_tready`` through a buffer tree to 254 flops:

.. code-block:: text

   final | ... | -10.156 | ... | u_combiner/u_out/out_data[249]$_DFFE_PP_/D

The clock tree takes the banks' and partitions' clock pins off the clock net,
builds the register tree, hangs each bank on its own buffer beside the nearest
leaf buffer, and gives the four partition pins an H-shaped branch from the
clock port. It then delays the register tree, one buffer at a time, until the
registers' mean arrival lies the partition's insertion delay after the
partition pins:

.. code-block:: text

   [INFO FLW-0922] cts_before: llr_carrier insertion delay 316.9 ps from .../llr_carrier_slow.lib
   [INFO FLW-0926] cts_after: slow registers at 578.1 ps, partition pins at 241.5 ps plus 316.9, gap +19.8 ps
   [INFO FLW-0926] cts_after: fast registers at 306.5 ps, partition pins at 134.2 ps plus 197.4, gap -25.1 ps

The insertion delay that the view gives (316.9 ps at SS) is 53 ps more than
the partition's own mean register arrival in its sign-off run (264 ps), so the
top's registers are clocked about 50 ps late against the partitions' port
registers. The partition pins also sit 241.5 ps down their branch, and the
register tree ends at 578 ps.

After repair on the built tree the top missed setup by 297.3 ps (TNS
-32,850 ps) with hold at -15.2 ps and 1,682 hold buffers. A run of the same
hooks on the placement of run ``trial`` shows where the loss comes from: its
setup repair reached +0.3 ps, hold repair then inserted 6,192 buffers (2,738
in the packer's fence, 2,291 in the east column), and legalizing them moved
cells 4.6 um on average and added 46% of wire, after which setup read
-323.6 ps. The hold misses come from scan hops between gated and free
registers, whose clock paths share little, so 5% OCV on about 300 ps of
latency costs 20 to 30 ps a hop. The worst paths after legalization run from
the drain queue's read pointer through the combiner's head compare into
``u_combiner/sum_data`` and ``u_drain/credits``:

.. code-block:: text

   Startpoint: u_drain/u_queue/read_pointer[16]$_SDFFE_PN0P_
   Endpoint:   u_combiner/sum_data[80]$_DFF_P_
   clock network delay (propagated)   596.0 (launch)   504.7 (capture)
   slack (VIOLATED)                   -297.3

Global routing did not converge. After its 30 extra iterations were cut short,
the congestion report showed overflow in the east column, between the banks
and west of them (x 283 to 322 um, y 74 to 143 um), on the horizontal layers:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:head_data[183] net:u_combiner/_0246_ ...
       comment: capacity:23 usage:42 overflow:19
       bbox = (307.2300, 119.7000) - (307.8000, 120.2700)

The 62.8 um gap between the banks carries all 540 east pins' routes, and the
column west of the banks carries both banks' data buses and the combiner's
240-bit registers (stored beat, sum, port slice and skid).

The placed top shows why. The logic of the combiner, the drain queue and the
packer's east end packs into the spine east of the keep-out and into the gap
between the banks, while the east column's fences north and south of the
spine stay almost empty:

.. image:: first_pass/llr_top_placed.png

A second global route with congestion allowed (``-allow_congestion``, five
extra iterations) kept removing the non-default rule from one gated clock net
after another in the same area, each round taking about three minutes, and
was stopped after 27 minutes. No detailed routing, GDS or whole sign-off run
of the top exists from this pass.

The next floorplan must spread the east logic: give the combiner's and the
drain's 240-bit registers room in the east column's north and south fences,
lower the placement density or pad the cells there, and spread the 540 east
pins over more of the east edge on M6, above the banks.

Flat timing
-----------

``scripts/flat_timing.tcl`` ran on the routed partition, with its SPEF under
each instance's path, and on the top's clock-tree database with
placement-estimated parasitics. It is a development run, not a sign-off
result (runs/first_pass/flat_slow.txt and flat_fast.txt):

=====================  ==============  ==============
Group                  Setup at SS     Hold at FF
=====================  ==============  ==============
Inside each partition  -2.1 to -2.2    +2.6 to +2.7
Inside the top         -307.2          -73.0
Partition boundaries   +8.2 to +53.0   -36.5 to -61.6
=====================  ==============  ==============

The boundary registers lie up to 125 ps (SS) and 93 ps (FF) from the mean
arrival, against the 30 ps window. The partitions read 2 ps worse flat than
in their own sign-off run (+1.0 ps), which is the margin the partition must
keep for flat timing.

Failing classes
---------------

=================  ==================================================================
Level              Result
=================  ==================================================================
llr_carrier        SIGNOFF PASS, no failing class
llr_top            not routed, so no whole sign-off run; setup -297 ps after the tree
                   (logic depth from the drain queue into the combiner, 91 ps of skew);
                   port registers about 50 ps late against the partitions; global
                   routing overflow in the east column
=================  ==================================================================

Nothing was measured at the top after the tree beyond the figures above: flat
timing on routed parasitics, IR drop, channels, pin tracks and scan shift of
the routed top are open.

The top run read an earlier revision of the tree hook ``cts_after.tcl`` than
the committed one, and it has not been repeated with the committed revision.

This top run also carried two multicycle paths from ``scan_en`` and
``test_mode`` in the flow SDC. An early sign-off run on its clock-tree
database failed them (``2 of 8 exceptions match no path in any mode``), so
they were taken out again; the tree hook's own false path on ``scan_en``
setup serves the flow.
