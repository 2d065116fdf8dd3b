Runs
====

Each row is one flow run that decided something. Timing is at SS in the
function mode with 5% OCV and 27 ps setup uncertainty, with ideal clocks up to
placement and propagated clocks from the clock tree on. Hold is the worst hold
slack of the same run at FF. Cell area is the standard-cell area without
macros.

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

   * - first_pass
     - llr_carrier
     - clock tree
     - 1
     - -1.15
     - -3.46
     - +9.9
     - n/a
     - n/a
     - 4,706
   * - first_pass
     - llr_carrier
     - global route
     - 1
     - -12.5
     - -44.5
     - +10.0
     - 0
     - n/a
     - 4,898
   * - first_pass
     - llr_carrier
     - final, sign-off
     - 1
     - +1.0
     - 0
     - +8.0
     - 0
     - 0
     - 4,865
   * - first_pass
     - llr_top
     - placement
     - 1
     - -12.8
     - -25.8
     - not read
     - not run
     - not run
     - not read
   * - first_pass
     - llr_top
     - clock tree
     - 1
     - -297.3
     - -32,850
     - -15.2
     - n/a
     - n/a
     - not read
   * - first_pass
     - llr_top
     - global route, stopped
     - 1
     - not read
     - not read
     - not read
     - east column
     - not run
     - not read

   * - second_pass
     - llr_top
     - placement
     - 1
     - -9.0
     - not read
     - not read
     - 0 (global route before the tree)
     - not run
     - not read
   * - second_pass
     - llr_top
     - clock tree
     - 1
     - -62.1
     - -241.5
     - +10.1
     - n/a
     - n/a
     - not read
   * - second_pass
     - llr_top
     - global route, 25% layer adjustment
     - 1
     - not read
     - not read
     - not read
     - 222 tracks
     - not run
     - not read
   * - second_pass
     - llr_top
     - global route, after repair
     - 1
     - -160.6
     - -1,126.5
     - +10.0
     - 0
     - not run
     - 4,638
   * - third_pass
     - llr_top
     - placement
     - 1
     - -1.8
     - -7.6
     - not read
     - n/a
     - n/a
     - 4,249
   * - third_pass
     - llr_top
     - clock tree
     - 1
     - -0.5
     - -1.2
     - +3.6
     - n/a
     - n/a
     - 4,520
   * - third_pass
     - llr_top
     - global route, after repair
     - 1
     - +1.9
     - 0
     - +9.3
     - 0
     - n/a
     - 4,644
   * - third_pass
     - llr_top
     - detailed route, five passes
     - 1
     - not read
     - not read
     - not read
     - n/a
     - 64 router violations
     - not read
   * - fourth_pass
     - llr_top
     - detailed route, six passes
     - 1
     - not read
     - not read
     - not read
     - n/a
     - 63 router violations, all in one 3 x 5 um square
     - not read
   * - fifth_pass
     - llr_top
     - clock tree
     - 1
     - -0.3
     - -0.3
     - +5.0
     - n/a
     - n/a
     - 4,635
   * - fifth_pass
     - llr_top
     - global route, after repair
     - 1
     - -8.5
     - -48.8
     - +10.0
     - 0
     - n/a
     - 4,666
   * - fifth_pass
     - llr_top
     - detailed route, six passes
     - 1
     - not read
     - not read
     - not read
     - n/a
     - 11 router violations in the packer's square
     - not read
   * - fifth_pass
     - llr_top
     - final, sign-off (route's own database)
     - 1
     - -4.8
     - -12.9
     - -0.07
     - n/a
     - 3 shorts, 1 cut spacing (routing); drc passed on 159 of 792 windows
     - 4,666
   * - sixth_pass
     - llr_top
     - ECO of commit 8e1be9b, sign-off
     - 1
     - -60.5
     - -388.9
     - +2.7
     - n/a
     - 0 router violations; routing, LVS and DRC passed
     - 4,531
   * - sixth_pass
     - llr_top
     - ECO of commit e782e48, sign-off
     - 1
     - +9.6
     - 0
     - +2.8
     - n/a
     - 0 router violations; routing, LVS and DRC passed; SIGNOFF PASS
     - 4,531
   * - packer_order
     - llr_top
     - global route, after repair (write register in bit order)
     - 1
     - +0.2
     - 0
     - +10.0
     - 0
     - first routing pass: 8,746 violations (stopped)
     - 4,686
   * - seventh_pass
     - llr_carrier
     - final, sign-off (budgets of e4d4ba9)
     - 1
     - +0.4
     - 0
     - +8.2
     - 0
     - 0; SIGNOFF PASS
     - 4,867
   * - seventh_pass
     - llr_top
     - global route, after repair
     - 1
     - +0.7
     - 0
     - -0.2
     - 0
     - n/a
     - 4,670

   * - eighth_pass
     - llr_carrier
     - final, sign-off (constraints of d8fd387)
     - 1
     - -33.5
     - -96.8
     - +5.2
     - 0
     - 0; SIGNOFF FAIL (setup)
     - 4,882
   * - eighth_pass
     - llr_carrier
     - final, flow report (product gate delayed, fa556d3)
     - 1
     - -12.6
     - not read
     - +2.7
     - 0
     - 0; sign-off not run
     - not read
   * - eighth_pass
     - llr_carrier
     - final, flow report (five gates delayed, 1bdf750)
     - 1
     - -12.0
     - -31.6
     - -0.7
     - 0
     - 0; sign-off not run
     - not read
   * - eighth_pass
     - llr_carrier
     - final, sign-off (five gates and solver_half early, 303a3ac)
     - 1
     - +11.1
     - 0
     - +4.2
     - 0
     - 0; SIGNOFF PASS
     - 4,886
   * - eighth_pass
     - llr_top
     - global route, after repair (partition of 303a3ac)
     - 1
     - -3.2
     - -8.9
     - +10.0
     - 0
     - n/a
     - 4,656

   * - ninth_pass
     - llr_top
     - detailed route (6 passes, 12 threads)
     - 1
     - not read
     - not read
     - not read
     - n/a
     - 5 router violations
     - not read
   * - ninth_pass
     - llr_top
     - ECO, its own view after routing
     - 1
     - +12.0
     - 0
     - +4.0
     - n/a
     - 0 router violations
     - not read
   * - ninth_pass
     - llr_carrier
     - final, sign-off (make signoff at b5606ec)
     - 1
     - +11.1
     - 0
     - +4.2
     - 0
     - 0; SIGNOFF PASS
     - 4,886
   * - ninth_pass
     - llr_top
     - final, sign-off (make signoff at b5606ec)
     - 1
     - +13.2
     - 0
     - +4.0
     - 0
     - 0; SIGNOFF PASS
     - 4,519

   * - tenth_pass
     - llr_top
     - final, sign-off (make signoff at af6a401, ECO with the budget step)
     - 1
     - +13.3
     - 0
     - +4.0
     - 0
     - 0; SIGNOFF PASS
     - 4,520

   * - eleventh_pass
     - llr_top
     - final, sign-off (make signoff at 98accf7, flat timing passing)
     - 1
     - +11.7
     - 0
     - +4.0
     - 0
     - 0; SIGNOFF PASS
     - 4,521

   * - release_1_0
     - llr_carrier
     - final, release sign-off (make signoff with --release at 364b3c2)
     - 1
     - +11.1
     - 0
     - +4.2
     - 0
     - 0; SIGNOFF PASS
     - 4,886
   * - release_1_0
     - llr_top
     - final, release sign-off (make signoff with --release at 364b3c2)
     - 1
     - +11.7
     - 0
     - +4.0
     - 0
     - 0; SIGNOFF PASS
     - 4,521
   * - release_1_1 (functional ECO)
     - llr_top
     - functional ECO on release 1.0's final top, timing ECO routed (make top-function-eco at 6104c9f); not signed off
     - 1
     - -68.3
     - -89.7
     - +3.3
     - 0
     - 0 router violations; sign-off not run
     - not read
   * - release_1_1
     - llr_carrier
     - final, make signoff with --record at 3b5ef67
     - 1
     - +11.1
     - 0
     - +4.2
     - 0
     - 0; SIGNOFF PASS
     - 4,886
   * - release_1_1
     - llr_top
     - final after the slew ECO, make signoff with --record at 3b5ef67
     - 1
     - +14.0
     - 0
     - +3.9
     - 0
     - 0; SIGNOFF PASS
     - 4,521
   * - release_1_1
     - llr_carrier
     - final, rebuilt from an empty build; make signoff with --release at 4924568
     - 1
     - +11.1
     - 0
     - +4.2
     - 0
     - 0; SIGNOFF PASS
     - 4,886
   * - release_1_1
     - llr_top
     - final after the slew ECO, rebuilt from an empty build; make signoff with --release at 4924568
     - 1
     - +14.0
     - 0
     - +3.9
     - 0
     - 0; SIGNOFF PASS
     - 4,521

The records of the runs are :doc:`trial`, :doc:`first_pass`, :doc:`second_pass`, :doc:`third_pass`, :doc:`fourth_pass`, :doc:`fifth_pass`, :doc:`sixth_pass`, :doc:`packer_order`, :doc:`seventh_pass`, :doc:`eighth_pass`, :doc:`ninth_pass`, :doc:`tenth_pass`, :doc:`eleventh_pass`, :doc:`release_1_0` and :doc:`release_1_1`.
