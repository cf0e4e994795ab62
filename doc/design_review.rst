=========================
Boaster-ATC Design Review
=========================

The plan was reviewed by working concrete cases through it step by step, against the requirements
and the sign-off limits. Each failing case below was fixed in the plan, or is kept with the reason
for no change. Cases R1 to R12 were found in the plan as first written, S1 to S6 in the plan
after those fixes, E1 to E6 in the plan of the kit-update ECO, after the frozen design's first
sign-off, P1 to P8 in the plan for the releases after 1.0 (the clock tree at the slow corner
and the 900 MHz speed grade), B1 to B8 in the plan of revision B, the 48-bit address check made
by functional ECO, C1 to C8 in the plan of release 1.4, spare cells in revision B's database and
revision C by metal-only ECO, W1 to W5 in the plan of release 1.5, the wide derivative, and X1 to X3
in revision C's early reset, X1 being the fault that it mends. A bench run is named by its plusargs,
a protocol model by its name in *Boaster-ATC Protocol Models*, and a synthesis or layout result by
its record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A fill wins L1 while engine requests to its page are in L1 and L2. They park at L3 in the
       cycles in which the first replay reads the single-port park SRAM, so a replay read and its
       next pointer are lost and the list never drains.
     - serious
     - Engine ports get no L1 slot from the cycle in which a fill wins L1 until its replay ends.
       The park SRAM is read only while a list replays.
     - ``+test=fill_burst``, pipeline protocol model
   * - R2
     - The completion grants R. The replay issues r1 (read), r2 (write, joined after the request was
       sent) and r3 (read) back to back. r2 returns the entry to send, and r3, already in L2,
       leaves ahead of r2, or twice if the list still links it.
     - serious
     - On such a return to send, the entry's later replays in L1 and L2 are squashed and the list
       head is set back to r2. A park slot is freed only when its request leaves L3.
     - ``+test=upgrade``, pipeline protocol model
   * - R3
     - A read allocates, and its request word without W waits in the ``ep_treq_`` slice for
       ready. A write joins meanwhile and W counts as requested. The completion grants no W, and
       the write faults although the page is writable.
     - serious
     - The W and X bits of the loaded word are stored as the sent set. A replayed request that
       needs a permission outside it causes a new Translation Request, and it faults only when a
       sent permission was refused.
     - ``+test=upgrade``
   * - R4
     - With 3, 2, 1 or 0 free entries, admission at L1 lets engine requests in for at most 3/4,
       1/2, 1/4 or none of the cycles, hits included, for a whole PCIe round trip.
     - serious
     - Space is checked at L3. A request that finds no space, or whose fault buffer is full, is
       cancelled with its port's later requests in L1 and L2, and the five-entry port buffer sends
       them again in order once the missing resource shows. Other ports keep one lookup per cycle.
     - ``+test=full``, pipeline protocol model
   * - R5
     - An invalidation of page P is taken with no entry to mark stale. A hit to P enters L1 one
       cycle behind the invalidation's set read and reads the old tag before the clear is written.
       The Invalidate Completion leaves while that request waits on ``xlt_ready``. A 256-set walk
       completes before its last set is cleared in the same way.
     - serious
     - The completion waits for the last clear, for two pipeline cycles without a stall after it,
       so that every operation that entered L1 before it has left L3, for every translated word
       pushed up to then to transfer on ``xlt_``, and for every stale entry to be freed.
     - ``+test=invalidate``, message protocol model
   * - R6
     - ``rst_n`` pulses alone while tag 3 is outstanding. Entry 3 is allocated again, to page D, and
       the old completion for tag 3 fills D with another page's address.
     - serious
     - A ``clk`` reset abandons outstanding Translation Requests and Invalidate Requests, and
       ``rst_n`` is asserted with the endpoint's reset of its ATS state (*Boaster-ATC Integration
       Notes*, section Endpoint duties). A completion for an entry that is not waiting is dropped
       and counted.
     - ``+test=reset_clk``, ``+test=completion``
   * - R7
     - Nothing writes the tag banks at reset, so the first lookup reads unknown valid bits and
       control outputs go unknown. The kit's macro models OR a write into the old word, so a clear
       to invalid leaves the valid bit set.
     - serious
     - After each ``clk`` reset a 256-cycle walk writes invalid words into every set before any
       port is ready. The testbench and the sign-off use the project's own macro models with plain
       writes.
     - ``+test=reset_clk``, ``+test=invalidate``, four-state simulation after reset
   * - R8
     - An APB read is acknowledged, and ``rst_n`` then clears the read data and the acknowledge
       before the APB side samples them, so the access completes OKAY with reset data.
     - serious
     - The crossing data registers have no reset. The ``clk`` side acts only on a request that rises
       after its reset. An access not yet acknowledged while the APB side sees the ``clk`` reset
       completes with PSLVERR.
     - ``+test=reset_apb``
   * - R9
     - A west column of 40 um holds about 12% density, while the east column, 50 um wide with the
       park SRAM, needs about 3,800 um² of 4,900 um² (77%) before the clock tree and repair. The
       park SRAM against the east edge blocks pins.
     - serious
     - The west column is 17 um (15 um of rows and the banks' halo), and the east region takes the
       rest of the core east of the bank rows (84 um at a depth of 32). The park SRAM is mirrored
       at the east end of the south row and kept off the east edge.
     - *First placement* (runs/), density of each region after placement
   * - R10
     - Stale marking in the cycle in which an Invalidate Request is accepted starts 640 ps after
       the clock and needs about 620 ps of range compare across 32 entries, against 501 ps left.
     - serious
     - Every input stream enters through a register slice. Entries are compared with the
       registered request in the next cycle and marked in the cycle after.
     - *First placement* (runs/), placed SS timing on the ``ep_inv_`` paths
   * - R11
     - An allocation needs two park slots (the request and a new reserved tail), but only one is
       chosen ahead.
     - minor
     - Two free slots are registered a cycle ahead, from an eight-entry pool refilled from the
       free map, and counted at L3.
     - ``+test=full``
   * - R12
     - The sign-off cell setting of 100,000, with the allowed ratio of 1.5, lets synthesis reach
       150,000 cells against the planned 50,000.
     - noted
     - No change. The 50,000 figure is an estimate, and synthesis settings alone move a count by
       half, so the locked setting is a ceiling at twice the estimate. The size is set by
       ``TRACKER_DEPTH`` at the first synthesis and the count is reported against 50,000.
     - *First synthesis and the tracker depth* (runs/), cell count at each trial depth
   * - S1
     - Only a successful completion filled, so a stale or denied entry had no fill in L1 and never
       started the engine-port hold. Its first replay read of the single-port park SRAM could meet
       an engine request's park write.
     - serious
     - Every completion passes L1 as a fill operation, and its bank write is suppressed for a stale
       entry or a failed status. The hold then always comes before the first replay read.
     - ``+test=fill_burst``
   * - S2
     - Privilege was merged like a permission, so a request could fault falsely behind one of the
       other mode, or a user request could be granted a privileged page.
     - serious
     - Privilege is part of the translation key. A user and a privileged request to one page have
       separate entries and separate cached translations.
     - ``+test=upgrade``
   * - S3
     - An invalidation waits for the Translation Completion of an entry that it made stale. An
       endpoint that keeps that completion behind further Invalidate Requests, which the block does
       not take yet, deadlocks, since PCIe does not let a completion pass a posted request.
     - serious
     - Endpoint duty (*Boaster-ATC Integration Notes*, section Endpoint duties). The endpoint
       stores up to 32 Invalidate Requests so that a low ``ep_inv_ready`` never delays
       ``ep_tcpl_``. The block takes ``ep_tcpl_`` whenever it is out of reset and accepts either
       order.
     - ``+test=invalidate``, whose endpoint model follows the duty
   * - S4
     - The Invalidate Completion could be forwarded while translated accesses to the old page were
       still in flight beyond ``xlt_``.
     - serious
     - Endpoint duty (*Boaster-ATC Integration Notes*, section Endpoint duties). The endpoint holds
       the Invalidate Completion behind earlier translated reads and writes.
     - *Boaster-ATC Integration Notes*, since the block cannot see it. ``+test=invalidate`` checks
       the block's part.
   * - S5
     - A short ``clk`` reset could go unseen by the APB side and leave an access hanging, or clear
       an acknowledge already given, so that a write that took effect completed as failed.
     - serious
     - The ``clk`` reset state, seen by both sides of the crossing, lasts through the 256-cycle
       walk. The minimum reset lengths are specified, and the acknowledge is held through a reset
       while its request is high.
     - ``+test=reset_apb``, ``+test=reset_clk``
   * - S6
     - A completion for a page larger than 4 KiB (size bit set) gave a wrong physical address,
       because the translated address bits below the page size encode the size.
     - serious
     - The completion's size is decoded, and the translated address bits below it are replaced by
       the virtual address bits whenever a fill or a replay uses the entry's result.
     - ``+test=completion``
   * - E1
     - Repair upsizes a frozen cell (AND2x2, 6 sites, to AND2x4, 10 sites) at its origin. Its
       neighbour is FIRM and cannot move, the overlap stays, and placement fails in sign-off.
     - serious
     - A resized frozen cell keeps its origin. A neighbour that it would overlap is released,
       legalized and counted against the 5% that may move. Registers and clock cells are never
       released, so the resized cell moves in their place.
     - ECO record in runs/ (resized cells, released neighbours, share kept), the ECO's sign-off
       placement check
   * - E2
     - Repair on placement estimates sees the raised M2 to M5 capacitance only through the
       averaged wire RC, while the sign-off extracts every net with the raised rules.
     - serious
     - Incremental global route first, then repair on global-route parasitics under the raised
       layer RC. After detailed routing the layout is extracted with the raised rules, and
       anything that fails gets one more repair round.
     - ECO record in runs/ (slack at SS and FF at global route and after extraction), the ECO's
       sign-off slack check
   * - E3
     - "The two smallest buffers" has two readings. The derivation bans the HB cells and BUFx2,
       while counting only the BUF cells bans BUFx2 and BUFx3. A resize to a fixed BUFx3 would fail
       the second reading.
     - serious
     - The resize target is the smallest allowed cell of the family from the derived list, and the
       ECO adds and resizes to no BUFx3. The rule and the other reading are stated in *Boaster-ATC
       Specification*, section Kit update, and the frozen layout's BUFx3 count is reported.
     - ``make eco-banned`` on the ECO netlist and ``make eco-banned-bad`` on the frozen one, BUFx3
       counts in the ECO record
   * - E4
     - A net near the 320 ps slew limit in the frozen layout rises by up to 10% under the raise and
       fails the electrical check at SS, because only setup and hold were repaired.
     - serious
     - Slew, capacitance and fanout are repaired under the raised RC before timing.
     - The ECO's sign-off electrical check
   * - E5
     - The kept-placement share counted every instance but banned and filler cells, so about 3,000
       taps, always kept, let about 150 more logic cells move than allowed.
     - minor
     - The share counts logic cells only: no macros, taps, endcaps, fillers or banned cells.
     - ``make eco-placement``, and ``make eco-placement-bad`` on a copy with one logic cell in 16
       moved or renamed
   * - E6
     - Both hand-off LEFs were to be equal, but abstract obstructions follow the routed shapes,
       which the ECO changes.
     - minor
     - Outline and pins must be equal. Obstructions may differ.
     - ``make views``, which compares the two abstracts, and ``make views-check-bad``
   * - P1
     - The frozen tree is built to 60 ps at SS with the kit's RC. A leaf input at 58 ps whose load
       is mostly M4 and M5 wire rises to about 61.5 ps under the kit update's 10% more capacitance,
       and the ECO cannot mend it, because it keeps the tree. The ``clk`` port drove the tree's
       root across half the die (53.8 ps at SS on 11.3 fF).
     - serious
     - The tree is built to the limit with room for the raise, and the frozen layout is measured
       once with the raised rules before the ECO. A buffer beside the ``clk`` pin drives the root.
       Every tree cell is one that the kit update allows.
     - ``make clock-slew`` on both final layouts at every corner and mode, the frozen layout under
       the raised rules, the clock tree record in runs/
   * - P2
     - The first plan of the speed grade scaled the endpoint delays with the period. They are a
       wire across the die at the slow corner, which does not shrink with the clock, and at 1 GHz
       ``xlt_ready`` to the slice's clock-gate enable would miss by 73 ps with the delays kept.
     - serious
     - Port delays keep their picoseconds, and the grade is 900 MHz.
     - The grade's sign-off with the unchanged port delays (run 33: SIGNOFF PASS, +75.1 ps at SS),
       and the ``xlt_ready`` path at placement and in the final layout in the record
       *900 MHz speed grade* (+96.4 ps into the skid gate enable)
   * - P3
     - The flow bars every ICG from repair and from the tree builder, so a gate cannot be sized
       there.
     - minor
     - Each gate is swapped in the layout for the smallest drive that meets the aim at its output
       (*Boaster-ATC Specification*, section Clock tree).
     - The clock tree record in runs/ (gate drives before and after)
   * - P4
     - Figures scaled for the grade were rounded in the block's favour.
     - minor
     - Only the SRAM power scales, rounded up.
     - The grade's locked limits, which its sign-off configuration includes
   * - P5
     - The slack that the grade needs was overstated against the sign-off figures.
     - minor
     - It is stated from the ECO's sign-off slack.
     - The record *900 MHz speed grade*: +13.0 ps at placement, +39.5 ps at global route and
       +75.1 ps in the sign-off at 1.111 ns
   * - P6
     - Sizing the grade's die from its own netlist at 56% would change the outline, and a fixed
       outline fails a check that requires 56%.
     - minor
     - The grade keeps the 850 MHz die, core, macros and pins, and reports its starting
       utilization.
     - ``make grade-floorplan``, which holds outline, core, macros and every port to the 850 MHz
       layout, ``make grade-floorplan-bad``, and the ``die_area_um2`` goal (run 33: starting
       utilization 0.559)
   * - P7
     - A new implementation on the updated kit may add BUFx3, which the other reading of the
       buffer clause bans.
     - minor
     - The grade uses no cell of either reading.
     - ``make grade-banned`` (run 33: 0 of 59,921), and ``make grade-banned-bad`` on the ECO
       netlist, which keeps 574 BUFx3
   * - P8
     - Placed timing with ideal clocks overstates the SRAM-to-L3 path by about 36 ps and the
       ``fill_entry`` path by about 23 ps against the built tree.
     - minor
     - Ideas are judged at placement and confirmed at global route after the tree.
     - The record *900 MHz speed grade*: the two paths at placement, after global route and in the
       final layout. In run 33 neither was overstated at placement.
   * - B1
     - Put in the chain nearest to it, the ``clk`` flop CTRL[5] can land on chain 7, the
       ``apb_pclk`` chain, after ``u_apb_slave.request_wdata[5]``. In shift at FF ``apb_pclk``
       reaches its flops about 100 ps before ``clk`` reaches CTRL[5] behind its gate, so CTRL[5]
       takes the bit shifted in on the same edge. The shift constraints drop hold between the clocks
       and the scan simulation toggles both at once, so nothing would catch it.
     - serious
     - CTRL[5] joins the ``clk`` chain of the other CTRL flops, directly after one of them on the
       CTRL gate's leaf net. The scan trace refuses a chain whose flops hang on more than one clock
       port.
     - ``make revb-scan-trace``, ``make revb-scan-mixed-bad`` (CTRL[5] moved after
       ``request_wdata[5]`` on chain 7), scan shift through every chain of revision B, hold at FF in
       shift in its sign-off
   * - B2
     - The plan went from legalization to routing with no repair. The new scan hop sees the skew
       between branches and 10 ps of hold uncertainty, and the rebuilt read data cone carries
       unrepaired synthesis cells.
     - serious
     - The kit-update ECO's stages, limited to the new cells and nets: electrical repair, hold at
       FF in both modes with the 5 ps margin, setup at SS, extraction with the raised rules, and
       one more repair if needed.
     - Revision B's sign-off (slack and electrical in both modes), and the slack after each stage in
       the record *Revision B*
   * - B3
     - The bench's addresses never reach the 48-bit boundary, so a check of va[63:48] against zero,
       or one that takes va[48] as the sign bit, would pass every test.
     - serious
     - Directed tests with typed-in outcomes at the boundary, written from the interface apart
       from the RTL patch.
     - ``+test=registers +then=check48``, which both wrong checks fail; mutants of revision B's RTL
   * - B4
     - Tying the new value to the cycle in which the register bank performs the write, which no
       port shows, reports a request accepted shortly before PREADY, or cancelled and sent again
       after the write, as a false error, or leaves it untested.
     - serious
     - The rule is stated at the ports: accepted after the write's PREADY, new value; left before
       its PSEL, old value; any other, either. The reference model accepts both in that window.
     - ``+test=full +then=toggle48``
   * - B5
     - The kit-update ECO's keep list fails on revision B, whose logic changes and whose tree gains
       a sink, and "non-equivalent points at the changed registers only" cannot fail on a wrong cone
       inside those registers, such as an inverted select.
     - minor
     - ``[frozen]`` keeps ports, pins, pin order, outline and the clock tree, with the new flop
       excepted. A copy of the final netlist with CTRL[5] read as 0 is proved equal to revision A's
       RTL except for the read data bits that the ID changes.
     - ``make revb-equivalence``, ``make revb-equivalence-bad`` (the select inverted), and the
       sign-off's ``frozen`` check
   * - B6
     - Run 32's database is filled, so with every start cell locked no site is free for a new cell.
     - minor
     - The filler is removed first and placed again at the end.
     - ``make revb-placement`` and the sign-off's placement check
   * - B7
     - A parked request that needs W or X after CTRL[5] is set still sends a new Translation
       Request for an address above 48 bits, and can end with cause 4.
     - minor
     - The interface states it as a case where requests meet, and the model allows it.
     - ``+test=upgrade +then=park48``
   * - B8
     - CTRL writes in the bench restore the reset value, and would clear bit 5 in the middle of a
       run with it set.
     - minor
     - A CTRL write that must keep bit 5 is an allowed and listed change of a bench line.
     - The record *Revision B* (seven lines of ``reset_clk`` and ``reset_apb``)
   * - C1
     - The engines run on one PASID with all 48 entries waiting and every port cancelled for space,
       so no port shows a request. Full-range invalidations for another PASID come back to back, and
       the first PASID's completions queue as fills; if the set read were passed over only for a
       port, no fill would win L1 during a walk, and the ports would get about one entry per walk.
     - serious
     - A set read is also passed over when a fill waits; the slot goes to the fill, else to the
       ports.
     - ``+test=fill_burst +then=walk_fills`` (every request on ``xlt_`` within 10 cycles of its
       completion during the walks, every port given an entry during a walk); ``make revc-random``,
       seeds 2 to 100, all passing on revision C
   * - C2
     - The pipeline model holds one set, so a walk is one set read and the new rule never acts, and
       it put fills ahead of clears where the RTL puts clears first.
     - serious
     - Revision C's copy holds two sets of one way each, the two pages in different sets, the RTL's
       order and the walk turn, and states what it leaves out.
     - ``make model-revc`` (18.3 M states, 150 s, covers of a lookup and a fill between the two set
       reads of a walk hit), ``make model-revc-bad`` (four copies fail as they must), run before the
       RTL patch
   * - C3
     - The scan chain check fails on any scan flop outside a chain, so the spare flops, with their
       clocks tied off, would fail revision B's tape-out database and revision C.
     - serious
     - Spares carry the prefix ``spare_``; unused spare flops are counted apart and must have their
       clock on a tie net; every other scan flop, a used one included, must be in a chain.
     - ``make revb-scan-trace``, ``revb-scan-unchained-bad`` and revision C's scan trace and shift
   * - C4
     - The bank address select reads the invalidation's set index while the walk's request is
       valid. Rebuilding only register cones would leave the old select, and a lookup passed between
       two set reads would compare its tag against the walk's set.
     - serious
     - Every register input, macro input and output is compared; the bank address select is part
       of the patch; the patched netlist is proved equal to revision C's RTL before any wire changes.
     - ``make revc-compare`` (209 registers, one new, and all 64 bank address bits),
       ``make revc-patch-equivalence``, ``+test=invalidate +then=walk_traffic``
   * - C5
     - "One slot in three cycles" bounds no window: with no port request the set reads come read,
       read, blank, blank, and a clear blanks L1 only when it writes a way.
     - minor
     - The specification gives the longest wait from the worst start cycle and the walk's length as
       a range.
     - ``+test=invalidate +then=walk_traffic``: walks of exactly 256, 766 and 511 cycles, 12
       cycles at most between two lookups of a port, waits of 11 (four ports) and 2 (one port);
       the first derivation said 10, and the bench's 11 corrected it
   * - C6
     - "Except for reads of the ID register" cannot be expressed: the equivalence job drops whole
       output bits, so bit 0 of every register read would go unproved.
     - minor
     - The final netlist with the walk turn held at its reset value is proved equal to revision B's
       RTL with only the ID constant changed, dropping nothing.
     - ``make revc-equivalence`` and ``revc-equivalence-bad`` (the turn held at 1)
   * - C7
     - "Every other wire stays" was neither done nor checked: the router moves neighbours and clock
       trunks whatever their wire type, and ``base_layers`` checks only cells, places and fill.
     - minor
     - Only the changed nets are routed, every other net held as special wiring and spliced back;
       ``[frozen] layers`` names V7, M8, V8 and M9; a project script fails on any rewired net not
       listed as changed.
     - ``make revc-held`` and ``revc-route-held-bad``, the sign-off's ``frozen`` check
   * - C8
     - A regular grid alone leaves cells at the outer ends of the pin channels and in the clock rows
       more than 40 um from a cluster.
     - minor
     - Clusters also stand at the ends of the pin channels and in the clock rows; the spare report
       gives the largest distance.
     - ``make spare-report`` on revision B's tape-out database: 17.38 um at most
   * - W1
     - The tracker alone needs about 4,700 um² of synthesized cells at 48 entries, and the column east
       of way 3 with the rows under the park SRAM give only about 5,400 um² of rows, where the 850 MHz
       layout gave the same logic 11,300 um² and still peaked at about 90% beside the park SRAM.
     - serious
     - The tracker's region takes the band east of x = 110 um beneath ways 2 and 3 as well, with L3 at
       its west edge, and the specification derives each region's rows and density from the netlist
       before the first placement. Derived: 8,829 um² of rows for 5,495 um² of cells (62.2%); the
       placer spread it to 53.2% and the density map peaks at 65% outside the clock rows.
     - *Boaster-ATC Specification*, section Wide derivative (region table); *Wide derivative*, section
       Floorplan and first placement (density map and worst paths, +68.8 ps)
   * - W2
     - Running the released builds side by side at fewer threads changes their placement and routing,
       and revision C's patch names run 37's nets and instances, so ``make signoff`` would stop in
       revision C's ECO.
     - serious
     - Every released build runs at the thread count of its record whatever the command line says,
       and a build goal given another count stops; side by side changes only the run time. Each
       released DEF is compared with ``runs/released_defs.sha256``.
     - The uninterrupted ``make signoff`` of release 1.5 in a clean checkout (*Releases*)
   * - W3
     - Spares placed before the tree meet the scan reorder after it, which stops at a scan input
       driven by neither a scan flop nor a scan input, and a spare's scan input is on its tie net;
       placed before global placement they would be stitched into chains with their clocks tied low.
     - minor
     - Spares are placed as the tree stage starts, after the stitch; the stitch and the reorder leave
       every spare flop out and count it (84 in run 43).
     - ``make wide-scan-trace``, ``wide-scan-unchained-bad`` and ``wide-scan-sim`` on run 43
   * - W4
     - A bank row flush with the north core edge leaves no rows beside the bank clock pins, and the
       bank clock buffers would go about 44 um away, where run 5 measured up to 83.8 ps of slew.
     - minor
     - The bank row stands off the north core edge by the halo and clock rows; only the park SRAM is
       flush. Each bank buffer stands 2.6 to 2.7 um from its pin in run 43.
     - ``make wide-clock-slew``: 47.9 ps at most, SS, TT and FF, both modes
   * - W5
     - At about 5.2 pins per um only ``ep_icpl_`` lands under the park SRAM, and the band is not 69 um
       high over the whole width, so slices placed under the park SRAM would sit far from their pins.
     - minor
     - The slices take a strip of about 10 um along the whole east half of the south edge, each
       above its pins, out of the tracker's region.
     - The specification's region table (slices 58.2% from the netlist, 48.2% placed);
       ``make wide-floorplan`` (pin sides and order) and ``wide-floorplan-bad``
   * - X1
     - ``rst_n`` falls between edges E and E + 1 while every input offers a word. The slices' ready
       flops reset with the rest of the domain on E + 3, so the readies are still high before it: a
       word transfers on the edge on which the logic behind the port resets, and the output slices
       load a new word on that edge while their valid falls.
     - serious
     - The early reset: the slices' ready flops reset on the synchronizer's output, and the rest of
       the domain one edge later, ending on the same edge; each slice's output load is gated off by
       the domain's reset. Revision C's RTL carries it, and the wide derivative's run 44 is laid out
       with it.
     - ``+test=reset_ports``, and ``make revc-reset-unmended-bad`` on the RTL without it (*Early
       reset*)
   * - X2
     - ``rst_n`` low on a single sampled edge, below the minimum length. Without the early reset it
       reset the whole domain for one edge; with it only the readies fall for one cycle, the domain
       and its tracker are not reset, and an endpoint that resets its ATS state with ``rst_n`` leaves
       the tracker's entries waiting for completions that never come.
     - minor
     - No change: the minimum length of four edges stands, and the specification states that a
       shorter pulse can leave the domain out of reset.
     - None: every bench reset is at the minimum length or longer
   * - X3
     - The ports are ready 259 ``clk`` cycles after ``rst_n`` rises only when the synchronizer takes
       the rise on the first edge; when it resolves late they are ready one cycle later, and the
       documents gave only 259.
     - minor
     - The specification and the interface give 259 or 260, as they give E + 4 or E + 5 for the fall.
     - None in simulation, which shows no metastability; ``+test=reset_ports`` checks 259
