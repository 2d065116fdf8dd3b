Third pass
==========

This run took the top from its floorplan through detailed routing on the
routed partition of run ``first_pass`` and the frozen RTL, with the flow of
commit c3c38ef. The partition's layout and views did not change.

East fence
----------

Run ``second_pass`` left the gap between the banks with cells on 69% of its
area, and detailed routing stalled there. The global placer builds one
placement region for each fence from the bounding box of its boxes, and
inside that region it blocks only the fence's own fixed cells and the
placement blockages. The east fence wraps around the banks, so its region
took in both banks, the placer put the combiner over them, and the legalizer
then moved those cells into the nearest fence rows, in the gap.

The flow now detaches the east fence's group from its region while the global
placer runs, and marks it a debug group, whose cells the placer places with
the unfenced cells. Those see the banks as blocks. The group rejoins its
region before the ports are buffered, and every later legalization keeps the
cells in the fence's boxes. A first version destroyed the group and built it
again after placement, which left the database with 12,786 cells that named
the group and 510 cells in its member list, and the next step ran out of
memory.

Cell area in percent of each 8 um square of the east after detailed
placement, x from 255 um (the banks stand from x 292 um, the gap between them
from y 85 to 148 um):

.. code-block:: text

   y (um)  x: 255 263 271 279 287 295 303 311
   176         14  39  41  45  13   0   0   0
   136         42  43  46  53  53  37  39  40
   120         62  54  56  41  41  49  38  40
   104         44  53  51  35  42  48  41  39
    88         37  38  46  59  50  45  39  39
    48          2  32  46  42  11   0   0   0

Repair put two buffers of a long scan hop along the die's south edge, under
no row and 45 um from the east column that their load sits in, and the
legalizer failed on them (DPL-0036). Cells that stand on no row are now
treated like cells over a macro: they take the fence of their neighbours and
move to its nearest box before legalization.

A second floorplan was placed and dropped: the banks back to back at
mid-height (north R0, south MX, 72 nm apart), which halves the read wires.
Its global route was as light (10.6% of tracks, no overflow), but setup was
-62.6 ps after placement and -90.1 ps after the tree's repair, with the drain
queue's control registers spread over the whole height of the column.

Two more placements of the same floorplan were taken to global routing and
into detailed routing, and stopped there to leave the cores to this run:

==============================  =================  =================  ==================
Variant                         density 0.42       density 0.50       density 0.42,
                                (this run)                            timing-driven off
==============================  =================  =================  ==================
Global placer                   diverged, kept     converged,         converged,
                                overflow 0.25      overflow 0.10      overflow 0.10
Placement WNS                   -1.8 ps            -3.7 ps            +0.8 ps
5 um squares over 70%, placed   6                  4                  3
Tree, WNS / hold after repair   -0.5 / +3.6 ps     -1.1 / -10.9 ps    -13.9 / +9.4 ps
Global route, tracks used       10.7%              10.3%              10.8%
Global route, WNS / hold        +1.9 / +9.3 ps     +0.2 / +7.8 ps     -2.5 / +9.7 ps
Detailed route, first pass      11,681             10,680             stopped early
==============================  =================  =================  ==================

Clock tree
----------

The tree builder and ``cts_after.tcl`` put the registers' mean arrival at
492.6 ps at SS and 264.7 ps at FF, and the partition pins at 213.8 and
127.1 ps, so that the partitions' port registers (263.9 and 141.2 ps behind
their pins) lie 14.9 ps after the mean at SS and 3.6 ps before it at FF:

.. code-block:: text

   [INFO FLW-0926] cts_after: slow registers at 492.6 ps, partition pins at 213.8 ps plus port registers at 263.9, gap +14.9 ps
   [INFO FLW-0926] cts_after: fast registers at 264.7 ps, partition pins at 127.1 ps plus port registers at 141.2, gap -3.6 ps

Hold repair found 1,145 endpoints and inserted 488 delay cells (1,144 in run
``second_pass``). Setup read -0.5 ps after their legalization, with hold at
+3.6 ps.

Global routing
--------------

Global routing converged after one extra round, with 10.7% of the tracks
used (13.7% in run ``second_pass``) and 358,317 um of wire. Repair on the
global routes inserted 102 buffers for slew, 23 for setup and 149 delay cells
for hold, and the flow's report after their legalization reads:

.. code-block:: text

   globalroute__timing__setup__ws 1.92346
   globalroute__timing__setup__tns 0
   globalroute__timing__hold__ws 9.26217

The top then has 31,328 instances with 4,643.8 um2 of standard cells.

Detailed routing
----------------

Detailed routing started from the repaired global route on 8 threads:

=======  ===========  ==========
Pass     Violations   Time
=======  ===========  ==========
1        11,681       33 min
2        2,494        54 min
3        1,672        49 min
4        240          46 min
5        64           25 min
=======  ===========  ==========

The first pass of run ``second_pass`` had left 36,597 violations after 38
minutes. Most violations of the first pass are on M2 and M3 (shorts, spacing
and end-of-line keep-out), and the last 30% of each pass's clips took half
of its time or more. The router's order of clips was not read, so where that
time went is not known. After the tree and its repair, 17 of the
top's 5 um squares hold cells on more than 70% of their area. The fullest sit
in the packer's fence next to the middle partitions' east corners, where 16
clock gates of the staging words and 12 of their BUFx12 leaf buffers stand
together, and in the gap below the north bank's read pins, where 36 delay
cells on the read data stand among the combiner's registers.

The run was in its sixth pass when this record was written, so the top has
no routed database, no GDS and no whole sign-off run from this pass.

Own checks
----------

The project's checks ran on the top's global-route database of this run and
on the routed partition of run ``first_pass``.

=================================  ==================================================
Check                              Result
=================================  ==================================================
Plain channels                     widest 10.80 um, limit 12 um (``make check-channels``)
Partition pins on track            4 x 118 pin shapes, 0 off track (``make check-pin-tracks``)
Scan targets                       6,765 of 6,765 scan flops on chains, every partition chain through its top ports (``make check-targets-top``)
Scan shift                         20 chains shifted their pattern in exactly their length, 327 clock gates open with ``scan_en``, 971 s for the top (``make check-scan``)
SLVT share                         top 19.70% of cells, limit 35% (``make check-vt``)
=================================  ==================================================

Not run in this pass: flat timing, the top's static drop and its share with
the partition's (``make check-ir-share``, added in this pass), and sign-off
beyond the partition's run of ``first_pass``, since none has a routed top to
read.

Open
----

* Detailed routing of the top, then its GDS and a whole sign-off run. The
  router converges slowly (64 violations after five passes and 3.4 hours), and
  spreading the clusters of clock gates, leaf buffers and delay cells should
  shorten it. One site of padding on each side of ICGx1, BUFx12 and the HB
  delay cells at every legalization was tried on this floorplan through the
  tree, and left the fullest squares at 91% and 91% (95% and 93% without it),
  so padding alone does not spread them.
* The global placer diverged in this run at a density of 0.42 and kept a
  snapshot with an overflow of 0.25. At 0.50 it converged, with setup after
  repair on the global routes at +0.2 ps.
* A timing ECO stage on the routed top was written and tried on a copy of the
  routed partition. Detailed routing there kept one M2 short after the
  repair, so the stage is not part of the flow yet.
