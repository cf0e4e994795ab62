module atc_tracker
  import atc_pkg::*;
#(
  parameter int TRACKER_DEPTH = 48
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_en,

  input  logic [ENTRY_W-1:0]        l1_entry,
  input  op_kind_t                  l2_kind,
  input  request_t                  l2_request,
  input  logic [1:0]                park_access,
  input  logic                      park_priv,
  input  logic [FRAME_W-1:0]        park_page,
  input  logic [SLOT_W-1:0]         park_next,
  output logic [TRACKER_DEPTH-1:0]  l2_match,
  output logic                      l2_same_key,
  output replay_action_t            l2_replay_action,
  output logic [3:0]                l2_replay_cause,
  output logic                      l2_replay_last,
  output logic [FRAME_W-1:0]        l2_result_frame,

  input  logic                      l3_valid,
  input  op_kind_t                  l3_kind,
  input  logic [1:0]                l3_port,
  input  request_t                  l3_request,
  input  logic                      l3_park_parity,
  input  logic [ENTRY_W-1:0]        l3_entry,
  input  logic [SLOT_W-1:0]         l3_slot,
  input  logic                      l3_noncanonical,
  input  logic                      l3_hit_covers,
  input  logic                      l3_hit_u,
  input  logic                      l3_hit_w,
  input  logic                      l3_hit_x,
  input  logic [FRAME_W-1:0]        l3_frame,
  input  logic [TRACKER_DEPTH-1:0]  l3_match,
  input  logic                      l3_same_key,
  input  replay_action_t            l3_replay_action,
  input  logic [3:0]                l3_replay_cause,
  input  logic                      l3_replay_last,

  input  logic                      xlt_full,
  input  logic [ENGINES-1:0]        fault_full,
  input  logic                      slot_valid [2],
  input  logic [SLOT_W-1:0]         slot [2],

  output logic                      stall,
  output logic                      xlt_push,
  output translated_t               xlt_word,
  output logic [ENGINES-1:0]        fault_push,
  output fault_t                    fault_word,
  output logic                      retire,
  output logic                      cancel,
  output wait_reason_t              cancel_reason,
  output logic                      entry_space,
  output logic                      upgrade,
  output logic                      park_write,
  output logic [SLOT_W-1:0]         park_write_slot,
  output logic [SLOT_W-1:0]         park_write_next,
  output logic                      park_parity,
  output logic [1:0]                slot_consume,
  output logic                      free_valid [2],
  output logic [SLOT_W-1:0]         free_slot [2],
  output logic                      fill_write,
  output data_word_t                fill_data,

  output logic                      fill_valid,
  output logic [ENTRY_W-1:0]        fill_entry,
  output logic [SET_W-1:0]          fill_set,
  output request_t                  fill_request,
  output logic [SLOT_W-1:0]         fill_head,
  input  logic                      fill_grant,
  input  logic [ENTRY_W-1:0]        sequence_entry,
  output logic [SLOT_W-1:0]         sequence_tail,

  output logic                      treq_valid,
  input  logic                      treq_ready,
  output logic [STREAM_W-1:0]       treq_data,
  input  logic                      tcpl_valid,
  input  logic [STREAM_W-1:0]       tcpl_data,

  output key_t                      entry_key [TRACKER_DEPTH],
  output logic [TRACKER_DEPTH-1:0]  entry_live,
  input  logic [TRACKER_DEPTH-1:0]  stale_set,
  output logic                      stale_any,

  output logic                      ev_hit,
  output logic                      ev_alloc,
  output logic                      ev_merge,
  output logic                      ev_treq,
  output logic                      ev_tcpl,
  output logic                      ev_unexpected,
  output logic [7:0]                unexpected_tag,
  output logic                      ev_cancel,
  output logic [5:0]                live_entries
);

  entry_state_t             entry_state [TRACKER_DEPTH];
  result_t                  entry_result [TRACKER_DEPTH];
  logic [SLOT_W-1:0]        entry_head [TRACKER_DEPTH];
  logic [SLOT_W-1:0]        entry_tail [TRACKER_DEPTH];
  logic [TRACKER_DEPTH-1:0] entry_stale;
  logic [TRACKER_DEPTH-1:0] request_w;
  logic [TRACKER_DEPTH-1:0] request_x;
  logic [TRACKER_DEPTH-1:0] sent_w;
  logic [TRACKER_DEPTH-1:0] sent_x;

  key_t                     l2_key;
  result_t                  replay_result;
  logic                     replay_sent_w;
  logic                     replay_sent_x;
  logic [SLOT_W-1:0]        replay_tail;
  logic                     replay_covered;
  logic [FRAME_W-1:0]       result_page;
  logic [FRAME_W-1:0]       fill_frame;
  logic                     l3_fill_parity;
  logic [SLOT_W-1:0]        l3_tail;
  logic                     l3_fill_ok;
  logic [4:0]               l3_fill_rights;

  logic                     go;
  logic                     is_engine;
  logic                     is_replay;
  logic                     need_w;
  logic                     need_x;
  logic                     last_alloc_valid;
  logic [ENTRY_W-1:0]       last_alloc_entry;
  logic [TRACKER_DEPTH-1:0] match;
  logic                     any_match;
  logic [SLOT_W-1:0]        merge_tail;
  logic                     want_fault;
  logic                     want_merge;
  logic                     want_send;
  logic                     want_alloc;
  logic                     port_fault_full;
  logic                     engine_cancel;
  logic                     engine_go;
  logic                     engine_send;
  logic                     engine_fault;
  logic                     merge_now;
  logic                     alloc_now;
  logic                     replay_go;
  logic                     replay_send;
  logic                     replay_fault;
  logic                     release_now;

  logic                     candidate_valid;
  logic [ENTRY_W-1:0]       candidate;
  logic                     spare_valid;
  logic [ENTRY_W-1:0]       spare;
  logic [TRACKER_DEPTH-1:0] fill_ready;

  logic [ENTRY_W-1:0]       send_queue [TRACKER_DEPTH];
  logic [ENTRY_W-1:0]       queue_read;
  logic [ENTRY_W-1:0]       queue_read_next;
  logic [ENTRY_W-1:0]       queue_head_next;
  logic [ENTRY_W-1:0]       queue_write;
  logic [ENTRY_W:0]         queue_count;
  logic                     queue_push;
  logic [ENTRY_W-1:0]       queue_push_entry;
  logic                     treq_load;
  logic [ENTRY_W-1:0]       treq_entry;
  key_t                     treq_key;
  logic                     treq_w;
  logic                     treq_x;
  treq_t                    treq_word;

  // reserved fields of a completion are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  tcpl_t                    completion;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TRACKER_DEPTH-1:0] take;

  function automatic logic [ENTRY_W-1:0] advance(logic [ENTRY_W-1:0] pointer);
    return (pointer == ENTRY_W'(TRACKER_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // search at L2, with the entry that L3 allocates in the same cycle
  // compared by key and merged in at L3
  assign l2_key = request_key(l2_request);
  assign l2_same_key = l2_key == request_key(l3_request);

  always_comb begin
    for (int index = 0; index < TRACKER_DEPTH; index++)
      l2_match[index] = entry_live[index] & (entry_key[index] == l2_key);
  end

  // the entry of a fill or replay is read in L1, since none of these
  // fields changes while the entry fills or replays
  always_ff @(posedge clk) begin
    if (~stall) begin
      for (int index = 0; index < TRACKER_DEPTH; index++) begin
        if (l1_entry == ENTRY_W'(index)) begin
          replay_result <= entry_result[index];
          replay_sent_w <= sent_w[index];
          replay_sent_x <= sent_x[index];
          replay_tail <= entry_tail[index];
        end
      end
    end
  end

  // replay check against the entry's result
  assign replay_covered = (replay_result.r | ~needs_read(park_access))
                        & (replay_result.w | ~needs_write(park_access))
                        & (replay_result.x | ~needs_execute(park_access));

  always_comb begin
    l2_replay_action = REPLAY_FAULT;
    l2_replay_cause = CAUSE_DENIED;
    if (replay_result.status == STATUS_UNSUPPORTED) begin
      l2_replay_cause = CAUSE_UNSUPPORTED;
    end
    else if (replay_result.status == STATUS_ABORT) begin
      l2_replay_cause = CAUSE_ABORTED;
    end
    else if (replay_result.status != 3'd0) begin
      l2_replay_cause = CAUSE_ERROR;
    end
    else if (replay_result.u) begin
      l2_replay_cause = CAUSE_UNTRANSLATED;
    end
    else if (replay_result.priv != park_priv) begin
      l2_replay_cause = CAUSE_DENIED;
    end
    else if (replay_covered) begin
      l2_replay_action = REPLAY_SEND;
    end
    else if ((needs_write(park_access) & ~replay_sent_w)
             | (needs_execute(park_access) & ~replay_sent_x)) begin
      l2_replay_action = REPLAY_UPGRADE;
    end
  end

  assign l2_replay_last = park_next == replay_tail;

  // frame of the entry's result at the page of a replay or a fill
  assign result_page = (l2_kind == OP_REPLAY) ? park_page : l2_request.va[55:12];
  assign l2_result_frame = decode_frame(replay_result.ta, replay_result.s, result_page);

  // parity of the data word of a fill, so that L3 only writes it
  assign fill_frame = decode_frame(replay_result.ta, replay_result.s, l2_request.va[55:12]);

  always_ff @(posedge clk) begin
    if (~stall) begin
      l3_tail <= replay_tail;
      l3_fill_rights <= {replay_result.u, replay_result.priv, replay_result.x, replay_result.w, replay_result.r};
      l3_fill_parity <= ^{replay_result.u, replay_result.priv, replay_result.x, replay_result.w, replay_result.r,
                          fill_frame};
      l3_fill_ok <= replay_result.status == 3'd0;
    end
  end

  // L3 decision
  assign go = l3_valid & ~stall;
  assign is_engine = l3_kind == OP_ENGINE;
  assign is_replay = l3_kind == OP_REPLAY;
  assign need_w = needs_write(l3_request.access);
  assign need_x = needs_execute(l3_request.access);

  always_comb begin
    for (int index = 0; index < TRACKER_DEPTH; index++)
      match[index] = l3_match[index] | (l3_same_key & last_alloc_valid & (last_alloc_entry == ENTRY_W'(index)));
  end

  assign any_match = |match;

  always_comb begin
    merge_tail = '0;
    for (int index = 0; index < TRACKER_DEPTH; index++) begin
      if (match[index])
        merge_tail = merge_tail | entry_tail[index];
    end
  end

  // noncanonical, then a live entry, then the cache word
  assign want_fault = l3_noncanonical | (~any_match & ~l3_hit_covers & l3_hit_u);
  assign want_merge = ~l3_noncanonical & any_match;
  assign want_send = ~l3_noncanonical & ~any_match & l3_hit_covers;
  assign want_alloc = ~l3_noncanonical & ~any_match & ~l3_hit_covers & ~l3_hit_u;

  assign port_fault_full = fault_full[l3_port];
  assign engine_cancel = (want_fault & port_fault_full)
                       | (want_merge & ~slot_valid[0])
                       | (want_alloc & ~(candidate_valid & slot_valid[1]));

  // the stall depends on registered state only; an engine request stalls
  // on a full translated buffer even when its tracker search then parks it
  assign stall = l3_valid
               & ((is_engine & ~l3_noncanonical & l3_hit_covers & xlt_full)
                | (is_replay & (l3_replay_action == REPLAY_SEND) & xlt_full)
                | (is_replay & (l3_replay_action == REPLAY_FAULT) & port_fault_full));

  assign engine_go = go & is_engine;
  assign cancel = engine_go & engine_cancel;
  assign retire = engine_go & ~engine_cancel;
  assign engine_send = engine_go & want_send;
  assign engine_fault = engine_go & want_fault & ~port_fault_full;
  assign merge_now = engine_go & want_merge & slot_valid[0];
  assign alloc_now = engine_go & want_alloc & candidate_valid & slot_valid[1];

  always_comb begin
    if (want_fault)
      cancel_reason = WAIT_FAULT;
    else if (want_merge)
      cancel_reason = WAIT_SLOT;
    else
      cancel_reason = WAIT_ENTRY;
  end

  assign entry_space = candidate_valid & slot_valid[1];

  assign replay_go = go & is_replay;
  assign replay_send = replay_go & (l3_replay_action == REPLAY_SEND);
  assign replay_fault = replay_go & (l3_replay_action == REPLAY_FAULT);
  assign upgrade = replay_go & (l3_replay_action == REPLAY_UPGRADE);
  assign release_now = replay_go & (l3_replay_action != REPLAY_UPGRADE) & l3_replay_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_alloc_valid <= 1'b0;
      last_alloc_entry <= '0;
    end
    else if (~stall) begin
      last_alloc_valid <= alloc_now;
      last_alloc_entry <= candidate;
    end
  end

  // outputs of L3
  assign xlt_push = engine_send | replay_send;
  assign xlt_word = '{tag: l3_request.tag,
                      access: l3_request.access,
                      priv: l3_request.priv,
                      pasid_valid: l3_request.pasid_valid,
                      pasid: l3_request.pasid,
                      pa: {l3_frame, l3_request.va[11:0]}};

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++)
      fault_push[engine] = (engine_fault | replay_fault) & (l3_port == 2'(engine));
  end

  always_comb begin
    fault_word.tag = l3_request.tag;
    if (~is_engine)
      fault_word.cause = l3_replay_cause;
    else if (l3_noncanonical)
      fault_word.cause = CAUSE_NONCANONICAL;
    else
      fault_word.cause = CAUSE_UNTRANSLATED;
  end

  assign park_write = merge_now | alloc_now;
  assign park_write_slot = want_merge ? merge_tail : slot[0];
  assign park_write_next = want_merge ? slot[0] : slot[1];
  assign park_parity = l3_park_parity ^ (want_merge ? ^slot[0] : ^slot[1]);
  assign slot_consume = {alloc_now, merge_now};

  // slots to free, unless the pipeline stalls
  assign free_valid[0] = l3_valid & is_replay & (l3_replay_action != REPLAY_UPGRADE);
  assign free_slot[0] = l3_slot;
  assign free_valid[1] = l3_valid & is_replay & (l3_replay_action != REPLAY_UPGRADE) & l3_replay_last;
  assign free_slot[1] = l3_tail;

  // the bank write of a fill is dropped for a failed or stale entry
  always_comb begin
    fill_write = 1'b0;
    for (int index = 0; index < TRACKER_DEPTH; index++) begin
      if (l3_entry == ENTRY_W'(index))
        fill_write = l3_valid & (l3_kind == OP_FILL) & l3_fill_ok & ~entry_stale[index];
    end
  end

  assign fill_data = '{zero: '0,
                       parity: l3_fill_parity,
                       u: l3_fill_rights[4],
                       priv: l3_fill_rights[3],
                       x: l3_fill_rights[2],
                       w: l3_fill_rights[1],
                       r: l3_fill_rights[0],
                       frame: l3_frame};

  // free entry chosen a cycle ahead
  always_comb begin
    spare_valid = 1'b0;
    spare = '0;
    for (int index = TRACKER_DEPTH - 1; index >= 0; index--) begin
      if ((entry_state[index] == ENTRY_FREE) & ~(candidate_valid & (candidate == ENTRY_W'(index)))) begin
        spare_valid = 1'b1;
        spare = ENTRY_W'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
      candidate <= '0;
    end
    else if (alloc_now | ~candidate_valid) begin
      candidate_valid <= spare_valid;
      candidate <= spare;
    end
  end

  // completions fill from the lowest entry
  always_comb begin
    for (int index = 0; index < TRACKER_DEPTH; index++)
      fill_ready[index] = entry_state[index] == ENTRY_FILL;
  end

  // the set of the chosen entry is registered too, for the bank address
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
      fill_entry <= '0;
      fill_set <= '0;
    end
    else begin
      fill_valid <= |fill_ready;
      for (int index = TRACKER_DEPTH - 1; index >= 0; index--) begin
        if (fill_ready[index]) begin
          fill_entry <= ENTRY_W'(index);
          fill_set <= entry_key[index].page[7:0];
        end
      end
    end
  end

  always_comb begin
    fill_request = '0;
    fill_head = '0;
    sequence_tail = '0;
    for (int index = 0; index < TRACKER_DEPTH; index++) begin
      if (fill_entry == ENTRY_W'(index)) begin
        fill_request.va = {sign_extend_page(entry_key[index].page), 12'd0};
        fill_request.pasid = entry_key[index].pasid;
        fill_request.pasid_valid = entry_key[index].pasid_valid;
        fill_request.priv = entry_key[index].priv;
        fill_head = entry_head[index];
      end
      if (sequence_entry == ENTRY_W'(index))
        sequence_tail = entry_tail[index];
    end
  end

  // translation requests leave in the order their entries entered send
  assign queue_push = alloc_now | upgrade;
  assign queue_push_entry = alloc_now ? candidate : l3_entry;
  assign treq_valid = queue_count != '0;
  assign treq_load = treq_valid & treq_ready;

  // the head of the queue is kept in a register
  assign queue_read_next = treq_load ? advance(queue_read) : queue_read;

  always_comb begin
    queue_head_next = queue_push_entry;
    for (int index = 0; index < TRACKER_DEPTH; index++) begin
      if ((queue_read_next == ENTRY_W'(index)) & ~(queue_push & (queue_write == queue_read_next)))
        queue_head_next = send_queue[index];
    end
  end

  always_ff @(posedge clk) begin
    treq_entry <= queue_head_next;
  end

  always_comb begin
    treq_key = '0;
    treq_w = 1'b0;
    treq_x = 1'b0;
    for (int index = 0; index < TRACKER_DEPTH; index++) begin
      if (treq_entry == ENTRY_W'(index)) begin
        treq_key = entry_key[index];
        treq_w = request_w[index];
        treq_x = request_x[index];
      end
    end
  end

  assign treq_word = '{reserved: '0,
                       vpn: sign_extend_page(treq_key.page),
                       execute: treq_x,
                       write: treq_w,
                       priv: treq_key.priv,
                       pasid_valid: treq_key.pasid_valid,
                       pasid: treq_key.pasid,
                       tag: 8'(treq_entry)};
  assign treq_data = treq_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end
    else begin
      queue_read <= queue_read_next;
      if (queue_push)
        queue_write <= advance(queue_write);
      queue_count <= queue_count + (ENTRY_W + 1)'(queue_push) - (ENTRY_W + 1)'(treq_load);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < TRACKER_DEPTH; index++) begin
      if (queue_push & (queue_write == ENTRY_W'(index)))
        send_queue[index] <= queue_push_entry;
    end
  end

  // completions
  assign completion = tcpl_t'(tcpl_data);

  always_comb begin
    for (int index = 0; index < TRACKER_DEPTH; index++)
      take[index] = tcpl_valid & (completion.tag == 8'(index)) & (entry_state[index] == ENTRY_WAIT);
  end

  // entries
  for (genvar index = 0; index < TRACKER_DEPTH; index++) begin : g_entry
    logic         alloc_here;
    logic         merge_here;
    logic         upgrade_here;
    logic         release_here;
    logic         load_here;
    logic         grant_here;
    logic         key_clk;
    logic         list_clk;
    logic         result_clk;
    entry_state_t state;
    logic         stale;
    logic         wanted_w;
    logic         wanted_x;
    logic         carried_w;
    logic         carried_x;
    key_t         key;
    logic [7:0]   head;
    logic [7:0]   tail;
    result_t      result;

    assign alloc_here = alloc_now & (candidate == ENTRY_W'(index));
    assign merge_here = merge_now & match[index];
    assign upgrade_here = upgrade & (l3_entry == ENTRY_W'(index));
    assign release_here = release_now & (l3_entry == ENTRY_W'(index));
    assign load_here = treq_load & (treq_entry == ENTRY_W'(index));
    assign grant_here = fill_grant & (fill_entry == ENTRY_W'(index));

    always_ff @(posedge clk) begin
      if (rst) begin
        state <= ENTRY_FREE;
        stale <= 1'b0;
      end
      else begin
        case (state)
          ENTRY_FREE:
            if (alloc_here)
              state <= ENTRY_SEND;
          ENTRY_SEND:
            if (load_here)
              state <= ENTRY_WAIT;
          ENTRY_WAIT:
            if (take[index])
              state <= ENTRY_FILL;
          ENTRY_FILL:
            if (grant_here)
              state <= ENTRY_REPLAY;
          default:
            if (release_here)
              state <= ENTRY_FREE;
            else if (upgrade_here)
              state <= ENTRY_SEND;
        endcase
        stale <= ~release_here & (stale | stale_set[index]);
      end
    end

    // permissions to request, and those the last request carried
    always_ff @(posedge clk) begin
      if (alloc_here) begin
        wanted_w <= need_w | l3_hit_w;
        wanted_x <= need_x | l3_hit_x;
      end
      else if (merge_here | upgrade_here) begin
        wanted_w <= wanted_w | need_w;
        wanted_x <= wanted_x | need_x;
      end
      if (load_here) begin
        carried_w <= wanted_w;
        carried_x <= wanted_x;
      end
    end

    atc_clock_gate u_key_gate (
      .clk       (clk),
      .enable    (alloc_here),
      .test_en   (test_en),
      .gated_clk (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key <= request_key(l3_request);
    end

    atc_clock_gate u_list_gate (
      .clk       (clk),
      .enable    (alloc_here | merge_here | upgrade_here),
      .test_en   (test_en),
      .gated_clk (list_clk)
    );

    always_ff @(posedge list_clk) begin
      if (alloc_here) begin
        head <= slot[0];
        tail <= slot[1];
      end
      else if (merge_here) begin
        tail <= slot[0];
      end
      else begin
        head <= l3_slot;
      end
    end

    atc_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (take[index]),
      .test_en   (test_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result <= '{ta: completion.ta,
                  s: completion.s,
                  r: completion.r,
                  w: completion.w,
                  x: completion.x,
                  priv: completion.priv,
                  u: completion.u,
                  status: completion.status};
    end

    assign entry_state[index] = state;
    assign entry_key[index] = key;
    assign entry_head[index] = head;
    assign entry_tail[index] = tail;
    assign entry_result[index] = result;
    assign entry_live[index] = state != ENTRY_FREE;
    assign entry_stale[index] = stale;
    assign request_w[index] = wanted_w;
    assign request_x[index] = wanted_x;
    assign sent_w[index] = carried_w;
    assign sent_x[index] = carried_x;
  end

  assign stale_any = |entry_stale;

  always_ff @(posedge clk) begin
    if (rst)
      live_entries <= '0;
    else
      live_entries <= live_entries + 6'(alloc_now) - 6'(release_now);
  end

  // events
  assign ev_hit = engine_send;
  assign ev_alloc = alloc_now;
  assign ev_merge = merge_now;
  assign ev_treq = treq_load;
  assign ev_tcpl = |take;
  assign ev_unexpected = tcpl_valid & ~(|take);
  assign unexpected_tag = completion.tag;
  assign ev_cancel = cancel;

endmodule
