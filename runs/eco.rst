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
tracks, and detailed routing then finishes with no violation. The starting figure was not analysed beyond the message, so it is
not known how much of it is the reserve that the detailed router uses and the global router does not
count.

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
alone on the frozen layout; the rest was not broken down.

