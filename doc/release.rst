Releases
========

Each release is one commit and one sign-off run of it, and ``make signoff`` at
that commit rebuilds its layout from a clean checkout.

=======  =========================  ===============  ==================================
Release  Commit                     Sign-off run     Change
=======  =========================  ===============  ==================================
1.0      364b3c2 (``release-1.0``)  ``release_1_0``  first release
1.1      3b5ef67                    ``release_1_1``  stored streams recovered at
                                                     ``harq_in_tlast``
=======  =========================  ===============  ==================================

Release 1.1
-----------

Release 1.1 changes the HARQ combiner of the top and its stored-beat buffer.
A stored stream that ends early, stops or runs long no longer stops
``harq_out``, and the wait for a missing stored beat restarts on every stored
beat that the top takes (see :doc:`interface`, "Stored streams that break the
rules"). Streams that keep the rules give the same beats in the same cycles
as in release 1.0, and the combine latency stays at 3 cycles. No port
changed.

Two constraint changes come with it. The scan shift mode of both levels
leaves ``scan_en`` free, so its tree is timed from the port at 10 ns, and the
top derates the setup checks of its banks by 10%, as the partition does for
its window memories (see :doc:`clocking`).

Release 1.1 is laid out by the same flow, floorplan and scripts as release
1.0, from its own RTL in ``rtl/``. The partition's RTL, flow and flow
constraints are those of release 1.0.

``eco/`` holds the patches and make rules of a functional ECO of the same
change on release 1.0's final top (``eco/release.mk``, with
``function_patch.py``, ``function_eco.tcl``, ``function_netlists.tcl``,
``scan_chains.tcl`` and ``image_combiner_boxes.tcl`` in ``flow/llr_top/``). They are not part of the build or of CI, and they
run at commit 6104c9f, where ``rtl/`` holds release 1.0's RTL.
