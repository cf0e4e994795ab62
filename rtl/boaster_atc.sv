module boaster_atc
  import atc_pkg::*;
#(
  parameter int TRACKER_DEPTH = 48
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 apb_pclk,
  input  logic                 apb_presetn,

  input  logic                 eng0_req_valid,
  output logic                 eng0_req_ready,
  input  logic [REQUEST_W-1:0] eng0_req_data,
  output logic                 eng0_flt_valid,
  input  logic                 eng0_flt_ready,
  output logic [FAULT_W-1:0]   eng0_flt_data,

  input  logic                 eng1_req_valid,
  output logic                 eng1_req_ready,
  input  logic [REQUEST_W-1:0] eng1_req_data,
  output logic                 eng1_flt_valid,
  input  logic                 eng1_flt_ready,
  output logic [FAULT_W-1:0]   eng1_flt_data,

  input  logic                 eng2_req_valid,
  output logic                 eng2_req_ready,
  input  logic [REQUEST_W-1:0] eng2_req_data,
  output logic                 eng2_flt_valid,
  input  logic                 eng2_flt_ready,
  output logic [FAULT_W-1:0]   eng2_flt_data,

  input  logic                 eng3_req_valid,
  output logic                 eng3_req_ready,
  input  logic [REQUEST_W-1:0] eng3_req_data,
  output logic                 eng3_flt_valid,
  input  logic                 eng3_flt_ready,
  output logic [FAULT_W-1:0]   eng3_flt_data,

  output logic                 xlt_valid,
  input  logic                 xlt_ready,
  output logic [XLT_W-1:0]     xlt_data,

  output logic                 ep_treq_valid,
  input  logic                 ep_treq_ready,
  output logic [STREAM_W-1:0]  ep_treq_data,

  input  logic                 ep_tcpl_valid,
  output logic                 ep_tcpl_ready,
  input  logic [STREAM_W-1:0]  ep_tcpl_data,

  input  logic                 ep_inv_valid,
  output logic                 ep_inv_ready,
  input  logic [STREAM_W-1:0]  ep_inv_data,

  output logic                 ep_icpl_valid,
  input  logic                 ep_icpl_ready,
  output logic [STREAM_W-1:0]  ep_icpl_data,

  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  input  logic                 scan_en,
  // scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]           scan_out
);

  logic                     rst;
  logic                     apb_rst;
  logic                     walk_busy;
  logic                     reset_state;

  logic                     access_valid;
  logic                     access_write;
  logic [11:0]              access_addr;
  logic [31:0]              access_wdata;
  logic [31:0]              access_rdata;
  logic                     access_error;
  logic [3:0]               port_enable;
  logic                     cache_enable;
  logic [3:0]               inject_tag;
  logic [3:0]               inject_data;
  logic                     inject_park;

  logic                     eng_req_valid [ENGINES];
  logic                     eng_req_ready [ENGINES];
  logic [REQUEST_W-1:0]     eng_req_data [ENGINES];
  logic                     eng_flt_valid [ENGINES];
  logic                     eng_flt_ready [ENGINES];
  logic [FAULT_W-1:0]       eng_flt_data [ENGINES];

  logic [ENGINES-1:0]       port_valid;
  request_t                 port_request [ENGINES];
  logic [ENGINES-1:0]       port_grant;
  logic [ENGINES-1:0]       fault_full;

  logic                     l1_valid;
  op_kind_t                 l1_kind;
  logic [1:0]               l1_port;
  request_t                 l1_request;
  logic [ENTRY_W-1:0]       l1_entry;
  logic [SLOT_W-1:0]        l1_slot;
  logic [SET_W-1:0]         l1_set;
  logic                     l1_last;
  logic                     bank_read;
  logic [SET_W-1:0]         bank_read_set;
  logic                     park_read;
  logic [SLOT_W-1:0]        park_read_slot;

  logic                     l2_valid;
  op_kind_t                 l2_kind;
  request_t                 l2_request;
  logic [SET_W-1:0]         l2_set;
  logic [SLOT_W-1:0]        l2_slot;
  tag_word_t                l2_tags [WAYS];
  logic [WAYS-1:0]          l2_clear;
  logic [TRACKER_DEPTH-1:0] l2_match;
  logic                     l2_same_key;
  replay_action_t           l2_replay_action;
  logic [3:0]               l2_replay_cause;
  logic                     l2_replay_last;
  logic [FRAME_W-1:0]       l2_result_frame;

  logic                     l3_valid;
  op_kind_t                 l3_kind;
  logic [1:0]               l3_port;
  request_t                 l3_request;
  logic                     l3_park_parity;
  logic [ENTRY_W-1:0]       l3_entry;
  logic [SLOT_W-1:0]        l3_slot;
  logic                     l3_noncanonical;
  logic                     l3_hit_covers;
  logic                     l3_hit_u;
  logic                     l3_hit_w;
  logic                     l3_hit_x;
  logic [FRAME_W-1:0]       l3_frame;
  logic [TRACKER_DEPTH-1:0] l3_match;
  logic                     l3_same_key;
  replay_action_t           l3_replay_action;
  logic [3:0]               l3_replay_cause;
  logic                     l3_replay_last;
  logic                     l3_bank_write;
  logic                     fill_in_flight;
  logic                     clear_done;

  logic                     stall;
  logic                     retire;
  logic                     cancel;
  wait_reason_t             cancel_reason;
  logic                     entry_space;
  logic                     upgrade;
  logic                     xlt_push;
  translated_t              xlt_word;
  logic                     xlt_full;
  logic [2:0]               xlt_pending_next;
  logic                     xlt_taken;
  logic                     xlt_in_valid;
  logic                     xlt_in_ready;
  logic [XLT_W-1:0]         xlt_in_data;
  logic [ENGINES-1:0]       fault_push;
  fault_t                   fault_word;
  logic                     fill_write;
  data_word_t               fill_data;

  request_t                 park_request;
  logic [1:0]               park_engine;
  logic [SLOT_W-1:0]        park_next;
  logic                     park_error;
  logic                     park_write;
  logic [SLOT_W-1:0]        park_write_slot;
  logic [SLOT_W-1:0]        park_write_next;
  logic                     park_parity;
  logic [1:0]               slot_consume;
  logic                     free_valid [2];
  logic [SLOT_W-1:0]        free_slot [2];
  logic                     slot_valid [2];
  logic [SLOT_W-1:0]        slot [2];

  logic                     fill_valid;
  logic [ENTRY_W-1:0]       fill_entry;
  logic [SET_W-1:0]         fill_set;
  request_t                 fill_request;
  logic [SLOT_W-1:0]        fill_head;
  logic                     fill_grant;
  logic [ENTRY_W-1:0]       sequence_entry;
  logic [SLOT_W-1:0]        sequence_tail;

  logic                     treq_valid;
  logic                     treq_ready;
  logic [STREAM_W-1:0]      treq_data;
  logic                     tcpl_valid;
  logic [STREAM_W-1:0]      tcpl_data;
  logic                     inv_valid;
  logic                     inv_ready;
  logic [STREAM_W-1:0]      inv_data;
  logic                     icpl_valid;
  logic                     icpl_ready;
  logic [STREAM_W-1:0]      icpl_data;

  key_t                     entry_key [TRACKER_DEPTH];
  logic [TRACKER_DEPTH-1:0] entry_live;
  logic [TRACKER_DEPTH-1:0] stale_set;
  logic                     stale_any;
  logic                     inv_read_valid;
  logic [SET_W-1:0]         inv_read_set;
  logic                     inv_read_last;
  logic                     inv_grant;
  logic                     inv_busy;

  logic                     ev_hit;
  logic                     ev_alloc;
  logic                     ev_merge;
  logic                     ev_treq;
  logic                     ev_tcpl;
  logic                     ev_unexpected;
  logic [7:0]               unexpected_tag;
  logic                     ev_inv_done;
  logic                     ev_parity;
  logic                     ev_cancel;
  logic [5:0]               live_entries;

  // resets
  atc_reset_sync u_clk_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_out  (rst)
  );

  atc_reset_sync u_apb_reset (
    .clk      (apb_pclk),
    .rst_n_in (apb_presetn),
    .rst_out  (apb_rst)
  );

  // input slices stay in reset through the tag walk, so no port is ready
  assign reset_state = rst | walk_busy;

  // registers
  atc_apb_slave u_apb_slave (
    .apb_pclk        (apb_pclk),
    .apb_rst         (apb_rst),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .clk_reset_state (reset_state),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .access_error    (access_error)
  );

  atc_registers u_registers (
    .clk                 (clk),
    .rst                 (rst),
    .test_en             (scan_en),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_rdata        (access_rdata),
    .access_error        (access_error),
    .port_enable         (port_enable),
    .cache_enable        (cache_enable),
    .inject_tag          (inject_tag),
    .inject_data         (inject_data),
    .inject_park         (inject_park),
    .ev_hit              (ev_hit),
    .ev_alloc            (ev_alloc),
    .ev_merge            (ev_merge),
    .ev_treq             (ev_treq),
    .ev_tcpl             (ev_tcpl),
    .ev_unexpected       (ev_unexpected),
    .unexpected_tag      (unexpected_tag),
    .ev_inv_done         (ev_inv_done),
    .ev_fault            (|fault_push),
    .fault_cause         (fault_word.cause),
    .fault_engine        (l3_port),
    .fault_tag           (fault_word.tag),
    .ev_parity           (ev_parity),
    .ev_cancel           (ev_cancel),
    .status_walk_busy    (walk_busy),
    .status_inv_busy     (inv_busy),
    .status_live_entries (live_entries)
  );

  // engine ports
  assign eng_req_valid[0] = eng0_req_valid;
  assign eng_req_valid[1] = eng1_req_valid;
  assign eng_req_valid[2] = eng2_req_valid;
  assign eng_req_valid[3] = eng3_req_valid;
  assign eng_req_data[0] = eng0_req_data;
  assign eng_req_data[1] = eng1_req_data;
  assign eng_req_data[2] = eng2_req_data;
  assign eng_req_data[3] = eng3_req_data;
  assign eng_flt_ready[0] = eng0_flt_ready;
  assign eng_flt_ready[1] = eng1_flt_ready;
  assign eng_flt_ready[2] = eng2_flt_ready;
  assign eng_flt_ready[3] = eng3_flt_ready;
  assign eng0_req_ready = eng_req_ready[0];
  assign eng1_req_ready = eng_req_ready[1];
  assign eng2_req_ready = eng_req_ready[2];
  assign eng3_req_ready = eng_req_ready[3];
  assign eng0_flt_valid = eng_flt_valid[0];
  assign eng1_flt_valid = eng_flt_valid[1];
  assign eng2_flt_valid = eng_flt_valid[2];
  assign eng3_flt_valid = eng_flt_valid[3];
  assign eng0_flt_data = eng_flt_data[0];
  assign eng1_flt_data = eng_flt_data[1];
  assign eng2_flt_data = eng_flt_data[2];
  assign eng3_flt_data = eng_flt_data[3];

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    logic                 request_valid;
    logic                 request_ready;
    logic [REQUEST_W-1:0] request_data;
    logic                 fault_valid;
    logic                 fault_ready;
    logic [FAULT_W-1:0]   fault_data;

    atc_stream_slice #(
      .WIDTH (REQUEST_W)
    ) u_req_slice (
      .clk       (clk),
      .rst       (reset_state),
      .test_en   (scan_en),
      .stop      (~port_enable[engine]),
      .in_valid  (eng_req_valid[engine]),
      .in_ready  (eng_req_ready[engine]),
      .in_data   (eng_req_data[engine]),
      .out_valid (request_valid),
      .out_ready (request_ready),
      .out_data  (request_data)
    );

    atc_engine_port u_port (
      .clk           (clk),
      .rst           (rst),
      .test_en       (scan_en),
      .request_valid (request_valid),
      .request_ready (request_ready),
      .request_data  (request_data),
      .send_valid    (port_valid[engine]),
      .send_request  (port_request[engine]),
      .grant         (port_grant[engine]),
      .retire        (retire & (l3_port == 2'(engine))),
      .cancel        (cancel & (l3_port == 2'(engine))),
      .cancel_reason (cancel_reason),
      .entry_space   (entry_space),
      .slot_space    (slot_valid[0]),
      .fault_push    (fault_push[engine]),
      .fault_word    (fault_word),
      .fault_full    (fault_full[engine]),
      .fault_valid   (fault_valid),
      .fault_ready   (fault_ready),
      .fault_data    (fault_data)
    );

    atc_stream_slice #(
      .WIDTH (FAULT_W)
    ) u_flt_slice (
      .clk       (clk),
      .rst       (rst),
      .test_en   (scan_en),
      .stop      (1'b0),
      .in_valid  (fault_valid),
      .in_ready  (fault_ready),
      .in_data   (fault_data),
      .out_valid (eng_flt_valid[engine]),
      .out_ready (eng_flt_ready[engine]),
      .out_data  (eng_flt_data[engine])
    );
  end

  // lookup pipeline
  atc_arbiter u_arbiter (
    .clk            (clk),
    .rst            (rst),
    .stall          (stall),
    .port_valid     (port_valid),
    .port_request   (port_request),
    .port_grant     (port_grant),
    .fill_valid     (fill_valid),
    .fill_entry     (fill_entry),
    .fill_set       (fill_set),
    .fill_request   (fill_request),
    .fill_head      (fill_head),
    .fill_grant     (fill_grant),
    .inv_valid      (inv_read_valid),
    .inv_set        (inv_read_set),
    .inv_last       (inv_read_last),
    .inv_grant      (inv_grant),
    .sequence_entry (sequence_entry),
    .sequence_tail  (sequence_tail),
    .park_next      (park_next),
    .upgrade        (upgrade),
    .upgrade_entry  (l3_entry),
    .l2_valid       (l2_valid),
    .l2_kind        (l2_kind),
    .l2_set         (l2_set),
    .l2_slot        (l2_slot),
    .l3_bank_write  (l3_bank_write),
    .fill_in_flight (fill_in_flight),
    .l1_valid       (l1_valid),
    .l1_kind        (l1_kind),
    .l1_port        (l1_port),
    .l1_request     (l1_request),
    .l1_entry       (l1_entry),
    .l1_slot        (l1_slot),
    .l1_set         (l1_set),
    .l1_last        (l1_last),
    .bank_read      (bank_read),
    .bank_read_set  (bank_read_set),
    .park_read      (park_read),
    .park_read_slot (park_read_slot)
  );

  atc_lookup #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_lookup (
    .clk              (clk),
    .rst              (rst),
    .test_en          (scan_en),
    .cache_enable     (cache_enable),
    .inject_tag       (inject_tag),
    .inject_data      (inject_data),
    .walk_busy        (walk_busy),
    .l1_valid         (l1_valid),
    .l1_kind          (l1_kind),
    .l1_port          (l1_port),
    .l1_request       (l1_request),
    .l1_entry         (l1_entry),
    .l1_slot          (l1_slot),
    .l1_set           (l1_set),
    .l1_last          (l1_last),
    .bank_read        (bank_read),
    .bank_read_set    (bank_read_set),
    .stall            (stall),
    .cancel           (cancel),
    .cancel_port      (l3_port),
    .upgrade          (upgrade),
    .upgrade_entry    (l3_entry),
    .l2_valid         (l2_valid),
    .l2_kind          (l2_kind),
    .l2_request       (l2_request),
    .l2_set           (l2_set),
    .l2_slot          (l2_slot),
    .l2_tags          (l2_tags),
    .l2_clear         (l2_clear),
    .l2_match         (l2_match),
    .l2_same_key      (l2_same_key),
    .l2_replay_action (l2_replay_action),
    .l2_replay_cause  (l2_replay_cause),
    .l2_replay_last   (l2_replay_last),
    .l2_result_frame  (l2_result_frame),
    .park_request     (park_request),
    .park_engine      (park_engine),
    .park_error       (park_error),
    .l3_valid         (l3_valid),
    .l3_kind          (l3_kind),
    .l3_port          (l3_port),
    .l3_request       (l3_request),
    .l3_park_parity   (l3_park_parity),
    .l3_entry         (l3_entry),
    .l3_slot          (l3_slot),
    .l3_noncanonical  (l3_noncanonical),
    .l3_hit_covers    (l3_hit_covers),
    .l3_hit_u         (l3_hit_u),
    .l3_hit_w         (l3_hit_w),
    .l3_hit_x         (l3_hit_x),
    .l3_frame         (l3_frame),
    .l3_match         (l3_match),
    .l3_same_key      (l3_same_key),
    .l3_replay_action (l3_replay_action),
    .l3_replay_cause  (l3_replay_cause),
    .l3_replay_last   (l3_replay_last),
    .l3_bank_write    (l3_bank_write),
    .fill_in_flight   (fill_in_flight),
    .clear_done       (clear_done),
    .ev_parity        (ev_parity),
    .fill_write       (fill_write),
    .fill_data        (fill_data),
    .xlt_push         (xlt_push),
    .xlt_word         (xlt_word),
    .xlt_full         (xlt_full),
    .xlt_pending_next (xlt_pending_next),
    .xlt_taken        (xlt_taken),
    .xlt_in_valid     (xlt_in_valid),
    .xlt_in_ready     (xlt_in_ready),
    .xlt_in_data      (xlt_in_data),
    .xlt_port_valid   (xlt_valid),
    .xlt_port_ready   (xlt_ready)
  );

  atc_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .clk              (clk),
    .rst              (rst),
    .test_en          (scan_en),
    .l2_request       (l2_request),
    .l1_entry         (l1_entry),
    .l2_kind          (l2_kind),
    .park_access      (park_request.access),
    .park_priv        (park_request.priv),
    .park_page        (park_request.va[55:12]),
    .park_next        (park_next),
    .l2_match         (l2_match),
    .l2_same_key      (l2_same_key),
    .l2_replay_action (l2_replay_action),
    .l2_replay_cause  (l2_replay_cause),
    .l2_replay_last   (l2_replay_last),
    .l2_result_frame  (l2_result_frame),
    .l3_valid         (l3_valid),
    .l3_kind          (l3_kind),
    .l3_port          (l3_port),
    .l3_request       (l3_request),
    .l3_park_parity   (l3_park_parity),
    .l3_entry         (l3_entry),
    .l3_slot          (l3_slot),
    .l3_noncanonical  (l3_noncanonical),
    .l3_hit_covers    (l3_hit_covers),
    .l3_hit_u         (l3_hit_u),
    .l3_hit_w         (l3_hit_w),
    .l3_hit_x         (l3_hit_x),
    .l3_frame         (l3_frame),
    .l3_match         (l3_match),
    .l3_same_key      (l3_same_key),
    .l3_replay_action (l3_replay_action),
    .l3_replay_cause  (l3_replay_cause),
    .l3_replay_last   (l3_replay_last),
    .xlt_full         (xlt_full),
    .fault_full       (fault_full),
    .slot_valid       (slot_valid),
    .slot             (slot),
    .stall            (stall),
    .xlt_push         (xlt_push),
    .xlt_word         (xlt_word),
    .fault_push       (fault_push),
    .fault_word       (fault_word),
    .retire           (retire),
    .cancel           (cancel),
    .cancel_reason    (cancel_reason),
    .entry_space      (entry_space),
    .upgrade          (upgrade),
    .park_write       (park_write),
    .park_write_slot  (park_write_slot),
    .park_write_next  (park_write_next),
    .park_parity      (park_parity),
    .slot_consume     (slot_consume),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .fill_write       (fill_write),
    .fill_data        (fill_data),
    .fill_valid       (fill_valid),
    .fill_entry       (fill_entry),
    .fill_set         (fill_set),
    .fill_request     (fill_request),
    .fill_head        (fill_head),
    .fill_grant       (fill_grant),
    .sequence_entry   (sequence_entry),
    .sequence_tail    (sequence_tail),
    .treq_valid       (treq_valid),
    .treq_ready       (treq_ready),
    .treq_data        (treq_data),
    .tcpl_valid       (tcpl_valid),
    .tcpl_data        (tcpl_data),
    .entry_key        (entry_key),
    .entry_live       (entry_live),
    .stale_set        (stale_set),
    .stale_any        (stale_any),
    .ev_hit           (ev_hit),
    .ev_alloc         (ev_alloc),
    .ev_merge         (ev_merge),
    .ev_treq          (ev_treq),
    .ev_tcpl          (ev_tcpl),
    .ev_unexpected    (ev_unexpected),
    .unexpected_tag   (unexpected_tag),
    .ev_cancel        (ev_cancel),
    .live_entries     (live_entries)
  );

  atc_park u_park (
    .clk           (clk),
    .rst           (rst),
    .test_en       (scan_en),
    .inject        (inject_park),
    .read          (park_read),
    .read_slot     (park_read_slot),
    .write         (park_write),
    .write_slot    (park_write_slot),
    .write_next    (park_write_next),
    .write_engine  (l3_port),
    .write_request (l3_request),
    .write_parity  (park_parity),
    .read_request  (park_request),
    .read_engine   (park_engine),
    .read_next     (park_next),
    .read_error    (park_error),
    .consume       (slot_consume),
    .stall         (stall),
    .free_valid    (free_valid),
    .free_slot     (free_slot),
    .slot_valid    (slot_valid),
    .slot          (slot)
  );

  atc_invalidate #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_invalidate (
    .clk              (clk),
    .rst              (rst),
    .request_valid    (inv_valid),
    .request_ready    (inv_ready),
    .request_data     (inv_data),
    .entry_key        (entry_key),
    .entry_live       (entry_live),
    .stale_set        (stale_set),
    .stale_any        (stale_any),
    .read_valid       (inv_read_valid),
    .read_set         (inv_read_set),
    .read_last        (inv_read_last),
    .read_grant       (inv_grant),
    .l2_tags          (l2_tags),
    .l2_clear         (l2_clear),
    .clear_done       (clear_done),
    .stall            (stall),
    .xlt_pending_next (xlt_pending_next),
    .xlt_taken        (xlt_taken),
    .completion_valid (icpl_valid),
    .completion_ready (icpl_ready),
    .completion_data  (icpl_data),
    .busy             (inv_busy),
    .ev_done          (ev_inv_done)
  );

  // endpoint streams
  atc_stream_slice #(
    .WIDTH (XLT_W)
  ) u_xlt_slice (
    .clk       (clk),
    .rst       (rst),
    .test_en   (scan_en),
    .stop      (1'b0),
    .in_valid  (xlt_in_valid),
    .in_ready  (xlt_in_ready),
    .in_data   (xlt_in_data),
    .out_valid (xlt_valid),
    .out_ready (xlt_ready),
    .out_data  (xlt_data)
  );

  atc_stream_slice #(
    .WIDTH (STREAM_W)
  ) u_treq_slice (
    .clk       (clk),
    .rst       (rst),
    .test_en   (scan_en),
    .stop      (1'b0),
    .in_valid  (treq_valid),
    .in_ready  (treq_ready),
    .in_data   (treq_data),
    .out_valid (ep_treq_valid),
    .out_ready (ep_treq_ready),
    .out_data  (ep_treq_data)
  );

  // completions are always taken, since each writes its entry directly
  atc_stream_slice #(
    .WIDTH (STREAM_W),
    .SKID  (1'b0)
  ) u_tcpl_slice (
    .clk       (clk),
    .rst       (reset_state),
    .test_en   (scan_en),
    .stop      (1'b0),
    .in_valid  (ep_tcpl_valid),
    .in_ready  (ep_tcpl_ready),
    .in_data   (ep_tcpl_data),
    .out_valid (tcpl_valid),
    .out_ready (1'b1),
    .out_data  (tcpl_data)
  );

  atc_stream_slice #(
    .WIDTH (STREAM_W)
  ) u_inv_slice (
    .clk       (clk),
    .rst       (reset_state),
    .test_en   (scan_en),
    .stop      (1'b0),
    .in_valid  (ep_inv_valid),
    .in_ready  (ep_inv_ready),
    .in_data   (ep_inv_data),
    .out_valid (inv_valid),
    .out_ready (inv_ready),
    .out_data  (inv_data)
  );

  atc_stream_slice #(
    .WIDTH (STREAM_W)
  ) u_icpl_slice (
    .clk       (clk),
    .rst       (rst),
    .test_en   (scan_en),
    .stop      (1'b0),
    .in_valid  (icpl_valid),
    .in_ready  (icpl_ready),
    .in_data   (icpl_data),
    .out_valid (ep_icpl_valid),
    .out_ready (ep_icpl_ready),
    .out_data  (ep_icpl_data)
  );

  assign scan_out = '0;

endmodule
