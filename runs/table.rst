Runs
====

One row a run that decided something. Slack is in ps at SS with 5% OCV and 35 ps uncertainty unless noted. Hold is at
FF, with ideal clocks before the clock tree. Area is the standard-cell area with taps, from the flow's metrics.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - STREAMS sizing
     - lpf_slice
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,410 to 4,845 with macros
     - streams_sizing.rst
   * - STREAMS 16
     - lpf_slice
     - global placement
     - 0 (+50.2)
     - 0
     - +16.4
     - not run
     - not run
     - not kept
     - slice_place.rst
   * - STREAMS 14
     - lpf_slice
     - global placement
     - 0 (+105.3)
     - 0
     - +18.4
     - not run
     - not run
     - 3,037
     - slice_place.rst
   * - Top, partition views of STREAMS 16
     - lpf_top
     - global placement
     - 0 (+24.9)
     - 0
     - +15.4
     - 0
     - not run
     - not kept
     - top_place.rst
   * - Top, spine unfenced
     - lpf_top
     - global placement
     - 0 (+10.7)
     - 0
     - +15.3
     - 0
     - not run
     - 4,367
     - top_place.rst
   * - Top, spine region at 60%
     - lpf_top
     - global placement
     - -66.9
     - -4,011
     - +9.6
     - 135
     - not run
     - not kept
     - top_place.rst
   * - Top, spine region at 50%
     - lpf_top
     - global placement
     - -57.6
     - -3,240
     - +12.4
     - 135
     - not run
     - not kept
     - top_place.rst
   * - Partition routed, sign-off
     - lpf_slice
     - GDS, SIGNOFF PASS
     - 0 (+41.7)
     - 0
     - +10.4
     - 0
     - 0
     - 3,177
     - slice_route.rst
   * - Top routed, first run (commit 221f764)
     - lpf_top
     - GDS, SIGNOFF FAIL (shift hold, port buffers)
     - 0 (+25.4)
     - 0
     - -71.8 (shift, SS)
     - 0
     - 0
     - 4,307
     - top_route.rst
   * - Top routed, second run (commit 70d4ec2)
     - lpf_top
     - GDS, SIGNOFF OPEN (IR drop)
     - 0 (+35.6)
     - 0
     - +0.5
     - 0
     - 0
     - 4,305
     - top_route.rst
   * - Partition outline trial (variant outline)
     - lpf_slice
     - global placement
     - not read
     - not read
     - not read
     - not run
     - not run
     - 51.1% of the core
     - closure_trials.rst
   * - Post-route ECO trials on copies of the first build
     - both
     - ECO, routing crashed or stopped
     - +38.2 (partition)
     - 0
     - +10.4 (partition), -1.2 (top)
     - congestion left
     - 5,049 nets off their guides
     - +0.9% (partition)
     - closure_trials.rst
   * - Closing build, partition (commit d061363)
     - lpf_slice
     - GDS, SIGNOFF PASS
     - 0 (+21.8)
     - 0
     - +14.9
     - 0
     - 0
     - 3,205
     - closing_build.rst
   * - Closing build, top (commit d061363)
     - lpf_top
     - GDS, SIGNOFF PASS
     - 0 (+37.2)
     - 0
     - +12.7
     - 0
     - 0
     - 4,669
     - closing_build.rst
   * - ECO on a copy of the release 1.0 top with the derated views
     - lpf_top
     - ECO, repaired and routed in full
     - 0 (+40.4)
     - 0
     - +3.8 before, +2.5 after
     - not read
     - 0
     - 64 buffers added
     - closure_trials.rst
   * - Closing build of commit b7b3b6a, cut off by a shutdown
     - both
     - top's ECO routing
     - 0 (+44.8, top)
     - 0
     - +11.2 (top, flow SDC)
     - 0
     - 0 (top, before the ECO)
     - not kept
     - closure_trials.rst
   * - ECO with incremental routing on copies of the closing build of commit 8df9b9b
     - both
     - ECO, repaired and routed
     - 0 (+21.8 partition, +44.8 top)
     - 0
     - +19.9 (partition), +22.6 (top)
     - not read
     - 0
     - 24 and 2 buffers added
     - closure_trials.rst
   * - Closing build, partition (commit 8df9b9b)
     - lpf_slice
     - GDS, SIGNOFF PASS
     - 0 (+21.8)
     - 0
     - +14.9
     - 0
     - 0
     - 3,205
     - closing_build_2.rst
   * - Closing build, top (commit 8df9b9b)
     - lpf_top
     - GDS, SIGNOFF PASS
     - 0 (+44.8)
     - 0
     - +12.1
     - 0
     - 0
     - 4,766
     - closing_build_2.rst
   * - Closing run of release 1.0.1, partition (commit 550c288)
     - lpf_slice
     - GDS, SIGNOFF PASS
     - 0 (+21.8)
     - 0
     - +14.9
     - 0
     - 0
     - 3,205
     - closing_build_3.rst
   * - Closing run of release 1.0.1, top (commit 550c288)
     - lpf_top
     - GDS, SIGNOFF PASS
     - 0 (+44.8)
     - 0
     - +12.1
     - 0
     - 0
     - 4,766
     - closing_build_3.rst
   * - Trial 1 of release 1.1, top on the partition of release 1.0.1
     - lpf_top
     - detailed route, stopped at 44 violations
     - n/a
     - n/a
     - n/a
     - 0
     - 44
     - n/a
     - release_1_1_trials.rst
   * - Trial 2 of release 1.1, top (flow of commit 4f3ce6e)
     - lpf_top
     - GDS, sign-off timing and power only
     - 0 (+32.7)
     - 0
     - +12.1
     - 0
     - 0
     - n/a
     - release_1_1_trials.rst
   * - Closing run of release 1.1, partition (commit 93bb545)
     - lpf_slice
     - GDS, SIGNOFF PASS
     - 0 (+21.8)
     - 0
     - +14.9
     - 0
     - 0
     - 3,205
     - closing_build_4.rst
   * - Closing run of release 1.1, top (commit 93bb545)
     - lpf_top
     - GDS, SIGNOFF PASS
     - 0 (+35.4)
     - 0
     - +14.0
     - 0
     - 0
     - 4,354
     - closing_build_4.rst
   * - Rebuild of release 1.1 on a replaced machine, partition (commit 960f696)
     - lpf_slice
     - GDS, SIGNOFF PASS
     - 0 (+21.8)
     - 0
     - +14.9
     - 0
     - 0
     - 3,205
     - rebuild_1_1.rst
   * - Closing run of release 1.2, partition (commit 2c9d097)
     - lpf_slice
     - GDS, SIGNOFF PASS
     - 0 (+21.8)
     - 0
     - +14.9
     - 0
     - 0
     - 3,205
     - closing_build_5.rst
   * - Closing run of release 1.2, top (commit 2c9d097)
     - lpf_top
     - GDS, SIGNOFF PASS; top LEF check misses once
     - 0 (+19.2)
     - 0
     - +12.6
     - 0
     - 0
     - 4,261
     - closing_build_5.rst
   * - Pin keep-outs, closed frames (top of commit 2c9d097, from its global route)
     - lpf_top
     - detailed route stopped after 20 iterations
     - 
     - 
     - 
     - 0
     - 223 violations
     - 
     - pin_keepout_trials.rst
   * - Pin keep-outs, side pieces and cap (top of commit 2c9d097, from its global route)
     - lpf_top
     - detailed route, 0 violations in 19 min 22 s; top LEF check PASS
     - 
     - 
     - 
     - 0
     - 0
     - 
     - pin_keepout_trials.rst
   * - Closing run of commit 23f2f9a, partition
     - lpf_slice
     - GDS, SIGNOFF PASS
     - 0 (+21.8)
     - 0
     - +14.9
     - 0
     - 0
     - 3,205
     - closing_build_6.rst
   * - Closing run of commit 23f2f9a, top
     - lpf_top
     - GDS, SIGNOFF PASS, top LEF check PASS; a failing case of the view check passed
     - 0 (+25.7)
     - 0
     - +10.6
     - 0
     - 0
     - 4,251
     - closing_build_6.rst
   * - Closing run of release 1.2.1, partition (commit 3fb1223)
     - lpf_slice
     - GDS, SIGNOFF PASS, release bars PASS
     - 0 (+21.8)
     - 0
     - +14.9
     - 0
     - 0
     - 3,205
     - closing_build_7.rst
   * - Closing run of release 1.2.1, top (commit 3fb1223)
     - lpf_top
     - GDS, SIGNOFF PASS, release bars PASS, every own check PASS, hand-off; the ECO's detailed route stopped (DRT-1231), database unrepaired
     - 0 (+25.7)
     - 0
     - +10.6
     - 0
     - 0
     - 4,251
     - closing_build_7.rst
