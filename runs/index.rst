Runs
====

One row per layout run that decided something. Slack is the worst at the slow corner (setup) and the
fast corner (hold) as the sign-off run or the named stage reports it; overflow is the global router's
count of gcell edges over their adjusted capacity, first pass and final; DRC is the router's count and
the sign-off deck's. All runs use TRACKER_DEPTH 48 except run 1.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - TNS
     - Worst hold
     - GR overflow
     - DRC (router, deck)
     - Area
     - Record
   * - 1
     - detailed placement, ideal clocks (depth 32)
     - +11.9 ps
     - 0
     - not timed
     - not run
     - not run
     - core 190.0 x 133.4 um, 57.8%
     - *First placement*
   * - 4
     - GDS, whole sign-off
     - +76 ps
     - 0
     - -31.0 ps (shift, 7 endpoints)
     - 919 / 537
     - 0, 11,701
     - die 31,316 um2, cells 10,345 um2, 61.7%
     - *Clock tree, routing and the first sign-off*
   * - 5
     - GDS, whole sign-off
     - +103 ps
     - 0
     - +12.6 ps (fast)
     - 27 / 97
     - 0, 0
     - die 31,316 um2, cells 10,426 um2, 62.0%
     - *Clock tree, routing and the first sign-off*
   * - 6
     - detailed route (trial, rejected)
     - +33 ps at global route
     - 0 at global route
     - +15.0 ps at global route
     - 79 / 164
     - 0, not run
     - not measured
     - *Clock tree, routing and the first sign-off*
   * - 7
     - detailed route (trial, rejected)
     - +82 ps at global route
     - 0
     - +6.7 ps at global route
     - not kept / 98
     - 0, not run
     - not measured
     - *Clock tree, routing and the first sign-off*
   * - 8
     - global route (trial, rejected)
     - +77.9 ps at global route
     - 0 at global route
     - +15.0 ps at global route
     - 47 / 90
     - not run
     - not measured
     - *Clock tree, routing and the first sign-off*
   * - 9
     - global route (trial, rejected)
     - +70.9 ps at global route
     - 0 at global route
     - +15.0 ps at global route
     - 19 / 19
     - not run
     - not measured
     - *Clock tree, routing and the first sign-off*

Runs 2 and 3 were placement and tree trials whose figures were not kept. ``signoff.csv`` holds the
figures of the recorded sign-off run, against which each later run is compared.
