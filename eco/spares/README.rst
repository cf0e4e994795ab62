Spare cells
===========

Revision B's tape-out database is run 36's final database with spare cells added by a stage of its
own, so that revision C can be made from them as a metal-only ECO. It is the database that
``signoff/boaster_atc_revb.toml`` signs off, that revision B's own checks read and that goes to the
top. ``make spares`` builds it in ``build/spares`` from ``build/revb/results/revb_final``, which it reads
where it stands and never rebuilds, at commit 4054747; later checkouts leave it outside the build,
since revision C's RTL there carries the early reset. The placement code (``plan.tcl``,
``cells.tcl``) and ``make spare-report`` also serve the wide derivative's spares.

Clusters
--------

The spares stand in clusters of 15 RVT cells. Every master is allowed under both readings of the kit
update's ban. The gates have drive x1, but for the OR-AND, whose only drive is x2, and the buffer,
where BUFx4 is the smallest that neither reading bans. The flops are the SDFHx1 that the design's scan
flops use.

=============== ============== ===== ==========================================
Cell            Master         Count Inputs
=============== ============== ===== ==========================================
scan flop       SDFHx1         2     D, SI, SE and CLK low
NAND2           NAND2x1        2     low
NOR2            NOR2x1         2     high
inverter        INVx1          2     low
AND-OR          AO21x1         1     low
OR-AND          OA21x2         1     high
2:1 mux         AO22x1, INVx1  1 + 1 low
buffer          BUFx4          1     low
tie high        TIEHIx1        1
tie low         TIELOx1        1
=============== ============== ===== ==========================================

The kit has no multiplexer. The mux is an AO22x1 with an inverter of its own, placed beside it: the
select drives B2 and the inverter, whose output drives A2, and the two data inputs go to A1 and B1.

Every input is tied to its own cluster's TIEHI or TIELO net, at the level that turns off the series
stack of its gate, and every output is left open. The flop clocks are tied low, so the spare flops stay
out of the scan chains and out of the clock tree. Spare instances and tie nets are dont_touch, and the
spare cells are locked in place. Names follow ``spare_c<cluster>_<kind>_<index>`` (for example
``spare_c12_nand2_0``, ``spare_c12_tielo_0``), with the tie nets ``spare_c12_tielo`` and
``spare_c12_tiehi``. The mux pair is ``mux_ao22`` and ``mux_inv``.

Placement
---------

About 1% of the logic cells are spares: 40 clusters, 600 cells against run 36's 59,153 logic cells
(standard cells other than taps and fill). A cluster is wanted within 20 um of every logic cell,
measured in a straight line from the cell's centre to the centre of the box around the cluster's
cells. A change that wires a spare into a path then adds at most about 28 um of route each way (the
Manhattan detour of 20 um), which is 5.3 fF at the 0.19 fF/um of the kit update's signal wire
estimate, the input load of about six x1 gates.

The cluster centres come from three sources:

- a regular grid of 8 by 6 points over the core, 25.1 um by 23.5 um apart, whose cells reach no
  point farther than 17.2 um from their centre. A point over a macro moves to the nearest row if one
  lies within 8 um, and is dropped otherwise.
- the ends of the four pin channels between the banks, which have no rows. Each of these clusters
  stands in the clock rows beyond the channel's end, where the bank clock buffers sit.
- one more cluster on the farthest logic cell, as long as any cell is farther than 18 um from every
  centre. On run 36 this adds two clusters in the clock rows.

Each cluster goes into the free sites of three neighbouring rows within an 8 um window, the nearest
such window to its centre where all 15 cells fit, widest cells first and each as near the middle as it
fits. The windows found on run 36 lie at most 1.5 um from their centres, which the 2 um between the
planning reach of 18 um and the limit of 20 um covers. Legalization then runs with every start cell
locked, and the stage fails if any start cell moved.

Stage
-----

Each script reads the database of the step before and saves its own in ``build/spares/db``, with its
report in ``build/spares/reports``. The threads are pinned to 8, and two runs give the same DEF and
netlist.

=============== ========================= ====================================================
Script          Database                  Work
=============== ========================= ====================================================
``place.tcl``   ``1_place.odb``           removes the filler, plans the clusters, creates and
                                          ties the cells, and places them with every start
                                          cell locked
``route.tcl``   ``2_global_route.odb``,   routes the tie nets by an incremental global route
                ``3_detailed_route.odb``  and the router's incremental detailed route, with no
                                          violation left
``finish.tcl``  ``results/revb_spares.*`` fills, checks that no start cell changed and that
                                          every spare is held and tied to its own cluster,
                                          extracts with the raised rules and writes the
                                          database, DEF and netlist
=============== ========================= ====================================================

The cluster kinds, their ties and the reports are in ``cells.tcl``, and the planning, packing and
legalization in ``plan.tcl``; ``place.tcl`` sources both, and so does the wide derivative's flow
(``flow/spares.tcl``), which places its clusters the same way as its clock tree stage starts.

The GDS is merged as ``revb_final.gds`` is. The stage is redone when the content of run 36's DEF
changes, not its date: ``build/spares/start_def.sha256`` is rewritten only when the hash differs.

Checks
------

================================ ===========================================================
Make target                      Measure
================================ ===========================================================
``spare-report``                 spare count by master, clusters, share of the logic cells
                                 and the largest distance to a cluster; fails on a spare pin
                                 on any net but its own cluster's tie net, an open spare
                                 input, a master of either reading of the ban, and a logic
                                 cell farther than 20 um from a cluster
``spare-report-bad``             copies of the tape-out DEF with a spare output on a logic
                                 net, a spare input moved to a logic net, a spare BUFx3 and
                                 INVxp67, and one cluster moved onto another, each refused
``revb-scan-trace``              spare flops out of the chains counted apart, each with its
                                 clock on a tie-low net; every other scan flop in a chain
``revb-scan-unchained-bad``      a flop cut out of its chain and a spare flop clocked from a
                                 leaf net, both refused by name
================================ ===========================================================

Revision B's other checks read the tape-out database too. The spares add cells and move none, so the
share of run 32's logic cells kept in place is that of run 36.
