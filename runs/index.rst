Runs
====

One row per layout run that decided something. Slack is the worst at the slow corner (setup) and the
fast corner (hold) as the sign-off run or the named stage reports it; overflow is the global router's
count of gcell edges over their adjusted capacity, first pass and final; DRC is the router's count and
the sign-off deck's. All runs use TRACKER_DEPTH 48 except run 1. Run 31 is the frozen layout of
record and run 32 its ECO (runs 24 and 26 were those of release 1.0), run 33 is the 900 MHz
grade, run 36 is revision B, a functional ECO of run 32, run 37 is revision B's tape-out database
(run 36 with spare cells), run 41 is revision C, a metal-only ECO of run 37, run 43 is the wide
derivative, revision C laid out anew in a 2:1 outline, and run 44 is the wide derivative with
revision C's early reset, the only database that carries it. For an ECO run the overflow
is what its incremental global route reads from the frozen database.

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
   * - 10
     - clock tree (stopped)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - *Closure of the frozen layout*
   * - 11
     - detailed route (trial)
     - +43.5 ps at global route
     - 0 at global route
     - +7.2 ps at global route
     - 20 / 20
     - 0, not run
     - not measured
     - *Closure of the frozen layout*
   * - 12
     - GDS (trial), power and IR drop
     - +35.9 ps at global route
     - 0 at global route
     - +8.1 ps at global route
     - 68 / 211
     - 0, not run
     - not measured
     - *Closure of the frozen layout*
   * - 13
     - GDS (trial)
     - +64.9 ps at global route
     - 0 at global route
     - +7.4 ps at global route
     - 17 / 53
     - 0, not run
     - not measured
     - *Closure of the frozen layout*
   * - 14
     - GDS (trial), sign-off slack, power and IR drop
     - +62.3 ps at global route
     - 0
     - +6.9 ps (fast, sign-off)
     - 18 / 3
     - 0, not run
     - not measured
     - *Closure of the frozen layout*
   * - 15
     - global route (trial, rejected)
     - +56.3 ps at global route
     - 0 at global route
     - not kept
     - 33 / 59
     - not run
     - not measured
     - *Closure of the frozen layout*
   * - 16
     - GDS (trial), sign-off slack, power and IR drop
     - +99 ps (sign-off)
     - 0
     - -1.3 ps (fast, sign-off)
     - 16 / 14
     - 0, not run
     - not measured
     - *Closure of the frozen layout*
   * - 17
     - GDS (trial, rejected)
     - +54.7 ps at global route
     - 0 at global route
     - +1.6 ps (fast, flow)
     - 17 / 76
     - 0, not run
     - not measured
     - *Closure of the frozen layout*
   * - 18
     - GDS (trial)
     - +49.7 ps at global route
     - 0 at global route
     - +6.4 ps (fast, flow)
     - 16 / 14
     - 0, not run
     - not measured
     - *Closure of the frozen layout*
   * - 19
     - GDS (trial, rejected)
     - -12.1 ps at global route
     - not kept
     - +8.4 ps (fast, flow)
     - 18 / 15
     - 0, not run
     - not measured
     - *Closure of the frozen layout*
   * - 20
     - GDS (trial, rejected)
     - -3.1 ps at global route
     - not kept
     - +8.0 ps (fast, flow)
     - 18 / 17
     - 0, not run
     - not measured
     - *Closure of the frozen layout*
   * - 21
     - GDS, whole sign-off (pass), scan shift check failed
     - +96.8 ps
     - 0
     - +5.2 ps (fast)
     - 16 / 14
     - 0, 0
     - die 31,316 um2, cells 9,799 um2, 59.8%
     - *Closure of the frozen layout*
   * - 22
     - ECO of run 21 (superseded)
     - +71.1 ps after extraction, raised rules
     - 0
     - +8.2 ps after extraction
     - 635 read from the database
     - 0, not run
     - not measured
     - *Kit-update ECO*
   * - 24
     - GDS, whole sign-off, frozen layout of record
     - +89.1 ps
     - 0
     - +5.6 ps (fast)
     - 12 / 10
     - 0, 0
     - die 31,316 um2, cells 9,814 um2, 59.8%
     - *Closure of the frozen layout*
   * - 25
     - ECO of run 24, whole sign-off failed on hold
     - +59.1 ps after extraction, raised rules
     - 0
     - -7.6 ps (fast, sign-off, 29 endpoints)
     - 626 read from the database
     - 0, not kept
     - not measured
     - *Kit-update ECO*
   * - 26
     - ECO of run 24, whole sign-off
     - +68.3 ps (raised rules)
     - 0
     - +6.0 ps (fast)
     - 626 read from the database
     - 0, 0
     - die 31,316 um2, cells 9,840 um2, 59.9%
     - *Kit-update ECO*

   * - 27
     - GDS (trial), tree of 40 um wires
     - +48.8 ps (flow)
     - 0 (flow)
     - +6.6 ps (fast, flow)
     - 21 / 11
     - 0, not run
     - not measured
     - *Clock tree at the slow corner*
   * - 28
     - GDS (trial), 70 um, every tree net upsized
     - +54.8 ps (flow)
     - 0 (flow)
     - +7.3 ps (fast, flow)
     - 13 / 6
     - 0, not run
     - not measured
     - *Clock tree at the slow corner*
   * - 29
     - GDS (trial), 55 um, every tree net upsized
     - +60.0 ps (flow)
     - 0 (flow)
     - +6.7 ps (fast, flow)
     - 19 / 12
     - 0, not run
     - not measured
     - *Clock tree at the slow corner*
   * - 30
     - GDS (trial), 55 um, nets between tree cells upsized
     - +130.2 ps (flow)
     - 0 (flow)
     - +6.1 ps (fast, flow)
     - 19 / 13
     - 0, not run
     - not measured
     - *Clock tree at the slow corner*
   * - 31
     - GDS, whole sign-off (record check against run 24 failed), frozen layout of record
     - +138.3 ps
     - 0
     - +6.0 ps (fast)
     - 19 / 13
     - 0, 0
     - die 31,316 um2, cells 9,961 um2, 60.3%
     - *Clock tree at the slow corner*
   * - 32
     - ECO of run 31, whole sign-off (record check against run 26 failed)
     - +120.9 ps (raised rules)
     - 0
     - +6.05 ps (fast)
     - 802 read from the database
     - 0, 0
     - die 31,316 um2, cells 9,997 um2, 60.5%
     - *Clock tree at the slow corner*, *Kit-update ECO*
   * - 33
     - 900 MHz grade from synthesis, GDS, whole sign-off (first run failed power and IR drop on the
       workload's period, second passed)
     - +75.1 ps at 1.111 ns (raised rules)
     - 0
     - +5.6 ps (fast)
     - 25 / 4
     - 0, 0
     - die 31,316 um2, cells 10,051 um2, 60.7%
     - *900 MHz speed grade*
   * - 34
     - revision B, functional ECO of run 32 to GDS; sign-off could not read the netlist (a leaf
       buffer named like its net)
     - +107.7 ps (stage check, raised rules)
     - 0
     - +6.1 ps (stage check)
     - 16 read from the database
     - 0, not run
     - die 31,316 um2, 145 cells added, 35 removed
     - *Revision B*
   * - 35
     - revision B to GDS, whole sign-off (a first partial run left equiv undecided on two parity
       registers against the resynthesized netlist; passed against the patched one); refused by
       its own check for keeping 574 BUFx3
     - +115.0 ps (raised rules)
     - 0
     - +6.06 ps (fast)
     - 16 read from the database
     - 0, 0
     - die 31,316 um2, cells 10,006 um2, 60.5%
     - *Revision B*
   * - 36
     - revision B with run 32's 574 BUFx3 resized to BUFx4, whole sign-off
     - +115.5 ps (raised rules)
     - 0
     - +6.06 ps (fast)
     - 16 read from the database
     - 0, 0
     - die 31,316 um2, cells 10,016 um2, 60.5%
     - *Revision B*
   * - 37
     - spare cells added to run 36, whole sign-off (a first run refused the 80 spare flops as sinks
       added to run 32's clock tree)
     - +115.5 ps (raised rules)
     - 0
     - +6.06 ps (fast)
     - not run (tie nets routed incrementally)
     - 0, 0
     - die 31,316 um2, cells 10,085 um2, 60.8%
     - *Revision C*
   * - 38
     - revision C's first patch forms, stage check after extraction (one proof undecided, two
       routes left end-of-line violations at spare pins)
     - -276.8 to -144.7 ps (stage check)
     - -39,713 to -7,079 ps
     - +6.1 ps (stage check)
     - not run (held-wiring route)
     - 0 or 3, not run
     - no cell moved
     - *Revision C*
   * - 39
     - revision C, patch forms with repeaters, a split grant and a second select copy, stage check
     - -212.8 to -24.4 ps (stage check)
     - -7,782 to -81 ps
     - +6.1 ps (stage check)
     - not run (held-wiring route)
     - 0 or 3, not run
     - no cell moved
     - *Revision C*
   * - 40
     - revision C, setup met with the walk turn 11 um from its leaf's sinks (clock-path slew 63.5 ps
       at SS); the flop on the pipeline gate's leaf left the proof undecided
     - +29.2 ps (stage check)
     - 0
     - +6.1 ps (stage check)
     - not run (held-wiring route)
     - 0, not run
     - no cell moved
     - *Revision C*
   * - 41
     - revision C, walk turn 7 um from its leaf's sinks, whole sign-off
     - +46.6 ps (raised rules)
     - 0
     - +6.06 ps (fast)
     - not run (held-wiring route)
     - 0, 0
     - die 31,316 um2, cells 10,085 um2, 60.8%, 0 cells moved, 56 nets rerouted
     - *Revision C*
   * - 42
     - wide derivative without spares, to GDS, sign-off's slack, electrical and clocks only
     - +68.1 ps (raised rules)
     - 0
     - +6.5 ps (fast)
     - 78 edges, free tracks left
     - 0, not run
     - die 31,255 um2, 2:1
     - *Wide derivative*
   * - 43
     - wide derivative with spares placed in the flow, whole sign-off
     - +74.0 ps (raised rules)
     - 0
     - +6.53 ps (fast)
     - 70 edges, free tracks left
     - 0, 0
     - die 31,255 um2, cells 10,022 um2, 60.9%
     - *Wide derivative*
   * - 44
     - wide derivative with the early reset, whole sign-off
     - +90.2 ps (raised rules)
     - 0
     - +6.41 ps (fast)
     - 50 edges, free tracks left
     - 0, 0
     - die 31,255 um2, cells 9,995 um2, 60.8%
     - *Early reset*

Runs 2 and 3 were placement and tree trials whose figures were not kept. ``signoff.csv`` holds the
figures of the recorded sign-off run, against which each later run is compared.
