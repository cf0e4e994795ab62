const
  ENGINE_COUNT: 2;
  REQUEST_COUNT: 2;
  PAGE_COUNT: 2;
  ENTRY_COUNT: 2;
  UPDATE_LIMIT: 2;
  XLT_DEPTH: 1;
  TOTAL_REQUESTS: 3;

  -- requests and page changes share one budget to keep the run under five minutes
  EVENT_BUDGET: 4;

  -- the endpoint stores every Invalidate Request that the host can have outstanding
  INVALIDATE_STORE: UPDATE_LIMIT;
  LINK_DEPTH: ENTRY_COUNT + UPDATE_LIMIT;

type
  Engine: scalarset(ENGINE_COUNT);
  RequestIndex: 0..REQUEST_COUNT - 1;
  RequestCount: 0..REQUEST_COUNT;
  Page: scalarset(PAGE_COUNT);
  Tag: scalarset(ENTRY_COUNT);
  Version: 0..UPDATE_LIMIT;
  ListIndex: 0..TOTAL_REQUESTS - 1;
  ListCount: 0..TOTAL_REQUESTS;
  LinkIndex: 0..LINK_DEPTH - 1;
  LinkCount: 0..LINK_DEPTH;
  StoreIndex: 0..INVALIDATE_STORE - 1;
  StoreCount: 0..INVALIDATE_STORE;
  UpdateIndex: 0..UPDATE_LIMIT - 1;
  UpdateCount: 0..UPDATE_LIMIT;
  XltIndex: 0..XLT_DEPTH - 1;
  XltCount: 0..XLT_DEPTH;

  Access: enum { READ, WRITE };

  RequestState: enum { WAITING, PARKED, DONE };

  Request: record
    state: RequestState;
    page: Page;
    access: Access;
  end;

  RequestId: record
    engine: Engine;
    index: RequestIndex;
  end;

  Scope: record
    whole: boolean;
    page: Page;
  end;

  Result: record
    success: boolean;
    write: boolean;
    version: Version;
    asked_write: boolean;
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
    result: Result;
    list: array [ListIndex] of RequestId;
    count: ListCount;
  end;

  TranslationRequest: record
    tag: Tag;
    page: Page;
    write: boolean;
    serial: boolean;
  end;

  HostRequest: record
    valid: boolean;
    served: boolean;
    page: Page;
    write: boolean;
    serial: boolean;
  end;

  MessageKind: enum { COMPLETION, INVALIDATE };

  Message: record
    kind: MessageKind;
    tag: Tag;
    serial: boolean;
    stray: boolean;
    result: Result;
    scope: Scope;
  end;

  HostInvalidation: record
    scope: Scope;
    version: array [Page] of Version;
  end;

  CacheLine: record
    valid: boolean;
    write: boolean;
    version: Version;
  end;

  Translated: record
    page: Page;
    access: Access;
    write: boolean;
    version: Version;
  end;

  Pending: record
    list: array [ListIndex] of RequestId;
    count: ListCount;
  end;

  PageTableEntry: record
    version: Version;
    present: boolean;
    writable: boolean;
  end;

  InvalidatePhase: enum { IDLE, CLEARING, SETTLING, DRAINING };

var
  request: array [Engine] of array [RequestIndex] of Request;
  admitted: array [Engine] of RequestCount;
  pending: array [Page] of Pending;

  entry: array [Tag] of Entry;
  cache: array [Page] of CacheLine;
  xlt: array [XltIndex] of Translated;
  xlt_count: XltCount;
  treq_valid: boolean;
  treq: TranslationRequest;

  invalidate_phase: InvalidatePhase;
  invalidate_scope: Scope;
  drain_count: XltCount;

  store: array [StoreIndex] of Scope;
  store_count: StoreCount;
  link: array [LinkIndex] of Message;
  link_count: LinkCount;

  page_table: array [Page] of PageTableEntry;
  host_request: array [Tag] of HostRequest;
  host_invalidation: array [UpdateIndex] of HostInvalidation;
  host_invalidation_count: UpdateCount;
  update_count: UpdateCount;
  floor: array [Page] of Version;

-- scope and coverage

function InScope(scope: Scope; page: Page): boolean;
begin
  return scope.whole | scope.page = page;
end;

function Covers(success: boolean; write: boolean; access: Access): boolean;
begin
  return success & (access = READ | write);
end;

function Live(tag: Tag): boolean;
begin
  return entry[tag].state != FREE;
end;

function LiveFor(page: Page): boolean;
begin
  return exists tag: Tag do Live(tag) & entry[tag].page = page end;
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
  for index: ListIndex do
    if index + 1 < pending[page].count then
      pending[page].list[index] := pending[page].list[index + 1];
    end;
  end;
  pending[page].count := pending[page].count - 1;
  undefine pending[page].list[pending[page].count];
end;

-- request outcomes

procedure Send(id: RequestId; write: boolean; version: Version);
begin
  alias r: request[id.engine][id.index] do
    assert xlt_count < XLT_DEPTH "translated request sent into a full slice";
    xlt[xlt_count].page := r.page;
    xlt[xlt_count].access := r.access;
    xlt[xlt_count].write := write;
    xlt[xlt_count].version := version;
    xlt_count := xlt_count + 1;
    r.state := DONE;
    undefine r.page;
    undefine r.access;
  end;
end;

procedure Fault(id: RequestId);
begin
  alias r: request[id.engine][id.index] do
    r.state := DONE;
    undefine r.page;
    undefine r.access;
  end;
end;

-- tracker entries

procedure FreeTracker(tag: Tag);
begin
  undefine entry[tag];
  entry[tag].state := FREE;
end;

procedure ListPop(tag: Tag);
begin
  alias e: entry[tag] do
    for index: ListIndex do
      if index + 1 < e.count then
        e.list[index] := e.list[index + 1];
      end;
    end;
    e.count := e.count - 1;
    undefine e.list[e.count];
  end;
end;

procedure Park(tag: Tag; id: RequestId);
begin
  alias e: entry[tag] do
    e.list[e.count] := id;
    e.count := e.count + 1;
    request[id.engine][id.index].state := PARKED;
    PendingPush(e.page, id);
  end;
end;

procedure HandleCompletion(message: Message);
begin
  alias e: entry[message.tag] do
    if e.state = WAIT then
      assert !message.stray "stray completion applied to an entry in wait";
      assert message.serial = e.serial "completion applied to a request that it does not answer";
      e.result := message.result;
      e.state := FILL;
    else
      -- the drop rule leaves the entry as it was
      assert message.stray "completion of an outstanding request found its entry out of wait";
    end;
  end;
end;

-- replay outcome of the list head

function ReplayNeedsSlot(tag: Tag): boolean;
var id: RequestId;
begin
  id := entry[tag].list[0];
  return Covers(entry[tag].result.success, entry[tag].result.write,
                request[id.engine][id.index].access);
end;

procedure Reset();
begin
  for engine: Engine do
    admitted[engine] := 0;
    for index: RequestIndex do
      request[engine][index].state := WAITING;
      undefine request[engine][index].page;
      undefine request[engine][index].access;
    end;
  end;
  for page: Page do
    undefine pending[page];
    pending[page].count := 0;
    cache[page].valid := false;
    undefine cache[page].write;
    undefine cache[page].version;
    page_table[page].version := 0;
    page_table[page].present := true;
    page_table[page].writable := true;
    floor[page] := 0;
  end;
  for tag: Tag do
    FreeTracker(tag);
    undefine host_request[tag];
    host_request[tag].valid := false;
  end;
  undefine xlt;
  xlt_count := 0;
  treq_valid := false;
  undefine treq;
  invalidate_phase := IDLE;
  undefine invalidate_scope;
  drain_count := 0;
  undefine store;
  store_count := 0;
  undefine link;
  link_count := 0;
  undefine host_invalidation;
  host_invalidation_count := 0;
  update_count := 0;
end;

startstate "reset"
begin
  Reset();
end;

-- engine request at the lookup

function AdmittedTotal(): ListCount;
var total: ListCount;
begin
  total := 0;
  for engine: Engine do
    total := total + admitted[engine];
  end;
  return total;
end;

function CanAdmit(engine: Engine): boolean;
begin
  return admitted[engine] < REQUEST_COUNT & AdmittedTotal() < TOTAL_REQUESTS
    & AdmittedTotal() + update_count < EVENT_BUDGET;
end;

function NextRequest(engine: Engine): RequestId;
var id: RequestId;
begin
  id.engine := engine;
  id.index := admitted[engine];
  return id;
end;

procedure Admit(engine: Engine; page: Page; access: Access);
begin
  request[engine][admitted[engine]].page := page;
  request[engine][admitted[engine]].access := access;
  admitted[engine] := admitted[engine] + 1;
end;

function CacheCovers(page: Page; access: Access): boolean;
begin
  return cache[page].valid & Covers(true, cache[page].write, access);
end;

ruleset engine: Engine; page: Page; access: Access; tag: Tag do
  rule "admit behind a live entry"
    CanAdmit(engine) & Live(tag) & entry[tag].page = page
  ==>
  var id: RequestId;
  begin
    id := NextRequest(engine);
    Admit(engine, page, access);
    -- a merge adds only what has not been sent
    if access = WRITE & !entry[tag].sent_write then
      entry[tag].want_write := true;
    end;
    Park(tag, id);
  end;

  rule "admit and allocate"
    CanAdmit(engine) & !LiveFor(page) & !CacheCovers(page, access) & !Live(tag)
  ==>
  var id: RequestId;
  begin
    id := NextRequest(engine);
    Admit(engine, page, access);
    undefine entry[tag];
    entry[tag].state := SEND;
    entry[tag].page := page;
    entry[tag].want_write := access = WRITE | (cache[page].valid & cache[page].write);
    entry[tag].sent_write := false;
    entry[tag].loaded := false;
    entry[tag].stale := false;
    entry[tag].serial := false;
    entry[tag].count := 0;
    Park(tag, id);
  end;
end;

ruleset engine: Engine; page: Page; access: Access do
  rule "admit on a hit"
    CanAdmit(engine) & !LiveFor(page) & CacheCovers(page, access)
    & xlt_count < XLT_DEPTH
  ==>
  var id: RequestId;
  begin
    id := NextRequest(engine);
    Admit(engine, page, access);
    assert pending[page].count = 0 "hit leaves ahead of a parked request to its page";
    Send(id, cache[page].write, cache[page].version);
  end;
end;

-- Translation Request slice

ruleset tag: Tag do
  rule "load translation request"
    entry[tag].state = SEND & !entry[tag].loaded & !treq_valid
  ==>
  begin
    alias e: entry[tag] do
      e.sent_write := e.want_write;
      e.serial := !e.serial;
      e.loaded := true;
      treq_valid := true;
      treq.tag := tag;
      treq.page := e.page;
      treq.write := e.sent_write;
      treq.serial := e.serial;
    end;
  end;
end;

rule "host takes translation request"
  treq_valid
==>
begin
  alias h: host_request[treq.tag] do
    assert !h.valid "tag reused while its request is outstanding";
    assert entry[treq.tag].state = SEND & entry[treq.tag].loaded "request word of an entry not in send";
    h.valid := true;
    h.served := false;
    h.page := treq.page;
    h.write := treq.write;
    h.serial := treq.serial;
    entry[treq.tag].state := WAIT;
    entry[treq.tag].loaded := false;
  end;
  treq_valid := false;
  undefine treq;
end;

-- host translation agent

ruleset tag: Tag do
  rule "host completes"
    host_request[tag].valid & !host_request[tag].served & link_count < LINK_DEPTH
  ==>
  begin
    alias h: host_request[tag]; m: link[link_count]; p: page_table[host_request[tag].page] do
      undefine m;
      m.kind := COMPLETION;
      m.tag := tag;
      m.serial := h.serial;
      m.stray := false;
      m.result.success := p.present;
      m.result.write := p.present & p.writable & h.write;
      m.result.version := p.version;
      m.result.asked_write := h.write;
      h.served := true;
    end;
    link_count := link_count + 1;
  end;
end;

ruleset page: Page; whole: boolean; present: boolean; writable: boolean do
  rule "host changes a page and invalidates"
    update_count < UPDATE_LIMIT & AdmittedTotal() + update_count < EVENT_BUDGET
    & link_count < LINK_DEPTH & (present | !writable)
  ==>
  begin
    page_table[page].version := page_table[page].version + 1;
    page_table[page].present := present;
    page_table[page].writable := writable;
    update_count := update_count + 1;

    alias h: host_invalidation[host_invalidation_count]; m: link[link_count] do
      h.scope.whole := whole;
      if whole then
        undefine h.scope.page;
      else
        h.scope.page := page;
      end;
      for other: Page do
        h.version[other] := page_table[other].version;
      end;
      undefine m;
      m.kind := INVALIDATE;
      m.scope := h.scope;
    end;
    host_invalidation_count := host_invalidation_count + 1;
    link_count := link_count + 1;
  end;
end;

-- on the link a completion never passes an Invalidate Request, which may pass completions

ruleset index: LinkIndex do
  rule "link delivers"
    index < link_count
    & !(exists before: LinkIndex do before < index & link[before].kind = INVALIDATE end)
    & (link[index].kind = COMPLETION | store_count < INVALIDATE_STORE)
  ==>
  var message: Message;
  begin
    message := link[index];
    for later: LinkIndex do
      if later >= index & later + 1 < link_count then
        link[later] := link[later + 1];
      end;
    end;
    link_count := link_count - 1;
    undefine link[link_count];

    if message.kind = COMPLETION then
      host_request[message.tag].valid := false;
      undefine host_request[message.tag].served;
      undefine host_request[message.tag].page;
      undefine host_request[message.tag].write;
      undefine host_request[message.tag].serial;
      HandleCompletion(message);
    else
      store[store_count] := message.scope;
      store_count := store_count + 1;
    end;
  end;
end;

-- a completion for a tag with nothing outstanding, as after a reset of the block alone

ruleset tag: Tag do
  rule "stray completion"
    !host_request[tag].valid
  ==>
  var message: Message;
  begin
    undefine message;
    message.kind := COMPLETION;
    message.tag := tag;
    message.stray := true;
    message.serial := false;
    message.result.success := true;
    message.result.write := true;
    message.result.version := 0;
    message.result.asked_write := true;
    HandleCompletion(message);
  end;
end;

-- completion into the cache, then replay

ruleset tag: Tag do
  rule "fill"
    entry[tag].state = FILL
  ==>
  begin
    alias e: entry[tag] do
      if e.result.success & !e.stale then
        cache[e.page].valid := true;
        cache[e.page].write := e.result.write;
        cache[e.page].version := e.result.version;
      end;
      e.state := REPLAY;
    end;
  end;
end;

ruleset tag: Tag do
  rule "replay"
    entry[tag].state = REPLAY & (!ReplayNeedsSlot(tag) | xlt_count < XLT_DEPTH)
  ==>
  var id: RequestId;
      access: Access;
  begin
    alias e: entry[tag] do
      id := e.list[0];
      access := request[id.engine][id.index].access;
      if !e.result.success then
        PendingPop(e.page, id);
        Fault(id);
        ListPop(tag);
      elsif Covers(true, e.result.write, access) then
        PendingPop(e.page, id);
        Send(id, e.result.write, e.result.version);
        ListPop(tag);
      elsif e.sent_write then
        assert e.result.asked_write "fault on a permission that was never requested";
        PendingPop(e.page, id);
        Fault(id);
        ListPop(tag);
      else
        -- upgrade keeps the head and requests again
        e.want_write := true;
        e.state := SEND;
        undefine e.result;
      end;
      if e.state = REPLAY & e.count = 0 then
        FreeTracker(tag);
      end;
    end;
  end;
end;

-- translated port into the endpoint, which orders it ahead of later Invalidate Completions

rule "xlt accepted"
  xlt_count > 0
==>
begin
  assert xlt[0].version >= floor[xlt[0].page] "translation older than a completed invalidation";
  assert xlt[0].access = READ | xlt[0].write "translated write without write permission";
  for index: XltIndex do
    if index + 1 < xlt_count then
      xlt[index] := xlt[index + 1];
    end;
  end;
  xlt_count := xlt_count - 1;
  undefine xlt[xlt_count];
  if invalidate_phase = DRAINING & drain_count > 0 then
    drain_count := drain_count - 1;
  end;
end;

ruleset page: Page do
  rule "evict"
    cache[page].valid
  ==>
  begin
    cache[page].valid := false;
    undefine cache[page].write;
    undefine cache[page].version;
  end;
end;

-- invalidation unit

rule "take invalidate request"
  invalidate_phase = IDLE & store_count > 0
==>
begin
  invalidate_scope := store[0];
  for index: StoreIndex do
    if index + 1 < store_count then
      store[index] := store[index + 1];
    end;
  end;
  store_count := store_count - 1;
  undefine store[store_count];
  for tag: Tag do
    if Live(tag) & InScope(invalidate_scope, entry[tag].page) then
      entry[tag].stale := true;
    end;
  end;
  invalidate_phase := CLEARING;
end;

rule "clear"
  invalidate_phase = CLEARING
==>
begin
  for page: Page do
    if InScope(invalidate_scope, page) then
      cache[page].valid := false;
      undefine cache[page].write;
      undefine cache[page].version;
    end;
  end;
  invalidate_phase := SETTLING;
end;

rule "stale entries freed"
  invalidate_phase = SETTLING & !(exists tag: Tag do Live(tag) & entry[tag].stale end)
==>
begin
  -- count what is still in the slice now, which includes the stale entries' replays
  drain_count := xlt_count;
  invalidate_phase := DRAINING;
end;

rule "invalidate completion"
  invalidate_phase = DRAINING & drain_count = 0
==>
begin
  assert host_invalidation_count > 0 "Invalidate Completion with no request outstanding";
  for page: Page do
    if InScope(host_invalidation[0].scope, page) then
      floor[page] := host_invalidation[0].version[page];
    end;
  end;
  for index: UpdateIndex do
    if index + 1 < host_invalidation_count then
      host_invalidation[index] := host_invalidation[index + 1];
    end;
  end;
  host_invalidation_count := host_invalidation_count - 1;
  undefine host_invalidation[host_invalidation_count];
  invalidate_phase := IDLE;
  undefine invalidate_scope;
end;

-- properties

invariant "one live entry per page"
  forall first: Tag do forall second: Tag do
    first = second | !Live(first) | !Live(second) | entry[first].page != entry[second].page
  end end;

invariant "request slice holds an entry in send"
  treq_valid -> (entry[treq.tag].state = SEND & entry[treq.tag].loaded);

invariant "wait means outstanding at the host"
  forall tag: Tag do (entry[tag].state = WAIT) = host_request[tag].valid end;

function Occurrences(engine: Engine; index: RequestIndex): ListCount;
var count: ListCount;
begin
  count := 0;
  for tag: Tag do
    if Live(tag) then
      for slot: ListIndex do
        if slot < entry[tag].count & entry[tag].list[slot].engine = engine
           & entry[tag].list[slot].index = index then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

invariant "every parked request is in exactly one list"
  forall engine: Engine do forall index: RequestIndex do
    Occurrences(engine, index) = (request[engine][index].state = PARKED ? 1 : 0)
  end end;

-- the finished state starts a new run, so that only a stuck state is a deadlock
function Finished(): boolean;
begin
  return (AdmittedTotal() = TOTAL_REQUESTS | AdmittedTotal() + update_count = EVENT_BUDGET)
    & (forall engine: Engine do forall index: RequestIndex do
         request[engine][index].state != PARKED end end)
    & (forall tag: Tag do !Live(tag) end)
    & invalidate_phase = IDLE & store_count = 0 & link_count = 0 & host_invalidation_count = 0
    & xlt_count = 0 & !treq_valid;
end;

rule "run again"
  Finished()
==>
begin
  Reset();
end;

-- situations the run must reach

cover "both entries live"
  forall tag: Tag do Live(tag) end;

cover "entry requests again after an upgrade"
  exists tag: Tag do entry[tag].state = SEND & !entry[tag].loaded & entry[tag].serial end;

cover "Invalidate Request ahead of an older completion"
  invalidate_phase != IDLE
  & exists index: LinkIndex do
      index < link_count & link[index].kind = COMPLETION
      & link[index].result.version < page_table[host_request[link[index].tag].page].version
    end;

cover "stale entry replays"
  exists tag: Tag do entry[tag].state = REPLAY & entry[tag].stale end;

cover "invalidate completion waits for the translated slice"
  invalidate_phase = DRAINING & drain_count > 0;
