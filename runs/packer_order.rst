Packer order
============

This run placed the top again from the floorplan of run ``sixth_pass`` (the
current build's ``2_floorplan.odb``, partition views of run ``first_pass``),
with the write register of the packer held in bit order, and took it through
the clock tree, global routing and the first pass of detailed routing. It ran
on 4 threads (6 for the router) in a folder of its own, so its figures are no
result of the flow's own stages. It decided the placement and tree changes of
commit 59b2cd5.

Where the staging slots went
----------------------------

The 1,920 staging slots of the packer (4 carriers, 2 buffers, 8 beats, 30
bits) and its 240 write registers were read on the placed database of run
``sixth_pass``. The 8 slots of each output bit stood together, in a box of
1.0 x 2.3 um on average, around the multiplexer of that bit. The slots of one
beat (30 bits under one clock gate) did not: each beat covered 31 x 41 um of
the 64 x 59 um fence, and all 64 beats had their centre within x 257 to 263 um
and y 112 to 121 um. The tree builder puts each gated tree's root where its
sinks' centre is, so all 64 roots landed in one square, which is where the
router's last violations of runs ``fourth_pass`` and ``sixth_pass`` lay.

The cause is in the bank pins. Both banks face their pins west, the north
bank R0 and the south bank MX, so ``wd_in[k]`` rises with k on the north bank
and falls with k on the south bank. Anywhere between the two pins of bit k,
the register's net is equally long, so the netlist gives the 240 write
registers no order, and the placer put them in the fence's east column in no
order at all.

``flow/llr_top/packer_order.tcl`` now places the write registers in two
columns at the fence's east edge, bit 0 at the bottom and bit 239 at the top,
and holds them while the global placer runs:

.. code-block:: text

   [INFO FLW-0940] packer_order: 240 write registers held in bit order at x 280.8 and 282.258 um, 219 rows
   [INFO FLW-0941] packer_order: 240 write registers released

=================================  ======================  ======================
Figure                             Run ``sixth_pass``      This run
=================================  ======================  ======================
Box of one beat's slots, mean      30.9 x 41.1 um          35.1 x 9.0 um
Beat centres, y                    112.1 to 121.2 um       92.4 to 140.2 um
5 um squares over 70%, after tree  16                      3
Fullest 5 um square after tree     77.2%                   83.2% (x 280, y 140,
                                                           buffers of the north
                                                           bank's write wires)
After repair on the global routes  -8.5 ps, TNS -48.8 ps,  +0.2 ps, TNS 0,
(setup at SS, hold at FF)          hold +10.0 ps           hold +10.0 ps
Global route overflow              0                       0
=================================  ======================  ======================

The pictures are ``make top-image-packer`` on each clock-tree database: the
packer fence and the bank strip, the slots coloured by beat, clock gates and
tree buffers in black, the write registers in olive.

.. image:: packer_order/packer_before.png
   :alt: packer fence of run sixth_pass after the clock tree

.. image:: packer_order/packer_after.png
   :alt: packer fence of this run after the clock tree

First pass of detailed routing
------------------------------

=============================  ======================  ======================
Figure                         Run ``sixth_pass``      This run
=============================  ======================  ======================
Threads                        12                      6
Violations after pass 1        12,073                  8,746
CPU time of pass 1             5 h 11 min              4 h 10 min
Elapsed time of pass 1         35 min                  60 min
Violations on M2 / M3 / M4     5,382 / 3,516 / 1,736   4,437 / 2,475 / 900
=============================  ======================  ======================

Most of the violations of the first pass are still on M2 (end-of-line
keep-out, recheck and shorts), and the last tenth of the pass took a quarter
(this run) to a third (run ``sixth_pass``) of its time, so the packer square
was not the only slow part.
The run was stopped after its first pass, to leave the cores to the
partition's route. Global routing with 60% of M2 and 50% of M3 held back for
pin access (20% above, against 15% and 10%) moved a third of the M2 demand
and a quarter of the M3 demand up to M4 to M7 on this run's tree database,
with 1.6% more wire and no overflow; that went into commit 59b2cd5 untried in
detailed routing.

The clock tree of this run was the first with the tree lined up with the mean
over all the partition's registers (``cts_after`` gaps of +11.8 ps at SS and
-3.6 ps at FF after one step).
