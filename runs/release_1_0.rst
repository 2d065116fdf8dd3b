Release 1.0
===========

This run is ``make signoff SIGNOFF_RUN_ARGS=--release`` at commit 364b3c2,
the commit that states release 1.0 (tag ``release-1.0``), from a checkout
with no local change and the build cache of run ``eleventh_pass``. Every
stage of both levels printed "inputs unchanged", so the layout is the one
that run ``eleventh_pass`` signed off. The run took 54 minutes, and every
check passed: 12 of 12, both levels with SIGNOFF PASS under the release bars.

What changed since run ``eleventh_pass``
----------------------------------------

* The top bench has a twelfth run, ``test=protocol`` (commit 95af815), which
  carries out the bench case of every protocol model counterexample in
  ``tests/cases/protocol_*.txt``. It takes 2.1 s of CPU time.
* The documents give the figures of run ``eleventh_pass`` (commit 978de90).
  The fence cell areas, the M8 and M9 strap positions and the port paths
  through the memories were read again on the final databases.
* No stage input of either flow changed.

Sign-off
--------

Both levels gave SIGNOFF PASS with ``--release``, which allows nothing open
(``runs/release_1_0/llr_carrier_signoff.txt`` and
``llr_top_signoff.txt``). The record check compared every main figure with
``runs/signoff.csv`` of run ``eleventh_pass`` and passed, so the file stays
as it is.

=====================================  ====================  ====================
Figure                                 llr_carrier           llr_top
=====================================  ====================  ====================
Verdict                                SIGNOFF PASS, 29      SIGNOFF PASS, 30
                                       passed                passed
Not applicable                         frozen, antenna,      frozen, antenna,
                                       rebuilt, levels,      rebuilt, faults
                                       faults
Setup at SS, function mode             +11.1 ps              +11.7 ps
Hold at FF, both modes                 +4.2 ps               +4.0 ps
Port skew, worst of corners and modes  32.4 ps               29.9 ps
Cell area                              4,886.4 um2           4,521.4 um2
Wire length                            146.19 mm             289.22 mm
Power at TT (estimate)                 19.16 mW              111.12 mW
IR drop, static (estimate)             0.32%                 1.58% VDD, 1.52% VSS
Bench runs                             as before             12, ``test=protocol``
                                                             added
Mutants caught                         96.7% (control 90%)   96.7% (control 95%)
Lines and branches covered             97.3%, 96.0%          98.4%, 98.1%
=====================================  ====================  ====================

The survivors are those that ``doc/verification.rst`` lists: at the top,
``llr_write_side.sv:240`` and ``llr_read_seq.sv:354``; in the partition,
``llr_write_side.sv:99``, ``llr_read_seq.sv:304`` and ``llr_clk_gate.sv:13``.

Flat timing
-----------

Flat timing passes at SS and FF in both modes, with every partition budget
item passing. Its reports are the same, figure for figure, as those of run
``eleventh_pass`` (excerpts in ``runs/release_1_0/flat_timing.txt``):

=====================================  ==================
Figure                                 This run
=====================================  ==================
Setup in the top at SS                 +3.5 ps
Setup inside the partitions at SS      +12.1 ps
Hold in the top at SS / FF             +13.5 / +4.0 ps
Hold inside the partitions at FF       +2.3 ps
Hold across the boundaries at FF       +23.5 ps
Budget items failed                    0 in every run
Least budget margin                    2.8 ps, top side of
                                       ``cfg_clip`` at FF
=====================================  ==================

Checks
------

=========================  ========  ==========================================
Check                      Result    Figures
=========================  ========  ==========================================
llr_carrier, llr_top       PASS      SIGNOFF PASS at both levels, ``--release``
utilization                PASS      53.95% starting utilization, target 54%
targets-carrier            PASS      as in run ``eleventh_pass``
targets-top                PASS      as in run ``eleventh_pass``
channels                   PASS      widest plain area 10.80 um of 12
pin-tracks                 PASS      every pin of the 4 copies on track
vt                         PASS      SLVT 7.54% (partition), 18.90% (top)
scan                       PASS      20 chains and 327 clock gates
fourstate                  PASS      both levels, RTL and netlists
flat-timing                PASS      four runs, no failing item
ir-share                   PASS      together 1.907% of 3% (estimates)
=========================  ========  ==========================================

Also run at this commit
-----------------------

* ``make views`` kept all 18 hand-off views, because their inputs had not
  changed since run ``eleventh_pass`` built them, and wrote ``notes.txt``
  again: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of
  ``func`` and ``shift`` for each level.
* ``make top-image-layout`` wrote the same picture as in run
  ``eleventh_pass`` (``runs/release_1_0/llr_top_layout.png``).
* ``make carrier-image-layout`` drew the partition's final database of this
  run, which is that of run ``eleventh_pass``, in
  ``runs/release_1_0/llr_carrier_layout.png``. It was run after the release
  commit and changes no stage input. The two window memories (256x64) are
  violet, the cells of the demap lane green, the other cells grey and the
  pins red. The lane's cells are its registers, which keep their names
  through synthesis, and the unnamed cells whose nearest register fed is one
  of them.
* ``.ci/run`` on a clean clone of commit 364b3c2 with an empty HOME passed 12
  of 12 in 27 min 22 s, beside this run and four bench builds. The last CI
  on a quiet machine took 17 min 27 s.

What was not run or stays open
------------------------------

* The bench cannot see ``cfg_grant``, because sign-off lets no bench reach
  inside the design. A grant allowed in the cycle of a swap, planted in a
  copy of the RTL, passes every bench run (``doc/verification.rst``).
* The proofs of the two top survivors were made outside the repository's
  targets, and no record of them is kept here. After the release they were
  made again by ``make survivor-proofs``, which keeps its output in
  ``runs/survivor_proofs.txt`` (see ``doc/verification.rst``).
* The memories have typical timing only, so the Liberty views at SS and FF,
  the power and the IR drop are estimates.
