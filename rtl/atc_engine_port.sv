module atc_engine_port
  import atc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,

  input  logic                 request_valid,
  output logic                 request_ready,
  input  logic [REQUEST_W-1:0] request_data,

  output logic                 send_valid,
  output request_t             send_request,
  input  logic                 grant,

  input  logic                 retire,
  input  logic                 cancel,
  input  wait_reason_t         cancel_reason,
  input  logic                 entry_space,
  input  logic                 slot_space,

  input  logic                 fault_push,
  input  fault_t               fault_word,
  output logic                 fault_full,

  output logic                 fault_valid,
  input  logic                 fault_ready,
  output logic [FAULT_W-1:0]   fault_data
);

  localparam int DEPTH = 5;
  localparam int FAULT_DEPTH = 2;

  logic [2:0]     head;
  logic [2:0]     send;
  logic [2:0]     tail;
  logic [2:0]     held;
  logic [2:0]     unsent;
  logic           accept;
  logic           waiting;
  wait_reason_t   wait_reason;
  logic           resume;
  request_t       entries [DEPTH];

  logic           fault_head;
  logic           fault_tail;
  logic [1:0]     fault_count;
  logic           fault_pop;
  fault_t         fault_entries [FAULT_DEPTH];

  function automatic logic [2:0] advance(logic [2:0] pointer);
    return (pointer == 3'(DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // request buffer
  assign request_ready = held != 3'(DEPTH);
  assign accept = request_valid & request_ready;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic     entry_clk;
    request_t entry;

    atc_clock_gate u_gate (
      .clk       (clk),
      .enable    (accept & (tail == 3'(index))),
      .test_en   (test_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= request_t'(request_data);
    end

    assign entries[index] = entry;
  end

  // a cancel sends the port back to its oldest request, which is the one
  // cancelled, and holds it until the missing resource is there
  always_comb begin
    case (wait_reason)
      WAIT_FAULT:
        resume = ~fault_full;
      WAIT_SLOT:
        resume = slot_space;
      default:
        resume = entry_space;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      send <= '0;
      tail <= '0;
      held <= '0;
      unsent <= '0;
      waiting <= 1'b0;
      wait_reason <= WAIT_FAULT;
    end
    else begin
      if (retire)
        head <= advance(head);
      if (accept)
        tail <= advance(tail);
      held <= held + 3'(accept) - 3'(retire);
      if (cancel) begin
        send <= head;
        unsent <= held + 3'(accept);
        waiting <= 1'b1;
        wait_reason <= cancel_reason;
      end
      else begin
        if (grant)
          send <= advance(send);
        unsent <= unsent + 3'(accept) - 3'(grant);
        if (resume)
          waiting <= 1'b0;
      end
    end
  end

  assign send_valid = (unsent != 3'd0) & ~waiting;

  always_comb begin
    send_request = entries[0];
    for (int index = 1; index < DEPTH; index++) begin
      if (send == 3'(index))
        send_request = entries[index];
    end
  end

  // fault buffer
  assign fault_full = fault_count == 2'(FAULT_DEPTH);
  assign fault_valid = fault_count != 2'd0;
  assign fault_data = fault_entries[fault_head];
  assign fault_pop = fault_valid & fault_ready;

  for (genvar index = 0; index < FAULT_DEPTH; index++) begin : g_fault
    logic   fault_clk;
    fault_t entry;

    atc_clock_gate u_gate (
      .clk       (clk),
      .enable    (fault_push & (fault_tail == 1'(index))),
      .test_en   (test_en),
      .gated_clk (fault_clk)
    );

    always_ff @(posedge fault_clk) begin
      entry <= fault_word;
    end

    assign fault_entries[index] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fault_head <= 1'b0;
      fault_tail <= 1'b0;
      fault_count <= '0;
    end
    else begin
      if (fault_pop)
        fault_head <= ~fault_head;
      if (fault_push)
        fault_tail <= ~fault_tail;
      fault_count <= fault_count + 2'(fault_push) - 2'(fault_pop);
    end
  end

endmodule
