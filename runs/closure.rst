Closure of the frozen layout
============================

Runs 10 to 24 took the frozen netlist of run 5 (48,151 cells, RTL of commit 97ef7c6) through three
fixes: the scan chains are ordered again after the clock tree, each SRAM's clock buffer stands beside
its clock pin, and the rail stacks that crowded the global router around the park SRAM are left out.
Run 24 is the layout of record (``make layout`` at 8 threads, commit b188ed3); runs 11 to 18 and 21 ran
at 8 threads too, runs 19 and 20 at 7.

Hold buffers on the scan path
-----------------------------

The worst shift-hop hold paths of the old order, read at the fast corner after the tree and before
hold repair (``4_cts_scan_hold_before.rpt`` of run 12), all cross from one gated branch of the tree to
another::

  launch  u_tracker.g_entry[38].result[4]/CLK     221.7 ps (through the g_entry[38] result gate)
  QN                                              +34.5 ps clock to output
  capture u_tracker.g_entry[27].result[47]/CLK    268.1 ps (through the g_entry[27] result gate)
          clock uncertainty 10.0 ps, library hold time 11.9 ps
          slack                                   -33.8 ps

Clock to output and the SI hold time are fixed by the cells, so the 46 ps between two leaves of the
tree is what the buffers paid for. The chains were stitched by location before the tree existed, and
only 3,229 of the 13,863 hops of run 24 joined two flops on one leaf net. After the tree,
``flow/scan_order.tcl`` keeps each chain's flops, first flop and last flop, and orders the rest leaf
net by leaf net, nearest first. In run 24 that put 11,957 hops on one leaf net, and the scan inputs
below the 5 ps margin fell from 1,046 to 167 before any repair::

  scan order before: 13871 flops, 3229 of 13863 hops on one leaf net, 48131 um
  scan order after: 12605 scan inputs joined anew, 80 path buffers removed, 11957 hops on one leaf net, 50946 um
  scan order after: 13871 scan inputs, worst hold -35.5 ps, 167 below the 5 ps margin

Run 10 ordered the leaf nets by where the old chain first swept them, which doubled the scan wiring
(54,683 to 116,016 um). From run 11 on, the next leaf net is the one with the nearest flop left, which
adds 3 to 35% instead. The worst hop stays at -35.5 ps: it is a chain's fixed first flop, behind its
scan input port, and is repaired like any other path.

Run 5 found the flow's hold slack 2.4 ps above the sign-off's at the fast corner (+15.0 ps at global
route against +12.6 ps), so the repair margin over the 10 ps hold uncertainty went from 15 to 5 ps.
Run 16 then showed that detailed routing takes up to 10 ps off one kind of path, the write data into
an SRAM, against the global route's estimate: ``u_tracker.l3_fill_rights[1]`` to ``wd_in[45]`` of the
way 3 data bank read +8.3 ps at global route and -1.3 ps in the sign-off. Run 17 raised the margin to
10 ps everywhere; the same path still ended at +1.6 ps and the overflow rose to 76 tracks. From run 18
on, hold repair at global route sees 10 ps more uncertainty at the SRAM clock pins only
(``BANK_HOLD_GUARD``), and the final report drops it again. The path then ended at +6.4 ps in the flow
(run 18) and at +5.2 ps in the sign-off (run 21).

Run 21 passed the whole sign-off, but the project's scan shift check failed on it::

  FAIL chains hold 13813 of 13871 scan flops

The new order ended a chain's loop when the last leaf net was picked, so the flops left on that net
kept their old scan inputs: 58 flops fell off the chains, and 25 flop outputs fed two scan inputs. The
loop now runs until the leaf net is empty, and the script stops the flow unless every flop is in the
new order once and every scan input is driven by the flop before it. Run 24 repeats run 21 with that
fix; its shift simulation passes through all eight chains (13,871 flops, ``SCAN PASS``).

SRAM clock pins
---------------

Each SRAM's clock pin is 0.34 um from the corner of its pin edge that faces the core edge, at the far
end of a pin channel with no rows. Run 5 legalized each bank's clock buffer to the nearest row, 8 to
78 um away. The bank rows now stand 3.24 um off the core edges, the 2 um halo and four rows, and
each clock buffer is placed on the free site nearest its pin before the rest is legalized around it.
Runs 10 and 11 stood 2.70 and 2.97 um off: the row cut drops a strip of two or three rows beyond a
halo, so the buffers still went to the band, 44 um away. From run 12 on, they stand 2.6 to 2.7 um from
their pins (the park SRAM's buffer was already 2.7 um away in the rows east of it).

The slow-corner figures are the flow's own clock reports (``4_cts_clocks.rpt``, ``5_1_grt_clocks.rpt``
and ``6_final_clocks.rpt``); run 5's reports gave only the worst pin of the tree.

================================== ====================== ======================
Slow corner, flow's report         Run 5                  Run 24
================================== ====================== ======================
buffer to clock pin                8 to 78 um             2.6 to 2.7 um
bank clock pin slew, tree stage    up to 83.8 ps          23.6 to 24.6 ps
bank clock pin slew, final         not reported           24.5 to 25.0 ps
bank latency, final                not reported           260.1 to 280.1 ps
register latency, final            253.9 to 295.3 ps      247.4 to 283.3 ps,
                                   (mean 271.8 ps)        mean 262.3 ps
worst slew in the tree, final      78.0 ps (leaf input)   78.9 ps (leaf input)
================================== ====================== ======================

Each buffer hangs on the net above the leaf buffer nearest to it, which lies in the band, so its
input wire crosses the bank row (12 to 85 um). Runs 19 and 20 hung the buffers one level higher to
clock the banks earlier. That took the global route's setup slack to -12.1 and -3.1 ps and the tree's
skew to 70 ps, and was dropped. The SDC sets no ``-clock_path`` transition limit, so the sign-off's
clock-pin slew limit applies at typical (60 ps); the worst slew of the tree at the slow corner is at
the input of a leaf buffer behind a clock gate, not at an SRAM.

Overflow above the park SRAM
----------------------------

``flow/pdn_neck.tcl`` takes the rail stacks out from half a strap pitch west of the south row's end
to half a pitch east of the park SRAM, and from a pitch below the top of the park's halo to the north
row's halo, outside the SRAM grids. Runs 12 to 14 showed that the band's traffic also crosses the park
SRAM itself, where M6 is the only horizontal layer and every M5 to M8 stack of the SRAM grid has an M6
pad as tall as the M8 strap is wide. The M8 straps over the SRAMs are now 0.4 um wide at the M9 pitch
of 10.8 um, where they were 0.6 um at 5.4 um.

========== ========================================== ============== ============= ===============
Run        Change                                     Overflow,      Setup at      IR drop
                                                      first / final  global route  (sign-off)
========== ========================================== ============== ============= ===============
5          reference                                  27 / 97        +90.8 ps      0.91%
12         stacks out above the park, 21 x 10 um      68 / 211       +35.9 ps      1.36%
13         stacks out in 32 x 31 um                   17 / 53        +64.9 ps      not run
14         and the SRAM M8 straps thinned             18 / 3         +62.3 ps      2.68%
15         M4 reserve off outside SRAM pin edges      33 / 59        +56.3 ps      not run
16         stacks out in 32 x 19 um, SRAM M8 thinned  16 / 14        +49.7 ps      1.93%
24         as run 16, with the later fixes            12 / 10        +51.8 ps      2.05%
========== ========================================== ============== ============= ===============

Run 14 came closest to no overflow, but its drop of 2.68% against the limit of 3% sat in rows east of
the north row that the halo cuts off on the west, so that their rails were fed from one side only.
From run 16 on, the stacks stay in those rows, and the drop is 1.93% (run 16) and 2.05% (run 24).
Run 15 took the M4 reserve down to 0.10 outside the SRAM pin edges and overflowed on M4, so it was
dropped. In run 18, which run 24 follows up to the tree, the 14 edges left, one track each, lay in
the gcell columns under the M9 straps at x 113.4, 135.1 and 140.8 um, just outside the stack-free
area; run 24 ends with 10, every edge with free tracks, and detailed routing ends with no
violation.

Run 24
------

Run 24 is the layout that the sign-off judged (``build/signoff/run24``; excerpt in ``signoff_run24.txt``). It gave SIGNOFF PASS with 28
checks passed and frozen, antenna, rebuilt, levels, faults and record not applicable, and its figures
were written to ``runs/signoff.csv``. Every project check passed on it (scan shift, four-state
simulation, floorplan, SLVT share 4.3%, protocol models).

===================================== ==================== ====================
Figure                                Run 5                Run 24
===================================== ==================== ====================
hold buffers inserted (tree / route)  8,309 / 2,046        2,092 / 1,185
hold buffers in the final layout      10,355               3,277
placed cells (sign-off)               65,529               58,709
cell area (sign-off)                  10,425.7 um2         9,814.0 um2
utilization                           62.0%                59.8%
power on the workload (sign-off)      56.87 mW             57.16 mW
setup slack, SS (sign-off)            +103.3 ps            +89.1 ps
hold slack, FF (sign-off)             +12.6 ps             +5.6 ps
global-route overflow, first / final  27 / 97              12 / 10
router violations, deck markers       0, 0                 0, 0
IR drop (sign-off)                    0.91%                2.05%
clock skew, port skew (sign-off)      40.4 ps, 16.6 ps     32.4 ps, 17.4 ps
clock-pin slew, typical (sign-off)    43.2 ps              33.0 ps
signal wire length (sign-off)         617,061 um           629,000 um
===================================== ==================== ====================

The hold slack at the fast corner is now close to the margin that repair aims at: +5.6 ps on the scan
input of ``u_tracker.g_entry[10].result[38]``, where run 5 carried 15 ps of margin everywhere. The
power rises by 0.3 mW (0.5%) although the cell area falls by 6%; the cause was not analysed, and the
SRAMs, at 51 mW by their stated power, set most of it. The drop more than doubles with the stacks
left out, and stays at two thirds of the limit.

The kit update's cost measured again on run 24 is in *Kit-update scripts*, section Frozen layout:
3,148 banned BUFx2 (1,886 of them hold buffers, from 7,864 in run 5) and 5.8 ps of setup under the
raised capacitance.
