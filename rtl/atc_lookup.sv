module atc_lookup
  import atc_pkg::*;
#(
  parameter int TRACKER_DEPTH = 48
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_en,
  input  logic                      cache_enable,
  input  logic [WAYS-1:0]           inject_tag,
  input  logic [WAYS-1:0]           inject_data,
  output logic                      walk_busy,

  input  logic                      l1_valid,
  input  op_kind_t                  l1_kind,
  input  logic [1:0]                l1_port,
  input  request_t                  l1_request,
  input  logic [ENTRY_W-1:0]        l1_entry,
  input  logic [SLOT_W-1:0]         l1_slot,
  input  logic [SET_W-1:0]          l1_set,
  input  logic                      l1_last,
  input  logic                      bank_read,
  input  logic [SET_W-1:0]          bank_read_set,

  input  logic                      stall,
  input  logic                      cancel,
  input  logic [1:0]                cancel_port,
  input  logic                      upgrade,
  input  logic [ENTRY_W-1:0]        upgrade_entry,

  output logic                      l2_valid,
  output op_kind_t                  l2_kind,
  output request_t                  l2_request,
  output logic [SET_W-1:0]          l2_set,
  output logic [SLOT_W-1:0]         l2_slot,
  output tag_word_t                 l2_tags [WAYS],
  input  logic [WAYS-1:0]           l2_clear,
  input  logic [TRACKER_DEPTH-1:0]  l2_match,
  input  logic                      l2_same_key,
  input  replay_action_t            l2_replay_action,
  input  logic [3:0]                l2_replay_cause,
  input  logic                      l2_replay_last,
  input  logic [FRAME_W-1:0]        l2_result_frame,
  input  request_t                  park_request,
  input  logic [1:0]                park_engine,
  input  logic                      park_error,

  output logic                      l3_valid,
  output op_kind_t                  l3_kind,
  output logic [1:0]                l3_port,
  output request_t                  l3_request,
  output logic                      l3_park_parity,
  output logic [ENTRY_W-1:0]        l3_entry,
  output logic [SLOT_W-1:0]         l3_slot,
  output logic                      l3_noncanonical,
  output logic                      l3_hit_covers,
  output logic                      l3_hit_u,
  output logic                      l3_hit_w,
  output logic                      l3_hit_x,
  output logic [FRAME_W-1:0]        l3_frame,
  output logic [TRACKER_DEPTH-1:0]  l3_match,
  output logic                      l3_same_key,
  output replay_action_t            l3_replay_action,
  output logic [3:0]                l3_replay_cause,
  output logic                      l3_replay_last,
  output logic                      l3_bank_write,
  output logic                      fill_in_flight,
  output logic                      clear_done,
  output logic                      ev_parity,

  input  logic                      fill_write,
  input  data_word_t                fill_data,

  input  logic                      xlt_push,
  input  translated_t               xlt_word,
  output logic                      xlt_full,
  output logic [2:0]                xlt_pending_next,
  output logic                      xlt_taken,
  output logic                      xlt_in_valid,
  input  logic                      xlt_in_ready,
  output logic [XLT_W-1:0]          xlt_in_data,
  input  logic                      xlt_port_valid,
  input  logic                      xlt_port_ready
);

  localparam int XLT_DEPTH = 4;

  logic               pipe_clk;
  logic               squash_l1;
  logic               squash_l2;

  logic [1:0]         l2_port;
  logic [ENTRY_W-1:0] l2_entry;
  logic               l2_last;
  logic               l2_tag_parity;
  logic               l2_park_parity;
  logic [SET_W-1:0]   l3_set;
  logic               l3_last;
  logic [WAYS-1:0]    l3_way;
  logic               l3_parity;
  logic               l3_tag_parity;

  logic [SET_W-1:0]   walk_set;
  logic [1:0]         victim;

  logic [63:0]        tag_rdata [WAYS];
  logic [63:0]        data_rdata [WAYS];
  data_word_t         l2_data [WAYS];
  key_t               l2_key;
  logic               need_read;
  logic               need_write;
  logic               need_execute;
  logic [WAYS-1:0]    tag_error;
  logic [WAYS-1:0]    tag_match;
  logic [WAYS-1:0]    data_error;
  logic [WAYS-1:0]    hit;
  logic [WAYS-1:0]    covers;
  logic [WAYS-1:0]    empty_way;
  logic [WAYS-1:0]    fill_way;
  logic [FRAME_W-1:0] hit_frame;
  logic               l2_parity;

  logic               clear_write;
  tag_word_t          fill_tag;

  translated_t        xlt_entries [XLT_DEPTH];
  logic [1:0]         xlt_head;
  logic [1:0]         xlt_tail;
  logic [2:0]         xlt_count;
  logic               xlt_empty;
  logic               xlt_pop;
  logic               xlt_store;
  logic [2:0]         xlt_pending;
  logic               xlt_valid_seen;
  logic               xlt_ready_seen;

  // reset walk
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_busy <= 1'b1;
      walk_set <= '0;
    end
    else if (walk_busy) begin
      walk_set <= walk_set + 1'b1;
      if (&walk_set)
        walk_busy <= 1'b0;
    end
  end

  // squash on a port cancel or a replay upgrade at L3
  assign squash_l1 = (cancel & (l1_kind == OP_ENGINE) & (l1_port == cancel_port))
                   | (upgrade & (l1_kind == OP_REPLAY) & (l1_entry == upgrade_entry));
  assign squash_l2 = (cancel & (l2_kind == OP_ENGINE) & (l2_port == cancel_port))
                   | (upgrade & (l2_kind == OP_REPLAY) & (l2_entry == upgrade_entry));

  // pipeline registers hold during a stall
  atc_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (~stall),
    .test_en   (test_en),
    .gated_clk (pipe_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_valid <= 1'b0;
      l3_valid <= 1'b0;
    end
    else if (~stall) begin
      l2_valid <= l1_valid & ~squash_l1;
      l3_valid <= l2_valid & ~squash_l2;
    end
  end

  always_ff @(posedge pipe_clk) begin
    l2_kind <= l1_kind;
    l2_port <= l1_port;
    l2_request <= l1_request;
    l2_entry <= l1_entry;
    l2_slot <= l1_slot;
    l2_set <= l1_set;
    l2_last <= l1_last;
    l2_tag_parity <= ^{l1_request.va[56:20], l1_request.pasid, l1_request.priv, l1_request.pasid_valid, 1'b1};
    l2_park_parity <= ^{l1_port, l1_request};
  end

  // banks
  assign clear_write = l3_valid & (l3_kind == OP_CLEAR);
  assign fill_tag = '{zero: '0,
                      parity: l3_tag_parity,
                      page_high: l3_request.va[56:20],
                      pasid: l3_request.pasid,
                      priv: l3_request.priv,
                      pasid_valid: l3_request.pasid_valid,
                      valid: 1'b1};

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic       tag_ce;
    logic       tag_we;
    logic [7:0] tag_addr;
    tag_word_t  tag_wdata;
    logic       data_ce;
    logic       data_we;
    logic [7:0] data_addr;
    data_word_t data_wdata;

    always_comb begin
      tag_wdata = fill_write ? fill_tag : '0;
      tag_wdata.parity = (fill_write & fill_tag.parity) ^ inject_tag[way];
      if (walk_busy) begin
        tag_we = 1'b1;
        tag_addr = walk_set;
        tag_wdata = '0;
      end
      else begin
        tag_we = (fill_write | clear_write) & l3_way[way];
        tag_addr = tag_we ? l3_set : bank_read_set;
      end
      tag_ce = tag_we | bank_read;
    end

    always_comb begin
      data_wdata = fill_data;
      data_wdata.zero = '0;
      data_wdata.parity = fill_data.parity ^ inject_data[way];
      data_we = fill_write & l3_way[way];
      data_addr = data_we ? l3_set : bank_read_set;
      data_ce = data_we | bank_read;
    end

    atc_sram_256x64 u_tag (
      .clk   (clk),
      .ce    (tag_ce),
      .we    (tag_we),
      .addr  (tag_addr),
      .wdata (tag_wdata),
      .rdata (tag_rdata[way])
    );

    atc_sram_256x64 u_data (
      .clk   (clk),
      .ce    (data_ce),
      .we    (data_we),
      .addr  (data_addr),
      .wdata (data_wdata),
      .rdata (data_rdata[way])
    );
  end

  // L2 compare
  assign l2_key = request_key(l2_request);
  assign need_read = needs_read(l2_request.access);
  assign need_write = needs_write(l2_request.access);
  assign need_execute = needs_execute(l2_request.access);

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      l2_tags[way] = tag_word_t'(tag_rdata[way]);
      l2_data[way] = data_word_t'(data_rdata[way]);
      tag_error[way] = ^tag_rdata[way][60:0];
      data_error[way] = ^data_rdata[way][49:0];
      // with every key bit equal, a parity error can only show in the
      // parity bit, so it is compared with the key's own parity
      tag_match[way] = l2_tags[way].valid
                     & (l2_tags[way].parity == l2_tag_parity)
                     & (l2_tags[way].pasid_valid == l2_key.pasid_valid)
                     & (l2_tags[way].pasid == l2_key.pasid)
                     & (l2_tags[way].priv == l2_key.priv)
                     & (l2_tags[way].page_high == l2_key.page[44:8]);
      hit[way] = tag_match[way] & ~data_error[way];
      covers[way] = ~l2_data[way].u
                  & (l2_data[way].priv == l2_key.priv)
                  & (l2_data[way].r | ~need_read)
                  & (l2_data[way].w | ~need_write)
                  & (l2_data[way].x | ~need_execute);
      empty_way[way] = ~l2_tags[way].valid | tag_error[way];
    end
  end

  // the frame follows the tag match alone; a data parity error clears
  // l3_hit_covers, and the frame is then not used
  always_comb begin
    hit_frame = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (tag_match[way])
        hit_frame = hit_frame | l2_data[way].frame;
    end
  end

  // fill way is the one that holds the page, else an empty one, else the victim
  always_comb begin
    fill_way = '0;
    if (|tag_match) begin
      fill_way = tag_match;
    end
    else if (|empty_way) begin
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (empty_way[way])
          fill_way = WAYS'(1) << way;
      end
    end
    else begin
      fill_way[victim] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      victim <= '0;
    else
      victim <= victim + 1'b1;
  end


  // only engine lookups and park words count, because fill and clear reads
  // overwrite a way with an error anyway
  always_comb begin
    case (l2_kind)
      OP_ENGINE:
        l2_parity = (|tag_error) | (|(tag_match & data_error));
      OP_REPLAY:
        l2_parity = park_error;
      default:
        l2_parity = 1'b0;
    endcase
  end

  always_ff @(posedge pipe_clk) begin
    l3_kind <= l2_kind;
    l3_entry <= l2_entry;
    l3_slot <= l2_slot;
    l3_set <= l2_set;
    l3_last <= l2_last;
    l3_parity <= l2_parity;
    l3_tag_parity <= l2_tag_parity;
    l3_park_parity <= l2_park_parity;
    l3_noncanonical <= l2_request.va[63:57] != {7{l2_request.va[56]}};
    l3_hit_covers <= cache_enable & (|(hit & covers));
    l3_hit_u <= cache_enable & (|(hit & {l2_data[3].u, l2_data[2].u, l2_data[1].u, l2_data[0].u}));
    l3_hit_w <= cache_enable & (|(hit & {l2_data[3].w, l2_data[2].w, l2_data[1].w, l2_data[0].w}));
    l3_hit_x <= cache_enable & (|(hit & {l2_data[3].x, l2_data[2].x, l2_data[1].x, l2_data[0].x}));
    l3_match <= l2_match;
    l3_same_key <= l2_same_key;
    l3_replay_action <= l2_replay_action;
    l3_replay_cause <= l2_replay_cause;
    l3_replay_last <= l2_replay_last;
    if (l2_kind == OP_REPLAY) begin
      l3_port <= park_engine;
      l3_request <= park_request;
    end
    else begin
      l3_port <= l2_port;
      l3_request <= l2_request;
    end
    if (l2_kind == OP_ENGINE)
      l3_frame <= hit_frame;
    else
      l3_frame <= l2_result_frame;
    if (l2_kind == OP_CLEAR)
      l3_way <= l2_clear;
    else
      l3_way <= fill_way;
  end

  // L1 stays empty while L3 writes the banks, since they are single-port
  assign l3_bank_write = l3_valid & ((l3_kind == OP_FILL) | ((l3_kind == OP_CLEAR) & (|l3_way)));
  assign fill_in_flight = (l2_valid & (l2_kind == OP_FILL)) | (l3_valid & (l3_kind == OP_FILL));
  assign clear_done = clear_write & l3_last;
  assign ev_parity = l3_valid & ~stall & l3_parity;

  // translated buffer, passed straight to the slice when empty
  assign xlt_full = xlt_count == 3'(XLT_DEPTH);
  assign xlt_empty = xlt_count == 3'd0;
  assign xlt_in_valid = ~xlt_empty | xlt_push;
  assign xlt_in_data = xlt_empty ? xlt_word : xlt_entries[xlt_head];
  assign xlt_pop = ~xlt_empty & xlt_in_ready;
  assign xlt_store = xlt_push & (~xlt_empty | ~xlt_in_ready);

  for (genvar index = 0; index < XLT_DEPTH; index++) begin : g_xlt
    logic        xlt_clk;
    translated_t entry;

    atc_clock_gate u_gate (
      .clk       (clk),
      .enable    (xlt_store & (xlt_tail == 2'(index))),
      .test_en   (test_en),
      .gated_clk (xlt_clk)
    );

    always_ff @(posedge xlt_clk) begin
      entry <= xlt_word;
    end

    assign xlt_entries[index] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xlt_head <= '0;
      xlt_tail <= '0;
      xlt_count <= '0;
    end
    else begin
      if (xlt_pop)
        xlt_head <= xlt_head + 1'b1;
      if (xlt_store)
        xlt_tail <= xlt_tail + 1'b1;
      xlt_count <= xlt_count + 3'(xlt_store) - 3'(xlt_pop);
    end
  end

  // words between L3 and the port, with the port handshake sampled by flops
  // so that only the slice loads the port within its cycle
  assign xlt_taken = xlt_valid_seen & xlt_ready_seen;
  assign xlt_pending_next = xlt_pending + 3'(xlt_push) - 3'(xlt_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      xlt_valid_seen <= 1'b0;
      xlt_ready_seen <= 1'b0;
      xlt_pending <= '0;
    end
    else begin
      xlt_valid_seen <= xlt_port_valid;
      xlt_ready_seen <= xlt_port_ready;
      xlt_pending <= xlt_pending_next;
    end
  end

endmodule
