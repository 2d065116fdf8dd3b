Releases
========

Each release is one commit and one sign-off run of it. The layout of a later
release is built from the layout of the earlier one, so every release can be
rebuilt from its own commit.

=======  =========================  ===============  ==================================
Release  Commit                     Sign-off run     Change
=======  =========================  ===============  ==================================
1.0      364b3c2 (``release-1.0``)  ``release_1_0``  first release
1.1      see the README             ``release_1_1``  stored streams recovered at
                                                     ``harq_in_tlast``, by ECO on 1.0
=======  =========================  ===============  ==================================

Release 1.1
-----------

Release 1.1 changes only the HARQ combiner of the top and its stored-beat
buffer. A stored stream that ends early, stops or runs long no longer stops
``harq_out`` (see :doc:`interface`, "Stored streams that break the rules").
Streams that keep the rules give the same beats in the same cycles as in
release 1.0, and the combine latency stays at 3 cycles. No port changed, and
the partition is release 1.0's, with its databases, views and sign-off.

The change was made as a functional ECO on release 1.0's final top. The
partitions, the banks, the pins, the outline, the power grid and every cell
of release 1.0 that still serves stay where they were.

How it is built
~~~~~~~~~~~~~~~

The RTL, bench and model of release 1.0 stay in ``rtl/``, ``tb/`` and
``model/`` as they were, and ``make top-final`` still rebuilds release 1.0's
top from them. Release 1.1's changes are patches in ``eco/``, which
``make eco-sources`` applies to a copy in ``build/eco/src``. The bench, lint
and sign-off of the top read that copy (``designs/llr_top.json``).

``make top-function-eco`` then builds the ECO in three stages, each of which
reruns only when the content of its inputs changes:

==================  ==========================================================
Stage               What it does
==================  ==========================================================
``function-synth``  synthesizes the copy's RTL with release 1.0's synthesis
                    settings
``function-patch``  compares that netlist with release 1.0's final netlist and
                    applies the difference to a copy of the final database
                    (``flow/llr_top/function_patch.py`` and
                    ``function_eco.tcl``)
``function-timing`` runs release 1.0's timing ECO (``eco.tcl``) on the result
``function-final``  finishes and streams the GDS as release 1.0 was finished
==================  ==========================================================

The results stand in the flow variant ``function_eco``
(``build/llr_top/results/asap7/llr_top/function_eco``), beside release 1.0's
in ``base``. ``make signoff`` builds both and signs off release 1.1.

The patch
~~~~~~~~~

``function_patch.py`` reads both netlists flattened by Yosys and simulates
them on the same random values at every register output, port and macro
output, 768 patterns in three sets (one half, mostly 1, mostly 0), with the
cells' functions taken from their Liberty files. Buffers, sizes, threshold
flavours and pin swaps of the routed database therefore compare equal to the
synthesized netlist. Registers match by name. A register that synthesis
renamed for its new flop kind (``$_DFFE_PN_`` to ``$_SDFFE_PP1N_``) keeps its
place and takes the new name, and numbered registers are paired by the names
of their output nets.

The edits are found in this order:

#. Named nets of both netlists are taken by their depth in the database. A
   net whose value differs, judged with the nets above it already patched,
   gets a new driver, so that the logic below it keeps its cells and their
   repair.
#. Every register, clock gate and macro input and every output port whose
   value still differs is moved to new logic.
#. New logic is copied from the synthesized netlist. Each net that it needs
   is taken from the database where a net there has the same value, except
   nets below a patched net (a loop) and nets whose value is all 0 or all 1
   (a rare event such as a full count looks the same). New flops become
   SDFHx1 scan flops, take the clock leaf of a register of the same module
   and join that register's scan chain after it.
#. Cells that then drive nothing are removed.

Run on release 1.0's own netlist against its final database, the script
finds nothing to change, which is how it is seen to work on a layout that the
flow has repaired. Equivalence of the patched layout with release 1.1's
netlist is then proved by sign-off (``equiv``).

``function_eco.tcl`` applies the edits to a copy of release 1.0's final
database, places each new cell at the middle of the cells it connects to,
legalizes the new cells with every other cell locked, so that they stay in
the east column fence, and routes only the nets whose pins changed, with
the small nets that run over the new cells.
