Kit-update scripts
==================

The kit release that follows the frozen design bans the weakest AOI, OAI, inverter and buffer cells in
every Vt and raises the capacitance per unit length of M2 to M5 by 10%, in extraction and in the flow's
layer RC. Both changes are derived from the installed ASAP7 platform by ``eco/derive_kit_update.tcl``,
which writes a derived ``setRC.tcl``, ``rcx_patterns.rules`` and ``banned_cells.txt`` into a build folder
(``build/eco/kit``) together with ``kit_update.log``, the record of every decision below. Nothing of the
kit is copied into the repository.

Layer RC
--------

Every ``set_layer_rc`` capacitance of M2 to M5 is multiplied by 1.10. Resistances, vias and the other
layers are unchanged.

The two ``set_wire_rc`` lines are averages that stand for wiring before global routing, spread over
several layers. Their capacitance is also multiplied by 1.10. The average is a length-weighted mean of
layer values, and only M2 to M5 rise, so no mix of layers can raise it by more than 10%. The full
factor therefore bounds the estimate from above, and repair before routing never works against a wire
that is lighter than the routed one. The pessimism is at most 10% of the share of wiring on M1, M6 and
M7.

Extraction rules
----------------

Each table of the OpenRCX rules is headed by the layer of the wire that it describes, as in
``Metal 3 UNDER 4``, ``Metal 2 OVER 1 UNDER 3`` or ``Metal 2 DIAGUNDER 3``. A row of a capacitance table
holds the spacing, the coupling capacitance, the fringe (or, in a DIAGUNDER table, the diagonal)
capacitance and the resistance per unit length. ``RESOVER`` rows hold two spacings and a resistance and
carry no capacitance.

The rule is: in every table of an M2, M3, M4 or M5 wire, columns two and three are multiplied by 1.10,
whatever the other layer of the table. Coupling between two layers in the range is therefore raised
(``Metal 3 UNDER 4``), and so is an M2 to M5 wire's capacitance to M1, M6 or M7 (``Metal 5 UNDER 6``).
Tables of M1 and of M6 and above are left as they are, also where the other layer is in the range
(``Metal 1 UNDER 2``, ``Metal 6 OVER 5``). This keeps the rules consistent with the layer RC, where M1,
M6 and M7 do not change. Note that a crossing of M5 and M6 is then raised on the M5 side only.

Banned cells
------------

The cells are classified by the output function of the SS Liberty of each Vt (RVT, LVT, SLVT). A
buffer has the function ``A``, an inverter ``!A``. An OAI is a negated sum of products with disjoint
inputs, and an AOI a negated product of sums with disjoint inputs, with at least two terms and one term
of two or more inputs in both cases. NAND, NOR, MAJI and the three-level gates A2O1A1I, A2O1A1O1I and
O2A1O1I fall outside both classes. A family is the set of cells with the same function.

The smallest drive is the lowest drive in the cell name (xp33 is 0.33, x1p5 is 1.5, x12f is 12). Area
cannot decide it, because INVxp33, INVxp67 and INVx1 share one area (0.04374 um2), as do AOI21xp33 and
AOI21xp5. The measured drive resistance cannot decide it alone either, because cells of one named drive
differ by fractions of a percent (HB1xp67 to HB4xp67 lie between 9.57 and 9.61 kohm in RVT), which would
ban an arbitrary subset of equal cells. The script uses the names and checks them against the Liberty:
the output resistance (the slope of delay over the two largest loads at the fastest input slew, on the
weakest arc) must fall strictly from each named drive to the next, or the derivation stops.

Every AOI and OAI family loses its lowest drive, and the inverters and buffers lose their two lowest
drives with every cell of those drives. A family with a single drive loses its only cell.

.. list-table::
   :header-rows: 1

   * - Class
     - Banned in each Vt (suffix ``_ASAP7_75t_R``, ``_L`` and ``_SL``)
   * - AOI with a stronger drive left
     - AOI21xp33, AOI22xp33, AOI31xp33, AOI211xp5, AOI221xp5
   * - AOI with one drive
     - AOI32xp33, AOI33xp33, AOI222xp33, AOI311xp33, AOI321xp33, AOI322xp5, AOI331xp33, AOI332xp33,
       AOI333xp33
   * - OAI with a stronger drive left
     - OAI21xp33, OAI22xp33, OAI31xp33
   * - OAI with one drive
     - OAI32xp33, OAI33xp33, OAI211xp5, OAI221xp5, OAI222xp33, OAI311xp33, OAI321xp33, OAI322xp33,
       OAI331xp33, OAI332xp33, OAI333xp33
   * - Inverters
     - INVxp33, INVxp67
   * - Buffers
     - HB1xp67, HB2xp67, HB3xp67, HB4xp67 (drive 0.67), BUFx2 (drive 2)

That is 35 cells in each Vt and 105 in all. BUFx2 is banned under either reading of "the two smallest
buffers", because it is also the smallest buffer outside the HB delay cells.

Targets and checks
------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make kit-update``
     - derives the kit update into ``build/eco/kit``
   * - ``make banned-count``
     - counts banned instances in ``ECO_NETLIST`` (the final netlist of the flow by default)
   * - ``make eco-measure DEF=...``
     - setup WNS and TNS at SS and hold at FF of a layout, under the kit RC and the raised RC
   * - ``make eco``
     - runs the ECO stages on ``ECO_SOURCE`` (the flow's ``6_final.odb`` by default) and writes
       ``eco_final.odb``, ``.def``, ``.v`` and ``.gds`` into ``ECO_RESULTS`` (``build/eco/results``)

``eco/measure_slack.tcl`` reads the layout with the platform and SRAM LEFs, the SS and FF Liberty with
the SRAM views and ``constraints/boaster_atc_func.sdc`` with the clock tree marked as built. For each
RC it sources the matching ``setRC.tcl`` and extracts with the matching rules. A placed or tree DEF has
no wires, so its nets are estimated from the averaged wire RC instead, and the report says so. The
failing endpoint counts are taken over both corners.

ECO stages
----------

The ECO works on a copy of the frozen routed database, so the RTL, constraints and flow scripts stay as
they are and ``make layout`` still rebuilds the frozen design. Each stage is a script in ``eco/`` that
reads the database of the stage before, writes its own into ``ECO_OUT`` (``build/eco``) and appends
its figures to ``ECO_OUT/reports``. ``make eco`` gathers them in ``eco_record.rpt``. Every stage reads
the SS and FF Liberty with the SRAM views as the flow's corners ``slow`` and ``fast``, times the func
mode on these and the shift mode on ``shift_slow`` and ``shift_fast``, and sources the raised
``setRC.tcl``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - prepare
     - ``prepare.tcl``
     - counts banned and BUFx3 instances, removes the fillers, locks the clock tree and marks every
       other placed instance FIRM
   * - replace
     - ``replace.tcl``
     - removes the banned hold buffers, resizes every other banned instance, legalizes
   * - global route
     - ``global_route.tcl``
     - reroutes the changed nets incrementally and reports slack on global-route parasitics
   * - repair
     - ``repair.tcl``
     - repairs slew, capacitance and fanout, then hold and setup, and reroutes globally
   * - detailed route
     - ``detailed_route.tcl``
     - routes the changed nets and fails on any violation left
   * - check
     - ``check.tcl``, ``check_repair.tcl``
     - extracts with the raised rules and checks setup at SS, hold at FF and the electrical limits in
       both modes, with one more repair round if anything fails
   * - finish
     - ``finish.tcl``
     - releases the FIRM marks, fills, compares pins, macros, taps and the clock tree with the frozen
       layout and writes the results

The frozen cells are FIRM, so legalization and repair move, size or remove none of them unless a stage
releases it. The clock tree cells are locked like the macros and taps and are never released. Repair
runs with the nets of the clocks held as they are, without cell moves, pin swaps, cloning or buffer
removal, so its own work is new cells only. The margins are 5 ps for hold and 0 for setup
(``ECO_HOLD_MARGIN``, ``ECO_SETUP_MARGIN``), and new cells may be legalized up to
``ECO_MAX_DISPLACEMENT`` (10 um) away.

A banned buffer named ``hold<n>`` by the flow's hold repair is removed and its loads go back onto its
input net. Hold is repaired afterwards with allowed cells. Every other banned instance is resized to
the smallest allowed cell of its family in the same Vt, read from the family lines of
``kit_update.log`` in the order of rising drive. A cell is allowed if it is not banned, not barred by
the flow's dont-use list and not BUFx3, so BUFx2 becomes BUFx4. A family without an allowed cell stops
the stage. Under the reading of "the two smallest buffers" that counts only the BUF cells, BUFx3 is
banned as well, so the ECO never adds or resizes to BUFx3. The frozen layout's own BUFx3 instances stay
and are counted in the record.

A resized frozen cell keeps its placement origin (the lower-left corner of the placed cell, as in
DEF). A FIRM neighbour that it then overlaps is released, legalized and marked FIRM again, and it
counts as moved. Where the overlap is with a locked cell, a register, another resized cell or the end of
a row, the resized cell itself is legalized instead, so that no clock net is rerouted for a
neighbour. The share of frozen logic cells that moved (standard cells
other than taps, fillers and banned cells) is reported after each placement change, and finish fails
above 5%. The ECO also fails if any banned instance or any BUFx3 of its own is left,
or if a pin, macro, tap or clock tree cell differs from the frozen layout.

Incremental routing follows the edits. The wires of every net whose pins changed or moved are
destroyed, the incremental global route gives them new guides, and the detailed router routes them
while the sound wires stay. Timing at global route uses global-route parasitics under the raised layer
RC. The check extracts the routed layout with the raised rules and writes the SPEF, which the extra
repair round also reads.

Frozen layout
-------------

Measured on the routed layout of run 31 (59,718 placed cells). The synthesized netlist holds 2
BUFx2, from synthesis's own buffering. The layout holds 3,614 BUFx2 instances (3,419 RVT, 131 LVT, 64
SLVT): 2,123 hold buffers, 578 input and 488 output buffers, 340 from rebuffering and 85 from slew
repair. It also holds 574 BUFx3, which are banned only under the reading of the buffer clause that is
not used. ``make eco-measure`` on the same layout gives:

.. list-table::
   :header-rows: 1

   * - RC
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Hold TNS at FF (ps)
   * - kit
     - 96.8
     - 0
     - 5.2
     - 0
   * - raised
     - 86.2
     - 0
     - 6.1
     - 0

The raised RC costs 10.6 ps of setup slack and leaves hold where it was, so the ECO is set by the
banned cells rather than by timing. The SRAM views are typical only, so slack on SRAM paths is an
estimate. This measure reads the constraints before the parasitics, so its port budgets differ from
the sign-off's and its worst endpoint is another one. On run 24's layout (3,148 BUFx2, 1,886 of them
hold buffers) it gave 86.3 and 80.5 ps, and on run 4's (8,744 BUFx2, 7,314 hold buffers) 77.3 and
71.9 ps.

The kit update needs no RTL or test change, so its scripts work on the
database alone.

Revision B
----------

``eco/revb/`` holds revision B, a functional ECO of the kit-update database: the patches to the RTL,
the reference model, the testbench and the pipeline model, which ``make revb-source`` and ``make
model-revb`` apply to copies in ``build/revb``; the stage scripts of ``make revb-eco``, which reuse the
procedures of ``eco/setup.tcl``; and its own checks (``eco/revb/checks.mk``). The stages and checks
are described in *Boaster-ATC Specification*, section Revision B, and the runs in ``runs/revb.rst``.

Revision C
----------

``eco/spares/`` adds the spare cells to revision B's database, and ``eco/revc/`` holds revision C, the
metal-only ECO made from them: the patches to the RTL, reference model, testbench and pipeline model
on top of revision B's (``make revc-source``, ``make model-revc``); the patch itself as gates on named
nets (``patch_spec.tcl``) and the script that puts each on a spare (``patch.tcl``); the route stage that
holds every other wire (``route*.tcl``, ``held_def.py``); the check and finish stages; and the bench
targets. They are described in *Boaster-ATC Specification*, section Revision C, and the runs in
``runs/revc.rst``.

Early reset
-----------

``eco/reset/`` holds the early reset of revision C: the RTL patch, applied after revision C's, which
resets the stream slices' ready flops one ``clk`` edge ahead of the rest of the domain, and the
testbench and model patches of the run ``+test=reset_ports`` (*Boaster-ATC Specification*, sections
Resets and Revision C). Revision C's RTL and bench in ``build/revc/source`` carry them. Since the
stages of ``make revb-eco``, ``make spares`` and ``make revc-eco`` implement revision C's RTL without
the early reset, they stay here outside the build and CI and build runs 36, 37 and 41 at commit
4054747; naming one of their goals in a later checkout stops make. The wide derivative lays out
revision C's RTL with the early reset from synthesis (``flow/wide.mk``).
