Sixth pass
==========

This run took the routed top of run ``fifth_pass`` (the route stage's
database, with its 11 router violations; flow of commit 88981ce on the
placement of run ``third_pass``) through the timing and slew ECO and the
finish again, and ran ``signoff`` whole on the result. Synthesis, placement,
the clock tree, the route and the partition (run ``first_pass``) are
unchanged.

Cleanup of the route's violations
---------------------------------

With commit 6c354ea the cleanup passes over nets of fewer than two pins in
its check for nets without wires or guides, which had stopped it on
``bank0_rdata[240]``. ``make top-clean`` then routed its 1,569 nets on 12
threads: 5,659 violations after the router's first pass and 662 after its
second (68 minutes, peak 19.6 GB). In the third pass the router stopped with
DRT-1231 (no access point for the scan input of a staging slot), the stage
unrouted that net and started the router again from its first pass. It was
stopped after 1 h 35 min without a result, because the ECO below had by
then cleared the same violations in a trial. The cleanup is no longer on the
finish path.

Timing and slew ECO
-------------------

``make top-eco`` reads the route stage's database. Its view before any
change (its own extraction, the partitions' views, function mode with the
shift mode's removal check from ``rst_n``):

=====================================  =================
Figure                                 Before the ECO
=====================================  =================
Setup at SS, worst and TNS             -4.8 ps, -12.9 ps
Hold at FF, worst                      -20.0 ps (removal into the reset
                                       synchronizer); +0.1 ps on data
Pins over the 320 ps slew limit        43
=====================================  =================

Three versions of the stage ran on it; the repairs before routing were the
same in all three except hold:

* 5 cells swapped to SLVT in place (paths within 10 ps of failing setup).
* 10 buffers (BUFx6f) for slew: 6 next to a driver whose own pin was over
  the threshold (``bank_addr[8]``, ``[10]``, ``[12]``, ``[14]`` and the bank
  control's ``used[3]``), 4 at the centre of the far pins (23 of the 80 loads
  of ``u_packer/net4027``, the 16 loads of ``llr_data[54]``, one of
  ``request[0]`` and ``llr_codes[4]``). ``repair_design`` had found 13 nets
  for the same pins in a probe on this database, since its estimate leaves
  out the wire's degradation of the slew at the far pins.
* Setup repair without new buffers: 6 cells resized, 4 pin swaps, one clone,
  worst setup +11.3 ps in the resizer's view.

==========================  ===================  ===================  ===================
Figure                      Trial (3 threads,    Commit 8e1be9b       Commit e782e48
                            hold margin 10 ps)   (hold 4 ps, 40 ps    (a delay cell per
                                                 setup margin)        endpoint)
==========================  ===================  ===================  ===================
Hold cells                  98                   13                   30
Cells inserted, resized     115, 5               29, 5                41, 5
Nets routed again           401                  140                  181
Router, first attempt       DRT-1231             DRT-1231             DRT-1231
Router passes, second       869, 28, 13, 0       485, 26, 16, 0       460, 24, 15, 0
attempt
Detailed route time         71 min               25 min               28 min
After routing: setup at SS  -56.2 ps             -61.1 ps, TNS        +6.6 ps, TNS 0
                                                 -393.1 ps
After routing: hold at FF   +8.6 ps              +2.7 ps              +2.8 ps
Pins over the slew limit    0                    0                    0
==========================  ===================  ===================  ===================

In all three the router's first attempt stopped during pin access with
DRT-1231 on the D pin of ``u_packer/g_carrier[1].u_staging/
g_buffer[1].g_beat[4].slots[10]``; the stage unrouted that net
(``llr_data[40]``) and the second attempt routed clean. That attempt also
cleared the route stage's 11 violations, whose nets and neighbours it
unrouted with the ECO's own.

The resizer's hold repair put its delay cells where one serves the most
endpoints. In the trial and in commit 8e1be9b it put an HB4xp67 on the load
enable of the combiner's output registers, in front of 7 loads; routed, the
cell had 185 ps of slew and 207 ps of delay at SS, and the 7 registers
``u_combiner/u_out/out_data[88]`` to ``[108]`` missed setup by 54 to 61 ps
(sign-off: -60.5 ps). The resizer times a new net without wires. Commit
e782e48 gives each endpoint under 4 ps of hold slack the smallest HB cell
that brings it to 4 ps, in front of its own pin, while the endpoint keeps
40 ps of setup slack: two HB3xp67 on the reset synchronizer (removal +5.4 and
+6.2 ps), HB2xp67 and HB1xp67 on 12 of the combiner's output registers (85 to
138 ps of setup slack before), HB1xp67 on the parser's skid entries, the
drain queue and two scan inputs; no endpoint was skipped.

Sign-off of the ECO of commit 8e1be9b
-------------------------------------

``signoff run signoff/llr_top.toml -j 8 --record`` on the GDS of the ECO of
commit 8e1be9b, with the pending list of commit 88981ce (49 minutes):

.. code-block:: text

    FAIL  electrical   13 of 14 items passed   (pending row, nothing fails)
    OPEN  slack        44 of 45 items passed
        fail setup/func/SS: -0.060466 ns (at least 0), harq_out_tready to
        u_combiner/u_out/out_data[105]$_DFFE_PP_/D; 7 of 14351 endpoints miss
    FAIL  routing      6 of 7 items passed     (pending row, nothing fails)
    PASS  ir           2 of 2 items passed
    FAIL  lvs          7 of 8 items passed     (pending row, nothing fails)
    PASS  drc          3 of 3 items passed, 2960 s
    SIGNOFF FAIL llr_top (not signed off): 25 passed; failed: routing, lvs,
      electrical; open: slack

Routing, LVS and slew were clean; the rows ``llr_top:routing``, ``lvs`` and
``electrical`` are removed. Hold passed at every corner and mode, removal in
shift mode included (worst hold +2.7 ps).

Finish and sign-off of the ECO of commit e782e48
------------------------------------------------

The whole stage took 37 minutes on 12 threads (peak 17.4 GB); its own
extraction after routing read setup +6.6 ps and TNS 0 at SS, hold +2.8 ps at
FF and no pin over the slew limit. ``make top-final`` took its result
through fill, the final report (setup +10.0 ps at SS, hold +2.8 ps at FF) and
the GDS in 6 minutes; the keep-out check on the GDS passed.
``runs/sixth_pass/llr_top_routed.png`` is ``make top-image-final``.

``signoff run signoff/llr_top.toml -j 10 --record`` on that GDS, with the
pending list of this run (36 minutes; ``runs/sixth_pass/llr_top_signoff.txt``):

.. code-block:: text

    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 2156 s
    SIGNOFF PASS llr_top: 29 passed; not applicable: frozen, antenna,
      rebuilt, faults, record

* Setup +9.6 ps at SS (``harq_out_tready`` to ``u_combiner/u_out/out_data[15]``),
  +83.0 ps at TT, +119.2 ps at FF; output setup +71.2 ps at SS.
* Hold +2.8 ps at FF in both modes (``u_drain/east_data[239]`` to the drain
  queue), +15.1 ps at SS; removal from ``rst_n`` in shift mode +39.9, +18.7
  and +6.4 ps at SS, TT and FF; recovery +317.6 ps at SS.
* Slew: no pin over 320 ps (worst 295.2 ps at SS); capacitance worst
  16.15 of 23.04 fF.
* IR drop 1.58% on VDD and 1.52% on VSS (at most 2%).
* DRC ran on 159 of the die's 792 windows; 85,633 markers in 18 rules that
  stock blocks break too are not judged.
* ``runs/signoff.csv`` holds the run's 14 figures: setup 9.553 ps, hold
  2.818 ps, cell area 4,531.1 um2, wire length 306,080 um, power 110.89 mW.

Flat timing
-----------

``make flat-timing`` on both levels' final netlists and extracted parasitics
(the partition's SPEF on each of its four instances; excerpts in
``runs/sixth_pass/flat_slow.txt`` and ``flat_fast.txt``):

==============================  ==============  ==============
Group                           SS setup (ps)   FF hold (ps)
==============================  ==============  ==============
inside each partition           +2.0 to +4.0    +6.2 to +8.0
inside the top                  +18.8           -2.1
across partition boundaries     +109.1 or more  +16.5 or more
all                             +2.0            -2.1
==============================  ==============  ==============

The two hold misses inside the top are ``sym3_i[7]`` to the parser's skid
entries 0 and 1 of carrier 3 (-2.1 and -2.0 ps), which the ECO read at
+4.4 ps with the top alone and so left without a delay cell; sign-off reads
them with the top alone too. Flat timing read the input-port hold paths
about 6.5 ps worse than the ECO's view in both ECO runs, so the ECO's hold
margin wants about 10 ps for them. The budget comparisons fail on 30 items
at SS (25 setup items where the top's side of a partition port takes more
than its share, up to 218.2 of 180 ps on ``cfg_grant`` and 183.4 of 140 ps on
``llr_*``, while the partition's side has 450 ps or more to spare; 5 hold
budgets on ``llr_*`` and ``sym_ready``) and 6 at FF (the top's hold margin
on ``llr_*`` -17.2 to -29.8 ps and on ``sym_ready`` -3.3 to -4.0 ps against a
budget of 0, with +28.0 ps or more on the partition's side).

The project's own checks
------------------------

On the GDS and database of the ECO of commit e782e48:

==========================  ===============================================
Check                       Result
==========================  ===============================================
make check-channels         PASS, widest plain channel 10.80 um
make check-pin-tracks       PASS, 4 x 118 partition pin shapes on track
make check-vt               PASS, top 19.05% SLVT cells (11.11% of area)
make check-targets-top      PASS, 20 chains, 6,765 of 6,765 scan flops on
                            them
make check-scan             PASS on both routed netlists: partition 4
                            chains of 981 and 982 flops, top 20 chains of
                            981 to 1,692 flops through the partitions, all
                            327 clock gates passing every edge in shift
make check-ir-share         PASS, top 1.578% of 2.0%, together 1.901% of
                            3.0%
==========================  ===============================================

Open
----

* Flat timing: the hold misses of ``sym3_i[7]`` inside the top (-2.1 ps) and
  the partition budgets, whose top side exceeds them at SS on most partition
  inputs and on ``llr_*``, while the partition's side has the room; the
  minimum budget of 0 on ``llr_*`` and ``sym_ready``.
* Each ECO run routes from the router's first pass (25 to 40 minutes at 12
  threads) and met DRT-1231 at pin access on the same staging-slot pin.
* The cleanup stage loses a whole router pass to DRT-1231 and is off the
  finish path.
