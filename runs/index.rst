Runs
====

Each row is one flow run that decided something. Timing is at SS with 5%
OCV and 27 ps setup uncertainty, with ideal clocks before the clock tree.
Hold is the worst hold slack of the same run. Overflow is global-route
overflow, where a global route was run.

==========  ===========  ==========  =========  ========  ========  ========  =====  ==========
Run         Level        Stage       LANES      WNS (ps)  TNS (ps)  Hold      DRC    Cell area
==========  ===========  ==========  =========  ========  ========  ========  =====  ==========
trial       llr_carrier  synthesis   1 and 2    n/a       n/a       n/a       n/a    4,208 and
                                                                                     5,513 um2
trial       llr_carrier  placement   2          -1.42     -2.28     n/a       n/a    n/a
trial       llr_carrier  placement   1          -60.55    -2,998    n/a       n/a    n/a
                         (no repair)
trial       llr_carrier  placement   1          -0.05     -0.05     -11.1 ps  n/a    4,553 um2
TOPROW
==========  ===========  ==========  =========  ========  ========  ========  =====  ==========

Records:

.. toctree::
   :maxdepth: 1

   trial
