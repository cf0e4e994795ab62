First placement
===============

Run 1 placed the full design at TRACKER_DEPTH 32 (RTL of commit 1e44684, flow of commit 3963977) to
judge the floorplan and the RTL's paths before the clock tree. The core was sized for 56% utilization
from the synthesized netlist, counting each flop at its scan-flop size: die 198.7 x 142.0 um (1.399:1),
core 190.0 x 133.4 um inside a 4.32 um margin that holds the M8/M9 ring. Placed utilization was 57.8%.

Timing at the slow corner with ideal clocks and estimated wires met with 11.9 ps to spare. The two worst
paths were parity trees that L3 computed and sent across the die to an SRAM's write data::

  u_tracker.l3_fill_rights[0] -> AO32 -> FAx1 x3 -> XOR2 -> u_lookup.g_way[2].u_data.u_macro/wd_in[49]
    arrives 1079 ps, required 1091 ps, slack +11.9 ps
  u_lookup.l3_request[94] -> AO32 -> FAx1 x4 -> XNOR/XOR -> u_park.u_park.u_macro/wd_in[122]
    slack +36.8 ps

With the clock tree, scan flops and a depth of 48 still to come, both margins were too small. The RTL
was changed (commit 97ef7c6): the data word's parity is computed at L2 from the entry's result, the park
word's at L1, the tag parity at L1, a way matches on its stored parity bit, and the park map offers its
lowest and highest free slots from two independent searches. With ideal clocks and no wires these
paths gained 350 to 670 ps, and the cell count at depth 48 fell from 49,678 to 48,151.

Density after placement at depth 48 (run 5), by region of the floorplan:

============= ================ ============ ============ =========
Region        Size             Row area     Cell area    Density
============= ================ ============ ============ =========
west column   15.0 x 140.9 um  2,110 um2    1,012 um2    48.0%
band          92.9 x 52.9 um   4,863 um2    2,566 um2    52.8%
east region   92.8 x 140.9 um  11,297 um2   5,795 um2    51.3%
============= ================ ============ ============ =========

The east region, which holds the tracker, stays near half full, as the plan's review asked. The 10 um
density map peaks at 90 to 92% in the column just east of the park SRAM's pins, where the park buffer's
write data and the tracker's list pointers meet; the rest of the map lies between 50 and 65%.

The ``ep_inv_`` paths, whose stale marking runs from the registered Invalidate Request, are not among
the failing or near-critical paths at any stage; the sign-off run of run 5 passes setup at the slow
corner with +103 ps on every path.
