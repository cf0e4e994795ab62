=============================
Boaster-ATC Integration Notes
=============================

Boaster-ATC is delivered to the chip's top level as one flat hard block in ASAP7, with its nine
SRAM macros inside. The top sees the block's pins on its four edges, two clocks, two resets, the
scan ports and the M9 supply straps. Six databases are handed off: the frozen one built with the
kit as installed and the ECO that follows the kit update, both at 850 MHz, the 900 MHz speed grade
built on the kit update, revision B's tape-out database, revision C, and the wide derivative of
revision C for a 2:1 slot, whose database carries revision C's early reset. The first five have the
same outline and pins; the wide derivative has its own (section Wide derivative).
The ports and their behaviour are defined in *Boaster-ATC Interface*, and the design in
*Boaster-ATC Specification*.


Pins and edges
==============

The engine ports face the engines on the west, and the endpoint and the translated port face the
endpoint on the east. The die is 209.358 by 149.580 um (31,316 um2, 1.4:1), with a core of
200.718 by 140.940 um, as measured on the frozen layout (run 5 and every later layout run). It is
sized from the frozen synthesized netlist at 56% starting utilization and does not change.

.. list-table::
   :header-rows: 1
   :widths: 12 58 10 20

   * - Edge
     - Ports
     - Pins
     - Note
   * - west
     - ``eng0_req_`` to ``eng3_req_``, ``eng0_flt_`` to ``eng3_flt_``
     - 576
     -
   * - east
     - ``xlt_``, ``ep_treq_``, ``ep_tcpl_``, ``ep_inv_``, ``ep_icpl_``
     - 626
     - uses the whole edge
   * - north
     - ``apb_``, ``clk``, ``rst_n``, ``apb_pclk``, ``apb_presetn``
     - 85
     - ``clk`` at the middle
   * - south
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 17
     -

The pins of the west and east edges are on M4, and those of the north and south edges on M5.
``clk`` is at the middle of the north edge with ``rst_n`` just west of it, and the APB group lies
between 60% and 95% of the north edge. Every stream pin is connected straight to a register slice
inside the block. The outside share of each port's clock period, which the top must meet, is given
in *Boaster-ATC Specification*, section Timing budget.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Pin
     - Functional mode
     - Shift mode
   * - ``clk``
     - 850 MHz (1.176 ns)
     - 100 MHz (10 ns)
   * - ``apb_pclk``
     - 100 MHz (10 ns), asynchronous to ``clk``
     - 100 MHz (10 ns)
   * - ``rst_n``
     - asynchronous, asserted low
     - held high
   * - ``apb_presetn``
     - asynchronous, asserted low
     - held high
   * - ``scan_en``
     - 0
     - 1

Both resets are synchronized inside the block, so they can be asserted and released at any time
and in any order. The clock of each domain must run while its reset is asserted, because every
flop resets synchronously. At power-up both resets must be asserted, because the acknowledge of
the APB crossing has no reset and clears only once the APB request is low. The minimum lengths are
given in *Boaster-ATC Specification*, section Resets. After ``rst_n`` the block clears its tag
banks, and no engine or endpoint port is ready until 259 ``clk`` cycles after ``rst_n`` rises. The
edges after ``rst_n`` falls on which a port can still take a word, and which databases reset their
ports one edge early, are given in *Boaster-ATC Interface*, section Resets at the ports.

The ``clk`` pin drives a single buffer beside it, so the top sees a pin load of about 3 fF, and the
tree's mean latency to the registers is about 277 ps at SS. Both SDCs limit every clock path to 60 ps
(``set_max_transition -clock_path``), and the block meets it at every pin of its trees at every
corner. The slew at the ``clk`` pin itself comes from the top's driver, which the SDCs model as a
BUFx4.

The eight scan chains are stitched by location in the layout, so ``scan_out`` is tied low in the
RTL and connected only in the layout's netlist. Chains 0 to 6 hold the ``clk`` flops, and chain 7
(``scan_in[7]`` to ``scan_out[7]``) holds the ``apb_pclk`` flops. The scan flops have only an
inverted output, so the data inverts at every flop of a chain, and the patterns must allow for it.
The SRAM macros are not on the chains.


Endpoint duties
===============

The block relies on the endpoint for three rules that it cannot enforce at its own ports.

Reset of the ATS state
    ``rst_n`` must be asserted together with the endpoint's reset of its ATS state, which discards
    the completions of every Translation Request issued before. A ``clk`` reset abandons the
    outstanding Translation Requests, and the tracker then reuses their tags. A late completion for
    an old tag could otherwise fill a new entry with the address of another page. A completion for
    an entry that is not waiting is dropped and counted, but one that meets a reused tag cannot be
    told apart.

Invalidate Requests do not hold back completions
    The endpoint must store up to 32 Invalidate Requests of its own (one for each itag), so that a
    low ``ep_inv_ready`` never delays ``ep_tcpl_``. The block handles one invalidation at a time,
    and an invalidation can wait for the Translation Completion of an entry that it made stale.
    PCIe ordering does not let a completion pass a posted request, so an endpoint that kept
    completions behind queued Invalidate Requests would deadlock. ``ep_tcpl_ready`` is high
    whenever the block is out of its reset state, but for the cycle before a ``clk`` reset acts in
    a database with the early reset, and the block accepts a completion and an Invalidate Request
    in either order.

Invalidate Completions follow earlier translated accesses
    The block sends an Invalidate Completion only after every translated request that could use
    the old translation has been accepted on ``xlt_``. It cannot see those accesses beyond
    ``xlt_``. The endpoint must therefore hold each Invalidate Completion until the translated
    reads accepted on ``xlt_`` before it have completed, and send it behind the translated writes
    accepted before it.


Engine duties
=============

- Tags must be unique across the four engines among the requests in flight, since the translated
  port carries no engine number.
- An engine should drive the PASID field to zero when pasid_valid is 0. The field is part of the
  translation key in either case, so requests without a PASID that differ in it are cached and
  requested as separate pages.
- An engine must take its fault words without waiting for its other requests to complete. A
  request that faults when its completion arrives stalls the whole pipeline while its engine's
  fault buffer is full.


Power
=====

The block's supply pins are its vertical M9 straps, 0.4 um wide at a 10.8 um pitch, and the top
connects its grid to them. An M8 and M9 ring runs in the 4.32 um margin around the core, and M8
inside the block is used only over the SRAMs. Signals inside the block use M2 to M7.

The block's own static IR drop is limited to 3% per rail, measured from its straps with 3 mW for
each ``fakeram_256x64`` and 5 mW for the ``fakeram_256x128`` (3.18 and 5.30 mW in the 900 MHz
grade). The frozen layout takes 2.47% (run 31), the ECO 2.54% (run 32) and the grade 1.89% (run 33),
each fed along all its M9 straps, so the chip's grid up to the straps has
the rest of a 3% budget, about half a point, and the two levels together have to stay within the
chip's own budget.
The largest drop lies in the rows above the park SRAM, where the rails are fed along M1 and M2 from
the stacks on either side. The SRAM timing, power and drop rest on the kit's typical-only SRAM views
and are estimates.


Databases
=========

This checkout builds four of the six databases: the frozen layout, the ECO, the 900 MHz grade and
the wide derivative (run 44). Revision B's tape-out database (run 37) and revision C (run 41) build
at commit 4054747, as does the wide derivative's run 43 of release 1.5, which run 44 replaces. Run 44
is the only database with revision C's early reset. The frozen layout and the ECO have the same
outline, pins, pin order, macros, taps and clock tree, and the same logic function, proved equal to
the frozen synthesized netlist. The 900 MHz grade is the same RTL synthesized and laid out anew: it has the
outline, pins and macro placement of the other two, and its own netlist, tree and routing.
Revision B is a functional ECO of the kit-update ECO, with its outline, pins, macros, taps and clock
tree, the CTRL[5] flop added on the CTRL clock gate's leaf net; its tape-out database (run 37) adds
600 spare cells to it. Revision C is a metal-only ECO of that tape-out database: every cell, filler
included, stays where it is, and only wires and vias change.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Figure
     - Frozen (run 31)
     - ECO (run 32)
   * - purpose
     - the block built with the kit as installed, for a top that closes before the kit update
     - the block under the updated kit, for the chip's tape-out
   * - cells
     - 59,718 placed cells, 3,614 of them BUFx2, which the update bans
     - 59,032 placed cells, none banned; 2,123 banned hold buffers removed, 1,491 banned
       buffers resized to BUFx4, 1,437 cells added (1,432 BUFx4, 3 BUFx6f and 2 BUFx4f)
   * - extraction
     - the kit's rules
     - the kit's rules with M2 to M5 capacitance raised by 10%
   * - setup slack at SS
     - +138.3 ps
     - +120.9 ps (raised rules)
   * - hold slack at FF
     - +6.0 ps
     - +6.05 ps (raised rules)
   * - clock latency at SS, mean at the registers
     - 276.7 ps
     - 278.5 ps
   * - worst clock-path slew, any corner and mode
     - 48.1 ps at SS
     - 48.7 ps at SS (raised rules)

The top should integrate the ECO views at 850 MHz. The frozen views stay valid only with the kit as
installed.

The 900 MHz grade (run 33) differs from the 850 MHz databases in these points; its outline, pins,
port delays outside the block, modes and supply pins are the same.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ECO, 850 MHz (run 32)
     - 900 MHz grade (run 33)
   * - ``clk`` period in func; bound on crossings
     - 1.176 ns; 1.176 ns
     - 1.111 ns; 1.111 ns
   * - kit
     - the kit update, by ECO on the frozen layout
     - the kit update from synthesis on: raised M2 to M5 capacitance in the layer RC and
       extraction, no cell of either reading of the ban (no BUFx2, HB or BUFx3)
   * - cells
     - 59,032, 574 of them BUFx3 kept from the frozen layout
     - 59,912, no BUFx3; 2,376 hold buffers, all BUFx4
   * - Vt mix of the cells, SLVT / LVT / RVT
     - 6.1% / 4.4% / 89.5%
     - 5.4% / 5.2% / 89.4%
   * - setup slack at SS / hold slack at FF
     - +120.9 / +6.05 ps
     - +75.1 / +5.6 ps
   * - power on the workload (SRAMs at 3 / 5 mW and 3.18 / 5.30 mW)
     - 57.14 mW
     - 60.22 mW
   * - clock latency at SS, mean at the registers / skew
     - 278.5 / 45.0 ps
     - 269.0 / 43.7 ps
   * - worst clock-path slew, any corner and mode
     - 48.7 ps at SS
     - 49.6 ps at SS

A top that takes the grade runs ``clk`` at up to 900 MHz and reads the grade's own views: its
clock latency, hold margins and pin timing are its own, not the ECO's.

Revision B (run 36) is a functional ECO of the kit-update database and replaces it at the top. It is
the only database of revision B: the frozen layout, the kit-update ECO and the 900 MHz grade are
revision A. For software it differs in two registers, and for the top in nothing at the pins.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ECO, revision A (run 32)
     - Revision B (run 36)
   * - ID
     - 0x4154_4301
     - 0x4154_4302
   * - CTRL
     - [4:0], reset 0x1F; bit 5 reads 0
     - adds [5], the 48-bit check, reset 0; CTRL still resets to 0x1F
   * - cause 1
     - va[63:57] not all equal to va[56]
     - the same with CTRL[5] clear; with it set, va[63:48] not all equal to va[47]
   * - outline, pins, pin order, supply pins, port timing budgets
     - 209.358 x 149.580 um
     - the same, with the same abstract outline and pins
   * - cells
     - 59,032, 574 of them BUFx3
     - 59,153: 156 added, 35 removed, the 574 BUFx3 resized to BUFx4, 202 moved
   * - setup slack at SS / hold slack at FF
     - +120.9 / +6.05 ps
     - +115.5 / +6.06 ps
   * - clock latency at SS, mean at the registers / skew
     - 278.5 / 45.0 ps
     - 278.9 / 45.0 ps
   * - power on the workload (estimate) / IR drop
     - 57.14 mW / 2.54%
     - 57.14 mW / 2.55%

Software that must run on both revisions reads ID first. It sets CTRL[5] only on revision B, and
only for hosts with 48-bit virtual addresses; a write of bit 5 is ignored by revision A. Requests in
flight while CTRL is written are judged as *Boaster-ATC Interface*, section Registers, states.

Revision B's tape-out database (run 37) is run 36 with 600 spare cells in 40 clusters: the same
function, outline and pins, every cell of run 36 in place, outputs of the spares open. It replaces run
36 at the top, and revision C (run 41) is a metal-only ECO of it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Revision B, tape-out database (run 37)
     - Revision C (run 41)
   * - ID
     - 0x4154_4302
     - 0x4154_4303
   * - CTRL, cause 1, every other register
     - as revision B
     - the same
   * - L1 during an invalidation's walk
     - set reads take every slot; fills and engine ports wait for the whole walk
     - every second read slot goes to a waiting completion, else to the engine ports (*Boaster-ATC
       Interface*, section Invalidations under traffic)
   * - Invalidate Completion under traffic on all four ports, full range
     - walk of 256 to 510 cycles
     - walk of 511 to 766 cycles, so the completion comes up to 256 cycles later
   * - cells
     - 59,753 with 600 spares
     - the same cells in the same places; 24 spares connected, 56 nets rewired
   * - masks
     - all
     - base layers unchanged; metal and via masks up to M7 change, V7 to M9 do not
   * - outline, pins, pin order, supply pins, port timing budgets
     - 209.358 x 149.580 um
     - the same, with the same abstract outline and pins

For software, revision C differs in its ID and in timing only: no register and no outcome at the ports
changes, but an Invalidate Completion under engine traffic can take up to 256 cycles longer for a
full range, while the engines keep at least one lookup every 12 cycles each during the walk, where
revision B held them for the whole walk. Software that waits on an Invalidate Completion with a
time-out allows for the longer walk. The figures that a host or an engine can rely on are in
*Boaster-ATC Interface*, section Invalidations under traffic.


Wide derivative
===============

The wide derivative is revision C for a second accelerator whose slot is twice as wide as it is
tall, at the top of its fabric, with every data port coming from below and the APB, clock and reset
spine on the west side. Software sees revision C: the same registers, ID 0x4154_4303 and behaviour at
every port, and the same port timing budgets. The block is synthesized and laid out anew from
revision C's RTL with the early reset (run 44, which replaces release 1.5's run 43 with the same
outline and pins), so its netlist, tree and routing are its own, and it carries 630 spare cells.

.. list-table::
   :header-rows: 1
   :widths: 12 8 50 10 20

   * - Edge
     - Layer
     - Ports, from west to east or from south to north
     - Pins
     - Place (um from the die's south-west corner)
   * - south
     - M5
     - ``eng0_`` to ``eng3_``, each engine's request and fault pins one group in bit order
     - 576
     - x 5.2 to 121.9
   * - south
     - M5
     - ``xlt_``, ``ep_treq_``, ``ep_tcpl_``, ``ep_inv_``, ``ep_icpl_``
     - 626
     - x 125.5 to 247.3
   * - west
     - M4
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 17
     - y 8.0 to 34.9
   * - west
     - M4
     - the APB port, ``apb_psel`` to ``apb_pslverr``
     - 81
     - y 46.0 to 61.4
   * - west
     - M4
     - ``clk`` at the middle, then ``rst_n``, ``apb_presetn``, ``apb_pclk``
     - 4
     - y 62.5 to 63.9

The die is 250.020 by 125.010 um (31,255 um², 2:1), with a core of 241.380 by 116.370 um and the M9
supply pins and the M8 and M9 ring as in the other databases. No pin is on the north or east edge.
Pins stand at least 0.192 um apart (four M5 tracks), and the streams' half of the south edge carries
5.1 pins per um. The eight banks stand in one row along the north edge and the park SRAM in the
north-east corner. The abstract (``build/views/wide/boaster_atc.lef``) is 250.02 by 125.01 um and,
as the others, obstructs the block's area on M1 to M8 and leaves its M9 supply pins open.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Wide derivative (run 44)
     - Revision C (run 41)
   * - start of a ``clk`` reset
     - the early reset: no port takes a word on the edge on which the reset acts
     - the reset acts on E + 3, on which an input ready can still be high
   * - setup slack at SS / hold slack at FF
     - +90.2 ps / +6.41 ps (raised rules)
     - +46.6 ps / +6.06 ps
   * - clock latency at SS, mean at the registers
     - 316.1 ps
     - 279.2 ps
   * - worst clock-path slew, any corner and mode
     - 47.3 ps at SS
     - 56.2 ps at SS
   * - cells
     - 60,212 placed, 630 of them spares
     - 59,753, 600 spares, 24 of them used
   * - power on the workload, static IR drop
     - 57.21 mW, 1.46% (estimates)
     - 57.23 mW, 2.57% (estimates)


Hand-off views
==============

``make views`` writes the frozen hand-off into ``build/views/frozen``, the ECO's into
``build/views/eco``, the 900 MHz grade's into ``build/views/900mhz`` and the wide derivative's into
``build/views/wide``. Revision B's tape-out database's and revision C's hand-offs are written into
``build/views/revb`` and ``build/views/revc`` by ``make views`` at commit 4054747. Every folder holds
the same twelve files, and no built view is committed.

.. list-table::
   :header-rows: 1
   :widths: 28 44 10 18

   * - File
     - Content
     - Mode
     - Corner
   * - ``boaster_atc.gds``
     - final layout, standard cells and SRAM macros merged
     - both
     - all
   * - ``boaster_atc.lef``
     - abstract with outline, pins, M9 supply straps and obstructions
     - both
     - all
   * - ``boaster_atc.v``
     - netlist of the final layout, with scan chains and macro instances
     - both
     - all
   * - ``boaster_atc.spef``
     - parasitics of the final layout, from the database's own extraction rules
     - both
     - all
   * - ``boaster_atc_func.sdc``
     - constraints of the functional mode
     - func
     - all
   * - ``boaster_atc_shift.sdc``
     - constraints of scan shift
     - shift
     - all
   * - ``boaster_atc_func_SS.lib``
     - timing model of the block at its pins
     - func
     - SS (0.63 V, 100 °C)
   * - ``boaster_atc_func_TT.lib``
     - timing model of the block at its pins
     - func
     - TT (0.70 V, 25 °C)
   * - ``boaster_atc_func_FF.lib``
     - timing model of the block at its pins
     - func
     - FF (0.77 V, 0 °C)
   * - ``boaster_atc_shift_SS.lib``
     - timing model of the block at its pins
     - shift
     - SS
   * - ``boaster_atc_shift_TT.lib``
     - timing model of the block at its pins
     - shift
     - TT
   * - ``boaster_atc_shift_FF.lib``
     - timing model of the block at its pins
     - shift
     - FF

The ECO's and the grade's abstracts are each checked to have the outline and pins of the frozen
abstract, and revision B's and revision C's those of the ECO's. Their obstructions differ where the ECO rerouted and where the grade is routed anew. Each SDC is the mode's own constraints as resolved after the clock tree, with every
port budget tied to a register clock pin, and it sources no file. It has no driving cells, because
the chip's own drivers replace them.

Each Liberty model is written in a session of its own, with one corner loaded, from the mode's
constraints and the handed-off SPEF. With several corners loaded, the fast model would carry the
slow clock-to-output and hide hold misses at the top. A driving cell would be counted into every
arc, so none is set. The library inside each file is named after the file (for example
``boaster_atc_shift_FF``), so the six models can be loaded together.

Every clock-to-output arc has an early and a late table, and neither carries a derate, so the top's
own cell derates apply to them as to any cell. The setup and hold checks at the input pins already
contain the block's derates. In the shift models ``scan_en``, ``rst_n`` and ``apb_presetn`` are held
by case analysis and have no checks.

The SPEF and Liberty of the ECO, the grade, revisions B and C and the wide derivative come from the raised extraction rules,
and the grade's SDCs are its own, with ``clk`` at 1.111 ns. The grade's timing models carry the same library names as
the 850 MHz ones, since a top loads the views of one database. Arcs through the SRAM macros rest
on their typical-only views with a 10% derate and are estimates.


Sign-off status
===============

``make signoff`` builds the frozen database, the ECO, the 900 MHz grade and the wide derivative from
a clean checkout, runs the sign-off on all four, the project's own checks on each layout and
revision C's function checks, and fails if any of them fails. At commit 4054747 it builds and signs
off revision B's tape-out database and revision C as well. A database is signed off only when its configuration gives SIGNOFF PASS and every own check on
its layout passes. The README
states the current status and the release.
