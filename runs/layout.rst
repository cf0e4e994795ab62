Clock tree, routing and the first sign-off
==========================================

Runs 4 to 7 took the depth-48 netlist (48,151 cells, RTL of commit 97ef7c6) from placement to GDS. Run 4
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

Open
----

Global routing still ends 97 tracks over the adjusted capacity, one track on each of 97 gcell edges
with physical tracks free, at x 110 to 130 um, y 80 to 100 um above the park SRAM; detailed routing
finishes with no violation. Moving the park SRAM further from the south row would widen the neck, and
is left to a change of the floorplan. The SRAM clock buffers stand 8 to 78 um from their macros because
the pin channels have no rows; the slew at the SRAM clock pins reaches about 84 ps at the slow corner in
the flow's report, while the sign-off's limit applies at typical, where it reads 43 ps.
