Kit-update ECO
==============

Run 26 is ``make eco`` on the frozen database of run 24 (``build/flow/results``), with the derived kit
update of ``make kit-update``, at 4 threads. The stages took about two minutes in all. The figures
below are from ``build/eco/eco_record.rpt``.

The scripts were first tried on the frozen layout of run 5, which held 9,133 banned BUFx2. There they
removed 7,864 hold buffers, resized 1,269 cells, added 1,490 hold buffers, moved 0.62% of the frozen
logic cells and routed with no violation, with +83.5 ps of setup and +2.3 ps of hold after extraction
with the raised rules. Run 22 ran them on run 21, whose scan chains turned out to be cut (see
*Closure of the frozen layout*): 3,273 banned instances to 0, 0.58% moved, +71.1 ps and +8.2 ps after
extraction. Its sign-off run was stopped when the chains were found cut.

Run 25 ran them on run 24. Its own check passed with +5.0 ps of hold at the fast corner, but the
sign-off failed on hold at 29 input ports::

  fail hold/func/FF: -0.007596 ns (at least 0), eng3_req_data[58] to
       g_engine[3].u_req_slice.skid_data[58]$_DFF_P_/D; 29 of 28482 endpoints miss

The port budgets count from the mean clock arrival at the registers when the constraints are read,
and every stage read them right after the database, before it had any parasitics. Read again with the
extracted parasitics, the same path gave -5.4 ps in the ECO's own session, where it had given +5.0 ps,
because the input delay moved from 148.6 to 138.2 ps. Every stage now reads the constraints again once
its parasitics are in place (global-route estimates or the extracted SPEF), before repair and before
the check. The frozen flow is not affected: it writes its constraints with the budgets resolved after
the clock tree, and its sign-off passed.

Stages
------

::

  1_prepare: banned instances: 3148 (BUFx2: 3104 R, 33 L, 11 SL)
             BUFx3 instances, kept as they are: 803
             clock tree cells locked: 1601, instances marked FIRM: 57099
  2_replace: hold buffers removed: 1886
             resized BUFx2 -> BUFx4: 1218 R, 33 L, 11 SL
             FIRM neighbours released: 294, resized cells that could not keep their origin: 318
             frozen logic cells moved: 294 of 55561, 0.53%
  3_global_route  slow  setup 19.1 ps  hold -12.7 ps    fast  hold -22.4 ps (TNS -570.1 ps)
  4_repair: cells added: 1244 (1243 BUFx4_R, 1 TIELOx1_R), frozen cells resized: 0
  after repair    slow  setup 19.1 ps  hold  25.1 ps    fast  hold   8.8 ps
  5_detailed_route: router violations: 0
  extracted       slow  setup 58.9 ps  hold  26.9 ps    fast  hold   6.2 ps   (raised rules)
  check: pass
  7_finish: pins, macros, taps and 1610 clock cells changed: 0
            BUFx3 cells added or resized by the ECO: 0
            banned instances: 0 of 58076

The hold buffers come out first and hold is repaired again with allowed cells, so the slack at global
route before repair shows what they held: -22.4 ps at the fast corner. Repair adds 1,243 BUFx4 hold
buffers in place of the 1,886 BUFx2 that were removed, with the frozen flow's margins (5 ps, and 10 ps
more at the SRAM clock pins at global route); why fewer were needed was not analysed. The tie cell
comes from the repair of tie fanout. The 318 resized cells that could not keep their origin stood
against a locked cell, a register, another resized cell or a row end; the 294 released neighbours are
the frozen cells that moved. Setup at global route reads 19.1 ps, 40 ps below the figure after
extraction; the frozen flow shows a gap of the same kind (run 24: +51.8 ps at global route, +89.1 ps in
the sign-off).

The incremental global route starts from the routes already in the database, which it reads as
626 tracks over the adjusted capacity (GRT-1276), where the frozen flow's own global route ended at
10. After the edits it reports 193 tracks on 184 edges, and after repair 89 on 89, each with free
tracks, and detailed routing then finishes with no violation. The starting figure is broken down
under *Overflow at the start of the incremental route* below.

Sign-off
--------

``signoff run signoff/boaster_atc_eco.toml`` on run 26 (``build/signoff/eco26``; excerpt in ``signoff_eco26.txt``) gave SIGNOFF PASS
with 29 checks passed, ``frozen`` among them (logic, ports, pins, pin order, outline and clock tree
kept from the frozen final database), and antenna, rebuilt, levels, faults and record not applicable.
Its figures were written to ``runs/signoff.csv`` under ``boaster_atc_eco``. The ECO's own checks
passed: no banned instance (0 of 58,076; 3,148 in the frozen netlist, which ``eco-banned-bad``
requires), 99.47% of the frozen logic cells kept (55,267 of 55,561; a copy with one cell in 16 moved
or renamed fails at 93.75%), scan shift through all eight chains, four-state simulation of the ECO
netlist, the floorplan checks and an SLVT share of 4.4%.

=========================================== ==================== ====================
Figure                                      Frozen (run 24)      ECO (run 26)
=========================================== ==================== ====================
banned instances                            3,148                0
BUFx3 instances                             803                  803
frozen logic cells kept in place            (reference)          99.47%
placed cells (sign-off)                     58,709               58,067
cell area (sign-off)                        9,814.0 um2          9,840.3 um2
extraction rules                            kit's                M2 to M5 cap +10%
setup slack, SS (sign-off)                  +89.1 ps             +68.3 ps
hold slack, FF (sign-off)                   +5.6 ps              +6.0 ps
IR drop (sign-off)                          2.05%                2.07%
power on the workload (sign-off)            57.16 mW             57.25 mW
clock skew, port skew (sign-off)            32.4 ps, 17.4 ps     35.3 ps, 17.9 ps
router violations, deck markers             0, 0                 0, 0
signal wire length (sign-off)               629,000 um           629,318 um
=========================================== ==================== ====================

Setup loses 20.8 ps, more than the 5.8 ps that ``make eco-measure`` gave for the raised capacitance
alone on the frozen layout. The loss is broken down under *Setup lost in the ECO* below.

Overflow at the start of the incremental route
----------------------------------------------

The global-route stage was run again on a copy of run 26's ``2_replace.odb``, with the usage and
capacity of every gcell and layer dumped from the database before and after the incremental route
starts. The database holds the congestion of the frozen flow's last global route, and it reads exactly
10 tracks over, the figure of run 24. The 626 tracks lie on 597 gcells of every signal layer, most of
them (70%) on M5 to M7, in gcell columns under the M9 straps near the park SRAM (M5 at x 130 to
136 um, M7 at x 141 um), at x 93 um and along the west edge:

===== ================ ================================
Layer Tracks over      Worst gcell columns (tracks)
===== ================ ================================
M2    43 on 43 gcells  spread, one track each
M3    41 on 40         spread
M4    105 on 104       spread
M5    158 on 150       x 135.7 um (29), x 5.1 um (26)
M6    179 on 160       x 127.7 um (7)
M7    100 on 100       x 93.5 um (28), x 4.6 um (16)
===== ================ ================================

The same start on the frozen final database and on the prepare stage's database reads no overflow at
all, so the 626 tracks come from the replace stage. When it removes the 1,886 hold buffers, the router
destroys the wires of the 1,636 nets that they joined and says so in the replace log (the router's
messages are kept with the tools' log excerpts). These nets start the incremental route from their
global routes, which lie higher than their wires did (the guides of the frozen layout hold 116 mm of
M6 and 72 mm of M7, against 93 mm and 44 mm of detailed wire). Against the prepare stage, usage rises
by 1,144 tracks on M6 and 995 on M7 and falls on M2 to M5. Of the 597 gcells over capacity, 457 had no
free track and 104 had one before the replace stage, and each gains 1 to 3 tracks. The 626 tracks are
therefore real demand of the nets that the ECO changed, laid over edges that the frozen wires already
fill to the adjusted capacity. They are not the reserve, because with every layer adjustment at 0 the
start still reads 507 tracks, and they are not pin access, because most of them lie on M5 to M7, far
above the pins. The incremental route then reroutes the changed nets, and 193 tracks are left.

Setup lost in the ECO
---------------------

The sign-off's worst setup endpoint at SS changes. The SRAM and tracker paths that set run 24's slack
lose 6 to 8 ps each, the raised capacitance and little else, while the clock-gate enable behind the
``xlt_ready`` port, fifth in run 24, loses 34.3 ps and becomes the worst:

======================================================================= ========= ========
Path (func mode, SS, sign-off)                                          Run 24    Run 26
======================================================================= ========= ========
``xlt_ready`` to the enable of ``u_xlt_slice.g_skid.u_skid_gate.u_icg`` +102.6 ps +68.3 ps
``g_way[1].u_tag`` SRAM to ``u_lookup.l3_way[1]``                       +89.1 ps  +81.5 ps
``g_way[2].u_data`` SRAM to ``u_lookup.l3_hit_x``                       +93.5 ps  +85.2 ps
``u_tracker.g_entry[42].state[1]`` to ``u_tracker.fill_entry[0]``       +96.2 ps  +89.9 ps
======================================================================= ========= ========

On the clock-gate path the frozen layout held two BUFx2 hold buffers between the port and its input
buffer, shared by the three loads of the port. The replace stage removed them and resized the input
buffer from BUFx2 to BUFx4, and hold repair then put two BUFx4 behind the input buffer, on the branch
to the clock gate alone::

  run 24  ^ xlt_ready  hold11145 BUFx2 27.0  hold11146 BUFx2 24.5  input861 BUFx2 53.6
          v NOR2x1 38.5  v OA211x2 72.5  ENA 1.1233 ns, setup time 54.5 ps
  run 26  v xlt_ready  input861 BUFx4 55.9  hold12427 BUFx4 55.9  hold13155 BUFx4 41.7
          ^ NOR2x1 23.6  ^ OA211x2 59.4  ENA 1.1463 ns, setup time 67.0 ps

The two hold buffers now cost 97.6 ps where the old pair cost 51.5 ps (the first figure includes the
input buffer's wire). The gate logic runs 28 ps faster on the other edge, so the data arrive 20.3 ps
later after the port. The falling edge at the port now ends as a rising enable, whose setup time at
the ICGx1 is 12.5 ps longer. The port's input delay starts 2.7 ps later, because the budget counts from
the mean clock arrival, and the capture clock comes 1.2 ps later. That is 2.7 + 20.3 + 12.5 - 1.2 =
34.3 ps. No derate applies, and the gate logic and the capture clock are the frozen cells. Hold
repair adds buffers only at endpoints that miss the 5 ps hold margin, so the enable missed it at global
route once the frozen pair was gone. The shift mode's worst path (``u_apb_slave.request_addr[8]`` to
``response_rdata[1]``, +320.8 to +303.4 ps) keeps the same eleven cells, and every stage is 1 to 4 ps
slower, which is the raised capacitance alone.

The ECO's own check (the router's extraction with the raised rules) was also run on the frozen final
database. It gives the same picture: the clock-gate enable falls from +96.7 to +66.6 ps, and the
check's worst endpoint, ``u_treq_slice.out_data[68]`` at +58.9 ps, was +67.5 ps on the frozen layout.
That endpoint's 8.6 ps were not broken down. Under this measure the ECO loses 4.5 ps in all (+63.4
to +58.9 ps) where the sign-off shows 20.8 ps, because the frozen layout's worst endpoint is another
one there.

Setup margin of hold repair
---------------------------

The hold buffers are placed by hold repair with a setup margin of 0 at global route, where setup
reads about 40 ps below the extracted figure. A setup margin of 30 ps on both hold repair calls of
the repair stage was tried on a copy of run 24's database, with the other stages as ``make eco`` runs
them:

================================= ================== ==================
Check stage (raised rules)        Margin 0 (run 26)  Margin 30 ps
================================= ================== ==================
cells added by repair             1,244              1,244
setup, SS, func                   +58.9 ps           +58.9 ps
setup, SS, shift                  +291.7 ps          +291.7 ps
hold, FF                          +6.2 ps            +6.2 ps
================================= ================== ==================

The repair added the same cells, so the margin never held a buffer back. Either every path that got
a hold buffer kept more than 30 ps of setup at global route, or hold repair does not weigh the margin
against a hold miss; which of the two was not checked. The loss comes from the cells that the kit
update leaves for hold. With HB1xp67 to HB4xp67, BUFx2 and BUFx3 out, BUFx4 is the smallest buffer,
and it buys hold at a higher price in setup. In the check's reports a falling BUFx2 hold buffer with
0.6 fF of load gives 12.5 ps at FF, and it gave 27.6 ps (rising) at SS, while a falling BUFx4 with the
same load gives 16.2 ps at FF and 50.6 ps at SS. No scripted cause was found, and the scripts are left
as they were, since the margin changed nothing.


ECO of run 31 (run 32)
----------------------

Run 32 is ``make eco`` on the frozen database of run 31, whose clock tree was rebuilt (*Clock tree at
the slow corner*). The scripts are unchanged.

::

  1_prepare: banned instances: 3614 (BUFx2: 3419 R, 131 L, 64 SL)
             BUFx3 instances, kept as they are: 574
             clock tree cells locked: 2010, instances marked FIRM: 57698
  2_replace: hold buffers removed: 2123, cells resized: 1491
             frozen logic cells moved: 367 of 56104, 0.65%
  check:     extracted slow setup 117.3 ps, fast hold 6.1 ps, check: pass
  eco:       cells added: 1437 (1,432 BUFx4, 3 BUFx6f, 2 BUFx4f), banned instances left: 0

The incremental global route reads 802 tracks over capacity from the database, 711 after the edits and
952 after repair, all on edges with free tracks, and detailed routing ends with no violation. The
start is higher than run 26's 626 for the reason given above: the replace stage removes 2,123 hold
buffers, and the 1,732 nets that they joined start again from their global routes, over a frozen
layout whose tree takes more of M5 to M7 than run 24's did. The figures after the edits and after
repair were not broken down further.

The whole sign-off of run 32 passed every check but ``record``, which compared with run 26's figures,
and the clock-path measurement read 48.7 ps at SS under the raised rules. Setup falls from +138.3 ps
(run 31) to +120.9 ps, 17.4 ps, where ``make eco-measure`` gives 10.6 ps for the raised capacitance
alone (96.8 to 86.2 ps). The worst endpoint is again a port to a stream slice's clock-gate enable,
``ep_treq_ready`` to ``u_treq_slice.g_skid.u_skid_gate.u_icg`` at +120.9 ps, with a BUFx4 hold buffer
behind the input buffer (41.3 ps at SS) and a rising enable at the gate (67.8 ps of setup time). The
paths inside the block lose 4 to 12 ps:

======================================================================= ========= ========
Path (func mode, SS, sign-off)                                          Run 31    Run 32
======================================================================= ========= ========
``ep_treq_ready`` to the enable of ``u_treq_slice.g_skid.u_skid_gate``  not among  +120.9 ps
                                                                        the worst
``ep_inv_valid`` to the enable of ``u_inv_slice.u_out_gate.u_icg``      +154.3 ps +128.7 ps
``g_counter[6].count[0]`` to ``count[31]``                              +138.3 ps +134.0 ps
``u_tracker.fill_valid`` to ``u_lookup.l2_park_parity``                 +147.9 ps +136.4 ps
======================================================================= ========= ========

The cause is the one found on run 26. No scripted fix was found.
