Protocol models
===============

The ordering and replay rules of the tracker are checked in two Murphi models. The message model follows every message of
one translation and one invalidation between the engines, the block, the
endpoint and the host. The pipeline model follows L1 to L3 cycle by cycle, with
the banks, the tracker, the park buffer and its free map. Both are explicit-state
models at the smallest size at which requests collide.

``make model`` generates each checker with rumur, compiles it with
``cc -O2 -mcx16`` and runs it on two threads. A run fails on an error trace, on a
cover that is never reached, or when it takes longer than five minutes. The
models and ``model/murphi/model.mk`` are kept under ``model/murphi``, and the
logs with their error traces are written to ``build/murphi``.

.. list-table:: Model runs on two threads
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
   * - ``atc_messages``
     - 4,086,169
     - 21,329,701
     - 132 s
   * - ``atc_pipeline``
     - 10,458,529
     - 25,444,086
     - 175 s

Deadlock is checked the same way in both models. Every run is finite, because
the requests and page changes are counted and a cancelled port waits for space
instead of retrying. The finished state starts a new run. A state with no way
forward other than to itself is therefore the only way for a request or an
invalidation never to finish, and the checker reports it as a deadlock.

Message model
-------------

Two engines send up to two requests each and three in all, each a read or a
write to one of two pages. The two pages also stand for the privileged and user
keys of one page, which an invalidation of either page or of the whole range
matches together. The block holds two tracker entries, whose numbers are the
tags, a cache of the two pages, the Translation Request slice and a one-word
translated slice. Parked requests are kept as one ordered list per entry.

The host serves each Translation Request from its page table, which carries a
version number, a present bit and a write bit. It grants write only when write
was requested. It may change a page, which raises its version, and it then sends
an Invalidate Request for that page or for the whole range. The link from the
host carries completions and Invalidate Requests with the PCIe rule that a
completion never passes an Invalidate Request while an Invalidate Request may
pass completions. The endpoint stores every Invalidate Request the host can
have outstanding and takes every completion. It delivers an Invalidate
Completion to the host behind the translated requests accepted before it. A
completion may also arrive for a tag with nothing outstanding, which stands for
a completion seen after a reset of the block alone.

Requests and page changes share a budget of four, so a run has three requests
and one page change, or two requests and two page changes.

The model checks the following:

- Ownership. A Translation Request never uses a tag whose request is still
  outstanding. A completion is applied only to an entry in the wait state and
  only to the request it answers. A completion for an entry out of wait is
  dropped and leaves the entry as it was, and only a stray completion may be
  dropped.
- Data. No translated request that reaches the host carries a version older
  than an Invalidate Completion the host has already received. A translated
  write carries write permission. A request faults for a refused permission
  only when that permission was in the Translation Request that the host
  answered.
- Order. Requests to one page leave in the order of their admission, and a hit
  never leaves ahead of a request parked for its page. Every parked request is
  in exactly one list, and no two live entries hold one page.
- Deadlock. Every request leaves or faults, and every invalidation completes.

It leaves out the pipeline and its timing, port buffers and cancels, park slots,
fault buffers, the execute and atomic permissions, the U and size bits, parity,
and the cache and port enables. It does not cover three requests together with
two page changes.

Pipeline model
--------------

The model holds one set with two ways, two tracker entries, four park slots and
two engines. The engines present up to three requests in all, each a read, a
write or a noncanonical request, to one of two pages. A bank word holds the tag,
the write permission and the version of its translation. Every lookup, fill,
replay and clear takes one L1 slot, reads at the end of its L1 cycle, and makes
its writes at the end of its L3 cycle. The translated slice and each fault buffer
hold one word. The endpoint side is the same as in the message model, with one
page change and no stray completions.

The model contains exactly the stalls and bypasses of the specification:

- The port cancel at L3, when a request finds no space or its fault buffer full,
  with the squash of the later requests of that port in L1 and L2.
- The engine hold from the cycle a fill wins L1 until the replay of its entry
  ends. Every completion passes L1 as a fill, whose bank write is suppressed
  for a stale entry or a failed status.
- The squash of the later replays of an entry in L1 and L2 and the reset of its
  head on a permission upgrade.
- The tracker search at L3 and the free entry and two lowest free slots chosen a
  cycle ahead, which take the allocation of the same cycle into account.
- The park free map with one reserved tail slot for every live entry, and a park
  slot freed when its request leaves L3.
- The empty L1 slot in the cycle a bank write reaches L3, and the clear that
  enters L1 only when no bank write is pending in L2 or L3.
- The stale marking when an Invalidate Request is taken, with no fill leaving
  its queue in that cycle, and the rule for the Invalidate Completion.
- The stall of the whole pipeline on a full translated slice or on a replay
  whose fault buffer is full.

It checks that no park slot is lost or used twice (every slot is free or owned
exactly once, by a list or by a replay in flight), that no single-port SRAM is
read and written in one cycle, that a page is never requested twice while an
entry is live, that no page is held in two ways, that requests to one page leave
in admission order, that no request is lost or passes L3 twice, the data rules
of the message model, and deadlock.

It leaves out the replacement counter, because two pages always find a way in a
set of two, and it leaves out the walk over more than one set. It does not reach
the five-entry depth of the port buffer, the priority between two replaying
entries beyond the lowest number first, stray completions, parity, the U and
size bits, and the enables.

Decisions
---------

The specification leaves the following open, and the models settle them:

- An operation is in L1 in the cycle it wins arbitration. The banks and the park
  buffer sample its address at the end of that cycle, and its data are used in
  L2. Tracker, park and bank writes take effect at the end of the L3 cycle.
- Arbitration gives replay first, then fill, then clear, then the ports in round
  robin. Among entries the lowest number goes first. Replays read no bank but
  still leave L1 empty in the cycle a bank write reaches L3.
- A replay reads its slot in L1. The next pointer is taken from the park read
  data in the following cycle, both into the head register and as the address of
  the next replay, so that an entry replays one request a cycle.
- An entry enters replay when its fill leaves L3. Its first replay read is then
  three cycles after the fill wins L1. Two cycles is the least that keeps the
  lookup ahead of the fill from parking in the cycle of that read.
- The hold ends when the entry leaves replay, either freed by its last request
  or sent back to request again.
- A cancelled port sends again only after a park slot or an entry frees, or
  after its fault buffer drains. The op that wins L1 for that port in the cancel
  cycle counts as being in L1 and is squashed with the one in L2.
- When an Invalidate Request is taken, every entry that is live at the end of
  that cycle and whose page is in range is marked stale, including one allocated
  in the same cycle.
- The bank write of a fill is enabled at L3 from the current stale flag and
  status.
- The lookups that can still hold the old tag are those in L2 and L3 when the
  clear is written. With L1 left empty in that cycle, this is one lookup, and it
  has left L3 after the next cycle in which the pipeline advances.
- The Invalidate Completion counts the words in the translated slice once the
  clear is written, that lookup has left L3 and every stale entry has freed. It
  is sent when those words have been accepted on ``xlt_``. The words counted
  therefore include the replays of the stale entries.
- The Translation Request slice loads the oldest entry in send from the
  registered state. The permissions in the loaded word become the sent set.
- Completion handling, the taking of an Invalidate Request and the loading of the
  Translation Request slice go on during a pipeline stall.

Findings
--------

The models pass with the rules above. The rule for the Invalidate Completion is
correct only in the reading given in the decisions. When the words in the
translated slice are counted as the last clear is written, a stale entry that
replays after the clear can leave its old translation behind the Invalidate
Completion (case 1).

The squash on a port cancel must include the request that wins L1 for that port
in the cancel cycle. Otherwise the port skips the cancelled request or sends the
winner twice (case 8).

The two rules that order a fill against a clear (no fill leaves its queue in the
cycle an Invalidate Request is taken, and a clear enters L1 only with no bank
write pending in L2 or L3) are not needed while the bank write of a fill is
enabled at L3. If the enable is taken when the fill leaves its queue, either rule
alone is enough, and without both an old translation is written after the clear
(case 13).

A genuine completion never finds its entry out of wait. The drop rule only
serves completions that arrive for a tag with nothing outstanding, and the model
shows that they are dropped and never applied.

The RTL differs from the pipeline model in two places, neither of which the
models' checks depend on. The RTL's arbiter puts an invalidation's set read ahead
of a fill, where the model puts the fill first; both orders are bounded, since a
walk reads at most 256 sets. The RTL marks entries stale two cycles after the
Invalidate Request is taken, from a registered compare. An entry allocated after
the take sends its Translation Request after it, so the host answers from the
updated table; a fill written before the marking is cleared by the set walk,
which starts only after it; and an entry that frees before the marking has
replayed before the clear. The bench's invalidation run covers these orders.

The remaining cases confirm the rules of the specification. Each removes or
moves one rule and shows the failure that follows.

Revision B
----------

Revision B adds CTRL[5], the 48-bit address check. ``make model-revb`` applies
``eco/revb/pipeline_model.patch`` to a copy of the pipeline model in
``build/revb/murphi`` and runs it with the same options and limits. The copy
adds CTRL[5] and a class of pages above 48 bits. One of the two pages is above
48 bits, chosen when CTRL[5] is set, since nothing reads the class while the bit
is clear. CTRL[5] can be set in any cycle and cleared once after that, and the
set takes the place of the run's page change. An engine request takes its
noncanonical flag from its kind and from CTRL[5] as it moves from L2 into L3,
keeps it through a stall, takes it again after a cancel, and the decision at L3
reads only the flag. While CTRL[5] is set, the host may refuse a page above 48
bits.

The copy checks that a flagged request faults at once and never joins an entry
or translates, that a request without the flag never faults at L3, and that a
replay is decided by its completion alone. The order rule covers every request
that leaves L3: none leaves ahead of a parked request to its page, except a
fault with cause 1. The copy passes with 11,236,323 states and 27,674,290 rules
in 182 s on two threads, against 10,458,529 states for revision A, and every
cover is hit, among them a cause-1 fault on a page with a live entry and a
permission upgrade after the set.

It found that the order rule of revision A does not hold for revision B as
written. In the shortest trace, a read of P allocates with CTRL[5] clear,
CTRL[5] is set, and a read of P from the other engine faults at L3 while the
first still waits, so the fault leaves first. The specification states this
outcome (*Boaster-ATC Interface*, section Where requests meet), and the
testbench's scoreboard allows it. No other check of revision A fails.
``make model-revb-bad`` runs two copies that must fail: one that searches the
entries ahead of the noncanonical flag (the request waits behind the entry),
and one in which a replay reads CTRL[5] (the replay's outcome differs from its
completion).

The copy leaves out a CTRL write in a run that also has a page change, a second
set in one run and two pages above 48 bits. With either of the first two the
state space passed 35 million states without ending in ten minutes. Which cycle
samples CTRL[5] is not checked, since the rule for requests in flight lets them
take either value.

Revision C
----------

Revision C lets a waiting fill or engine port take every second read slot of an
invalidation's walk (*Boaster-ATC Specification*, section Revision C).
``make model-revc`` applies ``eco/revb/pipeline_model.patch`` and then
``eco/revc/pipeline_model.patch`` to a copy of the pipeline model in
``build/revc/murphi`` and runs it on four threads with the same limits.

The copy holds two sets of one way each, with the two pages in different sets.
A walk over the whole range is therefore two set reads, and an invalidation of
one page reads one set. The set that a whole-range walk reads first is chosen
with the page change, which stands for either page being in the lower set.
Arbitration follows the RTL's order of replay, set read, fill and ports, so a
clear now goes ahead of a fill. A set read enters L1 only when no fill is in L2
or L3. A cycle in which a bank write is at L3 (a fill whose write is enabled, or
a clear that matches its way) grants nothing, replays included. Every read slot
sets the walk turn to whether it granted a set read. While the turn is set, a
waiting fill or an engine port that is not held takes the slot, and the walk
reads the same set later. Everything else of revision B stays, among it the
48-bit check and the exception for cause 1 in the order rule.

The copy keeps every check of revision B except the one that a page is never
held in two ways, which holds by construction with one way in a set. It adds a
check that no set of the range holds a translation older than the Invalidate
Request when the Invalidate Completion is accepted. Four covers must be hit: a
lookup, a fill and a fill that writes the cache each entering L1 between the two
set reads of one walk, and a lookup there that hits the old word.

.. list-table:: Pipeline model runs of revisions B and C
   :header-rows: 1

   * - Copy
     - States
     - Rules fired
     - Run time
   * - Revision B
     - 11,236,323
     - 27,674,290
     - 182 s on two threads
   * - Revision C
     - 18,341,457
     - 44,510,035
     - 150 s on four threads

The copy passes, and every cover is hit. No illegal outcome was found. A lookup
that enters between two set reads and reads a set before its clear hits the old
word and leaves before the Invalidate Completion, which the completion rule of
the specification (section Invalidation) ensures without change. A fill that
writes between two set reads belongs to an entry allocated after the Invalidate
Request was taken, so it carries the new translation. A fill that enters L1
after a set read reaches L3 after that set's clear, because operations never
pass each other in the pipeline. As in revision A (section Findings), the rule
that a set read waits for fills in L2 and L3 is not needed while the write
enable of a fill is taken at L3.

``make model-revc-bad`` runs four copies that must fail, each with one line
changed.

.. list-table:: Revision C copies that must fail
   :header-rows: 1
   :widths: 12 44 44

   * - Copy
     - Change and trace
     - Fails on
   * - ``skip``
     - A set read that is passed over moves the walk on. A read of P fills the
       cache, P changes and the whole range is invalidated, with the other set
       read first. A lookup takes the next slot, and the set of P is never read.
     - old translation cached at the Invalidate Completion
   * - ``last``
     - The completion counts from a clear with no clear behind it in L2. The
       first clear reaches L3 with a passing lookup behind it, the completion is
       sent, and the second clear sends another.
     - Invalidate Completion with no request outstanding
   * - ``settle``
     - The completion leaves out the two cycles after the last clear. A read of
       P wins L1 while the clear of P is in L2, hits the old word and leaves
       after the Invalidate Completion.
     - translation older than a completed invalidation
   * - ``blank``
     - A clear that matches its way does not close the read slot. A lookup
       wins L1 while the clear writes at L3.
     - bank read and written in one cycle

The copy leaves out walks of more than two sets and sets of more than one way.
The way that a fill between two clears chooses is therefore not checked, and
neither is the bank address taken from the winner's set index, since each
operation reads its own set and a read of the other set could only miss. The
copy marks entries stale in the cycle the Invalidate Request is taken and starts
the walk in the next cycle, where the RTL takes two cycles for each. The bounds
on the wait of ports, fills and the Invalidate Completion are not checked,
because the model checks safety and deadlock only. A CTRL write and a page
change in one run are left out as in revision B. A copy in which every fill at
L3 closes the read slot, whether it writes or not, also passes with 17,998,526
states in 147 s.

Cases
-----

Each case below is the event sequence of an error trace, and each is a
testbench test in the run given.

.. list-table::
   :header-rows: 1
   :widths: 4 58 22 16

   * - Case
     - Events
     - Fails without
     - Run
   * - 1
     - A write to page P allocates, and its completion fills the entry. The host
       unmaps P and sends an Invalidate Request, which is taken while the entry
       replays. With ``xlt_ready`` low the replay loads the translated slice
       after the clear, and the entry frees. The Invalidate Completion must wait
       until that word is accepted.
     - counting the translated slice at the clear
     - ``+test=invalidate``
   * - 2
     - An entry for P waits for its completion. The host changes P twice and
       serves the completion after the second Invalidate Request. The block
       works on the first, which waits for the stale entry.
     - the endpoint storing Invalidate Requests
     - ``+test=invalidate``
   * - 3
     - A read of P allocates and its request word waits with
       ``ep_treq_ready`` low. A write to P merges. The completion grants read
       only. The write must cause a new Translation Request and must not fault.
     - sent permissions taken from the loaded word
     - ``+test=upgrade``
   * - 4
     - A completion for a tag issued before a reset of the block alone arrives
       after that tag was given to a new entry in wait.
     - asserting ``rst_n`` with the endpoint's ATS reset
     - ``+test=reset_clk``
   * - 5
     - A write to P allocates and its completion fills the cache. The host
       unmaps P and sends an Invalidate Request, which is taken before the
       entry replays. The Invalidate Completion must wait until the stale entry
       has freed and its replay has been accepted.
     - the completion waiting for stale entries, or the stale marking
     - ``+test=invalidate``
   * - 6
     - A read of P allocates and its completion arrives. The fill wins L1, and a
       read of P from an engine wins L1 in the next cycle. It parks at L3 in the
       cycle of the first replay read. A hold that starts only with the replay
       fails the same way.
     - the engine hold from the fill's L1 win
     - ``+test=fill_burst``
   * - 7
     - The first replay of an entry wins L1 the cycle after its fill, while the
       lookup ahead of the fill parks at L3.
     - the first replay after the fill leaves L3
     - ``+test=fill_burst``
   * - 8
     - One engine sends two noncanonical requests and a read back to back with
       its fault ready low. The second is cancelled at L3 in the cycle the read
       wins L1. The port must send the second request and then the read, once
       each.
     - the squash of the L1 winner on a cancel
     - ``+test=full``
   * - 9
     - Two engines miss on one page in consecutive cycles. The first allocates
       two slots, and the second merges into a new slot.
     - the choice of space seeing the same cycle's allocation
     - ``+test=miss_merge``
   * - 10
     - A read and a write of P from one engine and a read of P from the other
       park in that order, the write merged while the request word waits. The
       completion grants read only. The three replays follow each other, and the
       write requests again while the second read is in L2.
     - the replay squash or the head reset on an upgrade
     - ``+test=upgrade``
   * - 11
     - A fill writes the bank at L3 in the cycle a lookup wins L1.
     - the empty L1 slot on a bank write
     - ``+test=miss_merge``
   * - 12
     - A write to P allocates, fills the cache and replays. An Invalidate
       Request for P is taken, and a read of P wins L1 while the clear is in L2.
       It reads the old tag and must leave L3 before the Invalidate Completion.
     - waiting for the lookup behind the clear
     - ``+test=invalidate``
   * - 13
     - A fill of P leaves its queue in the cycle an Invalidate Request for P is
       taken, and the clear wins L1 in the next cycle, with the fill's write
       enable taken when it left the queue.
     - both fill and clear ordering rules
     - ``+test=invalidate``
   * - 14
     - Revision B. A write of P, a page above 48 bits, allocates an entry with
       CTRL[5] clear. CTRL[5] is set, and a read of P from the other engine
       moves into L3 in the next cycle. It must fault with cause 1 without
       joining the entry, and the write leaves with the completion.
     - the noncanonical flag decided ahead of the entry search
     - ``+test=upgrade +then=park48``
   * - 15
     - Revision B. A read of P parks, its completion arrives, and CTRL[5] is
       set before the replay. The replay must leave translated.
     - replays that do not read CTRL[5]
     - ``+test=upgrade +then=park48``
