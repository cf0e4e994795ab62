Revision C
==========

Run 37 added spare cells to revision B's database (run 36), and runs 38 to 41 made revision C
(*Boaster-ATC Specification*, section Revision C) as a metal-only ECO of that tape-out database, at 8
threads. Run 37 is revision B's database of record, run 41 revision C's. Each ``make revc-eco`` from
the patch to the merged GDS takes about two minutes, the proof of the patched netlist 40 s of it.

Run 37: spare cells
-------------------

``make spares`` on run 36's final database (1 min 25 s; two runs gave the same DEF and netlist byte
for byte). 600 spare cells in 40 clusters, 1.01% of 59,153 logic cells, no start cell moved, 80 tie
nets routed with no router violation, 216 neighbouring nets rerouted by that routing (8 of them
clock nets, none with other pins). The farthest logic cell is 17.38 um from a cluster's centre
(``output876``); 99% are within 15.83 um. Sign-off ``build/signoff/revb_spares``: SIGNOFF PASS, 30
checks (excerpt ``signoff_revb37.txt``), after a first run that refused the 80 spare flops as sinks
added to run 32's clock tree; they are listed under ``[frozen] except``.

================================ ==================== ====================
Figure                           Run 36               Run 37
================================ ==================== ====================
setup at SS / hold at FF         +115.5 / +6.06 ps    +115.5 / +6.06 ps
cells placed / cell area         59,153 / 10,016 um2  59,753 / 10,085 um2
utilization                      60.5%                60.8%
power on the workload / IR drop  57.14 mW / 2.55%     57.15 mW / 2.57%
nets rerouted against run 32     3,391                3,571
================================ ==================== ====================

Runs 38 to 41: the patch
------------------------

Synthesis of revision C's RTL gives 13,873 registers, one more than revision B's. The comparison
(``make revc-compare``) names 274 points in four rounds: 209 registers that change (144 tracker entry
states, the ports' ``unsent`` and ``send``, the arbiter's sequence registers and ``last_port``,
``l2_set``, ``l2_kind``, ``l2_valid``, the invalidation unit's ``read_set`` and ``state``, and
``response_rdata[0]``), one new register (``u_arbiter.walk_turn``) and all 64 address bits of the eight
banks. The patch rebuilds the change at the nets that feed them (``eco/revc/patch_spec.tcl``), so the
points follow from fewer edits: the invalidation unit's WALK decode reaches the arbiter through
inv_wins, and ``response_rdata[0]`` takes the ID's new bit.

Every form below was proved equal to revision C's RTL (``make revc-patch-equivalence``) unless stated,
and timed after extraction with the raised rules by the stage's own check (setup at SS, worst endpoint).

====== ========================================================== ============================================
Run    Form of the patch                                          Result
====== ========================================================== ============================================
38     each gate on the spare nearest to what it connects,        proof undecided after 897 s: the flop held
       the walk turn flop holding its complement                  the complement of the RTL register
38     the flop holding the turn itself                           proved in 40 s; the router found no access
                                                                  point on ``spare_c20_ao21_0/Y`` (DRT-0073)
38     that spare passed over                                     -276.8 ps, 27 slew misses: the OR gate was
                                                                  taken 50 um west, and any_port's own OR3x1
                                                                  drove the new wire at 424 ps of slew
38     gates anchored at the grant logic, any_port from its       three end-of-line violations on M2 between
       buffered copy, pass as an OA21                             the OA21's pins A2 and B, with three net
                                                                  assignments, at two clusters
38     no OA21                                                    -144.7 ps: any_port passes four gates
39     inv_wins as (inv_valid and not turn) or (inv_valid and     -76.6 ps
       no fill and no port); one repeater
39     the fill and port grants on (inv_valid and not turn)       -144.8 ps: the moved pin made the router
                                                                  reroute the select's 125 um wire lower and
                                                                  longer (38.7 fF for 25.6)
39     without that; any_port anew from the ports' send_valid     -61.0 ps
39     a second repeater beside the grant logic                   -53.1 ps (bank address -35.9 ps)
39     the grants' change again                                   -128.7 ps at the bank address
39     a copy of the select beside the bank address logic         -212.8 ps: the two early terms crossed the
                                                                  block from x1 gates at 664 ps of slew
39     the early terms through spare buffers                      -24.4 ps
39     the far buffer on the direct line (``spare_c20_buf_0``)    three end-of-line violations against the
                                                                  cluster's tie net
40     the far term from the NAND of the local copy, its AND at   +29.2 ps, but the walk turn's leaf
       the far end                                                (``clknet_leaf_123_clk``) rose to 63.5 ps
                                                                  of slew at SS, over 60 ps, with the flop
                                                                  11 um from the leaf's sinks
40     the flop on the pipeline clock gate's leaf                 proof undecided after 835 s: that gate
       (``clknet_leaf_29__014516_``, 34 ps)                       stops in a stall, so the flop would miss
                                                                  a reset that comes during one
41     the flop on ``clknet_leaf_123_clk`` 7 um from its sinks    +22.1 ps, hold +6.1 ps, no electrical
       (``spare_c20_sdfh_1``)                                     violation; sign-off below
====== ========================================================== ============================================

Run 41 connects 24 spares (``build/revc/db/used_spares.txt``): 9 in cluster 26 beside the grant
logic, 3 in cluster 8 beside the ports, 3 in cluster 12 beside the bank address logic, 3 in cluster
16 beside the APB read data, the walk turn flop and the read-slot NAND in cluster 20, and three
buffers and an AO21 in clusters 14, 25 and 27. Three spares are passed over because the held wiring shuts their pins in. The route
stage changed 56 nets: 24 new and 32 existing, among them ``clknet_leaf_123_clk``, which keeps its
wiring and gains the flop's branch, the scan enable net ``net5748``, 11 tie nets of 8 clusters, and
``_016124_`` and ``_016138_``, whose cells are left driving nothing. Every other net and every shape on
V7, M8, V8 and M9 is the same as in run 37 (``scripts/wiring_held.py``); the finish stage found no
cell added, removed, moved or resized.

Run 41: sign-off
----------------

``signoff run signoff/boaster_atc_revc.toml --record`` (``build/signoff/boaster_atc_revc``): SIGNOFF PASS,
29 checks, the record written (excerpt ``signoff_revc41.txt``). A first run without ``--record`` had
passed every other check.

================================ ==================== ====================
Figure                           Run 37               Run 41
================================ ==================== ====================
setup at SS, func / shift        +115.5 / +296.4 ps   +46.6 / +296.4 ps
hold at FF                       +6.06 ps             +6.06 ps
cells placed / cell area         59,753 / 10,085 um2  the same cells in the same places
cells added, removed, resized,   (against run 32)     0, 0, 0, 0
moved
nets rerouted                    (against run 32)     56
clock latency / skew at SS       278.9 / 45.2 ps      279.2 / 45.6 ps
power on the workload / IR drop  57.15 mW / 2.57%     57.23 mW / 2.57%
DRC, router and deck             0 and 0              0 and 0
lines / branches / mutants       100% / 99.67% / 30   100% / 99.68% / 29 of 30 (one survivor,
                                 of 30                ``u_tracker.g_entry[20].stale`` stuck at 0)
================================ ==================== ====================

The setup loss against run 37 is the walk turn's path from any_port into the bank address select,
which revision C's rule adds; the own check's +22.1 ps and the sign-off's +46.6 ps differ as run 36's
did (+108.0 against +115.5 ps).

Own checks
----------

``make revision-c-checks`` in a clean clone at commit 4829d30 passed (exit 0): no banned instance in
59,762 (run 32's 574 BUFx3 refused); 56 nets rewired, all of them listed as changed, and a moved held
segment refused; the final netlist with the walk turn held at 0 equal to revision B's RTL with only the
ID changed to 0x4154_4303, every output bit compared (EQUIVALENT in 79 s; 16 s in the project
checkout), and held at 1 refused (the designs differ at a bank address bit after 570 frames, 593 s
of a 600 s budget); 13,873 scan flops in 8 chains, the walk turn in its ``clk`` chain, 79 spare flops
apart with their clocks tied low, and the walk turn left out of its chain or a chained flop cut out
refused; scan shift, four-state with revision C's bench, floorplan and pin sides, SLVT 6.0%, clock-path
slew 56.2 ps at SS in both modes (u_tracker.fill_valid's pin on the walk turn's leaf), the hand-off with
the same outline and pins; the comparison refusing revision B against itself; the patch proof; the
pipeline model's copy and its four failing copies; seeds 2 to 100 all passing, and on revision B's RTL
exactly 50, 89, 90 and 94 failing; the walk tests and the stale-entry test failing on revision B's RTL
and on the copy with ``u_tracker.g_entry[20].stale`` stuck at 0.
