Floorplan
=========

The data flows from west to east. The four symbol streams enter on the west
edge, the partitions demap them, and the LLR words converge on the window
buffer at the east edge, where the combiner meets the HARQ streams. M7 is
vertical, so no top signal can cross a partition from east to west on M7, and
every horizontal top route runs in a central band at mid-height, the spine.
The partitions sit in two columns above and below the spine with their pins
facing it, and the two banks stand at the east edge with their pins facing
west.

Every coordinate below is computed by ``flow/llr_top/geometry.tcl`` from the
partition's LEF view and the bank's LEF view, so you never type an outline
twice. When the partition outline changes, the top floorplan follows on its
next run, and the log of ``make top-floorplan`` prints the new die. The
outlines and coordinates here belong to a partition outline of 123.12 x
84.78 um and are those of the floorplan of run ``first_pass``, which every
later run has kept. The sign-off of run ``eleventh_pass`` reads the same
partition outline and die, and ``make check-targets-top`` of that run reads a
keep-out of 48.06 um, 3.04% of the die.

Outlines
--------

========================  =====================  ==================  ===========
Object                    Lower left (um)        Size (um)           Orientation
========================  =====================  ==================  ===========
Die                       (0, 0)                 326.592 x 233.01
Core                      (1.08, 1.08)           324.432 x 230.85
``u_carrier0``            (2.160, 146.070)       123.12 x 84.78      R0
``u_carrier1``            (2.160, 2.160)         123.12 x 84.78      MX
``u_carrier2``            (135.648, 146.070)     123.12 x 84.78      R0
``u_carrier3``            (135.648, 2.160)       123.12 x 84.78      MX
``u_bank0`` (fakeram)     (292.248, 147.888)     33.25 x 84.0        R0
``u_bank1`` (fakeram)     (292.248, 1.080)       33.25 x 84.0        MX
Monitor keep-out          (171.936, 92.610)      48.06 x 48.06
========================  =====================  ==================  ===========

The north partitions have their pins on their south edge. The south
partitions are mirrored about the x axis (MX), so their pins face north. Both
banks have their pins on the west edge, toward the combiner. The north bank is
R0 and the south bank MX, so that the read ports of both banks lie next to the
gap between them, where the combiner and the east pins meet.

Derivation of the sizes
-----------------------

The partition outline comes from the partition flow at 54% starting
utilization. The top adds these margins and channels:

* Each partition stands 2.16 um from the die edge: 2 um rounded up to the
  origin grid (five steps of 0.432 um in x, eight rows of 0.27 um in y).
* The column channel between the west and middle columns is at least 10 um.
  Rounding the middle column's origin up to the 0.432 um grid makes it
  10.368 um.
* The spine holds the keep-out with a channel of about 5.5 um above and below
  it, so its height is the keep-out side plus 11 um.
* The keep-out side is the square root of 3% of the die area, rounded up to
  0.54 um (ten sites and two rows).

The die height is twice the partition height, the two edge margins and the
spine, rounded up to a row. The die width is 1.4 times the height, rounded up
to the 0.432 um grid. Because the keep-out side depends on the die area and
the die height on the spine, the script iterates until the side stops
changing. It settles on a side of 48.06 um, which is 3.04% of a die of
326.592 x 233.01 um, and on a spine of 59.13 um.

The banks stand flush with the core's east, north and south edges, which
leaves 62.8 um between them. The east column, between the middle partitions
and the banks, takes what is left of the width: 33.48 um. The bank control,
the read prefetch and queue and the combiner take 2,572.6 um2 of cells there
in the final top of run ``eleventh_pass``, 30.8% of the east fence (``make
top-fence-report`` with ``TOP_CHECK_DB`` set to ``6_final.odb``). If the
partition grows, the die grows with it at the same aspect ratio, and so does
the east column.

Note that the global placer would not spread the east fence's cells evenly
by itself. It places a fence's cells over the bounding box of the fence's
boxes and sees neither the gaps between the boxes nor macros outside the
fence's group, so it put cells over the banks, and the legalizer moved them
into the nearest rows of the fence, in the gap between the banks: 69% of the
gap's area after the clock tree, against about 10% in the column north and
south of the spine (run ``second_pass``). The flow therefore detaches the east
fence's group from its region while the global placer runs, and the placer
places those cells with the unfenced ones around the banks. The fence is
attached again before the ports are buffered, and the legalizer keeps the
cells in its boxes. With this, 8 um squares of the gap hold cells on 37 to
53% of their area after placement, and those of the column north and south of
the spine 11 to 46% (run ``third_pass``).

Grids
-----

Partition origins lie on multiples of 0.432 um in x, which is a common multiple
of the 0.054 um site and of the 0.036 um and 0.048 um pitches of the vertical
layers M3 and M5. In y they lie on the 0.27 um row grid. The partition flow
puts every partition pin on its own M5 track (0.012 + 0.048 n um from its
origin), so each pin lands on a top M5 track in R0 and in MX alike. The banks'
y origins are chosen so that their M4 pins land on the top's M4 tracks
(0.012 + 0.048 n um): a multiple of 0.048 um for R0 and 0.024 um past one for
MX. ``place_macro`` would move a macro to the nearest such place, and the
macro script stops if it has to.

Monitor keep-out
----------------

The process and thermal monitor of the power-management team needs a square of
3% of the die, halo included. Its centre is at 0.6 of the die width from the
west edge and at mid-height, rounded to the site and row grids: (195.966,
116.640) um against (195.955, 116.505). You will find these objects over it:

=====================  =====================================================
Layer or object        Over the keep-out
=====================  =====================================================
Cells                  none: a hard placement blockage, and no rows
M1 to M5               none: a routing blockage on each layer
M6, M7                 top signals may cross; no top supply straps on M6
M8, M9                 the top's supply grid, continuous
=====================  =====================================================

The rows one row beyond its north and south edges are cut as well, because
their outer rail would lie half inside the square. For chip integration, the
top's LEF abstract (``make views``) carries the whole square from
(171.936, 92.610) to (219.996, 140.670) um, halo included, as an obstruction
on each of M1 to M5, so that no chip-level wire crosses it on those layers.

Spine and fences
----------------

The spine runs from the top of the south partitions (86.94 um) to the bottom
of the north partitions (146.07 um). It is not a channel: it is cut into
fenced regions, each with named logic, and so is the east column. Each fence
is an exclusive region (odb ``dbRegion`` with a ``dbGroup``), and its cells are
found by their hierarchical names, which synthesis keeps with
``SYNTH_HIERARCHICAL = 1`` and ``SYNTH_MINIMUM_KEEP_SIZE = 0``.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Fence
     - Boxes (um)
     - Logic
   * - spine_west
     - (1.08, 86.94) to (130.464, 146.07)
     - the four parsers with their skid buffers and symbol credit, the grant
       stages and reset stages of carriers 0 and 1
   * - spine_symbol
     - (130.464, 86.94) to (171.936, 146.07)
     - the symbol stages and reset stages of carriers 2 and 3, the LLR stages
       of carriers 0 and 1, the top's reset stage
   * - spine_packer
     - (219.996, 86.94) to (283.608, 146.07)
     - the packer with its staging words, the LLR stages of carriers 2 and 3
   * - east_column
     - (258.768, 1.08) to (292.248, 86.94); (283.608, 86.94) to
       (292.248, 146.07); (258.768, 146.07) to (292.248, 231.93);
       (292.248, 85.08) to (325.512, 147.888)
     - the bank control, the read prefetch and queue, the combiner, the grant
       path of carriers 2 and 3

The packer holds 1,429.8 um2 of cells in the final top of run
``eleventh_pass`` (``make top-fence-report``), which would fill 62% of the
38.8 um between the keep-out and the middle column over the spine's 59.13 um,
so its fence continues east in the spine band. A strip of 8.64 um along the
banks' pin edge stays with the east column, so that the read side reaches
every read pin and the gap between the banks. The reset synchronizer
``u_reset_sync`` belongs to no fence: it sits next to the ``rst_n`` pin in the
column channel, so that the asynchronous wire stays short.

Cells that no name places (ties, top-level glue, port buffers) join the fence
of most of their neighbours. Buffers that repair adds join the fence they
stand in before each legalization (``flow/llr_top/adopt.tcl``), and those that
repair leaves over a macro join the fence of their neighbours or, failing
that, the nearest one; otherwise the legalizer would push them out of the
fences, far from their nets.

These areas are plain, that is, in no fence:

========================================  ==========  ==========================
Area                                      Width (um)  Use
========================================  ==========  ==========================
Column channel, north and south of spine  10.368      clock trunk, south pins,
                                                      reset synchronizer
Keep-out channel below the keep-out       5.67        routing around the square
Keep-out channel above the keep-out       5.40        routing around the square
Partition margins inside the core         1.08        none
========================================  ==========  ==========================

Every plain area is at most 12 um wide, as the specification requires.
``make check-channels`` measures this on the placed database (see
`Floorplan checks`_).

Pins
----

==========  =======  ====================================================
Edge        Layer    Pins, in order
==========  =======  ====================================================
West        M4       the four symbol streams inside the spine band, 40
                     pins each at 0.288 um, from north to south carrier
                     0, 2, 3 and 1
East        M6       the HARQ streams from 13.456 to 219.856 um at
                     0.32 um, clear of the M6 straps: stored and combined
                     bits of each LLR side by side, handshakes and user
                     fields between LLR 23 and 24, unused bits 240 to 255
                     at the north end
South       M5       clock, reset, scan enable, test mode and the 20 chain
                     ends, inside the column channel at 0.096 um, clear of
                     the M5 straps
==========  =======  ====================================================

Each pin is 96 nm long, as wide as the layer's wires, and centred on a track.
The east pins reach the combiner over the banks on M5 to M7, because the banks
block only M1 to M4. Since run ``second_pass`` they spread over most of the
east edge, so that the combiner's registers spread along the banks' west
edges. In the pin table of run ``eleventh_pass`` (:doc:`pins`) their centres
run from 13.456 to 219.856 um. Packed at 0.192 um around mid-height, every
east wire ran through the gap between the banks, and global routing
overflowed there (run ``first_pass``).

The top routes signals on M2 to M7, clocks on M4 to M7, and M8 and M9 carry
only supplies. Global routing holds back 60% of M2, 50% of M3 and 20% of M4
to M7 (``flow/llr_top/route_before.tcl``), so that the lower layers keep room
for pin access. With the platform's 25% on every layer, 222 tracks had
overflowed in the gap between the banks (run ``second_pass``).

Power grid
----------

=============  ======================  =======================================
Layer          Width, pitch (um)       Extent
=============  ======================  =======================================
M1, M2         0.018 rails, 0.54       the top's own rows
M5             0.12, pairs at 5.4      top areas and over the banks, cut at
                                       the partitions and the keep-out
M6             0.288, pairs at 5.4     top areas and over the banks, cut at
                                       the partitions and the keep-out
M7             0.544, pairs at 10.8    the whole core; lands on the partitions'
                                       M6 supply pins
M8             1.6, pairs at 21.6      the whole core, keep-out included
M9             1.6, pairs at 21.6      the whole core; the top's supply pins
=============  ======================  =======================================

The banks' supply pins are M4 stripes across each macro, which the M5 straps
cross. An M6 blockage over the keep-out keeps the M6 straps off it while the
grid is built, and ``pdn_open.tcl`` removes it afterwards, so that signals can
still cross on M6. The V6 cuts between M6 and M7 are set 0.078 um apart and
the V8 cuts between M8 and M9 0.114 um apart, because the tool's default
arrays break the deck's V6 and V8 spacing. The platform gives M8 and M9 no
resistance, so ``flow/llr_top/layer_rc.tcl`` sets them to the resistance of a
minimum-width wire in the platform's extraction rules (8.45e-3 and 8.89e-3
kohm per um). The top's share of the static drop is 2%.

Clock
-----

The clock pin is in the middle of the south pins in the column channel. The
channel stays free of fences, so the partition branch of the tree runs north
in it to the spine and from there to the four partition clock pins. The
register tree and the partition branch start from one buffer next to the
clock pin, and each bank's leaf buffer hangs on the register tree.
:doc:`clocking` describes the tree and how the partitions are clocked ahead of
the top's registers by the clock arrival at their own registers.

Tree and repair buffers join no fence, and the flow legalizes right after the
tree builder and after each repair. ``flow/llr_top/cts_legalize.tcl`` therefore
wraps ``detailed_placement`` for the clock tree and routing stages: before each
call it moves cells that stand outside the core onto its edge, moves cells that
stand over a macro or the keep-out along the line to their loads until they
are clear of it, and gives every cell of no group the fence it then stands in.

The tree builder moves each clock gate to the centre of its sinks' box. The
packer's staging slots gather around the write register of their LLR bit, and
with the 240 write registers in no order the slots of one beat (one clock
gate) spread over the whole fence. The sinks of all 64 staging gates then
shared nearly one centre, and the gates and the root buffers of their trees
stacked in one square of the packer's fence (runs ``fourth_pass`` and
``fifth_pass``). Two steps keep them apart:

* ``flow/llr_top/packer_order.tcl`` places the write registers in two columns
  at the fence's east edge, bit 0 at the bottom and bit 239 at the top, and
  holds them while the global placer runs. The slots of one beat then share
  one band of the fence (run ``packer_order``: 35.1 x 9.0 um on average,
  against 30.9 x 41.1 um).
* ``flow/llr_top/cts_before.tcl`` holds each gate whose sinks' centre has
  seven or more other gates' centres within a 15 um square where placement
  put it, next to its enable logic, while the tree is built.

After the tree, ``flow/llr_top/cts_spread.tcl`` gives every cell in and
around a 5 um square that cells cover to more than 80% two more sites of
padding on each side and legalizes again (run ``fifth_pass``).

Routing and finish
------------------

Global routing must end without overflow, or the flow stops before detailed
routing. ``flow/llr_top/route_before.tcl`` first checks that the keep-out still
carries its routing blockages on M1 to M5. Signals may cross the keep-out on
M6 and M7, and the M8 and M9 grid passes over it.

Detailed routing runs on 12 threads and stops after its pass numbered 5,
the sixth. Below 100 violations the router works on boxes along the guides
of the violating nets in passes that use one thread, and on the top such a
pass took 53 minutes for one violation (run ``fourth_pass``). Any violations
left are unrouted and routed again by ``make top-eco`` with its own changes.
With the packer's write register in bit order and 60% and 50% of M2 and M3
held back in global routing, the route of run ``ninth_pass`` left 6,577
violations after its first pass and 5 after its sixth, in 1 h 26 min. The
route of run ``eleventh_pass`` gave the same six counts (6,577, 779, 398, 7, 7,
5) in 1 h 16 min, and the ECO's routing loop cleared them with the ECO's own
changes in one attempt of 22.2 minutes.

``make top-eco`` (``mk/eco.mk``) repairs timing and slew on the route stage's
database with ``flow/llr_top/eco.tcl``, timed on a fresh extraction of it at
SS and FF. Hold there includes the scan shift mode's removal check from
``rst_n`` into the reset synchronizer, which the flow's function-mode SDC
drops. The stage runs these steps:

* It swaps the cells of paths within 10 ps of failing setup to SLVT in place,
  which keeps every route.
* It puts a BUFx6f in front of the pins whose extracted slew comes within
  20 ps of the 320 ps limit, next to the driver when the driver's own pin is
  among them and at the centre of those pins otherwise.
* It resizes for setup without new buffers.
* It measures the top's side of every function-mode partition input against
  its budget, counting from the partition clock pin's arrival, brought to
  midway by the derates, plus the partition's mean register arrival midway
  under the transition at that pin (:doc:`clocking`). A pin within
  ``TOP_ECO_BUDGET_MARGIN`` (5 ps) of its maximum gets each cell of its worst
  path one drive strength up, and a pin within 5 ps of its minimum gets the
  smallest delay cell that brings it to 5 ps, 1 um outside the partition's
  edge at the pin.
* It gives each endpoint under 4 ps of hold slack an HB delay cell of its own
  in front of its pin, the smallest that brings it to 4 ps, while the
  endpoint keeps at least 40 ps of setup slack. The resizer's own hold repair
  had put a delay cell on the load enable of the combiner's output registers,
  shared by setup-critical paths, and left setup at -61.1 ps once routed (run
  ``sixth_pass``).
* It legalizes only new and resized cells, and unroutes the nets whose pins
  changed or moved and the small nets over new or moved cells.

The routing loop is in ``flow/llr_top/eco_route.tcl``. The router keeps the
wires of every net that was not unrouted. When it stops with DRT-1231 on a
pin without an access point, or leaves violations (the route stage's own
included), the nets named there and the small nets within 0.5 um of a
violation are unrouted as well, and the router runs again, up to three
attempts in all. While it runs, the routed nets give up their non-default
rules, which would otherwise hold violations against the new wires, and they
get them back afterwards. The stage reports the worst west and east port
paths at each corner before, after repair and after routing, and writes a
result only when routing is clean. In run ``eleventh_pass`` the stage swapped
no cell to SLVT, put 2 slew buffers in, sized 2 cells up on ``cfg_grant`` of
``u_carrier2``, and put 32 delay cells in front of partition inputs and 36 in
front of endpoints (70 cells inserted, 2 resized). It left setup at +12.0 ps at
SS and hold at +4.0 ps at FF in its own view, and the top's side of the
partition inputs 60.5 ps below their maximum and 3.7 ps above their minimum.

``make top-final`` takes the ECO's result, and with ``TOP_FINAL_FROM=route``
the route's own database, violations included.

The finish stage streams the GDS with the routed partition's own GDS
(``6_final.gds`` of ``llr_carrier``) merged into its four instances. The kit
has no layout of fakeram7_256x256, so its cell stays empty, as the platform's
``GDS_ALLOW_EMPTY`` allows. Filler cells fill every row after detailed routing.
``make top-final`` then runs ``flow/llr_top/final_keepout.py`` on the GDS: it
fails on any shape below M6, a cell's included, that overlaps the keep-out.
``make check-keepout-case`` adds one M2 shape there in memory and passes only
when the check fails.

Partition views
---------------

The top places the partitions from an abstract of the routed partition, which
``make top-abstract`` writes with the flow's ``generate_abstract``, one corner
a session, into ``build/llr_top/carrier``. The partition's SDC is first
rewritten in function mode: a timing model keeps no case analysis, and with
``test_mode`` free, ``rst_n`` would carry the partition's scan-mode bypass
into every register as a setup arc that no top register meets at 889 ps (an
early build of the views read 777 ps; no run record keeps it). The driving
cells are then taken
out, because ``write_timing_model`` would count the clock port's driver into
every arc. Scan shift at 10 ns is timed in the partition's own sign-off.

The flow times the top at the slow corner against a budget view,
``llr_carrier_slow_budget.lib``, which ``flow/llr_top/budget_view.tcl`` writes
from the slow view and the port budgets below. In it, the setup of every
partition input is the part of the cycle that its budget leaves, and the
clock-to-output of every output is the cycle less its budget, so the placer
and the repair keep the top's side of each port within the budget. Hold at the
fast corner and sign-off use the real views. The budget view holds until
placement. From the clock tree on, the slow corner links the real view too,
because the budget view assumes a partition pin clocked at the mean arrival,
while the built tree clocks it a whole insertion delay earlier.

Partition port budgets
----------------------

Every partition port is registered on both sides of the boundary. A budget
splits the path between the two registers at the partition pin, with times
counted from the mean clock arrival at the registers of each level. The
budgets hold for all four partition positions, so each figure below is the
worst of the four instances.

* The maximum B of an input is the latest time after the mean arrival at which
  the top may deliver the pin. The partition's side must be captured within
  T - U - B, where T is the 889 ps period and U the 27 ps setup uncertainty.
* The maximum B of an output is the top's side, from the pin to the top
  register's setup. The partition must deliver the pin by T - U - B.
* The minimum m of an input is the earliest time after the mean arrival at
  which the top may change the pin, and the partition's capture registers must
  not need the old value past it.
* The minimum m of an output moves the hold split to 8 ps - m. The partition
  must hold the pin until then, and the top's capture registers must not need
  it later.

The first budgets were estimated from wire lengths on the floorplan. They are
now derived from flat timing of the routed levels (run ``sixth_pass``: the
routed partition of run ``first_pass`` and the top after the ECO of commit
e782e48, ``make flat-timing``), which measures both sides of every boundary
path at the crossing pin. The top's side took up to 218 ps against budgets of
140 to 180 ps, while the partition's side used at most 255 ps of its 682 to
722 ps. Each maximum is therefore the top's measured share at SS plus at least
60 ps of room for the ECO and a new placement, rounded up to 10 ps. The
partition keeps the rest, which still leaves it more than 350 ps.

The tables below measure the present layout, in flat timing of run
``eleventh_pass`` (both levels of ``make signoff`` at commit 98accf7). Every
path of both levels meets setup and hold there, and every budget item passes
at SS and FF in both modes. The run before it (``tenth_pass``) failed six
items at FF: the top side of ``sym_*`` of ``u_carrier0`` and ``u_carrier1``,
and the partition side of ``llr_*`` of all four instances against the
minimum of -50 ps that these outputs had then. Run ``ninth_pass`` also failed
``cfg_grant`` of ``u_carrier2`` at SS, at 297.0 ps of its 280 ps.

Setup at SS in ps, worst of the four instances, from flat timing of run
``eleventh_pass``:

==================  ==========  ===============  ==========  =============
Ports               Top side    Partition side   Budget B    Partition
                    measured    measured                     limit T-U-B
==================  ==========  ===============  ==========  =============
``sym_*`` in        138.5       215.1            230         632
``cfg_valid`` in    142.8       207.0            230         632
``cfg_codes`` in    136.1       218.1            230         632
``cfg_retx`` in     129.3       198.7            230         632
``cfg_scale`` in    113.7       217.6            230         632
``cfg_clip`` in     118.3       214.5            230         632
``cfg_grant`` in    222.5       205.8            280         582
``rst_n`` in        135.3       174.2            250         612
``scan_in`` in      554.7       215.5            570         292
``sym_ready`` out   110.7       229.6            160         702
``llr_*`` out       154.4       262.6            250         612
``scan_out`` out    487.7       197.1            540         322
==================  ==========  ===============  ==========  =============

Of the function ports, ``cfg_grant`` has the least room, 57.5 ps on
``u_carrier3``. The grants of ``u_carrier2`` and ``u_carrier3`` come straight
from ``u_bank_ctrl/grant[2]`` and ``grant[3]`` in the east column, while
carriers 0 and 1 take theirs from a stage register in the spine. In run
``ninth_pass`` the top side of ``u_carrier2`` took 297.0 ps: an SDFHx1
drove 20.1 fF with a 262 ps slew (158.9 ps), and an INVx1 drove the wire to the partition (88.1 ps). From the
clock tree on, the flow and the ECO link the partition's real view, in which
the same path has 419.3 ps of slack, so nothing held the top to the budget
(see `Partition views`_). The ECO's budget step (see `Routing and finish`_)
now sizes those two cells up, to SDFHx2 and INVx2.

The scan ports run straight to the top's south pins through a port buffer, so
their budgets carry the top's own 360 ps for those ports and its wire. Flat
timing of the partition of run ``seventh_pass`` with the top of run
``sixth_pass`` read 540.8 ps on ``scan_in`` of ``u_carrier3``, so the input
budget is 570 ps. In run ``eleventh_pass`` the top side of ``scan_in`` is
554.7 ps (``u_carrier2``). ``scan_en`` and ``test_mode`` are constant in
function mode and are timed in scan shift (below).

A hold margin is the time by which that side clears the split that the
minimum m sets, so a negative margin fails. On an input, a negative top margin
means that the top changes the pin earlier than m after the mean arrival. On
an output, a negative partition margin means that the partition does not hold
the pin until 8 ps - m.

Hold margins in ps against the minimum m, worst of the four instances, from
flat timing of run ``eleventh_pass``:

==================  ========  ============  ========  ============  ========
Ports               Top SS    Partition SS  Top FF    Partition FF  Minimum
                                                                    m
==================  ========  ============  ========  ============  ========
``sym_*`` in        19.7      76.5          4.1       21.2          0
``cfg_valid`` in    24.3      97.3          7.8       31.4          0
``cfg_codes`` in    27.9      98.5          11.3      32.1          0
``cfg_retx`` in     33.0      83.3          15.4      25.2          0
``cfg_scale`` in    25.7      82.5          4.8       25.0          0
``cfg_clip`` in     22.3      82.7          2.8       24.2          0
``cfg_grant`` in    27.5      65.9          7.7       17.7          0
``rst_n`` in        17.8      74.4          3.1       20.4          0
``scan_in`` in      37.3      57.5          16.4      21.4          0
``sym_ready`` out   43.2      96.3          40.6      24.4          -40
``llr_*`` out       9.0       57.5          18.2      6.2           -40
``scan_out`` out    107.8     68.4          68.4      28.1          0
==================  ========  ============  ========  ============  ========

The least margins are the top's at FF on ``cfg_clip`` (2.8 ps), ``rst_n``
(3.1 ps) and ``sym_*`` (4.1 ps), all on ``u_carrier0``, and the top's at SS
on ``llr_*`` (9.0 ps, ``u_carrier3``). The top's side of the inputs of
``u_carrier0`` and ``u_carrier1`` fell short at FF in run ``tenth_pass``
(``sym_*`` at -4.2 ps), because the ECO counted the partitions' registers
under an ideal clock edge at their pins, as :doc:`clocking` explains. It now
counts them under the routed edge, and in run ``eleventh_pass`` it put a
delay cell (HB1xp67) in front of 32 partition inputs of those two instances,
1 um outside the partition's edge at the pin. ``rst_n`` is left to its own
maximum delay by the ECO, and its 3.1 ps are the routed top's.

The minimum of 0 on the inputs was set when both sides of every input cleared
the split at 0 by 18 ps or more at FF (run ``sixth_pass``). On ``llr_*`` and
``sym_ready`` the top's capture registers need the pin held past the mean
arrival. With every minimum at 0, flat timing of run ``sixth_pass`` read the
top's margin on ``llr_*`` at -45.0 ps at SS, so these outputs got a minimum of
-50 ps. Flat timing of run ``tenth_pass`` then read the top's side of
``llr_*`` 19.0 ps or more above that minimum at SS and 28.2 ps at FF, and the
partition's side 3.5 to 3.8 ps below it at FF. The minimum of both outputs is
now -40 ps, which moves 10 ps to the partition: it must hold these outputs
until 48 ps after its mean arrival.

The partition's own sign-off of run ``tenth_pass`` passed the same outputs at
FF with +22.4 ps (``llr_data[26]``) against -50 ps. Scratch sessions on that
run's routed partition at FF, which are not flow stages, found the 26 ps in
two places:

* Sign-off counts an output's hold from the arrival at its reference
  register, the one that ``at_mean_arrival`` picks (``u_queue.head_data[0]``).
  In a hold check that is the register's early arrival, 144.1 ps, which lies
  10.7 ps before the mean of 154.8 ps over all registers midway between early
  and late, where flat timing splits.
* In flat timing the top's early-derated clock path and its slower edge come
  in front of the partition's tree: the earliest ``llr_*`` output changes
  61.2 ps after the partition's mean when the partition is timed alone, and
  54.2 ps after it in flat timing.

The partition's flow therefore repairs hold on these outputs 30 ps beyond the
minimum, at -70 ps as before (``constraints/llr_carrier/flow.sdc``), on outputs
that keep more than 350 ps of setup room. With the minimum at -40 ps and the
flow's target unchanged, the partition's flow builds the same netlist and
layout as before: a second build at commit 61a91ea wrote the same databases
stage by stage (run ``eleventh_pass``).

In scan shift at 10 ns every partition port gets 4 ns, as the top's own ports
do, except where a port runs straight to the top's pins (``rst_n``,
``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``). Those carry the top's
4 ns and its wire, which took up to 744 ps (``scan_en``) in flat timing of run
``sixth_pass``, so they get 5 ns. ``llr_*`` and ``sym_ready`` keep their
minimum of -40 ps in scan shift. In flat timing of run ``eleventh_pass`` the
top side of ``scan_en`` takes up to 4,698.5 ps of its 5 ns (``u_carrier0``),
and setup across the boundaries in scan shift has 4.1 ns or more to spare.
Hold in scan shift gives the same margins on the function ports as above, and
every item passes.

The budgets are in ``constraints/llr_carrier/budgets.tcl`` as ``{min max}``
pairs. Sign-off times the partition with them and checks them against the
port entries of ``signoff/llr_carrier.toml``, which hold the same figures in
both modes and which the SDC must not undercut. ``make
top-report`` measures the top's side of every port group on the placed top
and prints it beside its budget, and ``make flat-timing`` compares both sides
with the budgets on the routed levels.

Floorplan checks
----------------

Two scripts hold the placed top to the floorplan rules. Each reads the
database that you name in ``TOP_CHECK_DB`` (the placed top by default) and
prints one line per item and a last line with PASS or FAIL.

=========================  =========================================================
Target                     What it checks
=========================  =========================================================
``make check-channels``    Every gap between two facing outlines (partitions, banks,
                           keep-out), and the whole core: no square wider than 12 um
                           fits in an area that neither an outline nor a fence box
                           with placed cells of its own group covers.
``make check-pin-tracks``  Every signal pin of every partition copy has its centre
                           line on the top's track grid of its layer, in all four
                           positions.
=========================  =========================================================

Both checks passed on the routed top of run ``eleventh_pass``: the widest
plain area was 10.80 um, and none of the 4 x 118 partition pin shapes was off
track. ``make check-channels`` measures on a grid of 0.27 um and rounds a
square up to it, so it reads the 10.368 um column channel as 10.80 um.

``make check-channels-case`` and ``make check-pin-tracks-case`` run each check on
its bad case in ``tests/cases`` and pass only when the check fails there. The
channel case leaves 16 um between two partitions with a fence over part of the
gap. The pin case puts one mirrored partition at x = 2.000 um, which sets every
M5 pin 16 nm off the nearest top track.
