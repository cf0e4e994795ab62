module atc_arbiter
  import atc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 stall,

  input  logic [ENGINES-1:0]   port_valid,
  input  request_t             port_request [ENGINES],
  output logic [ENGINES-1:0]   port_grant,

  input  logic                 fill_valid,
  input  logic [ENTRY_W-1:0]   fill_entry,
  input  logic [SET_W-1:0]     fill_set,
  input  request_t             fill_request,
  input  logic [SLOT_W-1:0]    fill_head,
  output logic                 fill_grant,

  input  logic                 inv_valid,
  input  logic [SET_W-1:0]     inv_set,
  input  logic                 inv_last,
  output logic                 inv_grant,

  output logic [ENTRY_W-1:0]   sequence_entry,
  input  logic [SLOT_W-1:0]    sequence_tail,
  input  logic [SLOT_W-1:0]    park_next,
  input  logic                 upgrade,
  input  logic [ENTRY_W-1:0]   upgrade_entry,

  input  logic                 l2_valid,
  input  op_kind_t             l2_kind,
  input  logic [SET_W-1:0]     l2_set,
  input  logic [SLOT_W-1:0]    l2_slot,
  input  logic                 l3_bank_write,
  input  logic                 fill_in_flight,

  output logic                 l1_valid,
  output op_kind_t             l1_kind,
  output logic [1:0]           l1_port,
  output request_t             l1_request,
  output logic [ENTRY_W-1:0]   l1_entry,
  output logic [SLOT_W-1:0]    l1_slot,
  output logic [SET_W-1:0]     l1_set,
  output logic                 l1_last,

  output logic                 bank_read,
  output logic [SET_W-1:0]     bank_read_set,
  output logic                 park_read,
  output logic [SLOT_W-1:0]    park_read_slot
);

  logic               sequence_active;
  logic               sequence_gap;
  logic [SLOT_W-1:0]  sequence_slot;
  logic [SLOT_W-1:0]  replay_slot;
  logic               replay_more;
  logic               replay_grant;
  logic               banks_free;
  logic               ports_open;
  logic [1:0]         last_port;
  logic               any_port;
  logic [1:0]         chosen_port;
  request_t           chosen_request;

  // a replay sequence is the fill op, one idle cycle and then the list in order
  assign replay_slot = (l2_valid & (l2_kind == OP_REPLAY)) ? park_next : sequence_slot;
  assign replay_more = replay_slot != sequence_tail;

  assign banks_free = ~l3_bank_write;
  assign ports_open = banks_free & ~sequence_active;

  // round robin among the engine ports
  always_comb begin
    any_port = 1'b0;
    chosen_port = last_port;
    for (int offset = 1; offset <= ENGINES; offset++) begin
      if (~any_port & port_valid[2'(last_port + 2'(offset))]) begin
        any_port = 1'b1;
        chosen_port = 2'(last_port + 2'(offset));
      end
    end
  end

  assign chosen_request = port_request[chosen_port];

  // replays first, then invalidation, fill and engine ports
  always_comb begin
    replay_grant = 1'b0;
    inv_grant = 1'b0;
    fill_grant = 1'b0;
    port_grant = '0;
    if (~stall) begin
      if (sequence_active) begin
        replay_grant = ~sequence_gap & replay_more;
      end
      else if (inv_valid & banks_free & ~fill_in_flight) begin
        inv_grant = 1'b1;
      end
      else if (fill_valid & banks_free) begin
        fill_grant = 1'b1;
      end
      else if (ports_open & any_port) begin
        port_grant[chosen_port] = 1'b1;
      end
    end
  end

  // operation entering L1
  assign l1_valid = replay_grant | inv_grant | fill_grant | (|port_grant);
  assign l1_port = chosen_port;
  // the request and set are chosen by what is pending rather than by the
  // grant, which waits for the L3 bank write; they only matter when granted
  assign l1_request = fill_valid ? fill_request : chosen_request;
  assign l1_entry = sequence_active ? sequence_entry : fill_entry;
  assign l1_slot = replay_slot;
  assign l1_last = inv_last;

  always_comb begin
    if (replay_grant)
      l1_kind = OP_REPLAY;
    else if (inv_grant)
      l1_kind = OP_CLEAR;
    else if (fill_grant)
      l1_kind = OP_FILL;
    else
      l1_kind = OP_ENGINE;
  end

  always_comb begin
    if (inv_valid)
      l1_set = inv_set;
    else if (fill_valid)
      l1_set = fill_set;
    else
      l1_set = chosen_request.va[19:12];
  end

  // a stalled L2 op reads its words again, because the macro outputs are
  // undefined after a cycle without a read
  always_comb begin
    if (stall) begin
      bank_read = l2_valid & (l2_kind != OP_REPLAY);
      bank_read_set = l2_set;
      park_read = l2_valid & (l2_kind == OP_REPLAY);
      park_read_slot = l2_slot;
    end
    else begin
      bank_read = inv_grant | fill_grant | (|port_grant);
      bank_read_set = l1_set;
      park_read = replay_grant;
      park_read_slot = replay_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_active <= 1'b0;
      sequence_gap <= 1'b0;
      sequence_entry <= '0;
      sequence_slot <= '0;
      last_port <= 2'(ENGINES - 1);
    end
    else if (~stall) begin
      if (|port_grant)
        last_port <= chosen_port;
      if (fill_grant) begin
        sequence_active <= 1'b1;
        sequence_gap <= 1'b1;
        sequence_entry <= fill_entry;
        sequence_slot <= fill_head;
      end
      else if (upgrade & (upgrade_entry == sequence_entry)) begin
        sequence_active <= 1'b0;
      end
      else if (sequence_active) begin
        sequence_gap <= 1'b0;
        if (~sequence_gap & ~replay_more)
          sequence_active <= 1'b0;
      end
    end
  end

endmodule
