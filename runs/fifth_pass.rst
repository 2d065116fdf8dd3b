Fifth pass
==========

This run rebuilt the top from its placement of run ``third_pass`` (flow of
commit c3c38ef, on the routed partition of run ``first_pass`` and the frozen
RTL) with the clock-tree stage of commit 20198e5, then routed it and took it
to GDS and sign-off. Placement, synthesis and the partition are unchanged.

Where the packer's square filled
--------------------------------

The databases of run ``third_pass`` were read stage by stage for the cell area
in the 5 um square at x 257.5 to 262.5 um and y 117.5 to 122.5 um, where
detailed routing had stalled (run ``fourth_pass``), and in the 12 x 14 um
window around it:

===================  ===========  ============  ======================
Stage                5 um square  12 x 14 um    Clock cells in square
===================  ===========  ============  ======================
Global placement     68.9%        62.4%         none
Detailed placement   69.4%        59.3%         none
Clock tree           96.6%        78.0%         21 ICGx1, 22 BUFx12
Global route         96.6%        78.0%         21 ICGx1, 22 BUFx12
===================  ===========  ============  ======================

The square filled in the clock-tree stage. The tree builder moves each clock
gate to the centre of its sinks' box; it moved all 71 of the top's gates, by
27 um on average. The staging slots hold one LLR bit of every beat side by
side, so the sinks of the 64 staging gates share nearly one centre: after
placement 16 of those centres fell in one 5 um square (x 260 to 265 um,
y 110 to 115 um), and at least 63 in the 15 um square at x 250 to 265 um,
y 110 to 125 um. The gates and the root buffers
of their trees were stacked there. Where placement had put the gates, next to
their enable logic, the 5 um squares were 37% to 62% full.

The clock-tree stage of commit 20198e5 therefore:

* holds each clock gate whose sinks' centre has seven or more other gates'
  centres within a 15 um square (FIRM while the tree is built, so the tree
  builder leaves it in place), which holds 64 of the 71 gates;
* after the tree, gives every cell in and around a 5 um square that is over
  80% full two more sites of padding on each side and legalizes again.

Clock tree and global route
---------------------------

=============================  =====================  =====================
Figure                         Run third_pass         This run
=============================  =====================  =====================
Clock gates held for the tree  none                   64 of 71
5 um squares over 80%          7 (fullest 97.9%)      8 before spreading
                                                      (fullest 89.5%), none
                                                      after (fullest 77.8%)
Cells padded after the tree    none                   2,004
After the tree's repair        -0.5 / -1.2 / +3.6 ps  -0.3 / -0.3 / +5.0 ps
(WNS / TNS at SS, hold at FF)
Global route overflow          0                      0
After repair on global routes  +1.9 / 0 / +9.3 ps     -8.5 / -48.8 / +10.0 ps
(WNS / TNS at SS, hold at FF)
Cell area, global route        4,644 um2              4,666 um2
Instances, global route        31,328                 31,544
=============================  =====================  =====================

The square counts come from the same 5 um grid on both runs (x and y from
0 um); for run ``third_pass`` they were read on its clock-tree database. Cell
area counts standard cells and taps, without the partitions and banks.

The worst setup path on the global routes runs from the input
``harq_out_tready`` (east input budget 470 ps) through the port slice's load
enable to ``u_combiner/u_out/out_data[248]``. The enable reaches the 254 port
registers through a chain of seven buffers (``load_slew*`` and one
``rebuffer*``), about 300 ps from the input buffer to the register. The same
registers were the worst endpoints of run ``third_pass``. Repair on the global
routes started from -60.4 ps (run ``third_pass``: -46.9 ps) and ended at
-3.7 ps before hold repair; the 142 hold buffers then cost 4.8 ps. Only the
clock-tree stage differs between the two runs; what moved this path by 13 ps
before repair was not traced.

The global-route database was written twice from the same inputs (once
before the stage's message numbers were corrected, once after): the clock-tree
databases were equal, and both global-route databases gave the same slack
and resources; their hashes differ.

Detailed route
--------------

On 12 threads, from the global-route database of this run, with the route
stage's limit of commit 20198e5 (``-droute_end_iter 5``, which is six
passes):

=======  =====================  =====================
Pass     Run fourth_pass        This run
=======  =====================  =====================
1        11,681 (31 min)        12,073 (35 min)
2        2,494 (45 min)         2,385 (53 min)
3        1,672 (39 min)         1,699 (49 min)
4        240 (39 min)           176 (34 min)
5        64 (24 min)            41 (23 min)
6        63 (53 min)            11 (31 min)
=======  =====================  =====================

Passes 2 and 3 of this run shared the machine with a CI run on three cores.

The stage took 3 h 50 min (peak 18.8 GB). The router's report of its last
pass:

.. code-block:: text

    6  Recheck
    3  Short
    1  Metal Spacing
    1  Lef58CutSpacingTable
    on M2 to M4 and V4; ten within x 259.9 to 262.1 um, y 121.5 to 124.3 um,
    one at x 255.3 um, y 109.9 um

The violations lie in the same square as before. Read on this run's
global-route database, the 5 um square at x 257.5 to 262.5 um, y 117.5 to
122.5 um is 77.2% full (96.6% in run ``third_pass``) and holds no clock gate,
but still 22 BUFx12 of the gated trees, whose root buffers the tree builder
places at the shared sink centre; the square at x 260 to 265 um, y 120 to
125 um is 77.9% full with 14 of them.

Finish
------

``make top-final TOP_FINAL_FROM=route`` took the route stage's database, with
its 11 violations, through fill, the final report and the GDS in 6 minutes.
The keep-out check on the GDS passed (no cell and nothing on M1 to M5 over
x 171.936 to 219.996 um, y 92.61 to 140.67 um). The flow's final report, with
its own extraction, read setup +9.7 ps and TNS 0 at SS, and a hold path at
-5.85 ps from ``sym3_i[3]``; sign-off's figures below are the ones that count.
``runs/fifth_pass/llr_top_routed.png`` is ``make top-image-final`` (M3 to M9
of the GDS).

Sign-off of the routed top
--------------------------

``signoff run signoff/llr_top.toml -j 8 --record`` on the final database
and GDS, with the pending list of commit 88981ce. Items and times as the run
printed them (excerpt):

.. code-block:: text

    FAIL  antenna      0 of 1 items passed, 15 s     (pending row, nothing fails)
    FAIL  placement    4 of 5 items passed, 36 s     (pending row, nothing fails)
    PASS  size         2 of 2 items passed, 50 s
    FAIL  grid         7 of 8 items passed, 62 s     (pending row, nothing fails)
    FAIL  structure    7 of 8 items passed, 69 s     (pending row, nothing fails)
    PASS  design       14 of 14 items passed, 100 s
    FAIL  crossings    4 of 5 items passed, 102 s    (pending row, nothing fails)
    FAIL  equiv        6 of 7 items passed, 117 s    (pending row, nothing fails)
    FAIL  macros       11 of 12 items passed, 152 s  (pending row, nothing fails)
    FAIL  parasitics   3 of 4 items passed, 194 s    (pending row, nothing fails)
    OPEN  electrical   7 of 13 items passed, 194 s
    OPEN  slack        39 of 45 items passed, 202 s
    FAIL  corners      11 of 12 items passed, 203 s  (pending row, nothing fails)
    PASS  bench        14 of 14 items passed, 453 s
    FAIL  exceptions   3 of 4 items passed, 629 s    (pending row, nothing fails)
    FAIL  constrained  19 of 20 items passed, 630 s  (pending row, nothing fails)
    FAIL  clocks       10 of 11 items passed, 630 s  (pending row, nothing fails)
    FAIL  power        3 of 4 items passed, 634 s    (pending row, nothing fails)
    FAIL  sdc          20 of 21 items passed, 638 s  (pending row, nothing fails)
    PASS  coverage     3 of 3 items passed, 649 s
    FAIL  gatesim      22 of 23 items passed, 679 s  (pending row, nothing fails)
    FAIL  ir           2 of 3 items passed, 810 s    (pending row, nothing fails)
    OPEN  lvs          6 of 7 items passed, 872 s
    OPEN  routing      4 of 8 items passed, 902 s
    FAIL  rtl          6 of 7 items passed, 969 s    (pending row, nothing fails)
    PASS  mutants      2 of 2 items passed, 1927 s
    FAIL  drc          3 of 4 items passed, 2668 s   (pending row, nothing fails)
    FAIL  levels       1 of 2 items passed, 0 s      (pending row, nothing fails)
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s      (pending row, nothing fails)
    SIGNOFF FAIL llr_top (not signed off): 7 passed; failed: gatesim, equiv,
      rtl, structure, crossings, placement, macros, grid, antenna, power, ir,
      drc, corners, parasitics, clocks, sdc, constrained, exceptions, levels,
      record; open: routing, lvs, slack

Every FAIL above is a pending row under which nothing failed any more: the
run asks for the row to go, and this record removes those 20 rows. The
whole run was not repeated with the shorter list, so its verdict against that
list is not read. What is
left, by class:

* Routing and LVS: of the router's 11 markers, sign-off's own check counts
  3 shorts (VDD to the gated clock net ``clknet_2_0__leaf_...g_beat[1].gated_clk``
  of carrier 2's staging slots on M3 at x 255.3 um, y 109.9 um, and two signal
  shorts on M4 at x 259.9 to 262.0 um, y 121.5 to 123.3 um) and one V4 cut
  spacing at x 259.9 um, y 121.5 um. LVS reports the same 3 shorts.
* Timing: setup -4.8 ps at SS, 7 of 14,351 endpoints, 12.9 ps in all, from
  ``harq_out_tready`` to the combiner's port registers; hold -0.07 ps at FF on
  one endpoint, ``sym3_i[3]`` to ``g_carrier[3].u_parser/u_skid/entry1[3]``;
  removal from ``rst_n`` to the reset synchronizer's two flops -15.0, -16.0
  and -20.2 ps at SS, TT and FF in shift mode.
* Electrical: slew over the 320 ps limit on 34 pins at SS (worst 359.7 ps, a
  scan input of ``g_carrier[3].u_reset``), 13 at TT and 19 at FF (worst
  336.4 ps in the packer), in both modes.
* IR drop (passed): static drop 1.58% on VDD and 1.52% on VSS, fed over the
  15 M9 pin shapes of each rail.
* DRC (passed): the deck ran on 159 of the die's 792 windows, 45 minutes on
  8 cores; the run notes 85,625 markers in 18 rules that stock blocks break
  too, which it does not judge.
* The run wrote its 14 figures to ``runs/signoff.csv`` (power 110.89 mW,
  cell area 4,527 um2 without taps, 29,265 timed endpoints).
Flat timing
-----------

``make flat-timing`` on both levels' final netlists and extracted parasitics
(the partition's SPEF on each of its four instances), 169,796 cells:

==============================  ==============  ==============
Group                           SS setup (ps)   FF hold (ps)
==============================  ==============  ==============
inside each partition           +2.0 to +4.0    +6.2 to +8.0
inside the top                  +8.8            -2.3
across partition boundaries     +113.4 or more  +20.7 or more
all                             +2.0            -2.3
==============================  ==============  ==============

The worst hold paths inside the top are ``sym3_i[3]``, ``sym3_i[8]`` and
``sym3_i[14]`` to the parser's skid entries of carrier 3 (-2.3 to -0.7 ps),
the same path that sign-off reads at -0.07 ps with the top alone. The budget
comparisons at each partition port fail on 22 items at SS and 6 at FF: the
top's side of ``sym_*``, ``cfg_*`` and ``llr_*`` takes up to 188.1 of its
140 ps and of ``cfg_grant`` up to 213.8 of 180 ps, while the partition's
side of the same ports has 450 ps or more to spare; the top's hold margin on
``llr_*`` is -12.6 to -39.9 ps against a budget of 0, with +28.0 ps or more on
the partition's side.

The project's own checks on the routed top
------------------------------------------

==========================  ===============================================
Check                       Result
==========================  ===============================================
make check-channels         PASS, widest plain channel 10.80 um
make check-pin-tracks       PASS, 4 x 118 partition pin shapes on track
make check-vt               PASS, top 19.07% SLVT cells (11.10% of area),
                            partition 8.00%
make check-targets-top      PASS, 20 chains, 6,765 of 6,765 scan flops on
                            them
make check-scan             PASS on both routed netlists: partition 4
                            chains of 981 and 982 flops, top 20 chains of
                            981 to 1,692 flops through the partitions, all
                            327 clock gates passing every edge in shift
                            (975 s)
make check-ir-share         PASS, top 1.578% of 2.0%, together 1.901% of
                            3.0%
==========================  ===============================================

Open
----

* The 11 violations: the square still holds 22 root buffers of the gated
  trees (77% full). ``make top-clean`` ran on this route after sign-off and
  stopped after its legalization (2 windows, 330 cells moved, mean 0.54 um,
  fullest squares 75% and 80%, 1,569 nets to route again): its check after
  global routing found ``bank0_rdata[240]``, an unread bank output bit with
  no load, with neither wires nor guides, and it wrote no result. That check
  must pass over nets with no load; then the cleanup, or spreading the gated
  trees' root buffers in the clock-tree stage, and a clean GDS.
* ``harq_out_tready`` reaches its 254 port registers through a chain of seven
  buffers; a balanced tree for that enable would give the setup item its
  margin. The hold path from ``sym3_i`` and the removal of ``rst_n`` in shift
  mode want a timing ECO on the routed top, and the slew items a repair.
* The partition budgets: the top's side exceeds them at SS on most partition
  inputs and on ``llr_*`` hold, while the partition's side has the room.
