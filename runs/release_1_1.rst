Release 1.1
===========

This run is ``make signoff SIGNOFF_RUN_ARGS=--record`` at commit 3b5ef67,
the commit that states release 1.1, from a clean clone of it whose ``build/``
is this machine's build cache. The cache was built empty in this session,
the partition from commit f9be43f and the top from 39e8832 on, with the slew
ECO at c277057, all with the stage inputs of the release commit. Every stage
printed "inputs unchanged" except the finish stage of the top, whose input
list names the partition's GDS by its absolute path, so it ran again in the
clone (same slack: +12.2 ps setup at SS, +3.9 ps hold at FF). All 12 steps
passed, and both levels gave SIGNOFF PASS. The figures moved (new layout,
more timed endpoints in shift), so the run wrote ``runs/signoff.csv`` with
``--record``; the release bars (``--release``) were applied in a later run
at commit 4924568 (`Release bars and hand-off views`_).

Release 1.1 first stood as a functional ECO on release 1.0's final top
(``make top-function-eco``, commits 3754905 to 6104c9f). The first build of
that ECO ended at +8.3 ps of setup at SS and +3.4 ps of hold at FF, and its
sign-off with ``--record`` failed ``equiv``, ``rtl`` and ``gatesim`` (four
``sum_user`` registers whose enable the 768-pattern comparison kept),
``electrical`` on ``harq_in_tlast`` (no input buffer) and the scan check
(release 1.0's chain order). Commit 6104c9f mended those three, but its
second build's timing ECO ended at -68.3 ps of setup at SS (TNS -89.7 ps)
after routing, and no sign-off ran on it. The combiner then needed the wait
repair below, so release 1.1 is laid out by the flow from its own RTL
(commit e8cf39b), and the ECO's patches and rules stay in ``eco/``.

The repairs
-----------

**Stored-stream wait (e65ff69).** The combiner's 4,096-cycle wait kept
counting while a stored beat of another window was taken and discarded. With
the HARQ controller at 3,900 cycles a beat, within its limit of 4,000 cycles
for each beat that it owes, a window whose stored stream repeats a beat made
the next retransmission window lose all its stored beats. The wait now counts
only while no stored beat is held, so every beat taken restarts it. Five new
``test=tags`` cases keep the controller at that pace after a broken stream.
On the combiner of e8cf39b they fail (``runs/release_1_1/bench_wait.txt``):

.. code-block:: text

   ERROR cycle 24870: carrier 3 window 0 beat 5 ends a stream without tlast after a wait of 2097 cycles, not 4096 to 4101
   ERROR cycle 64730: carrier 0 window 1 beat 0 combined before its stored beat was taken
   ERROR cycle 109415: slow_repeat: carrier 0, K = 2, stored beat 1 sent twice: 8 data beats left with the error flag, 0 expected from the broken stream

With the repair all 12 runs of the top bench pass
(``runs/release_1_1/bench_1_1.txt``), ``test=tags`` in 12.0 s.

**``scan_en`` in shift (39e8832).** The shift SDCs of both levels held
``scan_en`` at 1 and the flat shift SDC held every SE pin at 1, so no check
timed the scan enable tree. They now hold only ``test_mode``, and the top's
tree stage and ECO give ``scan_en`` eleven functional periods of setup in
place of a false path. In this run the worst shift setup is on
``scan_en`` at both levels: +3,804.4 ps into a clock gate of the partition
and +3,957.8 ps into ``u_combiner`` at SS. Every hold path in shift passes
(worst +4.2 ps and +3.9 ps at FF, neither from ``scan_en``), and flat timing
holds the ``scan_en`` budget of each partition in shift.

**Bank check derate (39e8832).** The top's SDCs now derate the setup checks
of ``fakeram7_256x256`` by 10%, as the partition does for its window
memories.

Flow
----

=====================================  ==========================================
Stage                                  Figures
=====================================  ==========================================
Partition, synthesis to GDS            18:45 to 20:00; detailed route 9,936,
                                       1,125, 685, 2, 0 violations (as in run
                                       ``eleventh_pass``), 29.6 min
Partition sign-off figures             equal to run ``release_1_0``: setup
                                       +11.1 ps, hold +4.2 ps, 4,886.4 um2
Top, tree stage                        gap +4.5 ps at SS, -7.6 ps at FF
Top, global route                      setup +0.3 ps, hold +10.0 ps, no
                                       overflow, 343,869 um
Top, detailed route (12 threads)       7,358, 614, 384, 11, 1, 1 violations,
                                       35.0 min
Timing ECO                             before: setup +10.7 ps at SS,
                                       ``cfg_grant`` of ``u_carrier2`` 285.0 of
                                       280 ps; 48 cells inserted, 2 resized;
                                       routing 249, 6, 5, 1, 1, 0; after: setup
                                       +12.3 ps, hold +4.0 ps, 24 pins over the
                                       slew limit
Slew ECO (``eco_slew.tcl``)            one BUFx6f on ``net9058`` (24 of 26
                                       loads); routing 77, 1, 1, 0 in 8.9 min;
                                       0 pins over, setup +12.2 ps, hold +3.9 ps
=====================================  ==========================================

A first ``make signoff --record`` on the timing ECO's layout failed only
``electrical`` at the top: 24 pins over 320 ps at every corner, worst
``wire9058/A`` at 375 ps at SS, on the scan enable branch ``net9058`` that a
BUFx16f drives over about 100 um into ``u_bank_ctrl``. The timing ECO had
routed that net again and repairs slew only before its routing, so commit
c277057 adds the slew ECO stage.

Sign-off
--------

=====================================  ====================  ====================
Figure                                 llr_carrier           llr_top
=====================================  ====================  ====================
Verdict                                SIGNOFF PASS, 28      SIGNOFF PASS, 30
                                       passed                passed
Setup at SS, function mode             +11.1 ps              +14.0 ps
Hold at FF, both modes                 +4.2 ps               +3.9 ps
Setup at SS, shift (``scan_en``)       +3,804.4 ps           +3,957.8 ps
Port skew, worst                       39.5 ps               22.8 ps
Cell area                              4,886.4 um2           4,521.4 um2
Wire length                            146.19 mm             292.19 mm
Power at TT (estimate)                 19.16 mW              111.11 mW
IR drop, static (estimate)             0.32%                 1.58% VDD, 1.52% VSS
Mutants caught                         96.7% (control 90%)   96.7% (control 95%)
Lines and branches covered             97.3%, 96.0%          98.4%, 98.2%
Planted faults                         none listed           7 of 7 caught
=====================================  ====================  ====================

Not applicable: frozen, antenna, rebuilt and record at both levels, and
levels and faults at the partition.

Flat timing
-----------

Flat timing passes at SS and FF in both modes with every partition budget
item passing: setup +3.0 ps in the top and +12.1 ps inside the partitions at
SS, hold +2.3 ps at FF and +21.3 ps at SS. In shift, setup is +3,946.7 ps at
SS, and the top's side of ``scan_en`` into ``u_carrier0`` takes 4,643.6 of
its 5,000 ps at SS.

Checks
------

Every own check passed: utilization, the targets of both levels, channels,
pin tracks, Vt (SLVT 7.54% and 17.81%), scan (the top's chains shifted in
913 s), four-state, flat timing and the IR share (1.907% of 3%).
``make pin-table`` gave the same 746 signal pins (only the page's header
changed).

Release bars and hand-off views
-------------------------------

``make views`` on this layout first stopped at the top's SS Liberty view:
``mk/views.mk`` still listed ``harq_in_tlast`` as an untimed port of the
top, and the view check found setup and hold arcs on it. Commit 4924568
takes it off that list and changes no stage input of the layout.

At commit 4924568 a clean clone, whose ``build/`` was a new and empty cache,
ran ``make signoff-layout``, then ``make signoff
SIGNOFF_RUN_ARGS=--release`` and ``make views`` side by side. Every flow
figure in the table above came out the same, from the partition's
detailed-route violations to the slew ECO's buffer on ``net9058``. All 12
steps of ``make signoff`` passed, and each level gave SIGNOFF PASS with the
release bars and its record check passing (29 and 31 passed) and the same
figures as this run (``runs/release_1_1/release_bars.txt``).

``make views`` wrote and checked all 18 views of both levels and
``notes.txt`` (``runs/release_1_1/views.txt``). Each of the top's Liberty
views times 712 of its 746 signal ports, all but ``scan_en``,
``test_mode`` and bits 255:240 of both ``tdata`` buses, and each of the
partition's times 116 of 118. ``make views-selftest`` then failed each of
its 13 cases on its bad input, as it must.

What was not run or stays open
------------------------------

* The finish stage's input list names the partition's GDS by its absolute
  path, so a checkout in another folder runs the finish again (about 12
  minutes), as it did in this run.
* The protocol model of the stored streams does not restart the wait on a
  stored beat of another window (``doc/protocol.rst``).
* The grant allowed in the cycle of a bank swap stays a listed miss of the
  planted faults, and the memories have typical timing only, so power, IR
  drop and the SS and FF views are estimates.
