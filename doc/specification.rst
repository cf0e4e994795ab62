=========================
Boaster-ATC Specification
=========================

Boaster-ATC is the address translation cache and permission checker of the accelerator's PCIe
shared-virtual-memory path. It sits between four fetch engines and the PCIe endpoint. Each engine
sends requests by virtual address, and the block returns each request either translated, on one
port shared by all engines, or as a fault to the engine that sent it. The cache is 4-way set
associative with 256 sets of 4 KiB translations. A miss is resolved by an ATS Translation Request
through the endpoint, and up to ``TRACKER_DEPTH`` translations can be outstanding (48 as built).
The block is one flat hard macro in ASAP7 with nine SRAM macros, timed at 850 MHz at the slow
corner.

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
     - Top level, parameter ``TRACKER_DEPTH`` (default 48, legal 16 to 48)
   * - ``atc_pkg``
     - Word layouts, field positions and shared types
   * - ``atc_engine_port``
     - Five-entry request buffer and two-entry fault buffer of one engine, cancel and resend
   * - ``atc_arbiter``
     - L1 arbitration, the fill and replay sequence and its engine-port hold
   * - ``atc_lookup``
     - Tag and data banks, way compare, parity check, reset walk, translated buffer
   * - ``atc_tracker``
     - Tracker entries, the L3 decision, the Translation Request queue, completion intake
   * - ``atc_park``
     - Park SRAM, free-slot map and slot pool
   * - ``atc_invalidate``
     - Stale marking, set walk and the Invalidate Completion rule
   * - ``atc_stream_slice``
     - Register slice on each stream port
   * - ``atc_apb_slave``
     - APB3 slave and both halves of the crossing into the ``clk`` domain
   * - ``atc_registers``
     - Register bank, fault log and counters (``clk`` domain)
   * - ``atc_sram_256x64``, ``atc_sram_256x128``
     - Wrappers of the SRAM macros
   * - ``atc_clock_gate``
     - Wrapper of the kit's integrated clock gate
   * - ``atc_sync``, ``atc_reset_sync``
     - Two-flop synchronizers for single bits and for the resets

The key of a translation is (pasid_valid, PASID, priv, va[56:12]), compared bit for bit. The PASID
field is compared even when pasid_valid is 0. Privilege is part of the key and not a permission, so
a privileged and a user request to one page are two keys. They are cached in two ways, tracked in
two entries and requested separately. In the rest of this document "page" means such a key.


Lookup pipeline
===============

The pipeline starts one operation every cycle. The operations are engine requests, replayed
requests, fills and invalidation set reads.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S
     - Input register slice of the engine port.
   * - P
     - Each engine port keeps a request in its five-entry buffer until the request passes L3. The
       oldest entry not yet sent into the pipeline is the port register.
   * - L1
     - Arbitration, in this order: the replay of the running sequence, an invalidation set read, a
       fill, then the four ports round robin, starting after the port granted last. The winner's
       set index (va[19:12]) drives the addresses of all eight banks, and the winner is registered.
   * - L2
     - The four tag banks and four data banks are read. Each way compares valid, pasid_valid, PASID,
       priv and the page tag va[56:20], and checks parity. The tracker entries are searched for the
       key. The results are registered.
   * - L3
     - Permission check and the decision. Tracker, park and bank writes happen here.
   * - O
     - Translated buffer (four entries) or the engine's fault buffer (two entries), then the output
       slice.

.. list-table:: Latency without contention
   :header-rows: 1
   :widths: 55 45

   * - Event
     - Cycles
   * - hit, from the accepting edge to the transfer edge on ``xlt_``
     - 5
   * - miss, from the accepting edge to the transfer edge on ``ep_treq_``
     - 6
   * - completion accepted on ``ep_tcpl_`` to the first replayed request on ``xlt_``
     - 8
   * - Invalidate Request taken from its slice to the start of the set walk
     - 2

A hit is taken into the input slice at edge 0, written into the port buffer at edge 1, registered
into L2 at edge 2 and into L3 at edge 3, loaded into the ``xlt_`` output slice at edge 4, and
transfers at edge 5. The limit is six cycles (*Boaster-ATC Interface*, section Throughput and
latency).

The banks are single-port. A bank write (fill or invalidation clear) is made at L3, and the
arbiter grants no bank read in the cycle in which a write reaches L3. An invalidation set read
enters L1 only when no fill is in L2 or L3 and no bank write is at L3, so it reads the banks after
the write.

The pipeline stalls as a whole in three cases:

- an engine request that hits with a covering word while the translated buffer is full, even if
  its tracker search would park it,
- a replayed request that will be sent while the translated buffer is full,
- a replayed request that will fault while its engine's fault buffer is full.

During a stall the operation in L2 reads its bank or park word again in every cycle, because the
SRAM output is undefined after a cycle with the chip enable low.

Decision at L3
--------------

An engine request is decided in this order:

1. A non-canonical address (va[63:57] not all equal to va[56]) faults with cause 1. No
   Translation Request is sent.
2. If a live entry has the same key, the request parks behind it (a merge). Its needed W and X
   are added to the entry's permissions to request.
3. A cache hit whose word covers the access is sent on the translated port. A hit counts only
   while the cache is enabled and the way has no tag or data parity error.
4. A cache hit whose word has U = 1 faults with cause 3. No request is sent.
5. Otherwise the request allocates an entry and parks as the first request of its list. The entry
   requests the needed permissions, and also the W and X of the cached word when the page hit.

The search of the entries is made at L2 and registered. The request at L2 is also compared with the
key of the request at L3, so a request one cycle behind an allocation to its page merges into the
entry that is being allocated, and a page is not requested twice.

A merge needs one free park slot, and an allocation needs a free entry and two free slots (one for
the request and one as the new reserved tail). An engine request that finds no space, or whose
fault finds its engine's fault buffer full, is cancelled at L3. Its port goes back to its oldest
request, which is the one cancelled, and its later requests in L1 and L2 are squashed. The port
sends nothing until the missing resource shows in registers (room in its fault buffer, one chosen
slot for a merge, or a free entry and two slots for an allocation), and then sends its requests
again in order. Other ports go on, so hits from other ports keep one lookup per cycle. L3 never
waits for tracker or park space, because the fills and replays that free space pass through the
same stage.

A replayed request is checked against its entry's stored result and not against the cache, so
evictions and fills meanwhile cannot make it loop. It is decided in this order:

1. Completion status 1 faults with cause 4, status 4 with cause 5, any other nonzero status with
   cause 6.
2. U = 1 faults with cause 3.
3. A Priv bit that differs from the request's priv faults with cause 2.
4. A result that covers the access is sent on the translated port.
5. If the access needs W or X and that bit was not in the entry's sent permissions, the entry
   returns to the send state with the union of its permissions and the needed ones. Its later
   replays in L1 and L2 are squashed, and the list head is set back to this request's slot.
6. Otherwise the request faults with cause 2.

Note that step 5 is taken whenever a needed W or X was not sent, even when the bit that the result
lacks is R. The completion of the new Translation Request then decides.


Tracker and park buffer
=======================

The tracker holds ``TRACKER_DEPTH`` entries. An entry's number is the PCIe tag of its Translation
Request, so a completion indexes its entry directly.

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
     - ta[55:12], S, R, W, X, Priv, U and status, as received in the completion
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
     - Translation Request loaded, completion outstanding.
   * - fill
     - Completion taken, fill operation waiting for L1.
   * - replay
     - The fill has entered L1, and the parked requests are replayed in arrival order.

Translation Requests leave in the order in which their entries entered the send state, by
allocation or by a return from replay. When an entry's request word is loaded into the output
slice, the W and X bits of that word are stored as the entry's sent permissions and the entry
moves to wait. Later merges add only to the permissions still to request.

Every request that misses or lacks a permission is parked, the allocating request included. A
park word holds the request, its engine number, the slot of the next word and parity. Each live
entry keeps one reserved empty slot as its tail. A park write stores the request in the reserved
slot together with the number of a newly reserved slot, which becomes the tail, so no earlier word
is rewritten. With n entries live, 256 - n requests can be parked. A slot freed at L3 is offered
again a few cycles later, after the free map and the pool.

Free slots are kept in a 256-bit map. The two slots offered to L3 are registered a cycle ahead and
come from an eight-entry pool, which is refilled from the map two slots at a time: the lowest and the
highest free slot, found by two independent searches, because two searches in series do not fit in one
cycle. The
free entry offered to L3 is also chosen a cycle ahead. A slot is freed when its request leaves L3
with a result (sent or faulted), so no request is lost or sent twice across a squash. An entry is
freed, with its reserved tail, when its list is empty.

Completion, fill and replay
---------------------------

The completion slice has an output register only, because completions never wait. A completion is
written from it straight into the entry that its tag names, if that entry is in wait. The entry
keeps the raw translated address and S bit, and the 4 KiB frame is decoded each time a fill or a
replay uses them (*Boaster-ATC Interface*, section Endpoint records). The cache holds 4 KiB frames
only. A completion whose tag is at or above ``TRACKER_DEPTH``, or names an entry that is not in
wait, is dropped, counted and logged.

Every completion, successful or not, then enters L1 as a fill operation for its entry. One fill and
replay sequence runs at a time, and the lowest-numbered entry in the fill state goes first. The
sequence is the fill, one idle cycle, then the list, one replay per cycle from the head. While it
runs, L1 takes nothing else. The engine ports are held from the cycle in which the fill wins L1
until one cycle after the last replay enters L1, or until a return to send ends the replay. Every
request that can still park behind the entry has then passed L3 before the first replay read, so
the single-port park SRAM is read only while a list replays, and the drain is bounded.

At L3 the fill writes the banks only when the entry is not stale and the status is success. It
writes the way whose tag matches the page, whatever its data parity, else the lowest way that is
invalid or has a tag parity error, else the way named by a free-running 2-bit counter.


Invalidation
============

Invalidate Requests are handled one at a time in arrival order. The request is taken from its input
slice and registered. In the next cycle the range and PASID are compared with the key of every
entry, and in the cycle after that every live entry that matched is marked stale. An entry that
was allocated between the compare and the marking can be marked as well. That only keeps its
translation out of the cache and delays the Invalidate Completion.

A stale entry never fills the cache. Its completion still passes L1 as a fill with the bank write
suppressed, and the entry still merges requests for its page and replays its list with its result,
so that the order of one page holds. All of those requests are decided before the Invalidate
Completion, and their translated words transfer before it. A fault word can still wait in its
engine's fault buffer. Once the stale entry is freed, the next request to the page allocates a new
entry.

The invalidation then reads each set of the range through the pipeline and clears the matching
ways at L3, together with any way that has a tag parity error. The sets run from
(va[19:12] & ~mask[19:12]) to (va[19:12] | mask[19:12]), so a range of 2^(13+k) bytes reads
2^(k+1) sets, up to all 256 for 1 MiB and larger. A fill that wrote the cache before the marking is
removed by this walk, because a set read enters L1 only after the fills in L2 and L3 have written.

A lookup that entered L1 before a set's clear was written can still read the old tag. The
Invalidate Completion is therefore loaded into its output slice only when all of these hold:

- the last clear has been written,
- two pipeline cycles without a stall have passed since, so the operations behind it have left L3,
- no stale entry is left,
- every translated word pushed at L3 up to then has transferred on ``xlt_``.


Registers
=========

The register bank is in the ``clk`` domain. It holds the port and cache enables, parity
injection, the fault log, the log of unexpected completions and ten event counters, and it
receives one-cycle event pulses from the core. The APB slave in the ``apb_pclk`` domain passes
each access to it over the crossing described under Clocks. The register map is part of
*Boaster-ATC Interface*.

A CTRL write takes effect in the cycle in which the bank performs the access. A port that it
disables drops its ready one cycle later, and the requests that the port has already taken, in its
slice and its buffer, go on. In revision B, CTRL[5] is read by the noncanonical check in the cycle
in which an engine request passes from L2 to L3 (section Revision B).


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Instance
     - Macro
     - Word
   * - tag bank, ways 0 to 3 (``g_way[n].u_tag``)
     - ``fakeram_256x64``
     - 61 of 64 bits
   * - data bank, ways 0 to 3 (``g_way[n].u_data``)
     - ``fakeram_256x64``
     - 50 of 64 bits
   * - park buffer (``u_park``)
     - ``fakeram_256x128``
     - 123 of 128 bits

Each macro is reached through its wrapper, and the macro instance inside the wrapper is named
``u_macro``. A macro reads in one cycle. Read data is valid after the edge that samples
``ce_in`` = 1 and undefined after an edge with ``ce_in`` = 0, and the RTL never uses it then.
Unused bits are written as zero.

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
error makes that way a miss. PARITY_COUNT counts each engine lookup that passes L3 with a tag error
in any way or a data error in a matching way, so a request that is cancelled and sent again counts
again. Fill and clear reads are not counted, since they overwrite such a way. A park word with a
parity error is counted when its replay passes L3 and is still used, since no better copy exists.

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
     - Everything but the APB side of the slave
   * - ``apb_pclk``
     - 10 ns, asynchronous to ``clk``
     - APB side of the slave and of the crossing

The APB slave passes each access to the register bank over a four-phase request and acknowledge
handshake, with an ``atc_sync`` on each direction.

On the APB side a request is started when PSEL is seen while the slave is idle, the ``clk`` reset
state is not seen and the acknowledge is seen low. The address, write data and write flag are
captured then and held while the request is high. While the request is high, a seen acknowledge
completes the access normally, and otherwise a seen reset state completes it with PSLVERR and PRDATA
0. The acknowledge wins when both are seen in one cycle.

On the ``clk`` side the access is performed when the request is seen, the side is armed, the
acknowledge is low and the domain is out of its reset state. The side is disarmed in the reset
state and armed again when it sees the request low outside it, so it acts only on a request that
rises after its reset. The read data and error are captured with the access. The acknowledge has no
reset and falls only after the request falls.

The reset state passes two ``clk`` flops before its synchronizer, so it reaches the APB side at
least two ``clk`` cycles behind any acknowledge given before the reset, and an acknowledged access
never ends in an error. The crossing data registers have no reset, so a reset cannot change them
under a pending acknowledge. The crossing assumes ``clk`` at 1.176 ns (1.111 ns in the 900 MHz
grade) and a delay of at most one ``clk`` period on every path between the domains, which the
constraints bound to one period with no hold check.

Clock gates are instances of ``atc_clock_gate``, a wrapper around ``ICGx1_ASAP7_75t_R`` with its
test enable ``SE`` tied to ``scan_en``. They gate the tracker entries, the park bookkeeping, the
pipeline registers, the buffers and stream slices, and the register bank. The layout sizes each
gate for its load (section Clock tree).


Resets
======

``rst_n`` passes through an ``atc_reset_sync`` clocked by ``clk``, and ``apb_presetn`` through
its own ``atc_reset_sync`` clocked by ``apb_pclk``. Both are asserted low. Every other flop resets
synchronously, because the ASAP7 scan flops have no asynchronous reset. The two resets can be
asserted together or alone, in any order. At power-up both must be asserted, because the
acknowledge of the crossing has no reset and clears only once the APB request is low.

In revision C the output of the ``clk`` synchronizer is the early reset, ``rst_early``, on which the
ready flops of the stream slices reset. The rest of the ``clk`` domain resets on ``rst``, the AND of
``rst_early`` and a copy of it delayed by one ``clk`` flop, so ``rst`` starts one edge after
``rst_early`` and ends on the same edge. Every input ready is therefore already low on the edge on
which ``rst`` acts, and every stream slice holds its output word on that edge, because ``rst`` gates
off its load. In the databases without this change (section Revision C) ``rst`` is the
synchronizer's output itself.

The reset state of the ``clk`` domain is ``rst`` or the tag walk that follows it.
The engine and endpoint ports become ready 259 ``clk`` cycles after ``rst_n`` rises (two in the
synchronizer, 256 of walk and one to load the ready registers), or 260 when the synchronizer takes
the rise one edge late. The APB side sees the end of the
reset state about two ``clk`` and two ``apb_pclk`` cycles later, so an APB access just after the
walk can still complete with PSLVERR.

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

With k edges of ``rst_n`` low, ``rst`` acts on k - 1 edges, or on k - 2 when the synchronizer loses
the first, so four edges give at least two. A shorter ``rst_n`` is not allowed: one sampled edge low
drops the readies for one cycle and leaves the rest of the domain, the tracker included, out of
reset. Where ``rst`` is the synchronizer's output, it acts on
one edge more. One edge of internal reset is enough, because all state of the domain resets in that
edge, and the pipeline, slices and buffers need no cycles to drain. The tag walk is started by the
internal reset and counts its 256 cycles on its own, so it does not depend on the length of
``rst_n``, and a new ``rst_n`` during the walk starts it again. The reset state lasts more than 256
``clk`` cycles (301 ns, or 30 ``apb_pclk`` cycles), so the APB side sees it through its synchronizer
in every case.

The handshake needs no particular length of either reset. After an ``apb_presetn`` the abandoned
handshake settles within four ``clk`` periods and two crossing delays (about 7.1 ns), less than
one ``apb_pclk`` period, because the ``clk`` side keeps its acknowledge until it sees the request
low and the APB slave waits for the acknowledge to fall.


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
flops (SDFH) after the floorplan, and eight chains are stitched by location after the first global
placement. Chains 0 to 6 take the ``clk`` flops in seven strips from west to east, and chain 7
(``scan_in[7]`` to ``scan_out[7]``) takes the ``apb_pclk`` flops. The SDFH cell has only an
inverted output, so the data inverts at every flop of a chain. Each first stage of a synchronizer
is stitched just before its second stage, so no chain ends on one. The clock gates pass the clock
in shift because their test enable is ``scan_en``.

Once the clock tree is built, each chain is ordered again. It keeps its flops, its first flop and
its last, and the flops between follow one leaf net of the tree at a time, nearest first, so that
most shift hops join two flops on one leaf buffer and see almost no skew. Hold repair comes after
this order, with a margin of 5 ps over the 10 ps hold uncertainty. That is twice the 2.4 ps by
which the flow's hold slack at the fast corner read above the sign-off's on the first full layout
(+15.0 ps against +12.6 ps).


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
an input must reach its first flop later than that flop's hold time plus 10 ps. In func the resets
and the scan ports carry no clocked data, and their paths are bounded to one ``clk`` period
(1.176 ns). The resets and ``scan_en`` have no hold check. Hold into and out of each scan chain
stays checked, and the shift mode times the scan ports at half the 10 ns period.

Inside the ``clk`` domain a register-to-register path has 1,141 ps after the setup uncertainty,
or about 1,087 ps of nominal delay after the derate, including the flops' own clock-to-output
and setup. The paths that bind are at the macros:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Share left for logic and wire
   * - macro read data to the L3 registers (way compare, parity, hit vector)
     - 1,141 − 240 = 901 ps, about 858 ps nominal
   * - L1 arbitration to the macro address and control pins
     - 1,141 − 50 = 1,091 ps, about 1,039 ps nominal, less the spread between the macro and flop
       clocks
   * - any flop to a macro input, hold
     - at least 50 + 10 = 60 ps beyond the clock skew, which calls for delay buffers in the pin
       channels
   * - tracker search at L2 and decision at L3
     - the full 1,141 ps each, for the compare against every entry and the write of the chosen one

The figures that involve the macros rest on typical-only views and are estimates.


Size
====

The size is set by ``TRACKER_DEPTH``. Before synthesis the flops were estimated at a depth of 32:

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

With scan flops at 0.36 um² and other cells at about 0.07 um², 50,000 cells were expected to give
about 6,000 um² of standard cells beside 7,022 um² of SRAM (8 x 16.72 x 42 + 16.72 x 84). At the
first synthesis the cells were counted and ``TRACKER_DEPTH`` was set, within 16 to 48, to come
nearest 50,000 cells:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - ``TRACKER_DEPTH``
     - Cells
   * - 32
     - 39,316
   * - 44
     - 46,959
   * - 48
     - 49,582

The default is therefore 48. The pipelining of the parity paths that followed the first placement
brought the count at 48 to 48,151 cells. At a depth of 32 synthesis gives 11,496 flops, about a third above the
estimate, and at 48 it gives 13,928 flops and 7,893 um² of standard cells. The run record
*First synthesis and the tracker depth* in runs/ gives the flops, clock gates, area and slack of
each depth. The sign-off cell ceiling is 100,000, twice the estimate, because synthesis settings
alone can move a count by half.



RTL freeze
==========

The RTL is frozen at the state that the first full sign-off run judged (TRACKER_DEPTH 48). From then on
an RTL change needs a reason from a report, a review or a failing test, and is made as a patch of its
own. The frozen netlist and its outline:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - synthesized cells
     - 48,151, of which 13,871 flops and 232 clock gates
   * - standard cells, flops at their scan size
     - 8,817 um²
   * - SRAM macros (LEF outlines, 8 x 16.72 x 42 + 16.72 x 84)
     - 7,022 um²
   * - cells and macros
     - 15,839 um²
   * - core for 56% starting utilization (15,839 / 0.56)
     - 28,289 um², 200.718 x 140.940 um
   * - die, with a 4.32 um margin on every side
     - 209.358 x 149.580 um (1.400:1)

The core's height h follows from the die's aspect a = 1.4 and the margin m: the die is
(w + 2m) by (h + 2m) with w h = 28,289 um² and w + 2m = a (h + 2m), so
a h² + 2 m (a - 1) h - 28,289 = 0. The result is rounded to whole rows (0.270 um) and sites (0.054 um).
After the scan swap, the clock tree, hold repair and routing, the standard cells take 9,961 um² and
the utilization is 60.3% (run 31), while the outline stays as derived here.

Floorplan
=========

The die is a 1.4:1 rectangle, wider than tall. The core is sized for 56% starting utilization from
the synthesized netlist, with each flop counted at the size of its scan flop, and never grown
afterwards. A 4.32 um margin around the core holds the power ring. Data flows from west to east.

At a depth of 32 the netlist counted 14,180 um² this way, with the SRAMs at their LEF outlines,
which gave a core of 190.026 by 133.380 um and a die of 198.666 by 142.020 um (1.399:1), placed at
57.8% utilization. The frozen netlist is given under RTL freeze below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Content
   * - west column, 17 um
     - Engine port buffers and the arbiter, beside the engine pins (15 um of rows and the 2 um
       halo of the banks).
   * - north macro row
     - Ways 0 and 1, 3.24 um below the north core edge.
   * - south macro row
     - Ways 2 and 3, 3.24 um above the south core edge, then the park SRAM.
   * - clock rows
     - Four rows between each bank row and its core edge, beyond the 2 um halo, for the bank clock
       buffers.
   * - band between the rows
     - L1 to L3, the core height less two 42 um rows and their clock rows (50 um).
   * - east region
     - Tracker, park controller, invalidation unit and stream slices, with the L3 decision at the
       band's east end beside the tracker. APB slave and registers in the north-east corner.

The ``fakeram_256x64`` is 16.72 um wide and 42 um high, with all its pins on one 42 um edge (M4),
read data at one end and address, control and clock at the other, the clock pin 0.34 um from the
corner. Within a row each way's tag and data banks face each other across a shared pin channel of 10 um, the tag bank mirrored, and the
two ways of a row stand 2 um apart. A row is then 4 x 16.72 + 2 x 10 + 2 = 88.9 um long. The
read-data pins are at the end of each macro nearest the band, so the north row is not flipped and
the south row is flipped in y. In DEF terms the tag and data banks of a way are FN and N in the
north row, and S and FS in the south row.

The clock pins then lie at the ends of the pin channels next to the core edge, where the channel
has no rows. Each bank row therefore stands off its core edge by the 2 um halo and four rows, and
each bank's clock buffer is placed on the free site nearest its clock pin, about 3 um away. The
park SRAM's clock pin is at its top corner, beside the rows east of it. Each of the nine buffers is
driven from the net above the leaf buffer nearest to it, so that it clocks its SRAM with the
registers around it.

The park SRAM (16.72 um by 84 um) stands 4 um east of the south row, flush with the south edge, and
mirrored (FN) so that its pins face east into the tracker. It is kept off the east edge, which needs
its full length for the 626 pins of the endpoint streams and the translated port. At a depth of 32
the east region is 84 um wide beside the north row and 63 um beside the park SRAM.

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

``clk`` enters at the middle of the north edge, with ``rst_n`` just west of it, and the APB pins
lie between 60% and 95% of the north edge, above the register bank.

.. list-table:: Placement at a depth of 32
   :header-rows: 1
   :widths: 60 40

   * - Region
     - Density
   * - west column
     - 42.9%
   * - band between the rows
     - 54.6%
   * - east region
     - 49.0%
   * - peak of the 10 um density map, just east of the park SRAM's pins
     - about 80%


Clock tree
==========

The ``clk`` port drives a BUFx16f on the row site nearest the pin, and that buffer drives the root
of the tree near the middle of the core. The tree builder groups the registers under leaf buffers
of at most 24 sinks within 40 um, keeps every wire between two cells of the tree under 55 um, and
balances the branches behind the clock gates against the free ones. It builds with BUFx4, BUFx8,
BUFx12f and BUFx16f in SLVT, which the kit update allows. The nine SRAM clock pins are held off the
net while the tree is built, and each then gets its own buffer, as given under Floorplan. The
``apb_pclk`` tree has a root buffer and six leaves.

The 55 um bound is set by the tracker's gated branches. The key registers of one tracker entry spread
over about 110 by 80 um, and without the bound a single BUFx16f behind each gate drove nine leaf
buffers across that area at up to 83 ps at SS. The bound adds one or two levels and about 35 ps of
latency.

Two passes follow the tree builder, on placement estimates at the slow corner:

- Each clock gate is swapped for the smallest of ICGx1 to ICGx5 of its Vt whose output slew is at
  most 30 ps. The flow bars every ICG from repair and from the tree builder, so the size comes from
  this swap in the layout. The RTL keeps ``ICGx1`` in ``atc_clock_gate``, because the load that
  sets the size is known only once the tree stands.
- Each net between two cells of the tree whose slowest pin is over 35 ps gets the next larger
  buffer as its driver, from the leaves up to the root. Nets that drive registers keep the tree
  builder's sizes, which aim at 50 ps at the register pins.

Both modes' SDC limit every clock path to 60 ps (``set_max_transition -clock_path``). The sign-off
holds register clock pins to 60 ps at the typical corner. The limit takes that figure to every corner
and to every pin of the trees, gate and buffer inputs included, and the tree is built to it at SS,
where its edges are slowest. The aims of the two passes leave room for three effects:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Effect on a tree pin at SS
     - Size
   * - extraction against the placement estimate, on the longest nets
     - from 10 ps lower to over 20 ps higher
   * - via resistance, which the sign-off's extraction adds to the flow's
     - about 4 ps on the slowest pin
   * - kit update, M2 to M5 capacitance raised by 10%, with the tree kept by the ECO
     - at most 10% of the wire's share of the edge, 0.5 ps on the built tree

The slew at every pin of every tree is measured on each final layout by ``make clock-slew``, at SS,
TT and FF in both modes, with the layout extracted by the database's own rules (``clock-slew-eco``
for the ECO, with the raised rules). The frozen layout is also measured once with the raised rules
before the ECO is run, because the ECO cannot change a tree cell.


Power and routing
=================

Signals are routed on M2 to M7, with M1 used inside the cells. Followpin rails on M1 and M2 connect
by via stacks straight to vertical M9 straps (0.4 um wide at a 10.8 um pitch). M8 runs only over
the SRAMs, because M8 straps above the rows would block the via stacks from the rails. Over each
SRAM, M5 straps reach its M4 supply pins and M8 straps join them to M9. An M8 and M9 ring in the
core margin closes the mesh around the park SRAM. The block's supply pins are its M9 straps.

Between the top of the park SRAM's halo and the north row, east of the south row, the rail stacks
are left out. Every stack takes horizontal tracks on M4 and M6 at each rail, and the band's
traffic to the tracker turns east there, over the park SRAM. The rails in that patch, about 21 um
by 10 um, are fed along M1 and M2 from the stacks on either side.

Static IR drop is limited to 3% per rail, with 3 mW for each ``fakeram_256x64`` and 5 mW for the
``fakeram_256x128``. At most 35% of the cells are SLVT, and 2.2% were after placement at a depth of
32.


Verification
============

The self-checking testbench (top ``boaster_atc_tb``) drives the four engines, the endpoint and the
APB master from its own models and compares every port with a SystemVerilog reference model. Each
of its twelve runs ends with BENCH PASS.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Traffic
   * - ``+test=workload``
     - Sustained hits on four ports with ``xlt_ready`` high, then mixed traffic for power activity
   * - ``+test=miss_merge``
     - Misses, merges from several engines to one page, replay order, non-canonical faults
   * - ``+test=upgrade``
     - Writes merged behind a read-only request, ``ep_treq_ready`` held low while stronger requests
       merge, privileged and user requests to one page
   * - ``+test=completion``
     - Failed status, U, denial, 8 KiB, 2 MiB and 1 GiB pages, unexpected completions
   * - ``+test=full``
     - Tracker, park buffer and fault buffer full while other ports hit
   * - ``+test=fill_burst``
     - Bursts of merges around a completion, stale and denied entries replaying
   * - ``+test=invalidate``
     - Single-page and full-range invalidations against hits under ``xlt_`` back-pressure, both
       orders against a completion, stale entries, the PASID and range cases
   * - ``+test=backpressure``
     - Random back-pressure on every output and random gaps on every input
   * - ``+test=registers``
     - Register map, unmapped addresses, counters, logs, enables, parity injection per bank
   * - ``+test=reset_clk``
     - ``rst_n`` alone in mid-traffic at the minimum length, a second ``rst_n`` during the walk, a
       transfer waiting on every input stream for the first cycle after the walk, APB accesses
       across the reset
   * - ``+test=reset_apb``
     - ``rst_n`` and ``apb_presetn`` at every cycle of an APB access, alone and together, at the
       minimum lengths
   * - ``+test=random +seed=1 +verilator+rand+reset+2``
     - Random mixed traffic from a random start state

The reference model checks that every accepted request leaves once, with the fields of its request,
on the right port, and with the frame or fault cause that a completion in force gives for it. A
completion stops being in force when an Invalidate Completion that covers it is sent. It checks
the order of the requests of one engine to one page, across cancels too, and that a Translation
Request has an entry number for its tag, a canonical address, reserved bits at zero, only
permissions that a request needed, and no twin outstanding for its page. It checks that Invalidate
Completions follow their requests in order with the right itag vector, that no port is ready and no
output valid during a reset and its walk, that every output holds its word until it is taken, that
``ep_tcpl_ready`` is high out of reset, and that something leaves within a time limit while
requests are outstanding. From the end of each reset, no control output (every valid and ready, and
PREADY, PSLVERR and PRDATA in the PREADY cycle) may be unknown, which the four-state simulation
checks. The counters and logs are read over APB and compared with the model's
tallies. The workload run measures ``hit_lookups_pct`` at 100.00 (limit 99.9 or more) and
``hit_latency_cycles`` at 5 (limit 6 or fewer).

The testbench does not check:

- the order between engines, except where the pipeline was idle,
- which way a fill evicts,
- PARITY_COUNT exactly for the tag and data banks (it checks a lower bound), and CANCEL_COUNT
  exactly,
- HIT_COUNT, ALLOC_COUNT and MERGE_COUNT exactly outside phases of known traffic,
- how soon a CTRL write takes effect (its check starts four cycles after the write completes),
- that no ready depends combinationally on a valid (every ready output comes from a flop),
- shift mode and ``scan_out`` (the scan shift simulation of the final netlist covers the chains),
- a ``TRACKER_DEPTH`` other than the default,
- the endpoint's holding of Invalidate Completions behind earlier translated accesses,
- that PREADY stays low after ``apb_presetn`` until the next access.

CI also proves the netlist after global placement equivalent to the RTL, with ``scan_en`` held low
and the scan outputs left out.


Protocol models
===============

The ordering and replay rules are also model-checked. One model covers the messages (engine
requests, Translation Requests and completions, invalidations), and one covers the L1 to L3
pipeline cycle by cycle. ``make model`` runs both outside CI. Their sizes, results, what they
leave out and the decisions that they settled are given in *Boaster-ATC Protocol Models*. The runs
that cover each reviewed failing case are listed in *Boaster-ATC Design Review*.


Kit update
==========

The kit release that follows the frozen design bans the weakest AOI, OAI, inverter and buffer cells
in every Vt and raises the capacitance per unit length of M2 to M5 by 10%. The frozen design's RTL,
constraints and flow scripts stay as they are, so ``make layout`` still rebuilds the frozen database,
and the update is made by an ECO on a copy of that routed database. The kit update needs no RTL or
test change.

Derived kit
-----------

``make kit-update`` derives the update from the installed ASAP7 platform into ``build/eco/kit``: a
layer RC script with the M2 to M5 capacitance raised by 10%, extraction rules with the capacitance of
every M2 to M5 wire table raised by 10%, and the list of banned cells. Nothing of the kit is copied.
The derivation and its record are described in *Kit-update scripts*.

Cells are grouped into families by the output function in the SS Liberty of each Vt. Every AOI and
OAI family loses its lowest drive, and the inverters and buffers lose their two lowest drives, which
bans 35 cells in each Vt. The buffer family is every cell whose function is its input, so its two
lowest drives are the HB delay cells (drive 0.67) and BUFx2. A reading that counts only the cells
named BUF would ban BUFx2 and BUFx3 instead. That reading is not used, because the classification is
by function and the HB cells are buffers in the kit's Liberty. The ECO nevertheless adds and resizes
to no BUFx3, so that what it adds meets both readings. The frozen layout's own BUFx3 instances (574 in
run 31) stay and are reported.

ECO stages
----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Work
   * - prepare
     - Reads the frozen database with the raised layer RC, bars every banned master and BUFx3,
       removes the fillers, locks the clock tree, macros and taps, and marks every other cell FIRM.
   * - replace
     - Removes each banned hold buffer and joins its nets again, and resizes every other banned
       instance to the smallest allowed cell of its family in the same Vt (BUFx2 to BUFx4), keeping
       its origin. A FIRM neighbour that it would overlap is released and legalized.
   * - global route
     - Routes the changed nets incrementally.
   * - repair
     - On global-route parasitics under the raised layer RC: slew, capacitance and fanout, then hold
       at FF and setup at SS in both modes, with new cells only.
   * - detailed route
     - Routes the changed nets incrementally to no violation.
   * - check
     - Extracts with the raised rules and times SS and FF in both modes, with one more repair and
       incremental route if anything fails.
   * - finish
     - Releases the FIRM marks, fills, and writes the database, DEF, netlist and GDS.

The ECO keeps the logic function, the ports, their pins and order, the outline, the macros, the taps
and the clock tree. It may remove banned hold buffers, resize banned cells, add buffers of allowed
masters, move up to 5% of the frozen logic cells, and reroute the nets that it changes together with
the neighbours that the router moves.

Targets
-------

The ECO database is signed off by ``signoff/boaster_atc_eco.toml``, with the same limits as the
frozen design, the raised extraction rules at SS, TT and FF, and a ``[frozen]`` table that starts from
the frozen final database and keeps the logic, ports, pins, pin order, outline and clock tree. Its
equivalence reference is the frozen synthesized netlist. Its own targets are measured by project
scripts:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Target
     - Measure
     - Make target
   * - no banned instance
     - instances of banned masters in the ECO netlist, exactly 0
     - ``eco-banned``
   * - placement kept
     - share of the frozen layout's logic cells (standard cells other than macros, taps, endcaps,
       fillers and banned cells) that keep name, location and orientation, at least 95%
     - ``eco-placement``
   * - frozen own checks
     - scan shift through every chain, four-state simulation of the ECO netlist, SLVT share at
       most 35%, floorplan, pin sides and routing layers
     - ``eco-own-checks``

Each measuring script is seen to fail once on a bad input: the count on the frozen netlist
(``eco-banned-bad``) and the share on a copy of the frozen layout with one logic cell in 16 moved or
renamed (``eco-placement-bad``).

900 MHz speed grade
===================

The 900 MHz grade (``boaster_atc_900mhz``, release 1.2) is the same RTL (``TRACKER_DEPTH`` 48)
built anew from synthesis for a 1.111 ns ``clk`` on the kit as updated: the layer RC of synthesis and
of the flow, and the extraction rules, carry the raised M2 to M5 capacitance, and no cell of either
reading of the ban is used, BUFx3 included. It is a third database beside the frozen layout and its
ECO, which stay as they are and keep building and signing off at 850 MHz.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 850 MHz (frozen, ECO)
     - 900 MHz grade
   * - ``clk`` period in func
     - 1.176 ns
     - 1.111 ns
   * - engine ports, input / output delay outside the block
     - 470 / 530 ps
     - the same
   * - endpoint streams and ``xlt_``, input / output delay
     - 640 / 640 ps
     - the same
   * - APB at 100 MHz, scan shift at 100 MHz
     - 4.5 ns, 5 ns on every port in shift
     - the same
   * - uncertainty, setup / hold
     - 35 / 10 ps
     - the same
   * - bound on a crossing or an asynchronous input
     - 1.176 ns
     - 1.111 ns
   * - SRAM power for the IR drop, 256x64 / 256x128
     - 3 / 5 mW
     - 3.18 / 5.30 mW
   * - static IR drop, SLVT share, layers
     - 3%, 35%, M1-M7 / M8-M9
     - the same
   * - outline, core, macros and pins
     - 209.358 x 149.580 um
     - those of the 850 MHz layout
   * - banned cells
     - none in the ECO (derived list)
     - none of the derived list and no BUFx3

The port delays keep their picoseconds. They are the engines' and the endpoint's own timing and a
wire across the die at the slow corner, and none of them shrinks with the block's clock. The SRAM
power scales with the clock and is rounded up. The uncertainty is jitter and margin and keeps its
value. The grade is therefore set by the paths that the RTL fixes: ``xlt_ready`` through the output
slice's skid register and clock-gate enable, the SRAM read data through the way compare and parity
into L3, and the tracker's free-entry chain into ``fill_entry``.

Build
-----

``flow/grade.mk`` runs each 850 MHz step again with the grade's variables, in build folders of its
own (``build/synth_900mhz``, ``build/flow_900mhz``): ``make grade-flow-STEP`` is ``make STEP`` of the
grade, and ``make grade-layout`` builds it to GDS. What differs from the 850 MHz flow is listed in one
place, ``flow/config_900mhz.mk``, each item with its reason:

- the constraints ``constraints/boaster_atc_900mhz_func.sdc`` and ``_shift.sdc``, derived from the
  850 MHz constraints by ``scripts/derive_grade_sdc.tcl`` (``make grade-sdc``), which changes only
  the ``clk`` period and the one-period bounds and stops on any other mention of 1176 ps;
- the die and core of the 850 MHz layout, so that the macros, which are placed from the core, land
  where they are there, and the pins as the 850 MHz layout's pin placement placed them;
  the starting utilization follows from the netlist and is reported (0.559 for the first netlist),
  not set;
- a copy of the platform folder made of links to the installed one, with the kit update's raised
  layer RC and extraction rules in place of the installed ones, because the flow reads both from
  the platform folder;
- BUFx2 and BUFx3 on the dont-use lists of synthesis and the flow, besides the xp drives that the
  850 MHz lists already bar (the HB delay cells among them).

Everything else, the scan insertion, the clock tree and its slew aims, the hold margins and the
power grid, is the 850 MHz flow's.

Sign-off and own checks
-----------------------

``signoff/boaster_atc_900mhz.toml`` includes the locked limits of the grade, takes the raised
extraction rules at SS, TT and FF, has both modes, and runs the workload at 1.111 ns for the power and
IR drop. Its figures are kept in ``runs/signoff.csv`` under its own name. ``make grade-checks`` runs
every own check of the 850 MHz layouts on the grade's:

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Target
     - Measure
     - Make target
   * - constraints as derived
     - the committed SDCs equal what the derivation writes now; an 850 MHz SDC with one more
       line at 1176 ps is refused
     - ``grade-sdc-check``, ``grade-sdc-check-bad``
   * - no banned instance
     - instances of the derived list and of BUFx3 in the grade's netlist, exactly 0; the ECO
       netlist, which keeps the frozen layout's BUFx3, is refused
     - ``grade-banned``, ``grade-banned-bad``
   * - equivalence
     - the placed netlist against the RTL
     - ``grade-equivalence``
   * - scan
     - shift through every chain of the grade's netlist
     - ``grade-scan-sim``
   * - four-state
     - the workload and both resets on the grade's netlist at 1.111 ns
     - ``grade-four-state``
   * - floorplan
     - outline, core, the nine macros and every port's shapes equal the 850 MHz layout's; pin
       sides, chains, routing and supply layers as for 850 MHz; utilization reported, at most 66%;
       a copy with one pin moved is refused
     - ``grade-floorplan``, ``grade-floorplan-bad``
   * - SLVT share
     - at most 35% of the cells of the final layout
     - ``grade-slvt``
   * - clock-path slew
     - every pin of both trees at most 60 ps, SS, TT and FF, both modes, raised rules
     - ``grade-clock-slew``

Revision B
==========

Hosts that run 4-level page tables use 48-bit virtual addresses, and their IOMMU answers a
Translation Request for an address that is canonical in 57 bits but not in 48 with Unsupported
Request. An engine would then get cause 4 after a round trip over the link, where its software
expects cause 1 at once and no request on the link. Revision B (release 1.3) adds CTRL[5], the
48-bit check, and reads ID 0x4154_4302. With CTRL[5] set, cause 1 is taken when va[63:48] is not all
equal to va[47]; with it clear, revision A's rule on va[63:57] stands. CTRL still resets to 0x1F, so
the check is off after reset. The ports and registers of both revisions are given in
*Boaster-ATC Interface*.

The check stays where it is, on the engine request's way from L2 into L3, and reads CTRL[5] as it
stands in that cycle. The register bank performs a CTRL write 31 to 32 ``clk`` cycles before the APB
access completes, through the crossing described under Clocks, and no port shows that cycle. The
interface therefore states the rule at the ports: a request accepted after the write's PREADY is
judged by the new value, one whose word leaves before the write's PSEL by the old value, and any
other by either. Replays, completions and invalidations never read CTRL[5], and the write changes
no cache word or tracker entry.

Because the check comes ahead of the tracker search, two cases where requests meet are new. An entry
allocated with CTRL[5] clear for a page above 48 bits can still be live when the bit is set. A later
request to that page faults with cause 1 and does not join the entry, so its fault can leave before
the requests that wait behind the entry. A waiting request that needs W or X, which the completion
lacks, still sends a new Translation Request for the page, as in revision A, and can end with cause
4 from a host with 48-bit tables. The revision B copy of the pipeline model was run before the RTL
was changed. It passes with the order rule for one page restated to except a fault with cause 1, and
without that exception it fails in the first case (*Boaster-ATC Protocol Models*, section Revision
B).

ECO
---

Revision B is made as a functional ECO on the kit-update database of release 1.1 (run 32), the
database that goes to the top. The frozen RTL, testbench, models and scripts stay as they are, and the
frozen layout, its kit-update ECO and the 900 MHz grade stay revision A and keep building. The
patches to the RTL, the reference model, the testbench and the pipeline model are in ``eco/revb/``,
and ``make revb-source`` applies them to copies in ``build/revb/source`` without fuzz. ``make
revb-eco`` runs the stages below, each a script in ``eco/revb/`` that saves a database in
``build/revb/eco`` and writes its figures, slack at SS and FF in both modes among them, to
``build/revb/reports``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Work
   * - synthesis
     - revision B's RTL on the kit update: the raised layer RC, and BUFx2 and BUFx3 on the dont-use
       list besides the xp drives, so no cell of either reading of the ban
   * - compare
     - the registers of the revision A and B netlists paired by name; every register whose next
       state differs is listed, and holding those registers' data in both must leave the netlists
       equal, so the list is complete. It names CTRL[5] (new), the noncanonical flag and the
       ``clk``-side APB read data bits 0, 1 and 5
   * - patch
     - removes the filler of run 32, creates the CTRL[5] scan flop with the master of the other CTRL
       flops on the leaf net of the CTRL clock gate and on their scan enable, and puts it in the
       ``clk`` chain directly after CTRL[3]; copies the fan-in cones of the changed registers from
       revision B's netlist (a start net that takes more than two new pins gets a BUFx4, so that its
       old paths keep their load), connects their data pins, and sweeps the cells of revision A that
       then drive nothing
   * - place
     - places the new cells where their pins pull them and legalizes with every start cell locked
   * - global route
     - removes the wires of every net whose pins changed and routes them incrementally
   * - repair
     - slew, capacitance and fanout, hold at FF in both modes with the 5 ps margin, and setup at
       SS, with every start cell, every start net that the patch left alone and every clock net
       held, so repair only adds or sizes new cells
   * - detailed route
     - routes the changed nets incrementally, with no violation left
   * - check
     - extracts with the raised rules and checks setup at SS, hold at FF and the electrical limits
       in both modes; a failure gets one more repair round and a second check
   * - finish
     - fills, and compares pins, macros, taps, locks and the clock tree with run 32, where the only
       change allowed is the new flop on the CTRL leaf net

The CTRL[5] flop must not join the ``apb_pclk`` chain. In shift at FF, ``apb_pclk`` reaches its
flops about 100 ps before ``clk`` reaches the CTRL flops behind their gate, so a ``clk`` flop after
an ``apb_pclk`` flop would take the bit shifted in on the same edge. The scan trace refuses a chain
whose flops hang on more than one clock port.

The sign-off compares the final netlist with revision A's synthesized netlist to which the same patch
is applied (``make revb-synth-patched``). A netlist synthesized anew from revision B's RTL has the same
function, but every cone in it is built afresh, and against the layout's parity trees of L2 the
sign-off's prover leaves two registers undecided. The patched netlist is proved equal to revision B's
RTL by the equivalence check (``make revb-synth-equivalence``), and the final netlist is too (``make
revb-final-equivalence``).

The kit-update ECO kept the frozen layout's 574 BUFx3. Revision B allows no cell of either reading of
the ban, so its patch stage also replaces each BUFx3 with the BUFx4 of its Vt on the same origin. A
logic neighbour that the wider cell overlaps is freed to move, and where the overlap is with a
register, a clock cell, a tap or another resized cell, the resized cell moves instead.

Sign-off and own checks
-----------------------

``signoff/boaster_atc_revb.toml`` includes the locked limits of the 850 MHz block, takes the raised
extraction rules at SS, TT and FF and both modes, has revision B's patched RTL and bench as its design
(``eco/revb/design.json``), and keeps ports, pins, pin order, outline and clock tree of run 32 with
the CTRL[5] flop excepted. Its figures are kept in ``runs/signoff.csv`` under its own name. The
project's own checks on revision B's layout are run by ``make revision-b-checks``:

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Target
     - Measure
     - Make target
   * - no banned instance
     - instances of the derived list and of BUFx3, exactly 0; run 32's netlist is refused
     - ``revb-banned``, ``revb-banned-bad``
   * - placement kept
     - at least 99% of run 32's logic cells keep name, place and orientation, with cells added,
       removed, resized and moved and nets rerouted reported; a copy of run 32 with one logic cell
       in 64 moved is refused
     - ``revb-placement``, ``revb-placement-bad``
   * - nothing else changed
     - a copy of the final netlist with CTRL[5] read as 0 equals revision A's RTL, but for
       ``apb_prdata[1:0]``; an undecided point fails; a copy with the new select inverted is refused
     - ``revb-equivalence``, ``revb-equivalence-bad``
   * - scan
     - every chain traced, each on one clock port, and shifted; a chain with a ``clk`` flop after
       ``u_apb_slave.request_wdata[5]`` is refused
     - ``revb-scan-trace``, ``revb-scan-mixed-bad``, ``revb-own-checks``
   * - four-state, floorplan, SLVT share, clock-path slew
     - as for the kit-update ECO, with revision B's patched bench, and the slew under the raised rules
       at SS, TT and FF in both modes
     - ``revb-own-checks``
   * - hand-off
     - both modes, and an abstract with run 32's outline and pins
     - ``views-revb``, ``revb-views``
   * - function
     - the changed registers' list refused for revision A against itself and for a database that
       lacks the read data registers; the sign-off's reference and the final netlist proved equal to
       revision B's RTL; the pipeline model's revision B copy and its failing copies
     - ``revb-compare-bad``, ``revb-synth-equivalence``, ``revb-final-equivalence``,
       ``model-revb``, ``model-revb-bad``

The exception of ``apb_prdata[1:0]`` leaves bits 0 and 1 of every register read unproved by the
equivalence check, not only the ID's; the bench reads every register. With CTRL[5] read as 0 the
48-bit check and the read-back of bit 5 are left to the bench and to the proofs against revision B's
RTL.


Revision C
==========

An invalidation's set walk takes every L1 read slot in revisions A and B. A set read wins whenever no
replay runs and no fill is in L2 or L3, ahead of fills and ports, and a cycle in which a clear writes
a way at L3 grants no bank read at all. The engine ports and the fill queue get no slot for the whole
walk, 256 to 510 cycles for a full range. Between two Invalidate Requests they get only the few
cycles of the completion rule, so a host that sends full-range invalidations back to back holds the
engines at a small fraction of their rate, and a port that waits for tracker space waits for fills
that cannot run. The frozen bench's random test shows it for seeds 50, 89, 90 and 94 of 2 to 100.
Revision C (release 1.4) bounds the wait and reads ID 0x4154_4303, and no register bit selects the
rule. Its RTL also resets the ready flops of the stream slices one ``clk`` edge ahead of the rest of
the domain, on the early reset (section Resets), so that no port takes or loads a word on the edge
on which the logic behind it resets. Everything else of revision B stays.

The wide derivative's database laid out from this RTL (run 44) carries the early reset. Revisions A
and B, revision C's metal-only ECO database (run 41) and the wide derivative's earlier database
(run 43) do not. In them ``rst`` acts one edge earlier, an input ready can still be high on that
edge, and an output slice can load a new word on it while its valid falls (*Boaster-ATC Interface*,
section Resets at the ports). Revision C reads the same ID with and without the early reset, and
software sees no difference. The stages that built runs 36, 37 and 41 (sections ECO, Spare cells and
Metal-only ECO below) implement revision C's RTL without the early reset, so they stay in ``eco/``
outside the build and CI, and run at commit 4054747.

Revision C's testbench adds the run ``+test=reset_ports``. It lets ``rst_n`` fall 32 times, at each
odd sixteenth of the ``clk`` period, while every input offers a word, with the outputs held full
behind ready low, taken from the first edge, taken at random, or in random traffic, and with
``rst_n`` low for 4 edges in most resets and up to 40 in the others. It checks at every edge that
no output valid falls without a transfer on E + 1 to E + 3, that every output valid is low and every
input ready is low from E + 4 until the walk ends, that no output's data changes on an edge after
which its valid is low, that no word taken on E + 1 or later leaves the block, that no Invalidate
Completion is sent for an invalidation taken in the reset, and that the ports are ready again 259
cycles after ``rst_n`` rises. After each walk it runs traffic against the reference model. On
revision C's RTL without the early reset the run fails on an output valid that falls on E + 3 and on
output data that change on that edge (``make revc-reset-unmended-bad``).

Arbitration
-----------

A read slot is a cycle in which the pipeline does not stall and no bank write is at L3. The arbiter
keeps one bit, the walk turn, which every read slot sets to whether it granted a set read; a cycle
that is not a read slot leaves it, and a ``clk`` reset clears it. In a read slot with the walk turn
set, when a fill waits or an engine port holds a request, the set read is passed over: the slot goes
to the fill, else to the ports round robin, and the walk reads the same set in a later slot. The
winner's set index drives all eight banks, so ``l1_set`` takes the fill's or the port's index while
the walk's request is still valid. The order stays replay, set read, fill, ports otherwise.

A walk of n sets, n of 2 or more, in which k clears write a way, with no stall and no fill entering:

- with no engine request, set reads come in pairs followed by a blank cycle for each clear of the
  pair that writes, so the walk takes from n cycles (k = 0) to 2n - 2 (k = n), first set read to
  last, both counted;
- with every port holding requests, each set read is followed by a port's lookup and a blank cycle
  if its clear writes, so the walk takes 2n - 1 (k = 0) to 3n - 2 (k = n).

For a full range that is 256 to 510 cycles without traffic, as in revision B, and 511 to 766 with all
four ports busy. A lookup that a set read lets pass does not write the banks, so it blanks no slot.

A port that holds a request waits longest when the walk turn was just cleared and a set read is
granted in the first slot it could take. Alone, it is granted in the next read slot, at most two
cycles later (one set read and one blank, or two blanks after a pair of writing clears). With all
four ports holding requests, a port that was granted last in the round robin waits for the other
three, each in a slot of its own after a set read and a blank: two lookups of one port are at most
12 cycles apart, and since a port holds its next request from the cycle after its lookup, that
request enters L1 at most 11 cycles after the first cycle in which it was held. A fill that waits enters in the next read slot after a set read, at most two cycles
later. Each fill that enters during the walk adds its sequence (the fill, the idle cycle and its
replays) and holds the ports meanwhile; fills ahead of a port thus add to that port's wait, and the
tracker holds at most ``TRACKER_DEPTH`` of them.

The last set read is granted in cycle g; its clear is at L3 in cycle g + 2, the two settle cycles
end at g + 5, and with no stale entry and no translated word waiting the completion is loaded at
g + 6 and valid on ``ep_icpl_`` in cycle g + 7. The drain then counts the translated words pushed at
L3 and not yet transferred, one cycle each with ``xlt_ready`` high; under steady hit traffic two
are in flight (the translated buffer's head and the output slice), so the completion comes in cycle
g + 9. The Invalidate Completion's latency therefore grows
by the slots that the walk gives away, one for each set read at most: up to 256 cycles for a full
range under traffic on all four ports, and each fill sequence that enters meanwhile on top.

Where requests meet
-------------------

A lookup or a fill can now enter L1 between two set reads of one walk. A lookup reads the set as it
stands: if the set's clear was written it misses and allocates an entry, whose Translation Request
leaves after the Invalidate Request was taken, so its translation may stay cached; if not, it may
hit the old word, and the completion rule holds the Invalidate Completion until the translated word
has left. A fill writes only when its
entry is not stale; an entry that was live when the walk began and covers the range was marked stale
two cycles before the first set read. A fill that writes between two set reads therefore belongs to
an entry out of the range, or to one allocated after the marking, whose Translation Request the host
answered after taking the Invalidate Request. Its word may or may not be cleared by a later set read
of its set, as for a page requested again after its stale entry was freed (*Boaster-ATC Interface*,
section Where requests meet).

The revision C copy of the pipeline model holds two sets of one way each, with the two pages in
different sets, so that a walk is two set reads and the new rule acts; it takes the RTL's order, with
clears ahead of fills (*Boaster-ATC Protocol Models*, section Revision C).

Spare cells
-----------

Revision C is a metal-only change, so revision B's database first gets spare cells, as a tape-out
database would have. A stage of its own (``make spares``, ``eco/spares/``) starts from run 36's final
database, which it never rebuilds, and is redone when the content of that database's DEF changes.
It removes the filler, places 40 clusters into free sites with every other cell locked, ties their
inputs to the cluster's own TIEHI or TIELO (flop data, scan and clock pins low, each gate input to the
level that turns off its series stack), leaves their outputs open, marks them dont_touch, routes the
80 tie nets incrementally and fills again. The result, revision B's tape-out database, is what
``signoff/boaster_atc_revb.toml`` signs off and what goes to the top.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - cluster
     - 2 SDFHx1, 2 NAND2x1, 2 NOR2x1, 2 INVx1, AO21x1, OA21x2, a 2:1 mux as AO22x1 with its own
       INVx1 (the kit has no mux cell), BUFx4, TIEHIx1, TIELOx1; all RVT, none of either reading of
       the ban
   * - count
     - 600 cells, 1.01% of the 59,153 logic cells; names ``spare_c<N>_<kind>_<i>``, tie nets
       ``spare_c<N>_tiehi`` and ``spare_c<N>_tielo``
   * - places
     - 34 clusters on an 8 by 6 grid over the standard-cell area, 4 at the ends of the pin channels
       between the banks, in the clock rows, and 2 more in the clock rows
   * - reach
     - every logic cell within 17.38 um of a cluster's centre (99% within 15.8 um); the spare report
       fails above 20 um, where the wire each way reaches about 5 fF, the load of six x1 gates
   * - start cells moved
     - none; 216 neighbouring nets were rerouted by the tie routing

The spare report (``make spare-report``) gives the count, the kinds and the largest distance, and
fails on a spare pin on any net but its cluster's tie nets, an open spare input or a banned kind. The
scan trace counts unused spare flops apart and requires their clock on a tie net; every other scan
flop, a used spare included, must be in a chain.

Metal-only ECO
--------------

``make revc-eco`` starts from revision B's tape-out database and changes wires and vias only. Its
stages save a database in ``build/revc/db`` and a report in ``build/revc/reports``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Work
   * - synthesis
     - revision C's RTL without the early reset (revision B's patches, then ``eco/revc/rtl.patch``)
       on the kit update, as revision B's
   * - compare
     - revision B's and revision C's synthesized netlists, registers paired by name, at every
       register input and macro input, each point that differs held in both until the rest is
       equal: 209 registers change and one is new (the walk turn), and all 64 bank address bits
       change, so the bank address select is part of the patch
   * - patch
     - the gates of ``eco/revc/patch_spec.tcl``, each on the free spare of its kind nearest to its
       anchor, at named nets of the start netlist; inputs taken off the tie nets; loads moved. The
       equivalence checker then proves the patched netlist equal to that RTL (``make
       revc-patch-equivalence``), before any wire changes
   * - route
     - only the changed nets, in a scratch design where every other net is special and holds its
       wiring, spliced back; a changed net that lost no pin keeps its wiring. It fails on a router
       violation, a pin not reached, a DRC marker, or a held net or a V7, M8, V8 or M9 shape that
       differs
   * - check
     - extraction with the raised rules, setup at SS and hold at FF in both modes, electrical limits
   * - finish
     - refuses any cell added, removed, moved or resized, filler included; writes the results and
       the merged GDS

The patch uses 24 spares and changes 56 nets. The walk turn's spare flop stands on the ungated leaf
that clocks ``u_lookup.l2_valid`` (``clknet_leaf_123_clk``), between ``u_tracker.fill_valid`` and
``u_lookup.l2_valid`` in their ``clk`` chain. Its first forms missed setup, because any_port, which
the arbiter forms from the four ports' requests 120 um west of the grant logic, now decides whether
a set read wins, and reaches the bank addresses and the fill and port grants. The final form builds
any_port anew from the ports' send_valid beside the ports, repeats it with two spare buffers, writes
inv_wins as (inv_valid and not turn) or (inv_valid and no fill and no port), gives the fill and port
grants (inv_valid and not turn), which equals inv_wins whenever either can be granted, and makes a
second copy of the select beside the bank address logic from early terms that spare buffers drive
there. A flop on the pipeline's clock gate was tried and given up: that gate stops in a stall, so the
flop would miss a reset during a stall, and the proof against the RTL stayed undecided. Three spares
are passed over because the held wiring of their neighbours shuts their pins in. The runs are in
``runs/``, section Revision C.

Sign-off and own checks
-----------------------

``signoff/boaster_atc_revc.toml`` includes the locked limits of the 850 MHz block, takes the raised
extraction rules and both modes, revision C's RTL and bench as its design (``eco/revc/design.json``),
the patched netlist as ``files.synth``, and a ``[frozen]`` table from revision B's tape-out database
keeping base layers (every cell and the filler in place), ports, pins, pin order, outline and the
clock tree with the walk turn flop excepted, and the layers V7, M8, V8 and M9. ``make
revision-c-checks`` runs the own checks, each with its failing input: no banned instance, the held
wiring, equivalence with the walk turn held at its reset value against revision B's RTL with only
its ID changed, scan trace and shift, four-state simulation with revision C's bench, floorplan and pin
sides, SLVT share, clock-path slew at every corner and mode, the hand-off views, the comparison
refusing revision B against itself, the patch proof, the pipeline model's copy, the random test for
seeds 2 to 100, and the walk tests and seeds that must fail on revision B.


Wide derivative
===============

The wide derivative is revision C laid out anew in a slot twice as wide as it is tall. Its function,
ports, registers and ID (0x4154_4303) are revision C's, at a ``TRACKER_DEPTH`` of 48, with the early
reset. Its netlist is revision C's RTL synthesized on the kit as updated: 48,577 cells, of which
13,874 flops and 232 clock gates, and 14,701.5 um² with the macros. The 850 MHz flow builds the
layout from that netlist with the raised layer RC and no cell of either reading of the ban, in build
folders of its own, and ``flow/config_wide.mk`` lists what differs. The outline, regions, wire
lengths and first placement below were derived for release 1.5 (run 43) from the netlist without the
early reset (48,342 cells, 13,873 flops), 235 cells and one flop fewer. The databases of revisions A
and B and revision C's metal-only ECO stay as they are.

Outline
-------

The slot allows at most the 850 MHz die's area (31,316 um²) at 2:1. With the 4.32 um margin for the
M8 and M9 ring on every side and the core on whole rows (0.270 um) and sites (0.054 um), the largest
core is 431 rows high and 4,470 sites wide. One row more would give a die of 250.56 by 125.28 um
(31,390 um²).

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - die
     - 250.020 x 125.010 um, 31,255 um² (2.000:1)
   * - core
     - x 4.320 to 245.700, y 4.320 to 120.690 (241.380 x 116.370 um, 28,089 um²)
   * - cells and macros, flops at their scan size
     - 15,848 um² (8,825 um² of standard cells, 7,022 um² of SRAM)
   * - starting utilization
     - 0.564
   * - rows outside the macros, their halos and the pin channels
     - 18,083 um², of which 240 um² in the clock rows
   * - standard cells in those rows at the start
     - 48.8%

Pins
----

Every data port is on the south edge, on M5, and the APB, clock, reset and scan ports are on the west
edge, on M4. The north and east edges carry no signal pins. Pins stand at least four M5 tracks apart
(0.192 um), so an edge holds at most 5.21 pins per um. Each group on the south edge gets a stretch in
proportion to its pins, in the order of the table from west to east, with 2 um kept clear at each
corner (``flow/pins_wide.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 14 8 42 10 26

   * - Edge
     - Layer
     - Ports
     - Pins
     - Place
   * - south
     - M5
     - ``eng0_`` to ``eng3_``, engine 0 westmost
     - 576
     - x 2.00 to 125.01, 30.75 um each
   * - south
     - M5
     - ``xlt_``, ``ep_treq_``, ``ep_tcpl_``, ``ep_inv_``, ``ep_icpl_``
     - 626
     - x 125.01 to 248.02, 20.83 um for ``xlt_``, 25.55 um for each stream
   * - west
     - M4
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 17
     - y 8 to 35
   * - west
     - M4
     - ``apb_psel`` to ``apb_pslverr``
     - 81
     - y 43.5 to 61.5
   * - west
     - M4
     - ``clk``
     - 1
     - the middle (y 62.5)
   * - west
     - M4
     - ``rst_n``, ``apb_pclk``, ``apb_presetn``
     - 3
     - y 63.5 to 69.5

The east half of the south edge holds 626 pins in 123.01 um, 5.09 per um against the 5.21 that the
spacing allows. The 850 MHz layout carries the same pins on its east edge in 149.6 um on M4 (4.18 per
um). In the first placement every group is packed at exactly 0.192 um.

Macros
------

The eight banks stand in one row along the north edge, ways 0 to 3 from west to east
(``flow/macro_place_wide.tcl``). As in the 850 MHz layout, each way's tag bank is mirrored and faces
its data bank across a 10 um pin channel, and the ways stand 2 um apart, so the row is
8 x 16.72 + 4 x 10 + 3 x 2 = 179.76 um long, from the west core edge to x = 184.08. The read-data
pins are at the south end of each bank, toward the logic below, and the address, control and clock
pins at the north end. Those channel ends have no rows, so the row stands off the north core edge by
the 2 um halo and four rows (3.24 um asked, 3.234 um placed with the pins on track), and each bank's
clock buffer is placed on the site nearest to its clock pin in those four clock rows.

The park SRAM stands flush with the north and east core edges, unmirrored, so that its pins face
west into the column between way 3 and it. The east edge carries no pins in the derivative, which
frees that corner, and the SRAM's clock pin at its top lies beside the clock rows.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Macro
     - Origin (x, y), um
     - Orientation (DEF)
   * - tag bank of way k
     - (4.32 + 45.44 k, 75.456)
     - FN
   * - data bank of way k
     - (31.04 + 45.44 k, 75.456)
     - N
   * - park SRAM
     - (228.98, 36.672), to y = 120.672
     - N

Regions
-------

``scripts/region_area.py units`` gives the cell area that each unit must hold, from the synthesized
netlist before placement. Flops, clock gates and SRAMs belong to the unit that their instance name
starts with. ``g_engine[k]`` and ``u_lookup.g_way[k]`` count per engine and per way, and the
``l3_``, ``xlt_`` and ``g_xlt`` registers of ``u_lookup`` form the L3 stage. Every other cell goes to
the unit that most of its loads belong to, taken from the registers back, and a lookup cell whose
fan-in reads the banks of one way only counts with that way. Flops count at their scan size. The
same script counts the rows of each region in a DEF and, with ``placed``, the cells that placement
put there by their centres.

.. list-table:: Regions (die coordinates, um), rows and cells from the netlist, density after placement
   :header-rows: 1
   :widths: 11 27 26 9 9 9 9

   * - Region
     - Boxes
     - Units
     - Rows, um²
     - Cells, um²
     - Density
     - Placed
   * - slices
     - x 125.010 to 245.700, y 4.320 to 14.310
     - the five stream slices
     - 1,206
     - 702
     - 58.2%
     - 48.2%
   * - engines
     - x 4.320 to 125.010, y 4.320 to 26.460
     - engine port buffers and their slices
     - 2,672
     - 1,537
     - 57.5%
     - 52.4%
   * - APB
     - x 4.320 to 18.360, y 26.460 to 71.280
     - APB slave, registers, reset synchronizers
     - 629
     - 316
     - 50.3%
     - 32.3%
   * - middle
     - x 18.360 to 110.160, y 26.460 to 71.280
     - arbiter, lookup L1 and L2
     - 4,115
     - 622
     - 15.1%
     - 56.6%
   * - way 0 to 3
     - y 71.280 to 73.440, x from the way's west edge to the next way's (way 3 to 186.084)
     - the way's compare and parity
     - 98 each
     - 38 each
     - 39%
     - 0.5 to 50.5%
   * - tracker
     - x 110.160 to 125.010, y 26.460 to 71.280; x 125.010 to 186.084, y 14.310 to 71.280;
       x 186.084 to 226.962, y 14.310 to 119.610; x 226.962 to 245.700, y 14.310 to 34.560
     - tracker, park controller, invalidation unit, L3
     - 8,829
     - 5,495
     - 62.2%
     - 53.2%
   * - clock rows
     - x 4.320 to 226.962, y 119.610 to 120.690
     - bank clock buffers, placed with the clock tree
     - 240
     - 0
     - 0%
     - 15.1%
   * - all
     -
     -
     - 18,083
     - 8,825
     - 48.8%
     - 51.9%

The stream slices take a strip of 37 rows along the east half of the south edge, beneath their pins.
The tracker region reaches from the slices and the engines up to the compare rows beneath ways 2 and
3, and takes the column between way 3 and the park SRAM and the rows beneath the park SRAM. The L3
stage, where the read data of the four ways merge and the tracker search decides, stands at its west
edge. The region holds 8,829 um² of rows, against 10,363 um² for the same outline taken down to the
south core edge, where the slice strip (1,206 um²) and the engines' corner (329 um²) lie. Its units
need 62.2% of it at the start, above the placement's target density of 60%, while the middle region
is left at 15.1%.

Wire lengths
------------

The read data of the four ways now converge from one row of 180 um instead of two facing rows of
89 um, and the bank address reaches a row twice as long. The set select is taken at the middle of the
banks on the top edge of the logic beneath them (94.20, 73.44), and L3 at the tracker region's west
edge (110.16, 71.28). In the 850 MHz layout both are taken in the band between the rows, the set
select at its middle (65.76, 74.80) and L3 at its east end (112.20, 74.80). Lengths are Manhattan
distances from these points to the pins, placed from the macro origins in each layout's placed DEF
and the pins of the SRAM's LEF.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path
     - Wide, um
     - 850 MHz, um
     - Difference
     - Setup at 0.6 to 1.0 ps/um
   * - bank address, from the set select to the farthest ``addr_in[7]``
     - 115.4
     - 93.2
     - +22.2 um
     - 13 to 22 ps lost
   * - read data, from ``rd_out[0]`` to ``rd_out[63]`` of way 0's data bank to L3
     - 83.3 to 101.5
     - 89.4 to 107.6
     - -6.1 um
     - 4 to 6 ps gained
   * - the same, to the median ``l3_frame`` register of the placement, (157.5, 70.2) and
       (134.7, 80.2)
     - 131.7 to 149.9
     - 106.6 to 124.7
     - +25.1 um
     - 15 to 25 ps lost

Way 0's read data travel no farther than in the 850 MHz layout, because L3 stands at 59% of the
row's length rather than beyond the east end of a row half as long. The first placement put the L3
registers beneath way 3 beside the tracker, 47 um east of that edge, and there the path is 25 um
longer than in the frozen layout's placement. Either way the cost is small against the +115.5 ps of
setup at SS that revision B's layout keeps (run 37).

First placement
---------------

The first placement of run 43 (no spare cells yet) fills every region to between 48% and 57%, but
for the APB region, the compare rows and the clock rows. It moved 12% of the tracker's area, 35% of
the invalidation unit's and 27% of L3's west into the middle region, and 45% of the engines' north of
their region, so the tracker region came to 53.2% against 62.2% from the netlist. The 10 um density
map peaks at 89% in the clock rows above way 2's pin channel (x 114 to 124 um), where the set
registers and address selects stand beside the address pins. Elsewhere it reaches 65%, in the column
between way 3 and the park SRAM, against 90 to 92% beside the park SRAM's pins in the 850 MHz layout
at a depth of 48. With ideal clocks at SS the worst setup path has +68.8 ps, from
``u_tracker.fill_entry[0]`` to ``u_lookup.l2_park_parity``, the endpoint that is also worst in the
frozen layout's placement (+78.6 ps). The paths into ``l3_frame`` keep +157.1 ps and those to the
bank address pins +158.2 ps. The runs are in *Wide derivative* (runs/), section Floorplan and first
placement. Run 44, with the early reset, has +111.9 ps at placement with ideal clocks (*Early reset*
in runs/).

Spare cells
-----------

The derivative carries spare cells from its first layout, so that a later metal-only change can be
made as revision C was. They are the clusters of revision B's tape-out database, with the same cells,
ties, names and dont_touch, placed by the same code (``eco/spares/plan.tcl``) from
``flow/spares.tcl`` as the clock tree stage starts, after placement and before the tree, the repairs
and routing. The tree and the repairs then legalize around them, and their tie nets are routed with
the rest. A keep-out of 3 um around each bank clock pin and the ``clk`` port leaves the sites that
the clock buffers take there.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - places
     - 31 clusters on a 9 by 5 grid (26.8 by 23.3 um; the 14 points over the bank row dropped), 4 at
       the ends of the pin channels in the clock rows, and 7 for cells and row sites beyond 18 um
   * - count
     - 630 cells in 42 clusters, 1.15% of the 54,975 logic cells at the tree stage and 1.06% of the
       59,582 of the routed layout (run 44)
   * - reach
     - every logic cell within 18.15 um of a cluster's centre; the spare report fails above 20 um

The 80 spare flops of a tape-out database never meet scan: the spares come after the stitch, and
the reorder after the tree leaves every ``spare_`` flop out and counts it (84 here), since a spare's
scan input is on its tie net and would end the reorder's walk. No spare flop is a sink of the tree.

Build
-----

``flow/wide.mk`` runs each 850 MHz step again with the derivative's variables in ``build/flow_wide``:
``make wide-flow-STEP`` is ``make STEP`` of the derivative, and ``make wide-layout`` builds it to GDS
at 8 threads. Its netlist is revision C's synthesized netlist in ``build/revc/synth``. What differs
from the 850 MHz flow is in ``flow/config_wide.mk``: the outline, the pin script, the macro placement,
no reshaped power stacks (the 850 MHz layout's neck between the two bank rows does not exist here),
the spare cells, the updated kit's platform copy and both readings of the ban, as for the 900 MHz
grade. Every stage is redone when the content of a committed file that it reads changes.

Sign-off and own checks
-----------------------

``signoff/boaster_atc_wide.toml`` includes the locked limits of the 850 MHz block, takes the raised
extraction rules at SS, TT and FF and both modes, and has revision C's RTL and testbench as its design,
with the derivative's own synthesized netlist as ``files.synth``. It has no ``[frozen]`` table.
``make wide-checks`` runs the own checks on the derivative's layout, each new one with a failing input:

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Target
     - Measure
     - Make target
   * - floorplan
     - 2:1 outline within 31,316 um², core and rows on the grid, utilization at most 66%, the bank
       row's positions, orientations and stand-off, the park SRAM flush in the north-east corner, pin
       sides and layers, the nine south groups in order and in bit order, ``clk`` at the middle of
       the west edge, no pin on the north or east edge, chains with spare flops apart; refused with
       two engine groups swapped, a pin on the north edge, a spare renamed or clocked
     - ``wide-floorplan``, ``wide-floorplan-bad``
   * - no banned instance
     - the derived list and BUFx3, exactly 0; a netlist with a BUFx3 and an xp cell refused
     - ``wide-banned``, ``wide-banned-bad``
   * - scan
     - every chain traced to its ports and one clock, spare flops apart; shift through every chain;
       a flop cut out of its chain refused
     - ``wide-scan-trace``, ``wide-scan-unchained-bad``, ``wide-scan-sim``
   * - four-state
     - the workload and both resets on the final netlist with revision C's testbench
     - ``wide-four-state``
   * - SLVT share
     - at most 35% of the cells of the final layout
     - ``wide-slvt``
   * - clock-path slew
     - every pin of both trees at most 60 ps, SS, TT and FF, both modes, raised rules
     - ``wide-clock-slew``
   * - spare cells
     - count, kinds, ties and largest distance, at most 20 um; the four disturbed copies refused
     - ``wide-spare-report``, ``wide-spare-report-bad``
   * - equivalence
     - the final netlist against revision C's RTL; a copy with an inverted output refused
     - ``wide-equivalence``, ``wide-equivalence-bad``

``make views`` writes its hand-off to ``build/views/wide``.
