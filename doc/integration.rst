Integration
===========

``llr_top`` is delivered as one hard block. It holds the four routed
partitions ``u_carrier0`` to ``u_carrier3``, the two window buffer banks and
the top's own logic, and it has one clock, one reset and two supplies (VDD and
VSS). Its signal pins are on the west, east and south edges, and its supply
pins are M9 straps over the whole block. The pin definition table, with the
place, layer and size of every pin, is :doc:`pins`. The ports and their
protocols are specified in :doc:`interface`.

Outline
-------

Every coordinate in these notes and in :doc:`pins` is in the block's own
frame, with the lower-left corner of the die at (0, 0) and the block in R0.

==================  ==================  ====================  ==================
Object              Lower left (um)     Upper right (um)      Size (um)
==================  ==================  ====================  ==================
Die                 (0, 0)              (326.592, 233.01)     326.592 x 233.01
Core                (1.08, 1.08)        (325.512, 231.93)     324.432 x 230.85
Monitor keep-out    (171.936, 92.61)    (219.996, 140.67)     48.06 x 48.06
==================  ==================  ====================  ==================

The die is 76,099 um2 with an aspect ratio of 1.40, as the sign-off of run
``eleventh_pass`` reads it on the final layout. :doc:`floorplan` derives these
sizes from the partition outline.

The signal pins are centred on the block's own tracks, which start at its
origin: M4 (west) and M5 (south) at 0.012 + 0.048 n um, and M6 (east) at
0.016 + 0.064 n um. If your chip's tracks have the same offsets from the
chip's origin, place the block at a multiple of 0.048 um in x and of 0.192 um
(the least common multiple of the M4 and M6 pitches) in y, so that every pin stays
on a track.

Monitor keep-out
----------------

The process and thermal monitor of the power-management team needs a square
of 3% of the die, halo included. The square is 48.06 um wide, which is 3.04%
of the die (``make check-targets-top``, run ``eleventh_pass``). Its centre is at
(195.966, 116.64) um, which is 0.6 of the width from the west edge and half
the height, rounded to the site and row grids.
The square is the whole keep-out, so the monitor's own halo must fit inside
it. No size is given for the monitor alone.

=============  ==============================================================
Layer          Over the square
=============  ==============================================================
Cells          none, because the block has a hard placement blockage there
               and no rows
M1 to M5       no shapes, because the block has a routing blockage on each
               layer
M6             top signals may cross, and no supply straps
M7             top signals may cross, and the top's M7 supply straps cross at
               a pitch of 10.8 um
M8             VDD straps at y = 93.88, 115.48 and 137.08 um and VSS straps at
               y = 112.28 and 133.88 um, each 1.6 um wide
M9             VSS pins at x = 177.08 and 198.68 um and VDD pins at
               x = 180.28 and 201.88 um, each 1.6 um wide
=============  ==============================================================

The strap positions are lower or left edges. The M8 straps were read from
the final database of run ``eleventh_pass``, and the M9 pins agree with its
pin table (:doc:`pins`). The rows one row (0.27 um) beyond
the north and south edges of the square are cut as well, so no top cell abuts
those edges. ``make top-final`` checks the GDS for any shape of a cell or of
M1 to M5 over the square, and the check passed in run ``eleventh_pass``.

Power
-----

The supply pins of the block are its M9 straps, 15 for VDD and 15 for VSS,
each 1.6 um wide (pin table of run ``eleventh_pass``). They run over the whole
core height (y = 1.071 to 231.939 um in the final database of run
``eleventh_pass``) and repeat at 21.6 um, with their left edges as follows:

* VSS at x = 4.28 + 21.6 n um, n = 0 to 14
* VDD at x = 7.48 + 21.6 n um, n = 0 to 14

Below them the block has its own M8 straps at the same pitch, M7 straps that
land on the partitions' M6 supply pins, and M5 and M6 straps and M1 and M2
rails in the top's own areas. :doc:`floorplan` gives the widths and pitches.

You must connect every M9 pin shape to your grid. ``signoff/llr_top.toml``
names no power sources, so sign-off feeds each rail at its M9 pins and takes
them as ideal. The drop of your own grid up to those pins is not in the
figures below.

Static IR drop adds across the levels, so the 3% limit per rail is shared
out as 1% inside a partition and 2% in the top. The drops below are
estimates, because they rest on assumed memory power and on typical-only
memory models (see below):

=============  ======  ================================================  =================
Level          Limit   Estimate                                          Run
=============  ======  ================================================  =================
Partition      1%      0.323% on VDD (2.3 mV), 0.296% on VSS (2.1 mV)    ``eleventh_pass``
Top            2%      1.584% on VDD (11.1 mV), 1.522% on VSS (10.7 mV)  ``eleventh_pass``
Together       3%      1.907% (``make check-ir-share``)                  ``eleventh_pass``
=============  ======  ================================================  =================

``make check-ir-share`` adds the worst rail of each level. The top's worst
points on both rails lie over ``u_carrier0``, at (63.72, 188.547) um on VDD
and (63.72, 188.163) um on VSS (run ``eleventh_pass``).

The drop follows from the power that sign-off computes at the typical corner
from the activity of the top bench's workload run. It reads an estimated
111.12 mW for the whole block (run ``eleventh_pass``), in which each partition
counts with the estimated 19.16 mW of its own sign-off in the same run. For
the memories,
sign-off adds 2.5 mW to each of the eight 256x64 halves and 7 mW to each of
the two 256x256 banks (``macro_mw`` in the ``[power]`` tables of
``signoff/llr_carrier.limits.toml`` and ``signoff/llr_top.limits.toml``).
These memory figures are the specification's assumptions, not measurements,
and the fakeram models of the PDK have only a typical view. The power and the
IR drop above are therefore estimates.

Clock and reset
---------------

``clk`` and ``rst_n`` enter on the south edge on M5, in the middle of the
south pins, in the column channel between the west and middle partitions
(x = 125.28 to 135.648 um). The block has one clock domain, 889 ps in
function and 10 ns in scan shift, with the uncertainty and derates of
:doc:`clocking`. It builds its own clock tree from the pin, and it has no
generated clock and no clock output.

The port budgets below count from the mean clock arrival at the top's
registers, not from the ``clk`` pin, so you must balance your tree to those
registers. In the final layout of run ``eleventh_pass`` their mean arrival is
397.3 ps at SS, 297.5 ps at TT and 241.3 ps at FF after the pin, as sign-off
reads it. The port delays of the hand-off SDC count from the clock pin of
the register nearest that mean (``-reference_pin``).

``rst_n`` is asynchronous to ``clk`` and feeds only the two-flop synchronizer
``u_reset_sync``, which sits next to the pin. In function mode its input is
bounded by a maximum delay of 889 ps into the synchronizer, and it has no
hold check. In every scan mode ``test_mode`` bypasses the synchronizer, so
the tester must drive ``rst_n`` in step with ``clk``. The minimum reset length
and what the ports do during reset are given in :doc:`interface`.

Port constraints
----------------

The figures below are the ones you must meet at the pins. An input delay is
the part of the cycle that your logic takes before the pin, and an output
delay is the part that it takes after the pin. Both count from the mean clock
arrival at the top's registers. Your drivers must be at least as strong as
the cell that is named, and your loads must be no larger. With a minimum of
0, your logic must hold each input until the clock edge reaches the top's
registers, and your side of each output must need no hold time after that
edge. These figures are set in ``constraints/llr_top/func.sdc`` (through
``flow.sdc``) and ``constraints/llr_top/shift.sdc``, and sign-off holds the
constraints to the port entries of ``signoff/llr_top.limits.toml`` and
``signoff/llr_top.toml``.

.. list-table:: Function mode (``func``)
   :header-rows: 1
   :widths: 28 22 8 20 22

   * - Ports
     - Driver
     - Load
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - West symbol streams (``sym<c>_*``)
     - BUFx2_ASAP7_75t_R
     - 4 fF
     - 360, 0
     - 360, 0
   * - East HARQ streams (``harq_*``)
     - BUFx4_ASAP7_75t_R
     - 10 fF
     - 470, 0
     - 470, 0
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - BUFx2_ASAP7_75t_R
     -
     - 360, 0
     -
   * - ``scan_out``
     -
     - 4 fF
     -
     - 360, 0
   * - ``rst_n``
     - BUFx2_ASAP7_75t_R
     -
     - 0, with a maximum delay of 889 ps to ``u_reset_sync`` and no hold check
     -
   * - ``clk``
     - BUFx2_ASAP7_75t_R
     -
     -
     -

In function mode ``scan_en`` and ``test_mode`` are held at 0 by case
analysis. In scan shift (``shift``) every input is driven by
BUFx2_ASAP7_75t_R, every output has 4 fF of load, and every port has 4,000 ps
of maximum and 0 ps of minimum input or output delay.

Sign-off of run ``eleventh_pass`` gives these margins:

=============================================================  ==================
Figure                                                         Run eleventh_pass
=============================================================  ==================
Setup at SS, worst path (``harq_out_tready`` to                +11.7 ps
``u_combiner/u_out/out_data[21]``)
Setup at TT and FF                                             +90.9, +125.0 ps
Output setup at SS                                             +88.7 ps
Hold at FF, both modes (a path inside the top)                 +4.0 ps
Recovery from ``rst_n`` at SS                                  +342.3 ps
Removal from ``rst_n`` in shift at SS, TT and FF               +44.2, +25.0,
                                                               +11.3 ps
Worst slew at SS, against 320 ps                               296.1 ps
=============================================================  ==================

Note that the worst setup path starts at the input ``harq_out_tready``, so an
overrun of its 470 ps by more than 11.7 ps fails setup at SS. Flat timing of
the same run reads these paths at +3.5 ps, because it counts the port delays
from the mean arrival over the registers of both levels (405.5 ps at SS)
instead of the top's own (397.3 ps).

Scan
----

The block is full scan with 20 chains, and every chain starts and ends at the
south pins. Chains 0 to 3 run through the top's own scan flops. Chains
4c + 4 to 4c + 7 are chains 0 to 3 of ``u_carrier<c>``, connected to the
top's pins through port buffers.

===================  ==============================  ==================================
Chains               Flops                           Run
===================  ==============================  ==================================
0 to 3               6,765 in all, 1,691 or 1,692    ``eleventh_pass`` (``make
                     in each chain                   check-targets-top``)
4 to 19              981 or 982 in each chain        ``eleventh_pass`` (``make
                                                     check-targets-carrier``)
===================  ==============================  ==================================

The scan ports are ``scan_en``, ``test_mode``, ``scan_in[19:0]`` and
``scan_out[19:0]``. ``test_mode`` must be 1 in every scan mode and 0 in
function, and ``scan_en`` selects the scan input of every flop and holds
every clock gate open. The shift clock is ``clk`` at 100 MHz. Note that only
function and shift are timed. No constraint set covers capture with
``test_mode`` at 1 and ``scan_en`` at 0.

Every scan flop is an SDFHx1, which has only an inverted output, so the data
inverts at every flop of a chain. The stitch step of each level writes the
order of its chains and the inversion count of every flop to
``scan_chains.tsv`` in that level's flow reports
(``build/llr_top/reports/asap7/llr_top/base`` and
``build/llr_carrier/reports/asap7/llr_carrier/base``). ``make check-scan``
shifted a pattern through all 20 chains of the routed netlists, with each of
the 327 clock gates passing every edge in shift (run ``eleventh_pass``).

Views
-----

=====================  =========================================================
Command                What it writes
=====================  =========================================================
``make views``         the views of both levels into ``build/views/``: the
                       GDS, a LEF abstract, Liberty at SS, TT and FF, the
                       netlist, the SPEF, the SDC of each mode, and
                       ``notes.txt``, which names their sources
``make pin-table``     :doc:`pins`, the pin definition table, from the routed
                       database
=====================  =========================================================

The LEF abstract carries the keep-out square as an obstruction on M1 to M5.
The memories have only a typical timing view, which the flow uses at every
corner with a 10% cell derate, so the Liberty views at SS and FF are
estimates. In the final databases of run ``eleventh_pass`` no path from an
input port of either level ends at a memory pin, and no path from a memory
reaches an output port.

The GDS contains the routed partitions' own layout in their four instances.
The PDK has no layout of its fakeram macros, so the cells of the eight halves
and the two banks are empty in the GDS, and you must put in the memories'
layout at chip assembly. Sign-off's DRC of run ``eleventh_pass`` ran on 159
of the die's 792 windows and does not judge 83,271 markers in 19 rules that
stock blocks also break. The PDK has no antenna rules, so no antenna check was
made.

Open items
----------

The layout in these notes is that of run ``eleventh_pass``, in which ``make
signoff`` ran on both levels at commit 98accf7. It gave SIGNOFF PASS at each
level, and every one of the project's own checks passed, flat timing across
the hierarchy included. Every path of both levels meets setup and hold in flat
timing at SS and FF in both modes, with a worst setup of +3.5 ps in the top
and a worst hold of +2.3 ps inside ``u_carrier0`` and ``u_carrier1``, and
every partition budget item passes (:doc:`floorplan` gives their figures).
``signoff/pending`` is empty.

The figures in these notes come from run ``eleventh_pass``, the layout of
release 1.0. Release 1.1 has the same outline, pins, keep-out and power
grid, and its own sign-off figures are in run ``release_1_1``
(``runs/release_1_1.rst``); the other figures here were not read again on
its layout.
