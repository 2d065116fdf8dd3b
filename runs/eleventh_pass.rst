Eleventh pass
=============

This run is ``make signoff SIGNOFF_RUN_ARGS=--record`` at commit 98accf7. The
top was built again from its partition views on, with the partition's port
budgets and views of commit 61a91ea and the ECO of commit 98accf7; the
partition kept its databases of run ``ninth_pass``, which a second build at
the new budgets wrote again unchanged (below). It is the first ``make
signoff`` in which flat timing passes.

What changed
------------

* ``sym_ready`` and ``llr_*`` of the partition have a minimum budget of
  -40 ps, where they had -50 ps (``constraints/llr_carrier/budgets.tcl``,
  ``signoff/llr_carrier.toml``). Flat timing of run ``tenth_pass`` read the
  top's side of ``llr_*`` 19.0 ps or more above -50 ps at SS and 28.2 ps at
  FF, and the partition's side 3.5 to 3.8 ps below it at FF. The partition's
  flow repairs these outputs 30 ps beyond the minimum, at -70 ps as before
  (``constraints/llr_carrier/flow.sdc``). The 26 ps between the partition's
  own sign-off and flat timing on these outputs are explained in
  doc/floorplan.rst.
* ``flow/llr_top/port_arrival.tcl`` also writes the partition's mean register
  arrival under clock edges of 0 to 120 ps at its pin, early or late and
  midway between them. The ECO's budget step counts each partition's
  registers midway under the transition of its routed clock pin (commit
  61a91ea), and puts the delay cells of partition inputs 1 um outside the
  partition's edge at the pin (commit 98accf7). The tree stage is unchanged.

Partition: second build
-----------------------

The new budgets change the partition's stage inputs, so the partition was
built again from synthesis at commit 61a91ea in a separate build folder, with
the same threads. Against the databases of run ``ninth_pass``:

* ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_route.odb``,
  ``6_final.odb``, ``6_final.v``, ``6_final.def`` and ``6_final.sdc`` are the
  same byte for byte.
* ``6_final.gds`` is the same shape for shape (KLayout's layout comparison);
  ``6_final.spef`` differs only in its date line; the synthesized netlist
  only in the source paths of its attributes; ``5_1_grt.odb`` in 92 bytes,
  the length of the build folder's path.

The build's stamps were therefore taken into the main build folder, and
``make carrier-final`` at this commit keeps every stage. The second build's
detailed route gave the same violations after each pass as the first (9,936,
1,125, 685, 2, 0), in 1 h 46 min at low priority beside the top's route (the
first took 1 h 7 min).

Top: route and ECO
------------------

Every top stage ran again from the views on (``make top-final`` at commit
61a91ea, the ECO again at 98accf7). The partition views are the same files
as before (``llr_carrier_slow.lib`` and ``llr_carrier_fast.lib`` compared
byte for byte); only the arrival files and the budget view are new. The tree
stage lined the top up as in run ``ninth_pass`` (gaps +6.2 ps at SS and
-6.6 ps at FF), and global routing ended at -3.2 ps of setup and +10.0 ps of
hold, with no overflow (total overflow 0 on every layer).

=====================================  ==========================================
Stage                                  Figures
=====================================  ==========================================
Detailed route, 12 threads             6,577, 779, 398, 7, 7, 5 violations after
                                       its six passes (run ``ninth_pass``: the
                                       same), 1 h 16 min beside the partition's
                                       second build
ECO, before                            setup +12.2 ps at SS; top side of the
                                       partition inputs: ``cfg_grant`` of
                                       ``u_carrier2`` 294.2 of 280 ps at SS,
                                       ``sym_i[6]`` of ``u_carrier0`` 3.2 ps
                                       under its minimum at FF
ECO, changes                           2 cells sized up on ``cfg_grant``; 32
                                       delay cells on partition inputs of
                                       ``u_carrier0`` and ``u_carrier1``; 36 on
                                       endpoints; 2 slew buffers
ECO routing loop                       97, 5, 2, 0 violations after each pass,
                                       one attempt of 22.2 min, no DRT-1231
ECO, after (its own view)              setup +12.0 ps at SS, hold +4.0 ps at
                                       FF; partition inputs 60.5 ps below their
                                       maximum, 3.7 ps above their minimum
=====================================  ==========================================

The first ECO of this run (commit 9e9e094) put the 32 delay cells on the
partition pins, inside the partition's outline, and the step that moves cells
off macros sent those of ``u_carrier0`` and ``u_carrier1`` toward the
partition's origin, 25 um west of their pins. Once routed, ``sym_q[14]`` of
``u_carrier1`` took 233.4 ps of its 230 ps at SS in the ECO's own view, and a
flat timing run of that layout (not a record) failed that one item at SS
(236.5 of 230 ps) and passed every item at FF. Commit 98accf7 places each
cell 1 um outside the partition's edge at its pin, and the ECO ran again from
the same route.

Sign-off
--------

Both levels gave SIGNOFF PASS (``runs/eleventh_pass/llr_top_signoff.txt``
and ``llr_carrier_signoff.txt``).

=====================================  ====================  ====================
Figure                                 llr_carrier           llr_top
=====================================  ====================  ====================
Verdict                                SIGNOFF PASS, 28      SIGNOFF PASS, 29
                                       passed                passed
Setup at SS, function mode             +11.1 ps              +11.7 ps
Hold at FF, both modes                 +4.2 ps               +4.0 ps
Hold at SS                             +22.1 ps              +13.5 ps
Port skew at SS, function mode         16.3 ps               28.5 ps
Cell area                              4,886.4 um2           4,521.4 um2
Wire length                            146.19 mm             289.22 mm
Power at TT (estimate)                 19.16 mW              111.12 mW
IR drop, static (estimate)             0.32%                 1.58% VDD, 1.52% VSS
=====================================  ====================  ====================

The partition's database is that of run ``tenth_pass``; its sign-off now
times ``sym_ready`` and ``llr_*`` against -40 ps. The limit of port skew in
function mode is 44.45 ps at both levels; the worst of all corners and modes
is 32.4 ps at the partition (scan shift at SS, limit 500 ps) and 29.9 ps at
the top (FF). The top's
setup at SS fell from +13.3 to +11.7 ps on the same ``harq_out_tready``
paths.

Flat timing
-----------

Flat timing passes at SS and FF in both modes: every path meets setup and
hold, and every partition budget item passes (excerpts in
``runs/eleventh_pass/flat_timing.txt``).

=====================================  ==================  ==================
Figure                                 Run ``tenth_pass``  This run
=====================================  ==================  ==================
Setup in the top at SS                 +3.5 ps             +3.5 ps
Setup inside the partitions at SS      +12.1 ps            +12.1 ps
Hold in the top at SS / FF             +13.5 / +4.0 ps     +13.5 / +4.0 ps
Hold inside the partitions at FF       +2.3 ps             +2.3 ps
Hold across the boundaries at FF       +23.5 ps            +23.5 ps
Budget items failed, function mode     0 at SS, 6 at FF    0 at SS, 0 at FF
Budget items failed, scan shift        0 at SS, 6 at FF    0 at SS, 0 at FF
``sym_*`` top side at FF, worst        -4.2 ps             +4.1 ps
``llr_*`` partition side at FF, worst  -3.8 ps (of -50)    +6.2 ps (of -40)
``llr_*`` top side at SS, worst        +19.0 ps (of -50)   +9.0 ps (of -40)
``cfg_grant`` top side at SS, worst    222.5 of 280 ps     222.5 of 280 ps
=====================================  ==================  ==================

The clocks stand as in run ``tenth_pass``: the top's registers at 397.3 ps at
SS and 241.3 ps at FF on average, the partitions' at 403.9 to 414.3 ps and
248.0 to 258.3 ps. The least budget margins are the top's at FF on
``cfg_clip`` (2.8 ps), ``rst_n`` (3.1 ps) and ``sym_*`` (4.1 ps), all on
``u_carrier0``; doc/floorplan.rst has the full tables.

Ten worst paths of each level
-----------------------------

From the same flat reports (listed in ``runs/eleventh_pass/flat_timing.txt``):

* Setup in the top at SS, +3.5 to +4.1 ps: all ten run from the input
  ``harq_out_tready`` to the combiner's output register
  (``u_combiner/u_out/out_data``), through the register's load enable. The
  east inputs arrive 470 ps after the mean clock arrival
  (``constraints/llr_top/flow.sdc``), which leaves the enable's logic and
  fan-out the rest of the cycle.
* Setup inside a partition at SS, +12.1 to +19.4 ps (``u_carrier0``): the
  solver's multiplier (``u_read.solver_half`` to ``u_solver.product`` and
  ``operand``) and the rounding of the lane's terms, which are the longest
  arithmetic paths at 889 ps.
* Hold in the top at FF, +4.0 to +6.7 ps: nine from the drain's east register
  to its queue's first entry (``u_drain/east_data`` to ``g_entry[0].stored``)
  and one from a carrier's LLR stage to the packer's staging slot. These are
  register-to-register hops with almost no logic, which the ECO holds at
  4 ps.
* Hold inside a partition at FF, +2.3 to +8.2 ps: scan hops into ``SI`` pins
  and one window memory data input, held by the partition flow's hold margin
  of 10 ps before routing; flat timing reads them worse than the partition's
  own sign-off (+4.2 ps).

Checks
------

``make signoff`` ended with 12 passed and 0 failed, in 44 minutes from the
build cache:

=========================  ========  ==========================================
Check                      Result    Figures
=========================  ========  ==========================================
llr_carrier, llr_top       PASS      SIGNOFF PASS at both levels
utilization                PASS      53.95% starting utilization, target 54%
targets-carrier            PASS      as in run ``tenth_pass``
targets-top                PASS      as in run ``tenth_pass``
channels                   PASS      widest plain area 10.80 um of 12
pin-tracks                 PASS      every pin of the 4 copies on track
vt                         PASS      SLVT 7.54% (partition), 18.90% (top)
scan                       PASS      20 chains and 327 clock gates (1,095 s
                                     for the top)
fourstate                  PASS      both levels, RTL and netlists
flat-timing                PASS      four runs, no failing item
ir-share                   PASS      together 1.907% of 3% (estimates)
=========================  ========  ==========================================

``runs/signoff.csv`` was written by this run (``--record``).

Also run on this layout
-----------------------

* ``make views`` built the 18 hand-off views in 9 min 31 s (build/views,
  notes.txt names the databases).
* ``make views-selftest``, ``make checks-selftest`` (the fourstate, scan,
  targets, Vt and IR-share cases) and ``make flat-timing-selftest``: every
  case failed on its bad input, as it must.
* ``make pin-table`` wrote doc/pins.rst again from the final top: the same
  746 signal pins.
* ``make top-image-layout``: ``runs/eleventh_pass/llr_top_layout.png``.

What was not run
----------------

Release 1.0 was not cut in this run: ``signoff run --release`` was not run on
either level at a release commit, and no ``make signoff`` ran at a commit
that states the release.

A probe of ``signoff run signoff/llr_carrier.toml --release`` on this
partition, in an output folder of its own and without ``--record``, gave
SIGNOFF PASS (29 passed). It is no release run, and the top was not probed.
``.ci/run`` on a clean clone of commit 9987055 with an empty HOME passed 12
of 12 in 19 min 59 s, beside that probe.
