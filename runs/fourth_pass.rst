Fourth pass
===========

This run routed the top's global-route database of run ``third_pass`` in
detail again, since the machine stopped during that run's sixth pass. The
placement, tree and global routes are those of ``third_pass`` (flow of commit
c3c38ef), on the routed partition of run ``first_pass`` and the frozen RTL.
The flow of commit 085fbf2 splits routing into a global and a detailed stage
and runs the detailed stage on 12 threads.

Detailed routing
----------------

The router repeated the violation counts of ``third_pass`` pass for pass,
and the extra threads saved a tenth of the time:

=======  ===========  ==================  ==================
Pass     Violations   Time, 8 threads     Time, 12 threads
=======  ===========  ==================  ==================
1        11,681       33 min              31 min
2        2,494        54 min              45 min
3        1,672        49 min              39 min
4        240          46 min              39 min
5        64           25 min              24 min
6        63           not reached         53 min
=======  ===========  ==================  ==================

Below 100 violations the router leaves its optimization passes and works on
boxes around the violations along the guides of their nets. The sixth pass
ran on one thread (CPU time equal to elapsed time) and removed one
violation. Its report places all 63 in one square of 3 x 5 um, x 259.9 to
262.5 um and y 119.3 to 124.3 um, in the packer's fence west of the east
column:

.. code-block:: text

    18  Metal Spacing            M3
    10  Lef58EolKeepOut          M3
     6  Short                    M3
     6  Lef58EolKeepOut          M2
     4  Metal Spacing            M4
     4  Lef58EolKeepOut          M4
     3  Short                    M4
     3  Lef58SpacingEndOfLine    M3
     ... 9 more, of 7 kinds, on M2, M4, M5, V2 and V4

Cells cover 90% of the 6 x 8 um window around that square on the
global-route database. A window of 12 x 14 um holds 231 scan flops, 220
inverters, 26 clock gates of the staging beats and 75 BUFx12 of the gated
clocks' trees. The flops are the staging slots of one LLR bit in every beat
of carriers 1 to 3, which share their data net (``net5291``, a BUFx24 with 68
loads), so the placer gathers them. Each beat has its own clock gate, and
each gated clock's tree then sends a root buffer and two branch buffers into
the same square.

Spreading the square was tried on the global-route database, outside the
flow: the 997 cells whose origins lie in x 254 to 268 um and y 113 to 131 um
got padding on both sides and were legalized again, with the cells beyond a
ring of about 14 um locked. Cell area in the 5 um square at x 260 um and
y 120 um, and the cells' displacement:

===================  ============  ===============  ===============
Padding (sites)      Square fill   Mean move        Largest move
===================  ============  ===============  ===============
none                 97%           n/a              n/a
2                    79%           1.3 um           8.7 um
3                    75%           1.9 um           7.8 um
===================  ============  ===============  ===============

The square below it (y 110 um) holds cells on 98% of its area and had no
violation, so crowding alone does not explain the stall. The gated trees,
which reach into the square from every beat, are the likely other part, which
was not tested.

The route stage now stops after five passes and keeps the router's database
(commit 836fa2f), so that the finish stage and sign-off can run on a layout
with the 64 violations known, and the square can be worked on locally.

Capped route
------------

A second copy of the same global-route database was routed with the five-pass
limit, from 16:40 on 12 threads, beside the uncapped run. It was still in its
passes when this record was written. It is chained to the finish stage, a
whole sign-off run of the top, flat timing at SS and FF and the IR share
check in the build cache, none of which had run.

Route cleanup stage
-------------------

``make top-clean`` reads the router's report of the routed top, grows each
cluster of violations into a window, pads the window's cells by two sites and
legalizes them with the cells beyond a 14 um ring locked, then routes again
the nets of moved cells, the nets named in the violations and the small nets
that cross a window or run over a moved cell. It writes 5_5_clean only when
the router ends at 0 violations. It was run on a copy of the routed
partition, with three violations seeded in a report in the router's format
(two windows), on 3 threads:

==============================  ==============================
Figure                          Result
==============================  ==============================
Fullest 5 um square             97% to 70%, 98% to 62%
Cells moved                     554, mean 0.54 um, largest 2.48 um
Nets routed again               1,197
Router violations by pass       1,079, 52, 21, 0
SS setup / FF hold              +1.0 / +8.0 ps to +1.3 / +8.0 ps
Run time                        37 min, 33 of them in the router
==============================  ==============================

The router swept the whole partition in its first two passes (about 12
minutes each), so the stage's time on the top will follow the die, not the
windows. A missing window file and a missing database each stopped it with no
result. It has not run on the top, and the finish stage does not take its
result yet.

Sign-off on the global-route database
-------------------------------------

Parts of ``signoff`` were run on the global-route database, named as the
final database in a scratch work folder, to find configuration faults before
the routed layout arrives. These runs are no sign-off.

==============  ==================================================================
Check           Result
==============  ==================================================================
placement       passed, apart from its pending row
gatesim         22 of 23 items passed, the other is the pending row (264 s)
equiv           passed with ``scan_en`` at 0, apart from the pending row
rtl             passed, apart from the pending row (188 s)
crossings       passed, apart from the pending row
macros          passed, apart from the pending row
structure       16 constant outputs (``harq_out_tdata[255:240]``) and 17 unread
                inputs (``harq_in_tdata[255:240]``, ``harq_in_tlast``); listed
                under ``[[allow]]`` as the interface specification states, after
                which both items passed
grid            10,198 supply pins of cells added after the grid on no supply
                net; the flow's final report connects them, not yet seen on a
                final database
timing, power,  not run: the database has no detailed routes to extract
ir
==============  ==================================================================

Timing ECO stage
----------------

``make top-eco`` (commit 5de8153) repairs a routed database in place and
routes the touched nets again. It was run on a copy of the routed partition
with a setup margin of 30 ps, on 3 threads:

===========================  ================  ================
Figure                       Before            After
===========================  ================  ================
SS worst setup / TNS         +1.0 / 0.0 ps     -8.2 / -8.2 ps
FF worst hold                +8.0 ps           +10.1 ps
Router violations            0                 314, 6, 0
===========================  ================  ================

578 cells were swapped to SLVT in place, 58 resized and 41 hold buffers
inserted. The resizer estimated +14.5 ps after its repair, 23 ps better than
the routed and extracted result. The stage is therefore not part of the flow,
and the finish stage takes the route stage's database. A missing SDC and a
missing database each stopped the stage with no result.

Open
----

* The 64 violations in the packer's square: run ``make top-clean`` on the
  capped route and let the finish stage take its result. The same crowding should then be kept out of the placement. Where
  the first five passes spent their time was not traced.
* The top's finish stage, whole sign-off run, flat timing, IR share and the
  project's checks on the routed top, which wait for the capped route.
* The ECO stage's setup loss after rerouting.
* ``flow/llr_top/route_clean.tcl`` repeats about 90 lines of
  ``flow/llr_top/eco.tcl`` (the routing and retry loop and the extraction), as
  both were tested. They should share one file.
