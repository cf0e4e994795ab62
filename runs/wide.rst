Wide derivative
===============

The wide derivative is revision C's synthesized netlist laid out anew on the updated kit in a 2:1
outline (*Boaster-ATC Specification*, section Wide derivative), in ``build/flow_wide``.

Floorplan and first placement
-----------------------------

The first placement is ``3_place.def`` of ``build/flow_wide``, before the clock tree stage adds the
spare cells. The floorplan log gives 15,848 um² of cells and macros with every flop at its scan size,
a core of 241.380 x 116.370 um and a starting utilization of 0.564. The areas that the regions must
hold were derived from the synthesized netlist, and the same regions were then measured on the
placement::

  scripts/region_area.py units build/revc/synth/boaster_atc.v \
    --rows build/flow_wide/results/asap7/boaster_atc/base/3_3_place_gp.def
  scripts/region_area.py placed build/flow_wide/results/asap7/boaster_atc/base/3_place.def \
    --netlist build/revc/synth/boaster_atc.v

The flow writes no DEF of the floorplan, so the rows are read from the global placement's DEF. They
are the floorplan's, the same 431 rows as in ``3_place.def``. The units' totals come to 15,847.6 um²,
the floorplan log's figure. The largest units:

.. code-block:: text

  unit                   cells   flops  cells um2  share macros um2
  u_tracker              14342    7338     3448.2  39.1%        0.0
  u_lookup L3             7123     680      896.1  10.2%        0.0
  u_invalidate            5907     202      710.5   8.1%        0.0
  u_lookup                3888     153      546.9   6.2%        0.0
  u_park                  3366     348      440.0   5.0%     1404.5
  g_engine[0]             1541     924      387.1   4.4%        0.0
  u_treq_slice            2113     259      342.7   3.9%        0.0

The tracker comes to 3,448 um² with its 48 entries, where about 4,720 um² was estimated. The
entries' compares for the tracker search count with L3 (``l3_match``) and those for invalidation with
the invalidation unit. Each way's compare and parity come to only 38 um², because every cell that
reads more than one way, the merge of the four ways among them, counts with L3 or with L1 and L2.

.. list-table:: Regions, from the netlist and in the first placement
   :header-rows: 1
   :widths: 16 16 16 16 18 18

   * - Region
     - Rows, um²
     - Cells from the netlist, um²
     - Density
     - Placed cells, um²
     - Placed density
   * - slices
     - 1,206
     - 702
     - 58.2%
     - 582
     - 48.2%
   * - engines
     - 2,672
     - 1,537
     - 57.5%
     - 1,400
     - 52.4%
   * - APB
     - 629
     - 316
     - 50.3%
     - 203
     - 32.3%
   * - middle
     - 4,115
     - 622
     - 15.1%
     - 2,330
     - 56.6%
   * - way 0, 1, 2, 3
     - 98 each
     - 38, 38, 38, 39
     - 39%
     - 0.5, 49.6, 49.3, 42.5
     - 0.5%, 50.5%, 50.2%, 43.3%
   * - tracker
     - 8,829
     - 5,495
     - 62.2%
     - 4,698
     - 53.2%
   * - clock rows
     - 240
     - 0
     - 0%
     - 36
     - 15.1%
   * - all
     - 18,083
     - 8,825
     - 48.8%
     - 9,391
     - 51.9%

The placed cells include 503 um² of buffers and tie cells that the flow added and 60 um² of taps.

The tracker region comes to 8,829 um² of rows, not the 10,300 um² first estimated. That figure is the
same outline taken down to the south core edge (10,363 um²), which also holds the slice strip
(1,206 um²) and the engines' corner west of x = 125.01 (329 um²). The region would reach 10,300 um²
with its west edge at x = 77.3 um instead of 110.16 um, beneath way 1's data bank. From the netlist
its units need 62.2% of it, above the placement's target of 60%. Placement, which has no region
constraints, answered by moving them west: of each unit's placed area the tracker region kept 80% of
the tracker's, 56% of the invalidation unit's and 57% of L3's, and the middle region took 12%, 35%
and 27%. The middle region, planned at 15.1%, came to 56.6%, and 45% of the engines' area lies north
of their region. Of the park controller, 79% is in the tracker region and the rest in the slice strip.

The density map of ``3_place_density.rpt`` (10 um bins, the clock rows' line on top):

.. code-block:: text

     1   1   6   1   1   2  24  46  54   2  27  89  29   5   9  18  16   1   1   0   0   0   4  --  --
    --  --  --  --  --  --  --  --  --  --  --  --  --  --  --  --  --  --  55  42  24   5   5  --  --
    --  --  --  --  --  --  --  --  --  --  --  --  --  --  --  --  --  --  65  60  60  62  12  --  --
    --  --  --  --  --  --  --  --  --  --  --  --  --  --  --  --  --  --  63  57  61  61  34  --  --
    --  --  --  --  --  --  --  --  --  --  --  --  --  --  --  --  --  --  64  56  59  62  42  --  --
     7  16  25   1   7  58  58  61  60  59  60  56  50  52  55  61  62  41  57  51  55  61  35  --  --
    59  60  57  54  50  62  61  61  58  62  60  60  60  60  63  56  62  60  62  61  56  62  34  --  --

The peak of 89% is in the clock rows above way 2's pin channel (x 114 to 124 um), where placement put
``l2_set``, ``l3_set`` and the AO32 address selects of the banks, near the banks' address pins. The
clock tree stage of the same build still placed each of the nine SRAM clock buffers 2.6 to 2.7 um
from its pin (``4_1_cts.log``). Outside the clock rows the map stays at or below 65%, which it
reaches in the column between way 3 and the park SRAM. The frozen layout at a depth of 48 peaked at
90 to 92% beside the park SRAM's pins (*First placement*, run 5).

The three region lines at the top of ``3_place_density.rpt`` come from ``flow/report_placed.tcl``,
which derives a west column, a band and an east region from two bank rows. With one bank row they
mean nothing (a west column of -2.0 um), and the table above replaces them.

.. list-table:: Setup at SS at placement, ideal clocks (``3_place_ends.rpt``)
   :header-rows: 1
   :widths: 46 27 27

   * - Endpoint
     - Wide derivative
     - Frozen layout
   * - worst of ``clk``, at ``u_lookup.l2_park_parity`` in both
     - +68.8 ps
     - +78.6 ps
   * - ``u_lookup.l3_way``, the tag compare from ``u_lookup.l2_request``
     - +90.5 ps
     - +163.7 ps
   * - ``u_lookup.l3_frame``, from ``u_lookup.l2_request`` in both
     - +157.1 ps
     - +133.4 ps
   * - bank address pins
     - +158.2 ps (way 3's tag bank)
     - +111.7 ps (way 2's tag bank)
   * - worst crossing (``u_apb_slave.response_rdata``)
     - +308.0 ps
     - +299.8 ps
   * - TNS
     - 0
     - 0

The frozen layout is revision A on the original kit, so the rows compare placements, not netlists.
The one path that lost much is the tag compare into ``l3_way`` (73 ps). Its start,
``u_lookup.l2_request``, was placed in the middle region around x = 65 um, and its compare reaches
all four ways along the 180 um row, where in the frozen layout it sat in the band between two rows of
89 um.

Wire lengths were taken as Manhattan distances from the macro origins in both placed DEFs and the
SRAM's LEF pins (the points are given in the specification). The bank address fan-out to the farthest
``addr_in[7]`` is 115.4 um against 93.2 um (+22.2 um, 13 to 22 ps at 0.6 to 1.0 ps/um). Way 0's read
data reach L3 at the tracker region's west edge in 83.3 to 101.5 um against 89.4 to 107.6 um
(-6.1 um). As placed, the median ``l3_frame`` register stands at x = 157.5 um beneath way 3, and the
read data run 131.7 to 149.9 um against 106.6 to 124.7 um in the frozen layout's placement
(+25.1 um, 15 to 25 ps). The estimate of about 105 um more on both paths is not borne out.

The clock tree and later stages are judged in runs 42 and 43 below.


Run 42, the first layout without spares
---------------------------------------

Run 42 took that placement on to GDS before the spare cells were written into the flow, to judge
timing and routing first (``build/flow_wide_run42``). The clock tree stage stopped at once: the site
search for the buffer behind the clk pin moves a site that overlaps a row's end cap to the side of
the cap that faces the pin, and on the west edge that side is outside every row. The park SRAM's clock
pin, at the east end of its rows, met the same rule and got its buffer 86.3 um away. The search now
takes the far side of the cap when the near side leaves no site within 5 um (``flow/clock_finish.tcl``);
the released layouts find theirs within 2.7 um and never reach that branch.

.. list-table:: Run 42, setup at SS and hold at FF (raised layer RC)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Setup
     - Hold
     - Global route
   * - placement, ideal clocks
     - +68.8 ps
     - not timed
     -
   * - after the tree and its repair
     - +35.0 ps
     - +5.9 ps
     -
   * - global route
     - +45.4 ps
     - +6.3 ps
     - 78 edges over, each with free tracks
   * - final, flow's extraction
     - +51.5 ps
     - +6.5 ps
     - router 0 violations
   * - sign-off, ``--only slack,electrical,clocks``
     - +68.1 ps
     - +6.5 ps
     -

With timing met by 68 ps before spares, the layout went ahead unchanged with the spare cells added.

Run 43, the derivative of record
--------------------------------

Run 43 is ``make wide-layout`` at 8 threads from commit a985ac6, with the spare cells placed as the clock
tree stage starts (*Boaster-ATC Specification*, section Wide derivative). Its sign-off is
``build/signoff/boaster_atc_wide`` (``signoff run signoff/boaster_atc_wide.toml --record``, excerpt in
``signoff_wide43.txt``): SIGNOFF PASS, 28 checks.

.. code-block:: text

  cluster targets: 31 on the grid of 9 by 5, 4 at pin channel ends, 7 for cells beyond 18 um
  spare cells: 630 in 42 clusters, 1.15% of 54661 logic cells
  farthest logic cell from a cluster centre: 17.95 um, g_engine\[2\].u_port.g_entry\[3\].entry\[22\]$_DFF_P_
  spare flops with a clock: 0
  scan order: 84 spare flops left out

.. list-table:: Run 43 by stage
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Setup at SS
     - Hold at FF
     - Global route
   * - placement, ideal clocks
     - +68.8 ps
     - not timed
     -
   * - after the tree and its repair
     - +38.0 ps
     - +7.2 ps
     -
   * - global route
     - +35.6 ps
     - +6.4 ps
     - 70 edges over, each with free tracks
   * - final, flow's extraction
     - +65.7 ps
     - +6.5 ps
     - router 0 violations
   * - sign-off
     - +74.0 ps
     - +6.53 ps
     - deck 0

The worst path after routing ends where the worst at placement did, at ``u_lookup.l2_park_parity``,
now from ``u_tracker.fill_entry[1]`` through the tracker's free-entry logic and the parity tree
(+74.0 ps). The SRAM read path and the bank address select are not among the worst, so the longer row
costs less than the margin: revision C's run 41 has +46.6 ps on the same limits, where its metal-only
change put the ports' requests on the bank address select.

.. list-table:: Run 43 against revision C (run 41), sign-off figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Wide derivative (run 43)
     - Revision C (run 41)
   * - die
     - 250.020 x 125.010 um, 31,255 um²
     - 209.358 x 149.580 um, 31,316 um²
   * - setup at SS / hold at FF
     - +74.0 ps / +6.53 ps
     - +46.6 ps / +6.06 ps
   * - placed cells, cell area, utilization
     - 59,442, 10,022 um², 60.9%
     - 59,753, 10,085 um², 60.8%
   * - spare cells
     - 630 in 42 clusters, 17.95 um at most
     - 600 in 40 clusters, 24 used, 17.38 um at most
   * - wire length
     - 599,702 um
     - 664,835 um
   * - power on the workload
     - 57.22 mW (estimate)
     - 57.23 mW (estimate)
   * - static IR drop
     - 1.46% (estimate)
     - 2.57% (estimate)
   * - clock latency / skew at SS
     - 273.8 ps / 41.5 ps
     - 279.2 ps / 45.6 ps
   * - clock-path slew, own measurement, every corner and mode
     - 47.9 ps (SS)
     - 56.2 ps (SS)
   * - SLVT share
     - 3.7%
     - 6.0%
   * - DRC, router and deck
     - 0 and 0
     - 0 and 0

The own checks (``make wide-checks``) passed on run 43, each new one refusing its failing input: the
floorplan with the derivative's outline, pins and macros (utilization 0.609 without fill), no banned
cell among 59,451 instances, the scan trace with the 84 spare flops apart and shift through all eight
chains, the four-state simulation with revision C's testbench, the SLVT share, clock-path slew at SS,
TT and FF in both modes (47.9 ps at most), the spare report (17.95 um) and the final netlist's
equivalence with revision C's RTL.
