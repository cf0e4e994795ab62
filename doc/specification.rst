=========================
Boaster-ATC Specification
=========================

Boaster-ATC is the address translation cache and permission checker of the accelerator's PCIe
shared-virtual-memory path. It sits between four fetch engines and the PCIe endpoint. Each engine
sends requests by virtual address, and the block returns each request either translated, on one
port shared by all engines, or as a fault to the engine that sent it. The cache is 4-way set
associative with 256 sets of 4 KiB translations. A miss is resolved by an ATS Translation Request
through the endpoint, and up to ``TRACKER_DEPTH`` translations can be outstanding. The block is
one flat hard macro in ASAP7 with nine SRAM macros, timed at 850 MHz at the slow corner.

Ports, words, registers and the order of events seen at the ports are defined in
*Boaster-ATC Interface*. The duties of the chip around the block are given in
*Boaster-ATC Integration Notes*.


Data flow
=========

Requests enter on the west side, pass a lookup pipeline that runs east between two rows of SRAM
macros, and leave on the east side as translated requests or turn back west as faults. The
tracker of outstanding translations, the park buffer, the invalidation unit and the four endpoint
streams are on the east side, next to the end of the pipeline. The APB slave and the register
bank are in the north-east corner.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``boaster_atc``
     - Top level, parameter ``TRACKER_DEPTH`` (default 32, legal 16 to 48)
   * - ``atc_pkg``
     - Word layouts, field positions and shared types
   * - ``atc_engine_port``
     - Five-entry request buffer of one engine, port register, cancel and resend
   * - ``atc_arbiter``
     - L1 arbitration and the engine-port hold during a fill and its replay
   * - ``atc_lookup``
     - Tag and data banks, way compare, parity check, reset walk
   * - ``atc_tracker``
     - Tracker entries, the L3 decision, Translation Request issue, completion intake
   * - ``atc_park``
     - Park SRAM, free-slot map and list links
   * - ``atc_invalidate``
     - Stale marking, set walk and the Invalidate Completion rule
   * - ``atc_stream_slice``
     - Register slice on each stream port
   * - ``atc_apb_slave``
     - APB3 slave and the ``apb_pclk`` half of the crossing
   * - ``atc_registers``
     - Register bank, fault log and counters (``clk`` domain)
   * - ``atc_sram_256x64``, ``atc_sram_256x128``
     - Wrappers of the SRAM macros
   * - ``atc_clock_gate``
     - Wrapper of the kit's integrated clock gate
   * - ``atc_sync``, ``atc_reset_sync``
     - Two-flop synchronizers for single bits and for the resets

The key of a translation is (pasid_valid, PASID, priv, va[56:12]). Privilege is part of the key
and not a permission, so a privileged and a user request to one page are two keys. They are
cached in two ways, tracked in two entries and requested separately. In the rest of this document
"page" means such a key.


Lookup pipeline
===============

The pipeline starts one operation every cycle. The operations are engine requests, replayed
requests, fills and invalidation set reads.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - P
     - Each engine port keeps a request in its five-entry buffer until the request passes L3. The
       oldest entry not yet sent into the pipeline is the port register.
   * - L1
     - Arbitration among replay, fill and invalidation operations and the four ports, round robin
       among the ports. The winner's set index (va[19:12]) drives the addresses of all eight banks,
       and the winner is registered.
   * - L2
     - The four tag banks and four data banks are read. Each way compares valid, pasid_valid, PASID,
       priv and the page tag va[56:20], and checks parity. The hit vector and the hit way's data
       word are registered.
   * - L3
     - Permission check, search of all tracker entries and the decision. Tracker, park and bank
       writes happen here.
   * - O
     - Output slices of the translated port and the fault ports.

From the port register a hit passes L1, L2, L3 and the output slice in four edges. The latency
limit for an uncontended hit (*Boaster-ATC Interface*, section Throughput and latency) leaves two
more cycles, for the input slice and one more stage where a path needs it. The latency of the RTL
is measured by the workload run of the testbench.

The banks are single-port. A bank write (fill or invalidation clear) is made at L3, and the
arbiter leaves L1 empty in the cycle in which a write reaches L3. An invalidation set read enters
L1 only when no bank write is pending in L2 or L3, so that it reads the banks after the write.

The pipeline stalls as a whole only when the translated output buffer is full or when a replayed
request must fault to an engine whose fault buffer is full. During a stall the operation in L1
reads the banks again in every cycle, because the SRAM output is undefined after a cycle with the
chip enable low.

Decision at L3
--------------

An engine request is decided in this order:

1. A non-canonical address (va[63:57] not all equal to va[56]) faults with cause 1. No
   Translation Request is sent.
2. If a live entry has the same key, the request parks behind it (a merge). Needed permissions
   that the entry has not sent are added to its permissions to request.
3. A cache hit whose word covers the access is sent on the translated port. A hit counts only
   while the cache is enabled and the way has no parity error.
4. A cache hit whose word has U = 1 faults with cause 3. No request is sent.
5. Otherwise the request allocates an entry and parks as the first request of its list. The entry
   requests the needed permissions, and also those of the cached word when the page hit without
   the needed ones.

A merge needs one free park slot, and an allocation needs a free entry and two free slots (one for
the request and one as the new reserved tail). An engine request that finds no space, or whose
fault finds its engine's fault buffer full, is cancelled at L3. The later requests of the same
port in L1 and L2 are cancelled with it, and the port sends them again in order once space frees.
Other ports go on, so hits from other ports keep one lookup per cycle. L3 never waits for tracker
or park space, because the fills and replays that free space pass through the same stage.

A replayed request is checked against its entry's stored result and not against the cache, so
evictions and fills meanwhile cannot make it loop. It is decided in this order:

1. A nonzero completion status faults with cause 4, 5 or 6.
2. U = 1 faults with cause 3.
3. A Priv bit that differs from the request's priv faults with cause 2.
4. A result that covers the access is sent on the translated port with the stored frame.
5. If a needed permission that the result lacks was not in the sent set, the entry returns to the
   send state with the union of the sent and needed permissions. Its later replays in L1 and L2
   are squashed, and the list head is set back to this request's slot.
6. Otherwise a sent permission was refused, and the request faults with cause 2.


Tracker and park buffer
=======================

The tracker holds ``TRACKER_DEPTH`` entries. An entry's number is the PCIe tag of its Translation
Request, so a completion indexes its entry directly. The search at L3 compares the key of every
live entry and writes the chosen entry in the same cycle, so a second miss to the same page one
cycle behind sees the entry that the first one wrote, and a page is not requested twice.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Entry field
     - Content
   * - key
     - pasid_valid, PASID[19:0], priv, va[56:12]
   * - permissions to request
     - W and X (read is always implied)
   * - sent permissions
     - W and X carried by the last Translation Request loaded for the entry
   * - state
     - free, send, wait, fill or replay
   * - stale
     - set by an invalidation that covers the page
   * - result
     - frame pa[55:12], R, W, X, Priv, U and status of the completion
   * - list head and tail
     - park slot numbers

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Meaning
   * - free
     - Unused.
   * - send
     - Allocated, Translation Request not yet loaded into the ``ep_treq_`` output slice.
   * - wait
     - Translation Request sent, completion outstanding.
   * - fill
     - Completion taken, fill operation queued for the pipeline.
   * - replay
     - Parked requests are being replayed in arrival order.

Entries in the send state are issued on ``ep_treq_`` oldest first, independently of the
pipeline. When an entry's request word is loaded into the output slice, the W and X bits of that
word are stored as the entry's sent permissions and the entry moves to wait. Later merges can only
add to the permissions still to request.

Every request that misses or lacks a permission is parked, the allocating request included. A
park word holds the request, its engine number, the slot of the next word and parity. Each live
entry keeps one reserved empty slot as its tail. A park write stores the request in the reserved
slot together with the number of a newly reserved slot, which becomes the tail, so no earlier word
is rewritten. Free slots are kept in a 256-bit map. The free entry and the two lowest free slots
are chosen a cycle ahead and registered. A slot is freed when its request leaves L3 with a result
(sent or faulted), so no request is lost or sent twice across a squash. An entry is freed, with
its reserved tail, when its list is empty.

Completion, fill and replay
---------------------------

A completion is written from its input slice straight into the entry that its tag names, if that
entry is in wait. The translated address is size-decoded as it is written, so the entry and the
cache hold 4 KiB frames only. A completion for an entry that is not in wait is dropped, counted
and logged.

Every completion, successful or not, then enters L1 as a fill operation for its entry. At L3 the
fill writes the banks only when the entry is not stale and the status is success. It writes the
way that already holds the page, else an invalid way, else a way chosen by a free-running counter.
From the cycle in which the fill wins L1 until the entry's replay ends, the arbiter gives engine
ports no L1 slot. Every request that can still park behind the entry has then passed L3 before the
first replay read, so the single-port park SRAM is read only while a list replays, and the drain
is bounded. The entry then replays its list from the head through L1, with priority over the
engine ports.


Invalidation
============

Invalidate Requests are handled one at a time in arrival order. When the registered request is
taken from its input slice, every live entry whose page is in the range is marked stale, and a
queued fill of a stale entry is dropped. No fill leaves its queue in that cycle. A stale entry
never fills the cache. It still merges requests for its page and replays its list with its
result, so that the order of one page holds, and all of those requests leave before the Invalidate
Completion. Once the stale entry is freed, the next request to the page allocates a new entry.

The invalidation then reads each affected set through the pipeline (one set for a 4 KiB range, all
256 for 1 MiB and larger) and clears the matching ways at L3. A lookup that entered L1 before a
set's clear was written can still read the old tag. The Invalidate Completion is therefore sent
only when all of these hold:

- the last clear has been written,
- every operation that entered L1 before the last clear has left L3,
- every translated request sent up to then has been accepted on ``xlt_``,
- every stale entry has been freed.


Registers
=========

The register bank is in the ``clk`` domain. It holds the port and cache enables, parity
injection, the fault log, the log of unexpected completions and ten event counters, and it
receives one-cycle event pulses from the core. The APB slave in the ``apb_pclk`` domain passes
each access to it over the crossing described under Clocks. The register map is part of
*Boaster-ATC Interface*.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Instance
     - Macro
     - Word
   * - tag bank, ways 0 to 3 (``u_tag0`` to ``u_tag3``)
     - ``fakeram_256x64``
     - 61 of 64 bits
   * - data bank, ways 0 to 3 (``u_data0`` to ``u_data3``)
     - ``fakeram_256x64``
     - 50 of 64 bits
   * - park buffer
     - ``fakeram_256x128``
     - 123 of 128 bits

Each macro is reached through its wrapper, and the macro instance inside the wrapper is named
``u_macro``. A macro reads in one cycle. Read data is valid after the edge that samples
``ce_in`` = 1 and undefined after an edge with ``ce_in`` = 0 or a write, and the RTL never uses it
then. Unused bits are written as zero.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Tag bits
     - Field
   * - [0]
     - valid
   * - [1]
     - pasid_valid
   * - [2]
     - priv
   * - [22:3]
     - PASID
   * - [59:23]
     - page tag va[56:20]
   * - [60]
     - even parity over [59:0]

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Data bits
     - Field
   * - [43:0]
     - frame pa[55:12]
   * - [44] to [48]
     - R, W, X, Priv, U
   * - [49]
     - even parity over [48:0]

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Park bits
     - Field
   * - [111:0]
     - engine request word
   * - [113:112]
     - engine
   * - [121:114]
     - next slot
   * - [122]
     - even parity over [121:0]

Parity is checked on every tag read, and a data word is checked when its way's tag matches. An
error makes that way a miss and is counted once per lookup. A park word with a parity error is
counted and still used, since no better copy exists.

After every ``clk`` reset a walk writes the all-zero word (valid 0, parity 0) into all 256 sets of
the four tag banks. It takes 256 cycles, and no engine or endpoint port is ready until it ends.

The kit's simulation models of the macros OR a write into the old word, so an invalidation clear
would leave the valid bit set. The testbench and the sign-off configuration use the project's own
models of both macros instead. They store a written word as given, return the old word on a write
cycle, give undefined read data after a cycle with ``ce_in`` low, and corrupt the array on an
unknown ``we_in`` or ``addr_in`` with ``ce_in`` high, as the kit's models do.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.176 ns (850 MHz) in func, 10 ns in shift
     - Everything but the APB slave
   * - ``apb_pclk``
     - 10 ns, asynchronous to ``clk``
     - APB slave and its half of the crossing

The APB slave passes each access to the register bank over a four-phase request and acknowledge
handshake, with an ``atc_sync`` on each direction. The address, write data and write flag are
held stable on the ``apb_pclk`` side while the request is high, and the read data and error are
held on the ``clk`` side while the acknowledge is high. These crossing data registers have no
reset, so a reset cannot change them under a pending acknowledge. The synchronized reset state of
the ``clk`` domain reaches the APB slave through another ``atc_sync``. Every path between the
domains is bounded to one ``clk`` period (1.176 ns) and has no hold check.

Clock gates are instances of ``atc_clock_gate``, a wrapper around ``ICGx1_ASAP7_75t_R`` with its
test enable ``SE`` tied to ``scan_en``. They gate the tracker entries, the park bookkeeping, the
stream buffers and the register bank.


Resets
======

``rst_n`` passes through an ``atc_reset_sync`` clocked by ``clk``, and ``apb_presetn`` through
its own ``atc_reset_sync`` clocked by ``apb_pclk``. Both are asserted low. Every other flop resets
synchronously, because the ASAP7 scan flops have no asynchronous reset. The two resets can be
asserted together or alone, in any order.

The reset state of the ``clk`` domain is its synchronized reset or the tag walk that follows it,
so it lasts more than 256 ``clk`` cycles.

Reset of the clk domain alone
-----------------------------

- Every ``clk`` register returns to its reset value, CTRL, INJECT, the logs and the counters
  included.
- The tracker, park map, port buffers and stream slices are emptied, and all output valids are
  low.
- Outstanding Translation Requests and Invalidate Requests are abandoned, and no completion is
  sent for them.
- No engine or endpoint input is ready until the walk ends.
- The APB slave completes an access that was not acknowledged while it sees the reset state with
  PSLVERR and no effect. An access acknowledged before completes normally.
- The ``clk`` side acts only on a request that it sees rise after its reset state has ended, so it
  must first see the request low.
- The ``clk`` side's acknowledge is not cleared by the reset while the request that it answers is
  still high. It falls only after the request falls, so an acknowledged access always completes
  normally.

A write acknowledged just before the reset is overwritten by the reset values, and a read has no
side effect, so the registers agree with either outcome at the APB port.

Reset of the apb domain alone
-----------------------------

The APB slave returns to idle, its request falls and PREADY stays low until the next access. An
action that the ``clk`` side has already taken stands. After the reset the slave starts a new
request only when it sees the acknowledge low, so a late acknowledge of the old access is never
taken for a new one. Nothing in the ``clk`` domain is reset.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum assertion
     - Clock that must run
   * - ``rst_n``
     - 4 rising edges of ``clk``
     - ``clk``
   * - ``apb_presetn``
     - 4 rising edges of ``apb_pclk``
     - ``apb_pclk``

Four edges suffice for either domain. The first edge can sample the asynchronous reset while it
changes, the next two carry it through the synchronizer, and the fourth applies it to every flop
of the domain at once. All state is reset in that one edge, so the pipeline, slices and buffers
need no extra cycles to drain. The tag walk is started by the synchronized reset and counts its
256 cycles on its own, so it does not depend on the length of ``rst_n``. A new ``rst_n`` during
the walk starts it again. The APB crossing does not depend on the length either. The reset state
lasts more than 256 ``clk`` cycles (301 ns), or 30 ``apb_pclk`` cycles, so the APB slave sees it
through its synchronizer in every case. An ``apb_presetn`` alone is settled by the handshake,
because the ``clk`` side keeps its acknowledge until it sees the request low and the APB slave waits
for the acknowledge to fall.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 15 25 30 30

   * - Mode
     - ``scan_en``
     - Resets
     - Clocks
   * - func
     - 0
     - as applied
     - ``clk`` 1.176 ns, ``apb_pclk`` 10 ns
   * - shift
     - 1
     - both held inactive
     - both 10 ns

The scan ports are declared in the RTL, with ``scan_out`` tied low. The flops are replaced by scan
flops after the floorplan, and eight chains are stitched by location after the first global
placement. The ``apb_pclk`` flops form a chain of their own, and no chain ends on the first stage
of a synchronizer. The clock gates pass the clock in shift because their test enable is
``scan_en``.


Timing budget
=============

Setup is timed at the slow corner (SS, 0.63 V, 100 °C) and hold at the slow and fast corners, in
each mode, with the extracted parasitics of the layout.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Margin
     - Value
   * - setup uncertainty
     - 35 ps
   * - hold uncertainty
     - 10 ps
   * - on-chip variation
     - 5% derate, early and late, on cells and nets
   * - SRAM views (typical only)
     - 10% derate, early and late
   * - SRAM clock-to-output
     - 218 ps in the view, 240 ps late after the derate
   * - SRAM setup and hold at every input pin
     - 50 ps each in the view

Port delays are counted from the mean clock arrival at the block's registers, so the insertion
delay of the clock tree is not taken from the inside share, only the spread of arrivals. Every
stream port has a register slice at the pin, so the inside share of a ``clk`` port carries only
buffers, wire and the slice flop's own setup or clock-to-output. No logic is allowed there.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 20 20

   * - Ports
     - Clock
     - Outside (ps)
     - Inside (ps)
     - Inside before OCV (ps)
   * - engine inputs (``eng*``)
     - ``clk``
     - 470
     - 671
     - 639
   * - engine outputs (``eng*``)
     - ``clk``
     - 530
     - 611
     - 582
   * - endpoint and translated, inputs
     - ``clk``
     - 640
     - 501
     - 477
   * - endpoint and translated, outputs
     - ``clk``
     - 640
     - 501
     - 477
   * - APB inputs and outputs
     - ``apb_pclk``
     - 4500
     - 5465
     - 5205

The inside share is the period less the outside delay and the setup uncertainty, and the last
column divides it by the late derate of 1.05. The minimum outside delay is 0 ps on every port, so
an input must reach its first flop later than that flop's hold time plus 10 ps.

Inside the ``clk`` domain a register-to-register path has 1,141 ps after the setup uncertainty,
or about 1,087 ps of nominal delay after the derate, including the flops' own clock-to-output
and setup. The paths that bind are at the macros:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Share left for logic and wire
   * - macro read data to the L2 registers (way compare, parity, hit vector)
     - 1,141 − 240 = 901 ps, about 858 ps nominal
   * - L1 arbitration to the macro address and control pins
     - 1,141 − 50 = 1,091 ps, about 1,039 ps nominal, less the spread between the macro and flop
       clocks
   * - any flop to a macro input, hold
     - at least 50 + 10 = 60 ps beyond the clock skew, which calls for delay buffers in the pin
       channels
   * - tracker search and decision at L3
     - the full 1,141 ps, for the compare against every entry and the write of the chosen one

The figures that involve the macros rest on typical-only views and are estimates.


Size
====

The size is set by ``TRACKER_DEPTH``. The flop estimate at the planned depth of 32 is:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Basis
     - Flops
   * - tracker
     - 32 entries of about 150 bits
     - 4,800
   * - engine port buffers
     - 4 ports x 5 entries x 112 bits
     - 2,240
   * - pipeline, slices, park map, registers
     - remainder
     - 1,460
   * - total (estimate)
     -
     - 8,500
   * - **measured at first synthesis**
     - **see runs/**
     - **see runs/**

With scan flops at 0.36 um² and other cells at about 0.07 um², 50,000 cells give the standard-cell
area below. Utilization counts cells and macros over the core.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Estimate
     - Unit
   * - scan flops, 8,500 x 0.36
     - 3,060
     - um²
   * - other cells, 41,500 x 0.07
     - 2,905
     - um²
   * - standard cells
     - about 6,000
     - um²
   * - SRAM, 8 x 16.72 x 42 + 16.72 x 84
     - 7,022
     - um²
   * - core at 56% utilization
     - 23,250
     - um²
   * - core at 1.4:1
     - 180 x 129
     - um
   * - **measured at first synthesis**
     - **see runs/**
     -

At the first synthesis the cells are counted and ``TRACKER_DEPTH`` is set, within 16 to 48, to
come nearest 50,000 cells. The die is then sized from the synthesized netlist. The sign-off cell
ceiling is 100,000, twice the estimate, because synthesis settings alone can move a count by half.


Floorplan
=========

The die is a 1.4:1 rectangle, wider than tall, sized for 56% starting utilization from the
synthesized netlist and never grown afterwards. At the estimate the core is about 180 um by
129 um. Macros take 30% of it, so the standard cells start at about 37% of the area between them.
Data flows from west to east.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Content
   * - west column, about 15 um
     - Engine port buffers and the arbiter, beside the engine pins.
   * - north macro row
     - Ways 0 and 1, flush with the north core edge.
   * - south macro row
     - Ways 2 and 3, flush with the south core edge.
   * - band between the rows
     - L1 to L3, about 45 um high at the estimate (129 um less two 42 um rows).
   * - east region, about 75 um
     - Tracker, park controller, invalidation unit and stream slices, with the L3 decision at the
       band's east end beside the tracker. APB slave and registers in the north-east corner.

The ``fakeram_256x64`` is 16.72 um wide and 42 um high, with all its pins on one 42 um edge (M4),
read data at one end and address, control and clock at the other. Within a row each way's tag and
data banks face each other across a shared pin channel of about 10 um, the left one mirrored. A
row of two ways is then 4 x 16.72 + 2 x 10 = 87 um long, which leaves about 78 um for the east
region. The read-data pins are at the end of each macro nearest the band, so the north row is not
flipped and the south row is flipped in y. In DEF terms the left and right macros of a way are
FN and N in the north row, and S and FS in the south row.

The tracker's flops and compare logic need about 3,800 um², under 50% of the east region. The park
SRAM (16.72 um by 84 um) stands at the east end of the south row, flush with the south edge, and
mirrored so that its pins face east into the tracker. It is kept off the east edge, which needs its
full length for the 626 pins of the endpoint streams and the translated port.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Edge
     - Ports
     - Pins
   * - west
     - ``eng0_`` to ``eng3_``
     - 576
   * - east
     - ``xlt_``, ``ep_treq_``, ``ep_tcpl_``, ``ep_inv_``, ``ep_icpl_``
     - 626
   * - north
     - ``apb_``, ``clk``, ``rst_n``, ``apb_pclk``, ``apb_presetn``
     - 85
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 17

``clk`` enters at the middle of the north edge.


Power and routing
=================

Signals are routed on M1 to M7. The power mesh is on M8 (horizontal) and M9 (vertical), with
followpin rails on M1 and M2. M3 to M7 carry only the via stacks between them, and short straps
over each SRAM down to its M4 supply pins. The block's supply pins are its M9 straps. Static IR
drop is limited to 3% per rail, with 3 mW for each ``fakeram_256x64`` and 5 mW for the
``fakeram_256x128``. At most 35% of the cells are SLVT.


Verification
============

The ordering and replay rules are model-checked. One model covers the messages (engine requests,
Translation Requests and completions, invalidations), and one covers the L1 to L3 pipeline cycle
by cycle, with one set of two ways, two entries, four park slots and two engines, and with the port
cancel, the fill hold, the replay squash and the completion rule of the invalidation. Their
results are given in *Boaster-ATC Protocol Models*. The self-checking testbench uses a
SystemVerilog reference model as its scoreboard. The runs that cover each reviewed failing case
are listed in *Boaster-ATC Design Review*.
