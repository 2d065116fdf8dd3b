Clocking, reset and test
========================

Clock
-----

The design has one clock, ``clk``, which enters on the south edge of the top.
In function it runs at 1.125 GHz (889 ps), and in scan shift at 100 MHz. The
top tree runs north in the channel between the west and middle partition
columns to the spine, and from there to the four partition clock pins, the
top's own registers and the two banks. Each partition has its own tree from
its clock pin, so the top tree is balanced against the clock arrival at the
partition's registers, which is measured on the routed partition. A path
between a top register and a partition register is timed flat at sign-off,
and the registers at both ends of every boundary path must lie within 30 ps
of the mean clock arrival.

SRAM clock pins join the register tree of their level. They get no separate
macro tree, because a macro tree clocks the SRAMs well before the registers
that read them and costs hold buffers on every SRAM input.

============================  ===================  ===========================
Constraint                    Function (``func``)  Scan shift (``shift``)
============================  ===================  ===========================
Period                        889 ps               10 ns
Setup uncertainty             27 ps                27 ps
Hold uncertainty              8 ps                 8 ps
On-chip variation             5% early and late    5% early and late
Typical-only SRAM views       10% on delays and    10% on delays and
                              setup checks         setup checks
``scan_en``                   held at 0            free, timed from its port
``test_mode``                 held at 0            held at 1
Setup corner                  SS, 0.63 V, 100 C    SS
Hold corners                  SS and FF            SS and FF
============================  ===================  ===========================

Top clock tree
--------------

The top's tree has three parts, and all of them start next to the ``clk``
pin:

* The register tree is built by the flow's tree builder from BUFx12 cells,
  with clock wires estimated on M5. It covers the top's own registers and its
  clock gates, and the builder balances the gated branches against the free
  ones.
* Each bank gets a leaf buffer of its own next to its clock pin. It hangs on
  the net that feeds the buffer driving the nearest leaf buffer of the
  register tree, so that the bank is clocked near the mean arrival.
* The four partition pins get a branch of their own, an H of four buffers: a
  trunk buffer in the column channel, a splitter at mid-spine, and one buffer
  for each pair of pins. The east buffer stands west of the keep-out, and the
  west buffer stands as far from its pins, so that both pairs see the same
  wire.

The builder would put the banks and the partitions on a macro tree of their
own, so ``flow/llr_top/cts_before.tcl`` takes their clock pins off the clock
net, and ``cts_after.tcl`` builds the bank leaves and the partition branch once
the register tree stands.

A partition clocks its registers some time after its pin, so its pin must be
clocked that much before the top's registers. That time is measured on the
routed partition with its extracted parasitics, one corner a session, by
``flow/llr_top/port_arrival.tcl``. It writes two means beside the views: the
arrival at the registers on the partition's function ports, and the arrival
over all of the partition's registers and memories. The top's tree is lined up
with the second, because flat timing counts the port budgets from the mean
arrival over both levels. For the partition of run ``eleventh_pass``, which
run ``eighth_pass`` built, that mean is 253.5 ps at SS and 131.2 ps at FF over
all 3,927 registers, and 264.0 ps and 140.9 ps over its 57 port registers. The
view's own ``max_clock_tree_path`` is the latest of all the partition's
registers (281.8 ps at SS in the views of run ``eleventh_pass``, an estimate
because of the typical-only memory models) and would clock the top's registers
late.

``cts_after.tcl`` compares the mean arrival at the top's registers with the
arrival at the partition pins plus the partitions' mean register arrival, at
SS and at FF. It adds buffers at the head of the branch or between the port
buffer and the register tree until the mean of the two corners' gaps is
within 9 ps. The partition's tree scales less between SS and FF than the
top's, so one corner is left a little early and the other a little late. The
tree of run ``eleventh_pass`` was left at +6.2 ps at SS and -6.6 ps at FF.

Flat timing of run ``eleventh_pass`` clocks the partitions' registers later
than this. On average the top's registers run at 397.3 ps at SS and 241.3 ps
at FF, and the partitions' at 403.9 to 414.3 ps at SS and 248.0 to 258.3 ps at
FF.
One cause is the clock edge at the partition pin, which ``port_arrival.tcl``
first measured under an ideal edge. In flat timing of run ``tenth_pass`` the
top brings the clock to the first buffers inside ``u_carrier0`` and
``u_carrier1`` with 61 to 65 ps of transition at FF (67 to 76 ps at SS), and
inside ``u_carrier2`` and ``u_carrier3`` with 39 to 45 ps (49 to 55 ps).
``port_arrival.tcl`` therefore also writes the partition's means under edges of
0 to 120 ps in steps of 20 ps, early or late and midway between the two. Under
a 60 ps edge the mean over all registers moves from 131.2 to 140.5 ps (early)
at FF and from 253.5 to 270.0 ps (late) at SS, in the arrival files of run
``eleventh_pass``. At FF the midway lies 7.7% after the early arrival there
(141.3 ps for 131.2 ps), more than the 5.3% that the derates alone give.

The tree still lines the top up with the partitions under an ideal edge,
because at the tree stage the placement estimate gives the partition pins 88
to 96 ps of transition, where the routed top of run ``eleventh_pass`` gives 49
to 69 ps at SS. The ECO (:doc:`floorplan`, section Routing and finish) counts
each partition's registers midway under the transition of its routed pin.
The budget step of ``eco.tcl``, run on its own in a scratch session on the
layout of run ``tenth_pass``, puts ``u_carrier0``'s registers at 257.6 ps at
FF, midway, where flat timing reads 257.5 ps, and reads the top's side of
``sym_i[6]`` 3.2 ps under its minimum, where flat timing reads 4.2 ps under
it. Counted from an ideal edge with the derates alone, the ECO of that run had
put the registers at 244.6 ps and read the same pin 9.8 ps above its minimum.
At SS it puts them at 417.2 ps, 4.4 ps later than flat timing's 412.8 ps, so
it reads the top's setup share of the partition inputs that much smaller. In
run ``eleventh_pass`` the ECO puts ``u_carrier0``'s registers at 257.6 ps at FF
and 417.2 ps at SS, where flat timing reads 258.3 ps and 414.2 ps.

The flow's SDC leaves ``scan_en`` and ``test_mode`` free so that shift paths
get hold repair. The top's chains keep the registers of each clock net
together, because a hop between a gated and a free register shares little of
its clock path and needs hold repair, and that repair may use the delay cells
HB1xp67 to HB4xp67, which the shared cell list otherwise bars. From the tree
on, the flow holds ``test_mode`` at 0 and gives paths from ``scan_en`` eleven
functional periods of setup, with their hold check at the launch edge, as the
partition's flow SDC does. At 889 ps the scan enable tree to 6,800 registers
missed setup by 1.4 ns, and the repair ran out of buffers. Both signals act
only in scan modes at 10 ns. The shift mode of sign-off and of flat timing
holds ``test_mode`` at 1 and leaves ``scan_en`` free, so the scan enable tree
is timed from its port to every scan flop and clock gate, setup and hold.

Partition clock tree
--------------------

The partition's register tree is built by the flow's tree builder from BUFx12
cells, with clock wires estimated on M5. ``flow/llr_carrier/cts_before.tcl``
takes the two window memories' clock pins off the clock net, and
``cts_after.tcl`` hangs each of them on the leaf net of the ungated register
tree whose buffer lies nearest to its pin.

The tree builder balances a gated branch against the register tree only
coarsely. In the partition built on the constraints of commit d8fd387 (run
``eighth_pass``) it clocked the solver's product registers at 242 ps at SS, 58
ps before ``u_read.solver_half`` (300 ps), which launches their 28-level path,
and that path missed setup by 33.5 ps. ``cts_after.tcl`` therefore puts tree
buffers (BUFx12) in a chain in front of the clock pin of the gates listed in
``CARRIER_CLOCK_DELAYS`` (``flow/llr_carrier/config.mk``), before timing
repair. Each count was chosen from that partition's routed timing, per gate:

.. list-table::
   :header-rows: 1

   * - Clock gate
     - Buffers
     - Setup into its registers (ps, SS)
     - Setup out to other registers (ps, SS)
     - Hold into its registers (ps, FF)
   * - ``u_solver.u_gate_product.u_icg``
     - 2
     - -33.5
     - 86.4
     - 6.0
   * - ``u_moments.g_s2[1].u_gate.u_icg``
     - 2
     - -7.3
     - 97.3
     - 15.0
   * - ``u_moments.g_s4[0].u_gate.u_icg``
     - 1
     - -3.6
     - 39.0
     - 11.8
   * - ``u_moments.g_s4[1].u_gate.u_icg``
     - 1
     - -1.6
     - 45.6
     - 10.5
   * - ``u_solver.u_multiplier.u_gate_operand.u_icg``
     - 1
     - 1.3
     - 67.1
     - 11.6

One BUFx12 adds about 23 ps at SS, and each branch keeps its paths out to
other registers positive with it. Hold into the delayed registers is on their
scan inputs, which the flow's hold repair fixes in scan shift.

The register ``u_read.solver_half`` selects the window half of every solver
input, so it launches the solver's longest paths (in run ``eighth_pass``, 137
endpoints, from 12 ps short to 49 ps to spare at SS with the five gates
delayed) from a leaf that the tree put 299.6 ps after the clock pin. Every
path into it has 608 ps to spare, and every hold from it 27.5 ps or more at
FF, so ``cts_after.tcl`` moves its clock pin from its leaf net to the net that
feeds its leaf buffer (``CARRIER_CLOCK_EARLY``), about 36 ps earlier. Run
``eighth_pass`` records the partitions built with the product gate's buffers
alone, with all five gates, and with the early register as well.

Clock gates
-----------

Clock gates are ICGx1 cells behind the wrapper ``llr_clk_gate``, with the
test enable tied to ``scan_en``. They sit only on interior register banks that
load on an enable. In the partition these are the symbol queue's entries, the
holding register, the memory write and read data registers, the moment, lane
and correlator pipelines and the solver's registers. In the top they are the
staging words, the drain queue's entries and the combiner's sum register.
The wrapper opens the gate while the synchronized reset is asserted, so the
gated registers take their reset value like every other register.

Port registers on both sides of every partition boundary and at the top's
ports are never gated, and neither are valid and flag registers. They use
load enables instead. An ICGx1 adds 34 to 53 ps of insertion delay at SS
(design review, DR-11), which would take a port register outside the 30 ps
window around the mean arrival.

Reset
-----

``rst_n`` is asynchronous to ``clk``. It passes one two-flop synchronizer,
``u_reset_sync`` (wrapper ``llr_sync``), which asserts at once and releases
after two clock edges. Every other register has a synchronous reset, because
no ASAP7 scan flop has an asynchronous one. The synchronized reset is
pipelined to each partition's ``rst_n`` pin and registered once more inside
the partition.

The minimum reset length is 16 cycles (see :doc:`interface`). While the
reset is asserted at a port's logic, that port neither accepts nor offers a
transfer. The partitions leave reset a few cycles after the top. The top
sees each partition's ``sym_ready`` and ``llr_request`` low until the
partition's own outputs rise, so no beat is sent to a partition in reset.

Scan
----

Every register but the two synchronizer flops is a scan flop (SDFHx1). Each
partition has four chains from its ``scan_in`` to its ``scan_out`` pins,
declared in its RTL so that its LEF and RTL agree. The top has four chains of
its own, and brings the sixteen partition chains to its own ports. SDFHx1 has
only an inverted output, so each chain inverts at every stage. Chains are
stitched by location after global placement.

In every scan mode ``test_mode`` is 1. It bypasses the reset synchronizer and
the reset pipeline registers, so the tester controls the reset of every
register from ``rst_n``. ``scan_en`` selects the scan input of every flop and
holds every clock gate open.
