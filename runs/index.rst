Runs
====

Each row is one flow run that decided something. Timing is at SS in the
function mode with 5% OCV and 27 ps setup uncertainty, with ideal clocks,
since no clock tree exists yet. Hold is the worst hold slack of the same run
at FF. Cell area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - LANES
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial
     - llr_carrier
     - synthesis
     - 1 and 2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,208 and 5,513
   * - trial
     - llr_carrier
     - placement
     - 2
     - -1.42
     - -2.28
     - not read
     - not run
     - not run
     - not read
   * - trial
     - llr_carrier
     - placement, no repair
     - 1
     - -60.55
     - -2,998
     - not read
     - not run
     - not run
     - not read
   * - trial
     - llr_carrier
     - placement
     - 1
     - -0.05
     - -0.05
     - -11.1
     - 0 (scratch global route)
     - not run
     - 4,553
   * - trial
     - llr_top
     - placement, no repair
     - 1
     - -198.6
     - not read
     - not read
     - not run
     - not run
     - 4,168
   * - trial
     - llr_top
     - placement
     - 1
     - -0.3
     - -0.5
     - +11.2
     - not run
     - not run
     - 4,168

The record of the run is :doc:`trial`.
