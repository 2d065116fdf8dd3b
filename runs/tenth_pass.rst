Tenth pass
==========

This run is ``make signoff SIGNOFF_RUN_ARGS=--record`` at commit af6a401, the
first with the port budget step in the top's ECO (commit 6532d13). Every
stage up to the top's detailed route is the one of run ``ninth_pass``; the
ECO and finish stages came from the scratch build of that run's budget step
trial, whose stamps matched the inputs at this commit, so ``make signoff``
kept them. The two sign-off runs ran beside the project's checks (commit
6532d13).

Sign-off
--------

Both levels gave SIGNOFF PASS (excerpt of the top's run in
``runs/tenth_pass/llr_top_signoff.txt``). The partition's database is the one
of run ``ninth_pass``, and its figures came out the same.

=====================================  ====================  ====================
Figure, llr_top                        Run ``ninth_pass``    This run
=====================================  ====================  ====================
Verdict                                SIGNOFF PASS, 29      SIGNOFF PASS, 29
                                       passed                passed
Setup at SS                            +13.2 ps              +13.3 ps
Hold at FF, both modes                 +4.0 ps               +4.0 ps
Hold at SS                             +13.8 ps              +13.5 ps
Port skew at SS                        28.6 ps               28.5 ps
Cell area                              4,519.5 um2           4,519.5 um2
Wire length                            289.19 mm             289.20 mm
Power at TT (estimate)                 111.11 mW             111.11 mW
IR drop, static (estimate)             1.58% VDD, 1.52% VSS  1.58% VDD, 1.52% VSS
=====================================  ====================  ====================

Flat timing
-----------

Flat timing fails the same six items at FF as in run ``ninth_pass`` and none
at SS:

=====================================  ==================  ==================
Figure                                 Run ``ninth_pass``  This run
=====================================  ==================  ==================
Setup in the top at SS                 +5.3 ps             +3.5 ps
Hold in the top at SS / FF             +13.8 / +4.0 ps     +13.5 / +4.0 ps
Setup and hold inside the partitions   +12.1 / +2.3 ps     +12.1 / +2.3 ps
``cfg_grant`` of ``u_carrier2``, top   297.0 of 280 ps     207.1 of 280 ps
side at SS
Budget items failed, function mode     1 at SS, 6 at FF    0 at SS, 6 at FF
=====================================  ==================  ==================

The six items are ``sym_*`` of ``u_carrier0`` and ``u_carrier1`` (top side
-4.2 and -1.6 ps) and ``llr_*`` of all four partitions (partition side -3.8
to -3.5 ps), at FF in both modes, with the causes given in run
``ninth_pass``. Setup in the top lost 1.8 ps on the same ``harq_out_tready``
paths.

Excerpts of the flat reports are in ``runs/tenth_pass/flat_timing.txt``.

Checks
------

``make signoff`` ended with 11 passed and 1 failed in 53 minutes (run
``ninth_pass``, with the steps one after the other: 88 minutes):

=========================  ========  ==========================================
Check                      Result    Figures
=========================  ========  ==========================================
llr_carrier, llr_top       PASS      SIGNOFF PASS at both levels
utilization                PASS      53.95% starting utilization, target 54%
targets-carrier            PASS      as in run ``ninth_pass``
targets-top                PASS      as in run ``ninth_pass``
channels                   PASS      widest plain area 10.80 um of 12
pin-tracks                 PASS      every pin of the 4 copies on track
vt                         PASS      SLVT 7.54% (partition), 18.92% (top)
scan                       PASS      20 chains and 327 clock gates (1,524 s)
fourstate                  PASS      both levels, RTL and netlists
flat-timing                FAIL      6 budget items at FF (above)
ir-share                   PASS      together 1.907% of 3% (estimates)
=========================  ========  ==========================================

What was not run
----------------

The hand-off views were built again on this top by ``make views`` (18
views); ``make views-selftest`` and the checks' own selftests were not run.
The six flat-timing items are open (``signoff/pending``).
