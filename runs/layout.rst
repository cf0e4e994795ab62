Clock tree, routing and the first sign-off
==========================================

Runs 4 to 9 took the depth-48 netlist (48,151 cells, RTL of commit 97ef7c6) from placement to GDS. Run 4
was the first whole sign-off; run 5, with the fixes below, passed every check of the sign-off but its
record of figures (commit fe8c44a; log ``build/signoff/full``).

Run 4
-----

The first sign-off run failed on five items::

  fail hold/shift/SS: -0.031047 ns ... scan_in[5] to u_tracker.send_queue[25][5]$_DFFE_PP_/SI;
       7 of 28482 endpoints miss
  rule/M6.W.2: 39 of 'Max. vertical width of M6 : 640nm' at (115.20, 70.12)
  rule/V6.S.1-2-3: 11662
  2 of 16 exceptions have no reason ... boaster_atc_func.sdc:77, :86
  139 unread inputs not listed; 4873 crossings with no [[crossing]] entry

- The functional SDC had a hold false path on ``scan_in``, so the flow never repaired the hold of the
  first flop of each chain, which shift mode times. The scan inputs now keep their hold check in both
  modes, and chain 7 is timed against ``apb_pclk``.
- The M6 width and V6 spacing markers came from the via stacks between the M5 straps and 1.6 um M8
  straps over the SRAMs, and from the rail-to-M9 stacks. The M8 straps over the SRAMs are now 0.6 um
  and those stacks use a cut pitch of 0.114 um.
- Two exception comments stood below their lines; every exception now has its reason right above it.
- The sign-off configuration now lists the 139 unread input bits (``apb_penable``, ``apb_pwdata[31:9]``
  and the reserved fields of the completion and invalidation records) and the APB handshake's
  synchronizer and qualified crossings.
- Global routing overflowed 919 tracks at first, 688 of them on M6 in the neck between the north SRAM
  row and the top of the park SRAM. M5 to M7 carry no cell pins, so their routing reserve went from
  0.25 to 0.10.
- Each SRAM's clock buffer hung on a net far from where it was legalized (clock-pin slew 100.5 ps at the
  slow corner, skew 51 ps, port registers 29 ps from the mean). It is now hung on the leaf net nearest its
  legalized place.

Run 5
-----

====================================== ================= =================
Figure                                 Run 4             Run 5
====================================== ================= =================
setup slack, slow corner               +76 ps            +103 ps
hold slack, fast corner                -31.0 ps (shift)  +12.6 ps
global-route overflow, first / final   919 / 537         27 / 97
router violations                      0                 0
deck markers judged                    11,701            0
clock skew (sign-off)                  51 ps             40.4 ps
port-register skew (sign-off)          29 ps             16.6 ps
clock-pin slew, typical (sign-off)     not recorded      43.2 ps (limit 60)
====================================== ================= =================

The ``clk`` tree, built before the SRAMs were hung on it, has 13,808 sinks and 1,259 buffers, with a
latency of 253.5 to 274.4 ps and 20.8 ps of skew; the ``apb_pclk`` tree has 63 sinks and 6 buffers.
``scan_en`` has an eight-level buffer tree from the placement repair. Hold repair inserted 8,309
buffers, most of them on the scan inputs of the chains.

The sign-off run reads IR drop 0.91% with the grid fed along all its M9 pins, power 56.9 mW on the
workload run, and an SLVT share of 5.0%. The SRAM views are typical only, so SRAM paths, power and drop
are estimates.

Trials that were rejected
-------------------------

- Run 6 kept standard cells out of the neck above the park SRAM with a placement blockage. Placement
  lost 126 ps (-635 ps TNS) and the overflow rose to 164, so the blockage was dropped.
- Run 7 lowered the hold margin to 5 ps. It halved the hold buffers at the clock tree (4,176 against
  8,309) but left the overflow at 98 and the fast-corner hold at +6.7 ps at global route, so the margin
  stays at 15 ps.
- Run 8 moved the park SRAM 6 um further east (``FLOORPLAN_PARK_GAP`` 10), which opens 6 um of rows
  between the halos west of it. The new column took 732 cells, but the traffic still crosses above the
  park, the congestion spread west to x 90 um, and setup at global route lost 12.9 ps. The gap stays
  at 4 um.
- Run 9 took the routing reserve off M6 alone, from Run 5's clock tree. M6 has no pins and is the only
  horizontal layer over the park. The overflow fell to 19 tracks, but setup at global route lost
  19.9 ps, so M6 keeps its reserve of 0.10. A reserve of 0.05 changes no edge, because the adjusted
  capacity is rounded down to whole tracks (8 or 9 tracks to a gcell edge).

====================================== ============ ============ ============
Figure at global route                 Run 5        Run 8        Run 9
====================================== ============ ============ ============
overflow, first / final                27 / 97      47 / 90      19 / 19
setup slack, slow corner               +90.8 ps     +77.9 ps     +70.9 ps
hold slack, fast corner                +15.0 ps     +15.0 ps     +15.0 ps
hold buffers inserted                  2,046        1,745        1,933
wirelength                             764,813 um   784,477 um   763,939 um
====================================== ============ ============ ============

Run 8 failed the placement's layout check (``chain 4 does not end on scan_out[4]``, 12,649 of 13,871
flops traced) because the placement repair drove the scan path from ``u_invalidate.vpn[15]`` through a
``CKINVDCx20`` inverter, which the check did not follow. The chain itself is whole, and the check
now follows such inverters too. Run 8 was taken
on to global route without the check, and neither run went through detailed routing.

Open
----

Global routing still ends 97 tracks over the adjusted capacity, one track on each of 97 gcell edges
with physical tracks free, at x 110 to 130 um, y 80 to 100 um above the park SRAM; detailed routing
finishes with no violation. About 1,150 nets cross the neck on the horizontal layers (676 on M6, 263
on M4 and 218 on M2), most of them short nets between cells on either side of the park's top. M2, M4
and M6 are all full there, and M6 over the upper half of the park. The overflowing edges gather in the
gcell columns under the M9 straps at x 114.3, 119.7, 125.1 and 130.5 um, where the stacks from the
rails to M9 take horizontal tracks at every rail. These columns are about a sixth of the neck but hold
50 of the 80 edges in the congestion report. Fewer rail stacks under those straps in the neck would
return the tracks, and would need a new check of the IR drop. The SRAM clock buffers stand 8 to 78 um
from their macros because the pin channels have no rows; the slew at the SRAM clock pins reaches about
84 ps at the slow corner in the flow's report, while the sign-off's limit applies at typical, where it
reads 43 ps.
