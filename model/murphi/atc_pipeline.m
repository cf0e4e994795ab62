const
  ENGINE_COUNT: 2;
  REQUEST_COUNT: 3;
  TOTAL_REQUESTS: 3;
  PAGE_COUNT: 2;
  WAY_COUNT: 2;
  ENTRY_COUNT: 2;
  SLOT_COUNT: 4;
  UPDATE_LIMIT: 1;

type
  Engine: scalarset(ENGINE_COUNT);
  RequestIndex: 0..REQUEST_COUNT - 1;
  RequestCount: 0..REQUEST_COUNT;
  TotalCount: 0..TOTAL_REQUESTS;
  Page: scalarset(PAGE_COUNT);
  Way: 0..WAY_COUNT - 1;
  EntryIndex: 0..ENTRY_COUNT - 1;
  Slot: 0..SLOT_COUNT - 1;
  SlotCount: 0..SLOT_COUNT;
  Version: 0..UPDATE_LIMIT;
  UpdateCount: 0..UPDATE_LIMIT;
  ParkIndex: 0..TOTAL_REQUESTS - 1;

  Kind: enum { READ, WRITE, NONCANONICAL };

  RequestState: enum { WAITING, ACTIVE, PARKED, DONE };

  Request: record
    kind: Kind;
    page: Page;
    state: RequestState;
  end;

  RequestId: record
    engine: Engine;
    index: RequestIndex;
  end;

  PortState: enum { RUNNING, NO_SPACE, FAULT_FULL };

  Port: record
    presented: RequestCount;
    next_send: RequestCount;
    state: PortState;
  end;

  OpKind: enum { BUBBLE, LOOKUP, FILL_OP, REPLAY_OP, CLEAR_OP };

  Op: record
    kind: OpKind;
    id: RequestId;
    entry: EntryIndex;
    slot: Slot;
    hit: boolean;
    hit_write: boolean;
    hit_version: Version;
    way_known: boolean;
    way: Way;
    match: array [Way] of boolean;
  end;

  BankWord: record
    valid: boolean;
    page: Page;
    write: boolean;
    version: Version;
  end;

  ParkWord: record
    id: RequestId;
    next: Slot;
  end;

  EntryState: enum { FREE, SEND, WAIT, FILL, REPLAY };

  Entry: record
    state: EntryState;
    page: Page;
    want_write: boolean;
    sent_write: boolean;
    loaded: boolean;
    stale: boolean;
    serial: boolean;
    success: boolean;
    result_write: boolean;
    version: Version;
    asked_write: boolean;
    head: Slot;
    tail: Slot;
  end;

  Scope: record
    whole: boolean;
    page: Page;
  end;

  InvalidatePhase: enum { IDLE, CLEAR_WAIT, CLEAR_BUSY, SETTLE, STALE_WAIT, DRAIN, COMPLETE };

  HostRequest: record
    valid: boolean;
    served: boolean;
    page: Page;
    write: boolean;
    serial: boolean;
    success: boolean;
    result_write: boolean;
    version: Version;
  end;

  Completion: record
    tag: EntryIndex;
    serial: boolean;
    success: boolean;
    result_write: boolean;
    version: Version;
    asked_write: boolean;
  end;

  Translated: record
    page: Page;
    kind: Kind;
    write: boolean;
    version: Version;
  end;

  PageTableEntry: record
    version: Version;
    present: boolean;
    writable: boolean;
  end;

  HostInvalidation: record
    scope: Scope;
    version: array [Page] of Version;
  end;

  Pending: record
    list: array [ParkIndex] of RequestId;
    count: TotalCount;
  end;

var
  request: array [Engine] of array [RequestIndex] of Request;
  port: array [Engine] of Port;
  last_grant: Engine;

  stage2: Op;
  stage3: Op;

  bank: array [Way] of BankWord;
  park: array [Slot] of ParkWord;
  free: array [Slot] of boolean;
  entry: array [EntryIndex] of Entry;

  -- free entry and two lowest free slots, registered a cycle ahead
  chosen_entry_valid: boolean;
  chosen_entry: EntryIndex;
  chosen_slot_count: SlotCount;
  chosen_slot: array [0..1] of Slot;

  xlt_valid: boolean;
  xlt: Translated;
  fault_valid: array [Engine] of boolean;
  treq_valid: boolean;
  treq_tag: EntryIndex;
  treq_write: boolean;
  tcpl_valid: boolean;
  tcpl: Completion;

  invalidate_phase: InvalidatePhase;
  invalidate_scope: Scope;
  drain_pending: boolean;
  store_valid: boolean;
  store: Scope;

  page_table: array [Page] of PageTableEntry;
  host_request: array [EntryIndex] of HostRequest;
  host_invalidation_valid: boolean;
  host_invalidation: HostInvalidation;
  update_count: UpdateCount;
  floor: array [Page] of Version;
  pending: array [Page] of Pending;

-- helpers

function InScope(scope: Scope; page: Page): boolean;
begin
  return scope.whole | scope.page = page;
end;

function Covers(write: boolean; kind: Kind): boolean;
begin
  return kind = READ | (kind = WRITE & write);
end;

function Live(index: EntryIndex): boolean;
begin
  return entry[index].state != FREE;
end;

function Presented(): TotalCount;
var total: TotalCount;
begin
  total := 0;
  for engine: Engine do
    total := total + port[engine].presented;
  end;
  return total;
end;

procedure MakeBubble(var op: Op);
begin
  undefine op;
  op.kind := BUBBLE;
end;

function IsBankWriter(op: Op): boolean;
begin
  return op.kind = FILL_OP | op.kind = CLEAR_OP;
end;

function ReplayOf(op: Op; index: EntryIndex): boolean;
begin
  return op.kind = REPLAY_OP & op.entry = index;
end;

function FillOf(op: Op; index: EntryIndex): boolean;
begin
  return op.kind = FILL_OP & op.entry = index;
end;

procedure FreeEntry(index: EntryIndex);
begin
  undefine entry[index];
  entry[index].state := FREE;
end;

procedure FreeSlot(slot: Slot);
begin
  assert !free[slot] "park slot freed twice";
  free[slot] := true;
  undefine park[slot];
end;

procedure TakeSlot(slot: Slot);
begin
  assert free[slot] "park slot used twice";
  free[slot] := false;
end;

-- order record

procedure PendingPush(page: Page; id: RequestId);
begin
  pending[page].list[pending[page].count] := id;
  pending[page].count := pending[page].count + 1;
end;

procedure PendingPop(page: Page; id: RequestId);
begin
  assert pending[page].count > 0 "replay of a request that was never parked";
  assert pending[page].list[0] = id "requests to one page leave out of admission order";
  for index: ParkIndex do
    if index + 1 < pending[page].count then
      pending[page].list[index] := pending[page].list[index + 1];
    end;
  end;
  pending[page].count := pending[page].count - 1;
  undefine pending[page].list[pending[page].count];
end;

-- registered choice of space for the next cycle

procedure ChooseSpace();
begin
  chosen_entry_valid := false;
  undefine chosen_entry;
  for index: EntryIndex do
    if !chosen_entry_valid & !Live(index) then
      chosen_entry_valid := true;
      chosen_entry := index;
    end;
  end;
  chosen_slot_count := 0;
  undefine chosen_slot;
  for slot: Slot do
    if free[slot] & chosen_slot_count < 2 then
      chosen_slot[chosen_slot_count] := slot;
      chosen_slot_count := chosen_slot_count + 1;
    end;
  end;
end;

procedure Reset();
begin
  for engine: Engine do
    port[engine].presented := 0;
    port[engine].next_send := 0;
    port[engine].state := RUNNING;
    fault_valid[engine] := false;
    for index: RequestIndex do
      undefine request[engine][index];
      request[engine][index].state := WAITING;
    end;
  end;
  MakeBubble(stage2);
  MakeBubble(stage3);
  for way: Way do
    undefine bank[way];
    bank[way].valid := false;
  end;
  undefine park;
  for slot: Slot do
    free[slot] := true;
  end;
  for index: EntryIndex do
    FreeEntry(index);
    undefine host_request[index];
    host_request[index].valid := false;
  end;
  xlt_valid := false;
  undefine xlt;
  treq_valid := false;
  undefine treq_tag;
  undefine treq_write;
  tcpl_valid := false;
  undefine tcpl;
  invalidate_phase := IDLE;
  undefine invalidate_scope;
  drain_pending := false;
  store_valid := false;
  undefine store;
  for page: Page do
    page_table[page].version := 0;
    page_table[page].present := true;
    page_table[page].writable := true;
    floor[page] := 0;
    undefine pending[page];
    pending[page].count := 0;
  end;
  host_invalidation_valid := false;
  undefine host_invalidation;
  update_count := 0;
  ChooseSpace();
end;

ruleset engine: Engine do
  startstate "reset"
  begin
    Reset();
    last_grant := engine;
  end;
end;

-- engines and endpoint

ruleset engine: Engine; kind: Kind; page: Page do
  rule "engine presents a request"
    port[engine].presented < REQUEST_COUNT & Presented() < TOTAL_REQUESTS
  ==>
  begin
    alias r: request[engine][port[engine].presented] do
      r.kind := kind;
      if kind != NONCANONICAL then
        r.page := page;
      end;
      r.state := ACTIVE;
    end;
    port[engine].presented := port[engine].presented + 1;
  end;
end;

rule "xlt accepted"
  xlt_valid
==>
begin
  assert xlt.version >= floor[xlt.page] "translation older than a completed invalidation";
  assert Covers(xlt.write, xlt.kind) "translated request without its permission";
  xlt_valid := false;
  undefine xlt;
  drain_pending := false;
end;

ruleset engine: Engine do
  rule "fault accepted"
    fault_valid[engine]
  ==>
  begin
    fault_valid[engine] := false;
  end;
end;

rule "host takes translation request"
  treq_valid
==>
begin
  alias h: host_request[treq_tag]; e: entry[treq_tag] do
    assert !h.valid "tag reused while its request is outstanding";
    assert e.state = SEND & e.loaded "request word of an entry not in send";
    for other: EntryIndex do
      assert !host_request[other].valid | host_request[other].page != e.page
        "page requested twice";
    end;
    h.valid := true;
    h.served := false;
    h.page := e.page;
    h.write := treq_write;
    h.serial := e.serial;
    e.state := WAIT;
    e.loaded := false;
  end;
  treq_valid := false;
  undefine treq_tag;
  undefine treq_write;
end;

ruleset tag: EntryIndex do
  rule "host serves"
    host_request[tag].valid & !host_request[tag].served
  ==>
  begin
    alias h: host_request[tag]; p: page_table[host_request[tag].page] do
      h.served := true;
      h.success := p.present;
      h.result_write := p.present & p.writable & h.write;
      h.version := p.version;
    end;
  end;

  rule "completion delivered"
    host_request[tag].valid & host_request[tag].served & !tcpl_valid
  ==>
  begin
    alias h: host_request[tag] do
      tcpl_valid := true;
      tcpl.tag := tag;
      tcpl.serial := h.serial;
      tcpl.success := h.success;
      tcpl.result_write := h.result_write;
      tcpl.version := h.version;
      tcpl.asked_write := h.write;
      undefine h;
      h.valid := false;
    end;
  end;
end;

ruleset page: Page; whole: boolean; present: boolean; writable: boolean do
  rule "host changes a page and invalidates"
    update_count < UPDATE_LIMIT & !store_valid & !host_invalidation_valid & (present | !writable)
  ==>
  begin
    page_table[page].version := page_table[page].version + 1;
    page_table[page].present := present;
    page_table[page].writable := writable;
    update_count := update_count + 1;
    store_valid := true;
    store.whole := whole;
    if !whole then
      store.page := page;
    end;
    host_invalidation_valid := true;
    host_invalidation.scope := store;
    for other: Page do
      host_invalidation.version[other] := page_table[other].version;
    end;
  end;
end;

rule "invalidate completion accepted"
  invalidate_phase = COMPLETE
==>
begin
  assert host_invalidation_valid "Invalidate Completion with no request outstanding";
  for page: Page do
    if InScope(host_invalidation.scope, page) then
      floor[page] := host_invalidation.version[page];
    end;
  end;
  host_invalidation_valid := false;
  undefine host_invalidation;
  invalidate_phase := IDLE;
  undefine invalidate_scope;
end;

-- one clock cycle of the block

rule "clock"
  true
==>
var
  old2: Op;
  old3: Op;
  old_entry: array [EntryIndex] of Entry;
  winner: Op;
  hold: boolean;
  take: boolean;
  stall: boolean;
  cancel: boolean;
  cancel_engine: Engine;
  upgrade: boolean;
  upgrade_entry: EntryIndex;
  bank_write: boolean;
  park_write: boolean;
  space_freed: boolean;
  found: boolean;
  id: RequestId;
  slot: Slot;
begin
  old2 := stage2;
  old3 := stage3;
  old_entry := entry;
  stall := false;
  cancel := false;
  upgrade := false;
  bank_write := false;
  park_write := false;
  space_freed := false;
  take := invalidate_phase = IDLE & store_valid;

  -- engine hold from a fill's L1 win to the end of its replay
  hold := exists index: EntryIndex do
            FillOf(old2, index) | FillOf(old3, index) | old_entry[index].state = REPLAY
          end;

  -- L1 arbitration in priority order
  MakeBubble(winner);
  if !IsBankWriter(old3) then
    for index: EntryIndex do
      if winner.kind = BUBBLE & old_entry[index].state = REPLAY
         & old_entry[index].head != old_entry[index].tail then
        winner.kind := REPLAY_OP;
        winner.entry := index;
        winner.slot := old_entry[index].head;
      end;
    end;
    for index: EntryIndex do
      if winner.kind = BUBBLE & !take & old_entry[index].state = FILL
         & !FillOf(old2, index) & !FillOf(old3, index) then
        winner.kind := FILL_OP;
        winner.entry := index;
      end;
    end;
    if winner.kind = BUBBLE & invalidate_phase = CLEAR_WAIT & !IsBankWriter(old2) then
      winner.kind := CLEAR_OP;
    end;
    if winner.kind = BUBBLE & !hold then
      for engine: Engine do
        if winner.kind = BUBBLE & engine != last_grant & port[engine].state = RUNNING
           & port[engine].next_send < port[engine].presented then
          winner.kind := LOOKUP;
          winner.id.engine := engine;
          winner.id.index := port[engine].next_send;
        end;
      end;
      for engine: Engine do
        if winner.kind = BUBBLE & port[engine].state = RUNNING
           & port[engine].next_send < port[engine].presented then
          winner.kind := LOOKUP;
          winner.id.engine := engine;
          winner.id.index := port[engine].next_send;
        end;
      end;
    end;
  end;

  -- L3 decision
  switch old3.kind
  case LOOKUP:
    id := old3.id;
    alias r: request[id.engine][id.index] do
      assert r.state = ACTIVE "request passes L3 twice";
      if r.kind = NONCANONICAL then
        if fault_valid[id.engine] then
          cancel := true;
          port[id.engine].state := FAULT_FULL;
        else
          fault_valid[id.engine] := true;
          r.state := DONE;
        end;
      else
        found := false;
        for index: EntryIndex do
          if Live(index) & entry[index].page = r.page then
            found := true;
            if chosen_slot_count = 0 then
              cancel := true;
              port[id.engine].state := NO_SPACE;
            else
              -- a merge writes the reserved tail and links a new one
              slot := chosen_slot[0];
              TakeSlot(slot);
              park[entry[index].tail].id := id;
              park[entry[index].tail].next := slot;
              entry[index].tail := slot;
              park_write := true;
              if r.kind = WRITE & !entry[index].sent_write then
                entry[index].want_write := true;
              end;
              r.state := PARKED;
              PendingPush(r.page, id);
            end;
          end;
        end;
        if !found & old3.hit & Covers(old3.hit_write, r.kind) then
          if xlt_valid then
            stall := true;
          else
            assert pending[r.page].count = 0 "hit leaves ahead of a parked request to its page";
            xlt_valid := true;
            xlt.page := r.page;
            xlt.kind := r.kind;
            xlt.write := old3.hit_write;
            xlt.version := old3.hit_version;
            r.state := DONE;
          end;
        elsif !found then
          if !chosen_entry_valid | chosen_slot_count < 2 then
            cancel := true;
            port[id.engine].state := NO_SPACE;
          else
            alias e: entry[chosen_entry] do
              assert e.state = FREE "tracker entry allocated twice";
              TakeSlot(chosen_slot[0]);
              TakeSlot(chosen_slot[1]);
              e.state := SEND;
              e.page := r.page;
              e.want_write := r.kind = WRITE | (old3.hit & old3.hit_write);
              e.sent_write := false;
              e.loaded := false;
              e.stale := false;
              e.serial := false;
              e.head := chosen_slot[0];
              e.tail := chosen_slot[1];
              park[chosen_slot[0]].id := id;
              park[chosen_slot[0]].next := chosen_slot[1];
              park_write := true;
              r.state := PARKED;
              PendingPush(r.page, id);
            end;
          end;
        end;
      end;
      if cancel then
        port[id.engine].next_send := id.index;
        cancel_engine := id.engine;
      end;
    end;

  case REPLAY_OP:
    id := park[old3.slot].id;
    alias r: request[id.engine][id.index]; e: entry[old3.entry] do
      assert r.state = PARKED "replay of a request that is not parked";
      assert e.state = REPLAY "replay of an entry not in replay";
      if e.success & Covers(e.result_write, r.kind) then
        if xlt_valid then
          stall := true;
        else
          xlt_valid := true;
          xlt.page := r.page;
          xlt.kind := r.kind;
          xlt.write := e.result_write;
          xlt.version := e.version;
        end;
      elsif !e.success | e.sent_write then
        assert !e.success | e.asked_write "fault on a permission that was never requested";
        if fault_valid[id.engine] then
          stall := true;
        else
          fault_valid[id.engine] := true;
        end;
      else
        -- upgrade
        upgrade := true;
        upgrade_entry := old3.entry;
        e.state := SEND;
        e.want_write := true;
        e.head := old3.slot;
        undefine e.success;
        undefine e.result_write;
        undefine e.version;
        undefine e.asked_write;
      end;
      if !stall & !upgrade then
        PendingPop(r.page, id);
        r.state := DONE;
        FreeSlot(old3.slot);
        space_freed := true;
        if old_entry[old3.entry].head = old_entry[old3.entry].tail
           & !ReplayOf(old2, old3.entry) then
          FreeSlot(e.tail);
          FreeEntry(old3.entry);
        end;
      end;
    end;

  case FILL_OP:
    alias e: entry[old3.entry] do
      assert e.state = FILL "fill of an entry not in fill";
      if e.success & !e.stale then
        -- with two pages in two ways a way is always found
        assert old3.way_known "fill found no way";
        bank[old3.way].valid := true;
        bank[old3.way].page := e.page;
        bank[old3.way].write := e.result_write;
        bank[old3.way].version := e.version;
        bank_write := true;
      end;
      e.state := REPLAY;
    end;

  case CLEAR_OP:
    for way: Way do
      if old3.match[way] then
        undefine bank[way];
        bank[way].valid := false;
        bank_write := true;
      end;
    end;
    invalidate_phase := SETTLE;
  end;

  -- pipeline advance, squashes and the L1 reads
  if !stall then
    stage3 := old2;
    if cancel & old2.kind = LOOKUP then
      if old2.id.engine = cancel_engine then
        MakeBubble(stage3);
      end;
    end;
    if upgrade & ReplayOf(old2, upgrade_entry) then
      MakeBubble(stage3);
    end;

    if winner.kind = REPLAY_OP then
      assert !park_write "park SRAM read and written in one cycle";
      if !(upgrade & upgrade_entry = winner.entry) then
        entry[winner.entry].head := park[winner.slot].next;
      end;
    end;
    if winner.kind != BUBBLE & winner.kind != REPLAY_OP then
      assert !bank_write "bank read and written in one cycle";
    end;

    switch winner.kind
    case LOOKUP:
      last_grant := winner.id.engine;
      if !(cancel & winner.id.engine = cancel_engine) then
        port[winner.id.engine].next_send := port[winner.id.engine].next_send + 1;
      end;
      winner.hit := false;
      alias r: request[winner.id.engine][winner.id.index] do
        for way: Way do
          if r.kind != NONCANONICAL & bank[way].valid & bank[way].page = r.page then
            winner.hit := true;
            winner.hit_write := bank[way].write;
            winner.hit_version := bank[way].version;
          end;
        end;
      end;
    case FILL_OP:
      winner.way_known := false;
      for way: Way do
        if bank[way].valid & bank[way].page = entry[winner.entry].page then
          winner.way_known := true;
          winner.way := way;
        end;
      end;
      for way: Way do
        if !winner.way_known & !bank[way].valid then
          winner.way_known := true;
          winner.way := way;
        end;
      end;
    case CLEAR_OP:
      invalidate_phase := CLEAR_BUSY;
      for way: Way do
        winner.match[way] := bank[way].valid & InScope(invalidate_scope, bank[way].page);
      end;
    end;

    stage2 := winner;
    if cancel & winner.kind = LOOKUP then
      if winner.id.engine = cancel_engine then
        MakeBubble(stage2);
      end;
    end;
    if upgrade & ReplayOf(winner, upgrade_entry) then
      MakeBubble(stage2);
    end;
  end;

  -- completion slice writes its entry
  if tcpl_valid then
    alias e: entry[tcpl.tag] do
      assert e.state = WAIT "completion for an entry not in wait";
      assert tcpl.serial = e.serial "completion applied to a request that it does not answer";
      e.success := tcpl.success;
      e.result_write := tcpl.result_write;
      e.version := tcpl.version;
      e.asked_write := tcpl.asked_write;
      e.state := FILL;
    end;
    tcpl_valid := false;
    undefine tcpl;
  end;

  -- invalidation unit
  if take then
    invalidate_scope := store;
    store_valid := false;
    undefine store;
    for index: EntryIndex do
      if Live(index) then
        if InScope(invalidate_scope, entry[index].page) then
          entry[index].stale := true;
        end;
      end;
    end;
    invalidate_phase := CLEAR_WAIT;
  elsif invalidate_phase = SETTLE & old3.kind != CLEAR_OP & !stall then
    -- the lookup that read the set just before the clear has now left L3
    invalidate_phase := STALE_WAIT;
  end;
  if invalidate_phase = STALE_WAIT
     & !(exists index: EntryIndex do Live(index) & entry[index].stale end) then
    drain_pending := xlt_valid;
    invalidate_phase := DRAIN;
  end;
  if invalidate_phase = DRAIN & !drain_pending then
    invalidate_phase := COMPLETE;
  end;

  -- Translation Request slice, oldest entry first
  if !treq_valid then
    found := false;
    for index: EntryIndex do
      if !found & old_entry[index].state = SEND & !old_entry[index].loaded
         & entry[index].state = SEND then
        found := true;
        treq_valid := true;
        treq_tag := index;
        treq_write := old_entry[index].want_write;
        entry[index].sent_write := old_entry[index].want_write;
        entry[index].serial := !old_entry[index].serial;
        entry[index].loaded := true;
      end;
    end;
  end;

  -- a cancelled port sends again once space frees or its fault buffer drains
  for engine: Engine do
    if (port[engine].state = NO_SPACE & space_freed)
       | (port[engine].state = FAULT_FULL & !fault_valid[engine]) then
      port[engine].state := RUNNING;
    end;
  end;

  ChooseSpace();
end;

-- properties

function SlotOwners(slot: Slot): SlotCount;
var
  count: SlotCount;
  cursor: Slot;
  done: boolean;
begin
  count := 0;
  for index: EntryIndex do
    if Live(index) then
      cursor := entry[index].head;
      done := false;
      for step: Slot do
        if !done then
          if cursor = slot then
            count := count + 1;
          end;
          if cursor = entry[index].tail then
            done := true;
          else
            cursor := park[cursor].next;
          end;
        end;
      end;
    end;
  end;
  if stage2.kind = REPLAY_OP then
    if stage2.slot = slot then
      count := count + 1;
    end;
  end;
  if stage3.kind = REPLAY_OP then
    if stage3.slot = slot then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "every park slot is free or owned exactly once"
  forall slot: Slot do
    SlotOwners(slot) = (free[slot] ? 0 : 1)
  end;

invariant "one live entry per page"
  forall first: EntryIndex do forall second: EntryIndex do
    first = second | !Live(first) | !Live(second) | entry[first].page != entry[second].page
  end end;

invariant "one way per page"
  forall first: Way do forall second: Way do
    first = second | !bank[first].valid | !bank[second].valid | bank[first].page != bank[second].page
  end end;

invariant "one operation per request in flight"
  !(stage2.kind = LOOKUP & stage3.kind = LOOKUP & stage2.id = stage3.id);

-- the finished state starts a new run, so that only a stuck state is a deadlock
function Finished(): boolean;
begin
  return Presented() = TOTAL_REQUESTS
    & (forall engine: Engine do forall index: RequestIndex do
         request[engine][index].state != ACTIVE & request[engine][index].state != PARKED end end)
    & (forall index: EntryIndex do !Live(index) end)
    & stage2.kind = BUBBLE & stage3.kind = BUBBLE
    & !xlt_valid & !treq_valid & !tcpl_valid & !store_valid
    & invalidate_phase = IDLE & !host_invalidation_valid;
end;

rule "run again"
  Finished()
==>
begin
  Reset();
end;

-- situations the run must reach

cover "back-to-back replays"
  stage2.kind = REPLAY_OP & stage3.kind = REPLAY_OP & stage2.entry = stage3.entry;

cover "port waits for space"
  exists engine: Engine do port[engine].state = NO_SPACE end;

cover "port waits for its fault buffer"
  exists engine: Engine do port[engine].state = FAULT_FULL end;

cover "park buffer full"
  forall slot: Slot do !free[slot] end;

cover "write merged while the request word waits"
  exists index: EntryIndex do
    entry[index].state = SEND & entry[index].loaded & entry[index].want_write & !entry[index].sent_write
  end;

cover "entry requests again after an upgrade"
  exists index: EntryIndex do
    entry[index].state = SEND & !entry[index].loaded & entry[index].serial
  end;

cover "stale entry waits for its completion"
  exists index: EntryIndex do entry[index].state = WAIT & entry[index].stale end;

cover "stale entry replays"
  exists index: EntryIndex do entry[index].state = REPLAY & entry[index].stale end;

cover "invalidate completion waits for the translated slice"
  invalidate_phase = DRAIN & drain_pending;

cover "replay stalled on the translated slice"
  xlt_valid & stage3.kind = REPLAY_OP;

cover "cancelled port holds a later request"
  exists engine: Engine do
    port[engine].state != RUNNING & port[engine].next_send + 1 < port[engine].presented
  end;
