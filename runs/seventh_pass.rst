Seventh pass
============

This run rebuilt the partition from synthesis with the port budgets of commit
e4d4ba9 and signed it off, then rebuilt the top from its partition views
through detailed routing with the flow of commit 7921062 (the packer's write
register in bit order, the tree lined up with the partitions' mean arrival,
60% and 50% of M2 and M3 held back in global routing, repair on the global
routes in steps). The top's synthesis was reused: its inputs had not changed.
Stage databases and logs lie in the build cache; the top ran from a second
checkout of the same commits, sharing that cache.

Partition
---------

``make carrier-final`` (8 threads, sharing the machine with the packer probe
of run ``packer_order``) and ``signoff run signoff/llr_carrier.toml -j 4``:

======================================  ==================  ==================
Figure                                  Run ``first_pass``  This run
======================================  ==================  ==================
Budgets                                 140 to 180 ps,      230 to 280 ps,
                                        minimum 0           -50 ps on llr_*
                                                            and sym_ready
After the tree's repair (WNS / TNS)     -1.15 / -3.46 ps    -1.15 / -3.46 ps
After repair on the global routes       -12.5 / -44.5 ps    -13.7 / -56.5 ps
Router passes                           10,181 ... 0 (6)    10,128, 1,072,
                                                            759, 29, 0
Detailed route time                     57 min              1 h 27 min
Sign-off setup at SS                    +1.0 ps             +0.4 ps
Sign-off hold at FF                     +8.0 ps             +8.2 ps
Clock latency, skew, port skew          264, 59, 35 ps      264, 59, 34 ps
IR drop                                 0.32%               0.32%
Cell area                               4,864.8 um2         4,866.7 um2
Power                                   19.09 mW            19.10 mW
Verdict                                 SIGNOFF PASS        SIGNOFF PASS,
                                                            29 passed
======================================  ==================  ==================

The new output minimum of -50 ps made the flow repair hold on ``llr_*`` and
``sym_ready``: in the partition's FF view their clock-to-output grew by about
22 ps (``sym_ready`` 203.2 to 225.6 ps at the smallest load).

Flat timing of this partition with the top of run ``sixth_pass``
(``make flat-timing`` with that top's netlist and SPEF) then failed 7 items,
which commit d8fd387 answers with new partition constraints, so the partition
is built again in the next pass:

* function mode, SS: ``scan_in`` of ``u_carrier3`` took 540.8 of its 540 ps on
  the top's side; the scan inputs now get 570 ps;
* function mode, FF: hold on ``llr_*`` was 9.0 to 10.9 ps short on the
  partition's side of the -50 ps minimum, which the partition's own sign-off
  met with 8.2 ps. Flat timing splits hold at the mean of each register's
  early and late clock arrival and gives no credit for the partition's common
  clock path; the partition's flow SDC now repairs these outputs 20 ps beyond
  the minimum;
* function mode, FF: hold -1.1 ps inside the top, on the top of run
  ``sixth_pass`` (it was -2.1 ps with the partition of run ``first_pass``);
* scan shift, both corners: the ports that run straight to the top's pins and
  the 0 ps minimum on ``llr_*``, which ``shift_port_budget`` now covers.

Top placement and tree
----------------------

The abstract step measured the partition's port registers at 263.9 ps (SS)
and 141.2 ps (FF) after its clock pin and the mean over all 3,927 registers at
247.2 and 128.1 ps. The tree lined the top's registers up with the latter:

.. code-block:: text

   [INFO FLW-0926] cts_after: slow registers at 475.9 ps, partition pins at 213.8 ps plus their registers at 247.2, gap +14.8 ps
   [INFO FLW-0926] cts_after: fast registers at 253.6 ps, partition pins at 127.1 ps plus their registers at 128.1, gap -1.7 ps

After the tree's repair (1,020 hold buffers) setup was +0.2 ps at SS, TNS 0,
and hold +7.1 ps. ``runs/seventh_pass/packer_tree.png`` is ``make
top-image-packer`` on this run's tree database; the beats lie in bands as in
run ``packer_order``.

Global route
------------

The first global-route stage stopped with DPL-0036 after repair: the flow's
repair_timing ran setup and hold in one call, and its hold phase legalized
its own buffers after 12 of them, on 27 cells that the setup phase had made
and no fence had taken. With setup and hold repaired in turn (commit
273da3f) the setup repair's 47 cells legalized, but the hold phase stopped
again on two of its buffers next to partition pins, where every row in reach
belongs to a fence. With the fences lifted for the hold repair (commit
7921062) the stage ended:

=============================  ====================  ====================
Figure                         Run ``sixth_pass``    This run
=============================  ====================  ====================
Layer adjustment M2 / M3 / up  15% / 15% / 10%       60% / 50% / 20%
Usage M2 / M3 / M4             14.9 / 15.8 / 11.3%   24.9 / 18.9 / 16.7%
Overflow                       0                     0
Setup at SS after repair       -8.5 ps, TNS -48.8    +0.7 ps, TNS 0
Hold at FF after repair        +10.0 ps              -0.2 ps
Hold buffers in the stage      142                   195
Instances                      31,544                31,543
Cell area                      4,666.2 um2           4,670.2 um2
=============================  ====================  ====================

Usage is against each layer's derated capacity, so the higher adjustment on
M2 and M3 shows as higher usage there while the demand fell (M2 124,877 to
89,632, M3 164,064 to 119,110 tracks).

Detailed route
--------------

``make top-route`` on 12 threads, from 10:01, while the partition was built
again on 8 threads at low priority and CI ran once, so the machine ran 20 to
30 threads on its 15 cores for most of the route:

=======  ======================  ======================
Pass     Run ``sixth_pass``      This run
=======  ======================  ======================
1        12,073 (35 min)         7,318 (19 min)
2        2,385 (53 min)          741 (30 min)
3        1,699 (49 min)          314 (20 min)
4        176 (34 min)            1 (11 min)
5        41 (23 min)             0 (1 min)
6        11 (31 min)             not needed
Stage    3 h 50 min, 11 left     1 h 25 min, 0 left
=======  ======================  ======================

The router's last violation before the fifth pass was one metal spacing on
M4. No DRT-1231 was reported. After the first pass the route had 291.8 mm
of wire (run ``sixth_pass``: 306.8 mm); at the end 291.0 mm, of which M2
50.6 mm, M3 70.7 mm, M4 67.9 mm and M5 54.5 mm.

ECO
---

``make top-eco`` (the stage of commit e782e48, 12 threads) read this route.
Its view before any change, on its own extraction with the partitions' views:

=====================================  ==================  ==================
Figure                                 Run ``sixth_pass``  This run
=====================================  ==================  ==================
Setup at SS, worst and TNS             -4.8 ps, -12.9 ps   +12.1 ps, 0
Hold at FF, worst                      -20.0 ps (removal)  -25.7 ps (removal
                                                           into the reset
                                                           synchronizer),
                                                           -9.2 ps on data
Pins over the 320 ps slew limit        43                  2 (322.0 ps)
=====================================  ==================  ==================

It swapped no cell to SLVT (no path within 10 ps of failing), put 4 buffers
on the nets within 20 ps of the slew limit, and gave 24 endpoints a delay
cell of their own: the two reset synchronizer flops, the parser's skid
entries behind ``sym2_*`` and ``sym3_*``, and scan inputs in the drain and the
combiner. In all it inserted 29 cells and routed 86 nets again. The router's
first attempt passed pin access without DRT-1231, which had stopped the first
attempt of every ECO run on the route of run ``sixth_pass``, and its first pass
left 140 violations (run ``sixth_pass``, second attempt: 460). In its second
pass the kernel killed the stage (exit 137) when the machine ran out of its
47 GB with four flows running at once, so the ECO left no result.

What was not run
----------------

The top's ECO did not end (above), and its finish, sign-off and flat timing
were not run on this route. The partition is being built again with the constraints
of commit d8fd387, which changes its timing views, so the top must be built
again from its floorplan on that partition before a sign-off of both levels
at one commit.
