=====================
Boaster-ATC Interface
=====================

Boaster-ATC has four engine ports, one translated port, four streams to the PCIe endpoint and an
APB register port. Every engine and endpoint port is a valid/ready stream in the ``clk`` domain,
and the APB port is in the ``apb_pclk`` domain. The top module ``boaster_atc`` has one parameter,
``TRACKER_DEPTH`` (default 48, legal 16 to 48), which sets the number of translations that can be
outstanding. The design behind the ports is described in *Boaster-ATC Specification*, and the
duties of the chip around the block in *Boaster-ATC Integration Notes*.

Three revisions of the block are in use. Revision B adds the 48-bit address check (CTRL[5]) and
reads a new ID. Revision C keeps all of revision B and bounds the wait of completions and engine
ports while an invalidation walks the cache; it reads its own ID. Revision C's RTL also starts a
``clk`` reset with an early reset of the stream slices' ready flops, so that no port takes or loads
a word on the edge on which the reset acts. Everything else at the ports is the same in all three,
and the few places where they differ are marked below: the ID, CTRL, cause 1, the start of a ``clk``
reset, the section Invalidations under traffic and four cases where requests meet. The frozen
layout, its kit-update ECO and the 900 MHz grade are revision A, the revision B database is an ECO
of the kit-update ECO, and revision C is a metal-only ECO of revision B's database with spare cells.
The wide derivative's database laid out from revision C's RTL (run 44) carries the early reset.
Revisions A and B, revision C's metal-only ECO database (run 41) and the wide derivative's earlier
database (run 43) do not. Revision C reads the same ID with and without it, and software sees no
difference.


Ports
=====

The ports are listed in the order of the module header. ``<n>`` is the engine number, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Reset of the ``clk`` domain, asserted low
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - asynchronous
     - Reset of the APB slave, asserted low
   * - ``eng<n>_req_valid``
     - in
     - 1
     - ``clk``
     - Engine request stream
   * - ``eng<n>_req_ready``
     - out
     - 1
     - ``clk``
     -
   * - ``eng<n>_req_data``
     - in
     - 112
     - ``clk``
     - Engine request word
   * - ``eng<n>_flt_valid``
     - out
     - 1
     - ``clk``
     - Fault stream back to the engine
   * - ``eng<n>_flt_ready``
     - in
     - 1
     - ``clk``
     -
   * - ``eng<n>_flt_data``
     - out
     - 28
     - ``clk``
     - Fault word
   * - ``xlt_valid``
     - out
     - 1
     - ``clk``
     - Translated request stream
   * - ``xlt_ready``
     - in
     - 1
     - ``clk``
     -
   * - ``xlt_data``
     - out
     - 104
     - ``clk``
     - Translated word
   * - ``ep_treq_valid``, ``ep_treq_ready``, ``ep_treq_data``
     - out, in, out
     - 1, 1, 128
     - ``clk``
     - Translation Requests
   * - ``ep_tcpl_valid``, ``ep_tcpl_ready``, ``ep_tcpl_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - Translation Completions
   * - ``ep_inv_valid``, ``ep_inv_ready``, ``ep_inv_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - Invalidate Requests
   * - ``ep_icpl_valid``, ``ep_icpl_ready``, ``ep_icpl_data``
     - out, in, out
     - 1, 1, 128
     - ``clk``
     - Invalidate Completions
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_pclk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - Read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``apb_pclk``
     - Wait and error
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs, tied low in the RTL and connected when the chains are stitched in the
       layout

A transfer happens on a rising edge of ``clk`` with valid and ready both high. A source keeps valid
high and its data stable until the transfer. The block does so on its outputs, except that a
``clk`` reset drops its output valids, and it expects the same of the sources on its inputs. Every
stream port has a two-entry register slice at the pin, which takes a word in every cycle while its
sink keeps up. Each ready output comes from a flop, so none depends combinationally on a valid
input. An output's data holds its last word while its valid is low. Reserved bits of the endpoint
records are driven low by the block and ignored on input.


Engine words
============

.. list-table:: Engine request (``eng<n>_req_data``)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [63:0]
     - va, virtual address
   * - [83:64]
     - pasid
   * - [84]
     - pasid_valid
   * - [85]
     - priv, privileged mode
   * - [87:86]
     - access: 0 read, 1 write, 2 execute, 3 atomic read-write
   * - [111:88]
     - tag

.. list-table:: Translated request (``xlt_data``)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [55:0]
     - pa, physical address, with pa[11:0] equal to va[11:0]
   * - [75:56]
     - pasid
   * - [76]
     - pasid_valid
   * - [77]
     - priv
   * - [79:78]
     - access
   * - [103:80]
     - tag

All fields of the translated word but pa are copied from the request. Tags are unique across the
engines, so the translated word carries no engine number.

.. list-table:: Fault (``eng<n>_flt_data``)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [23:0]
     - tag of the request
   * - [27:24]
     - cause

A fault word goes to the engine that sent the request.


Permissions and faults
======================

A request is translated by a page, whose key is (pasid_valid, PASID, priv, va[56:12]), compared bit
for bit. The PASID field is part of the key even when pasid_valid is 0, so two requests without a
PASID but with different PASID fields are two pages. Privilege is part of the key and not a
permission. A translation, either a cached word or the result of a completion, covers a request
when its U bit is 0, its Priv bit equals the request's priv, and it grants every permission that
the access needs.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Access
     - Needs
     - Requested bits in a Translation Request
   * - 0 read
     - R
     - none (read is implied)
   * - 1 write
     - W
     - write
   * - 2 execute
     - R and X
     - execute
   * - 3 atomic read-write
     - R and W
     - write

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Cause
     - Name
     - Condition
   * - 1
     - noncanonical
     - va[63:57] is not all equal to va[56]. In revision B with CTRL[5] set, va[63:48] is not all
       equal to va[47]. No Translation Request is sent.
   * - 2
     - denied
     - The completion succeeded but refused a needed permission that was requested, or its Priv
       bit differs from the request's priv.
   * - 3
     - untranslated
     - The translation has U = 1, either a cached word or a completion. A cache hit with U = 1
       faults without a Translation Request.
   * - 4
     - unsupported
     - Completion status 1 (Unsupported Request).
   * - 5
     - aborted
     - Completion status 4 (Completer Abort).
   * - 6
     - error
     - Any other nonzero completion status.

A request that waited for a completion is judged against that completion in this order: a nonzero
status (causes 4 to 6), then U (cause 3), then the Priv bit (cause 2), then the permissions. A
request that the completion does not cover is not faulted if it needs W or X and that bit was not
in the Translation Request. The block then sends a new Translation Request for the page, with the
same tag and the union of the permissions sent before, those of the requests that joined since, and
those now needed, and the request waits for its completion. Any other request that the completion
does not cover faults with cause 2.


Endpoint records
================

.. list-table:: Translation Request (``ep_treq_data``)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [7:0]
     - tag, the tracker entry number (below ``TRACKER_DEPTH``, upper bits 0)
   * - [27:8]
     - pasid
   * - [28]
     - pasid_valid
   * - [29]
     - priv, privileged mode requested
   * - [30]
     - write requested
   * - [31]
     - execute requested
   * - [83:32]
     - va[63:12], with va[63:57] copies of va[56]
   * - [127:84]
     - reserved

Read is always implied. The write and execute bits are those that the entry has to request when
the word is loaded into the output slice, and they become the entry's sent set.

.. list-table:: Translation Completion (``ep_tcpl_data``)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [7:0]
     - tag
   * - [10:8]
     - status: 0 success, 1 Unsupported Request, 4 Completer Abort, others error
   * - [11]
     - reserved
   * - [12]
     - R
   * - [13]
     - W
   * - [14]
     - X
   * - [15]
     - Priv
   * - [16]
     - U, untranslated only
   * - [17]
     - S, size
   * - [31:18]
     - reserved
   * - [75:32]
     - ta[55:12], translated address
   * - [127:76]
     - reserved

With S = 1 the translation covers 2^(13+k) bytes, where ta bits 12 to 12+k-1 are 1 and bit 12+k is
0. The block keeps 4 KiB frames only. The frame that a completion gives a request, and the frame
that it writes into the cache, is

    frame[i] = mask[i] ? va[i] : ta[i], for i = 12 to 55,

with va the virtual address of the request or the page, mask[12] = S, and mask[i] = S and
ta[i-1:12] all ones, for i = 13 to 55. The translated address of a request is then
pa = {frame, va[11:0]}.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Page
     - S
     - ta bits that encode the size
   * - 4 KiB
     - 0
     - none
   * - 8 KiB
     - 1
     - ta[12] = 0
   * - 2 MiB
     - 1
     - ta[19:12] all ones, ta[20] = 0
   * - 1 GiB
     - 1
     - ta[28:12] all ones, ta[29] = 0

.. list-table:: Invalidate Request (``ep_inv_data``)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [4:0]
     - itag
   * - [7:5]
     - reserved
   * - [27:8]
     - pasid
   * - [28]
     - pasid_valid
   * - [29]
     - global
   * - [30]
     - S, size
   * - [31]
     - reserved
   * - [83:32]
     - va[63:12]
   * - [127:84]
     - reserved

The range uses the size encoding of the completion on va, with mask[12] = S and mask[i] = S and
va[i-1:12] all ones, for i = 13 to 63. A page p, whose address is its va[63:12] sign-extended from
va[56], is in range when p[i] equals va[i] for every i from 12 to 63 with mask[i] = 0. S = 1 with
va[62:12] all ones covers every address. An invalidation matches a page when the page is in range
and the PASID matches, in either mode of privilege.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - pasid_valid
     - global
     - Pages matched
   * - 0
     - any
     - every page, with or without a PASID
   * - 1
     - 1
     - every page, since global translations are not tracked
   * - 1
     - 0
     - pages with pasid_valid = 1 and an equal PASID

The sets read run from (va[19:12] & ~mask[19:12]) to (va[19:12] | mask[19:12]), so a range of
2^(13+k) bytes reads 2^(k+1) sets, one set for 4 KiB and all 256 for 1 MiB and larger.

.. list-table:: Invalidate Completion (``ep_icpl_data``)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:0]
     - itag vector, 1 << itag
   * - [34:32]
     - completion count, always 1
   * - [127:35]
     - reserved


Operation
=========

Every request that the block accepts leaves it once, either as a translated word on ``xlt_`` or as
a fault word to its engine, unless a ``clk`` reset abandons it. No request leaves twice, and a page
has at most one Translation Request outstanding.

A request whose page is cached with a covering word, and which has no translation outstanding,
leaves on ``xlt_`` with the cached frame. A request that misses, or hits a word without a needed
permission, waits for a translation. The first such request of a page allocates a tracker entry,
whose number is the tag of one Translation Request for the page. Later requests to the same page
wait behind it, even those that would hit. When the completion arrives, the waiting requests leave
in the order in which they joined, each translated or faulted according to the completion. A
completion that succeeds is also written into the cache, so later requests hit, unless an
invalidation covered the page while the entry was live.

A Translation Request asks for the permissions that the allocating request needs. When the page
hit in the cache with a word that does not cover the request, it also asks for the write and
execute permissions of that word. A request that joins the entry before its Translation Request is
loaded for sending adds the permissions that it needs.

Requests to different pages can leave in any order, also from one engine. Requests from one engine
to one page leave in the order in which they were accepted, on ``xlt_`` and on the engine's fault
port each. That holds across a cancel, because the port sends its requests again in order. A
non-canonical address belongs to no page. Between ``xlt_`` and a fault port, and between engines,
the order is free for a checker, since it follows the admission to the pipeline, which the ports do
not show. Translation Requests for different pages can leave in any order, and their completions
can arrive in any order.

Invalidate Requests are handled one at a time, and their completions leave in the order of the
requests. An Invalidate Completion is sent only after every translated word that used a
translation of its range has been accepted on ``xlt_``, where the translation came from the cache
as it stood when the Invalidate Request was taken or from an entry that was live then.

CTRL[3:0] enables the engine ports. A port drops its ready one ``clk`` cycle after the register
bank performs the write that disables it, so ready is low before the APB write completes. Requests
that the port has already taken, in its slice and its buffer, go on. With CTRL[4] low every lookup
misses, so each request without a translation outstanding for its page allocates an entry, and
successful completions still write the cache.

Throughput and latency
----------------------

With all four ports holding requests that hit and ``xlt_ready`` high, at least 99.9% of the cycles
over a window of 2,000 or more carry a translated transfer. A hit without contention leaves at most
six cycles after its acceptance, counted from the accepting edge to the edge of the transfer on
``xlt_``.

Invalidations under traffic
---------------------------

An Invalidate Request reads every set of its range through the cache's pipeline, one set read for
each set, and clears the matching ways. In revisions A and B the set reads take every lookup slot
while they run, so the engine ports and the Translation Completions that wait to be written get no
slot for the whole walk, up to 510 ``clk`` cycles for a range of 1 MiB or more.

Revision C gives every second lookup slot of a walk to a completion that waits, else to the engine
ports. The figures below count ``clk`` cycles with ``xlt_ready`` high, so that the pipeline does not
stall, and with no completion being written or replayed unless stated. A set read that clears a way
keeps the cache busy for one more cycle.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure, revision C
     - Range of 1 MiB or more (256 sets)
     - Range of n sets, n of 2 or more
   * - length of the walk, first set read to last, both counted, no engine request
     - 256 to 510
     - n to 2n - 2
   * - the same, with every engine port holding requests that hit
     - 511 to 766
     - 2n - 1 to 3n - 2
   * - longest wait of an engine port that holds a request, from its worst start cycle until the
       request enters the pipeline, while no other port holds one
     - 2
     - 2
   * - the same while all four ports hold requests
     - 11
     - 11
   * - longest gap between two lookups of one port while all four ports hold requests that hit
     - 12
     - 12
   * - longest wait of a completion whose entry is ready to be written, until it enters the
       pipeline, with no other completion being replayed
     - 2
     - 2

The lower figure of each length is for a walk in which no clear writes a way, the upper one for a
walk in which every clear does. Each completion that enters during the walk adds its write and the
replay of its waiting requests, and holds the engine ports meanwhile. With no engine request and no
completion, ``ep_icpl_valid`` is first high on the ``clk`` edge W + 10 after the edge that takes the
Invalidate Request on ``ep_inv_``, W being the walk length above (1 for one set), and 2 edges later
under steady hit traffic. The Invalidate Completion also waits for every translated word pushed up
to the end of the walk to transfer, and for stale entries to be freed (*Boaster-ATC Specification*,
section Revision C). Under traffic on all four ports it can therefore come up to 256 cycles later
than in revision B. A translated word that leaves during the walk can still carry a translation of
the range that its lookup read before the set's clear, as in revision B, and it leaves before the
Invalidate Completion.


Where requests meet
===================

The outcome of each case below is fixed, unless it says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Misses to one page from several engines, in any cycles
     - The first to be decided allocates the entry, and the others wait behind it. One Translation
       Request is sent. All leave with the one result, in the order in which they joined.
   * - Back-to-back misses to one page
     - As above. The second sees the entry that the first one wrote, so the page is never
       requested twice.
   * - A hit to a page that has a translation outstanding
     - The request waits behind the entry and leaves with the completion's result, not with the
       cached word.
   * - A stronger request joins while the entry's Translation Request has not yet been loaded for
       sending
     - Its permissions are added to that Translation Request.
   * - A stronger request joins after the Translation Request was loaded, while it waits for
       ``ep_treq_ready`` or for the completion
     - The request that was loaded is sent unchanged. If the completion lacks the new permission,
       the stronger request causes a second Translation Request with the same tag and the union of
       the permissions, and it is not faulted. Requests that joined after it wait and leave after
       it, in order.
   * - Requests to a page whose completion is being replayed
     - Engine requests are held out of the pipeline from the moment the completion enters it until
       the replay ends. Requests already in the pipeline at that moment wait behind the entry and
       leave with the rest of its requests. Later requests are decided after the replay, against
       the cache, or behind the entry if it went back to request a stronger translation.
   * - A privileged and a user request to one page
     - They are two pages. Each has its own entry, Translation Request (priv bit) and cache way, and
       the order between them is free. An invalidation of the page clears both.
   * - An invalidation against hits to its range
     - A hit that read the cache before the set was cleared leaves with the old translation, and
       its transfer on ``xlt_`` comes before the Invalidate Completion. A lookup after the clear
       misses and requests the page again.
   * - An invalidation against a completion not yet received (invalidation first)
     - The entry is marked stale. Its completion is taken as usual but not written into the cache.
       Its requests, and any that join before it is freed, are decided by the completion's result
       before the Invalidate Completion, which therefore waits for that Translation Completion.
   * - An invalidation against a completion already taken (completion first)
     - The entry is marked stale, and its fill does not write the cache if it has not yet done
       so. A fill that was written is removed by the invalidation's clear. The requests are decided
       by the completion's result before the Invalidate Completion.
   * - A page requested again after its stale entry was freed, while the invalidation still runs
     - A new entry is allocated and a new Translation Request is sent. Its fill and the
       invalidation's clear of the set can come in either order, so the new translation may or
       may not stay cached. Either way the requests are translated by the new completion.
   * - A page allocated into an entry in the cycle in which an invalidation compares the entries
     - The entry may be marked stale although its page is out of range. Its requests leave with its
       completion's result, the translation is not cached, and the Invalidate Completion waits for
       the entry to be freed.
   * - An invalidation that matches nothing
     - The sets of the range are still read, and the completion is sent.
   * - A completion for an entry that is not waiting (a second completion, a tag not in use, a tag
       at or above ``TRACKER_DEPTH``)
     - It is taken and dropped. UNEXPECTED_COUNT counts it and the UNEXPECTED register logs it.
       Nothing else changes.
   * - The tracker or the park buffer full
     - An engine request that needs a new entry (and two park slots) or one park slot, and finds
       none, is cancelled together with the later requests of its port that are already in the
       pipeline. The port sends nothing until the missing space is free, then sends them again in
       order. CANCEL_COUNT counts each cancel. Other ports go on, and their hits keep one lookup
       per cycle.
   * - An engine's fault buffer full
     - An engine request that faults is cancelled as above. A waiting request that faults when its
       completion arrives stalls the whole pipeline until the engine takes a fault word.
   * - ``xlt_ready`` held low
     - Once the translated buffer (four words behind the output slice) is full, the pipeline
       stalls at the first engine request that hits, or replayed request that is to be sent. Such
       an engine request stalls even if its page has an entry that it would wait behind. Engine
       ports stop being ready as their buffers fill, and a pending Invalidate Completion waits.
   * - Revision B: a request to a page above 48 bits while an entry of that page, allocated with
       CTRL[5] clear, is still live and CTRL[5] has been set since
     - The request faults with cause 1 and does not join the entry, so its fault word can leave
       before the translated or fault words of the requests that wait behind the entry. Those
       requests leave with the entry's completion as usual.
   * - Revision B: a request that waits behind such an entry and needs W or X, which its
       completion does not grant and which was not in the Translation Request, with CTRL[5] set
       meanwhile
     - As in revision A, a new Translation Request is sent for the page with the union of the
       permissions, and the request leaves with that completion's result. A host with 48-bit
       tables can answer it with Unsupported Request, which gives cause 4.
   * - Revision C: an engine lookup that enters the pipeline between two set reads of one walk
     - It reads the cache as it stands then. If its set was already read and cleared, it misses and
       requests the page again; if not, a hit leaves with the old translation before the Invalidate
       Completion, as in an invalidation against hits to its range.
   * - Revision C: a completion written between two set reads of one walk
     - An entry in the range was marked stale before the walk began, so its completion is not
       written into the cache. A completion of an entry out of the range, or of one allocated after
       the marking, is written; a later set read of its set clears it if it is in the range, as for
       a page requested again after its stale entry was freed. Its waiting requests leave with its
       result either way.
   * - A parity error in a way
     - The way misses for that lookup, which can lead to a Translation Request. PARITY_COUNT counts
       the lookup once each time it passes the decision, so again when the request is cancelled and
       sent again. A park word with a parity error is counted and used as read. A fill can take a
       way whose tag has a parity error, and an invalidation clears such a way.

Resets at the ports
-------------------

The minimum lengths of the resets, and their effect inside the block, are given in
*Boaster-ATC Specification*, section Resets. With ``rst_n`` falling between the ``clk`` edges E and
E + 1, the reset acts on edge E + 4, or on E + 5 when the synchronizer loses the first edge. At the
ports a ``clk`` reset has these outcomes:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Outcome of a ``clk`` reset
   * - ``eng<n>_req_``, ``ep_tcpl_``, ``ep_inv_``
     - Ready can stay high on the three ``clk`` edges after ``rst_n`` falls (four when the
       synchronizer loses the first), and a word taken on them is dropped with the reset. From the
       edge on which the reset acts until the tag walk ends, ready is low. Ready is high again 259
       ``clk`` cycles after ``rst_n`` rises (260 when the synchronizer takes the rise late), and a
       transfer offered in the first cycle in which ready is high again is taken as usual.
   * - ``eng<n>_flt_``, ``xlt_``, ``ep_treq_``, ``ep_icpl_``
     - Valid falls on the edge on which the reset acts, and a word not taken on that edge is lost.
       The data holds its last word on that edge and while valid stays low.
   * - every stream port, in a database without the early reset
     - The reset acts one edge earlier, on E + 3 (E + 4). An input ready can still be high on that
       edge, and an output slice can load a new word on it while its valid falls.
   * - accepted engine requests
     - Dropped without a translated or fault word.
   * - outstanding Translation Requests
     - Abandoned. A completion for one of them is not expected, since the endpoint resets its ATS
       state together with ``rst_n``.
   * - an Invalidate Request taken and not completed
     - Abandoned without an Invalidate Completion.
   * - registers
     - Reset values, counters and logs included.

An APB access meets a ``clk`` reset as follows. If the APB slave sees the reset state before the
acknowledge, the access completes with PSLVERR and has no effect. If it sees the acknowledge first,
the access completes normally, and a write is then overwritten by the reset values. An access
started while the reset state is seen completes with PSLVERR. The APB slave sees the end of the
reset state about two ``clk`` and two ``apb_pclk`` cycles after the walk ends, so an access just
after the walk can still complete with PSLVERR.

An ``apb_presetn`` alone returns the APB slave to idle, with ``apb_pready`` low until the next
access. An access in progress is lost at the APB port, and if the register bank had already taken
it, its effect stands. The ``clk`` ports are not affected. With both resets together each domain
behaves as it does alone.


Registers
=========

The registers are reached by APB3 at a 12-bit byte address, decoded on all 12 bits. Every register
is 32 bits wide and word aligned. The slave does not use ``apb_penable``, because every access has
wait states, so PSEL alone marks an access.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Access
     - ``apb_pclk`` cycles, setup cycle included
   * - alone
     - 5 (PREADY low in the first three access cycles)
   * - back to back
     - 6 each
   * - while the APB slave sees the ``clk`` reset state
     - 2, with PSLVERR and no wait state
   * - first access after ``apb_presetn``
     - ends no earlier than the seventh ``apb_pclk`` edge after ``apb_presetn`` rises

PREADY is low while the slave is idle. PRDATA and PSLVERR are zero except in the cycle in which
PREADY is high, and a write returns PRDATA 0. An unaligned address, or one that is not in the map,
completes with PSLVERR, PRDATA 0 and no effect. A write to ID, STATUS or FAULT_TAG is ignored and
completes OKAY. A register marked "write clears" is cleared by a write of any value. Bits that the
tables below do not name read as 0.

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 15 35

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - read only
     - 0x4154_4301 (revision A), 0x4154_4302 (revision B), 0x4154_4303 (revision C)
     - Constant
   * - 0x004
     - CTRL
     - read-write
     - 0x0000_001F
     - Enables
   * - 0x008
     - STATUS
     - read only
     - live
     - Busy flags and live entries
   * - 0x00C
     - INJECT
     - read-write
     - 0
     - Parity injection
   * - 0x010
     - FAULT_INFO
     - read only, write clears
     - 0
     - First fault since clear
   * - 0x014
     - FAULT_TAG
     - read only
     - 0
     - Tag of that fault
   * - 0x018
     - UNEXPECTED
     - read only, write clears
     - 0
     - First dropped completion since clear
   * - 0x020 to 0x044
     - counters
     - read only, write clears
     - 0
     - See the counter table

.. list-table:: CTRL
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [3:0]
     - Engine port enable, bit n for engine n
   * - [4]
     - Cache enable
   * - [5]
     - Revisions B and C: 48-bit address check, reset 0. While set, cause 1 is taken for an engine
       request whose va[63:48] is not all equal to va[47]. Revision A reads 0 here and ignores a
       write.

CTRL resets to 0x0000_001F in both revisions. The block takes a CTRL write some ``clk`` cycles
before the APB access completes, and no port shows that cycle. The 48-bit check therefore holds at
the ports in this form:

- an engine request accepted on ``eng<n>_req_`` after the cycle in which ``apb_pready`` of the
  write is high is judged by the new value,
- a request whose fault word or translated word is transferred before the cycle in which
  ``apb_psel`` of the write rises is judged by the old value,
- any other request may be judged by either value, and a request that is cancelled and sent again
  inside the block is judged at its last pass.

The cache enable, CTRL[4], holds at the ports in the same form. A CTRL write that ``apb_presetn``
cuts may or may not have taken effect (section Resets at the ports), so until the next CTRL write
completes a request may be judged by either value. A ``clk`` reset clears CTRL[5] with the other
registers.

Replays of parked requests, Translation Completions and invalidations never read CTRL[5], and a
CTRL write changes no cache word or tracker entry. The check comes before the cache, so with CTRL[5]
set a request to a cached page above 48 bits (canonical in 57 bits but not in 48) faults with cause
1.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [0]
     - Reset walk busy. It always reads 0, because an access during the walk completes with
       PSLVERR.
   * - [1]
     - Invalidation busy, from the Invalidate Request taken until its completion is loaded for
       sending
   * - [13:8]
     - Live tracker entries

.. list-table:: INJECT
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [3:0]
     - Tag bank of way n stores inverted parity on every fill and clear while bit n is set (the
       reset walk is not affected)
   * - [7:4]
     - Data bank of way n stores inverted parity on every fill while bit 4+n is set
   * - [8]
     - Park buffer stores inverted parity on every park write while set

.. list-table:: FAULT_INFO and FAULT_TAG
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - FAULT_INFO[3:0]
     - Cause of the first fault since the last clear
   * - FAULT_INFO[5:4]
     - Engine of that fault
   * - FAULT_INFO[30]
     - Another fault since
   * - FAULT_INFO[31]
     - Valid
   * - FAULT_TAG[23:0]
     - Tag of that fault

.. list-table:: UNEXPECTED
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [7:0]
     - Tag of the first completion dropped since the last clear
   * - [30]
     - Another since
   * - [31]
     - Valid

Each log keeps the first event since its last clear, and a later event sets bit 30 alone. An event
is logged where the block decides it, as it is counted, so FAULT_INFO holds the first fault whose
word entered a fault buffer. A write to FAULT_INFO also clears FAULT_TAG. An event in the cycle of
its clear is kept, so the log then holds that event with bit 30 at 0, and a counter reads 1.

The counters are 32 bits wide and wrap. An event is counted where the block decides it, so a count
can lead the transfers at the ports by the words still buffered behind them.

.. list-table:: Counters
   :header-rows: 1
   :widths: 10 22 68

   * - Address
     - Name
     - Counts
   * - 0x020
     - HIT_COUNT
     - Engine requests sent on ``xlt_`` straight from a cache hit
   * - 0x024
     - ALLOC_COUNT
     - Tracker entries allocated
   * - 0x028
     - MERGE_COUNT
     - Requests that waited behind a live entry, the allocating request not counted
   * - 0x02C
     - TREQ_COUNT
     - Translation Requests loaded into the ``ep_treq_`` output slice
   * - 0x030
     - TCPL_COUNT
     - Completions taken into a waiting entry
   * - 0x034
     - UNEXPECTED_COUNT
     - Completions dropped because their tag names no waiting entry
   * - 0x038
     - INV_COUNT
     - Invalidate Completions loaded into the ``ep_icpl_`` output slice
   * - 0x03C
     - FAULT_COUNT
     - Fault words sent to the engines' fault buffers
   * - 0x040
     - PARITY_COUNT
     - Engine lookups with a tag parity error in any way or a data parity error in a matching
       way, and replayed park words with a parity error, each time they pass the decision
   * - 0x044
     - CANCEL_COUNT
     - Cancels for want of an entry, park slots or fault buffer room, one for each request that
       finds none. The later requests of its port, cancelled together with it, are not counted.
