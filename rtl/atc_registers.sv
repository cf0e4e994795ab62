module atc_registers (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:0] access_addr,
  // only the low bits of a write carry register fields
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] access_rdata,
  output logic        access_error,
  output logic [3:0]  port_enable,
  output logic        cache_enable,
  output logic [3:0]  inject_tag,
  output logic [3:0]  inject_data,
  output logic        inject_park,
  input  logic        ev_hit,
  input  logic        ev_alloc,
  input  logic        ev_merge,
  input  logic        ev_treq,
  input  logic        ev_tcpl,
  input  logic        ev_unexpected,
  input  logic [7:0]  unexpected_tag,
  input  logic        ev_inv_done,
  input  logic        ev_fault,
  input  logic [3:0]  fault_cause,
  input  logic [1:0]  fault_engine,
  input  logic [23:0] fault_tag,
  input  logic        ev_parity,
  input  logic        ev_cancel,
  input  logic        status_walk_busy,
  input  logic        status_inv_busy,
  input  logic [5:0]  status_live_entries
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_INJECT = 12'h00C;
  localparam logic [11:0] ADDR_FAULT_INFO = 12'h010;
  localparam logic [11:0] ADDR_FAULT_TAG = 12'h014;
  localparam logic [11:0] ADDR_UNEXPECTED = 12'h018;
  localparam logic [11:0] ADDR_COUNTER_BASE = 12'h020;
  localparam int COUNTERS = 10;
  localparam logic [31:0] ID_VALUE = 32'h4154_4301;
  localparam logic [4:0] CTRL_RESET = 5'h1F;

  logic                 write_access;
  logic                 ctrl_write;
  logic                 inject_write;
  logic                 fault_clear;
  logic                 unexpected_clear;
  logic [COUNTERS-1:0]  counter_event;
  logic [COUNTERS-1:0]  counter_clear;
  logic [31:0]          counter_value [COUNTERS];

  logic [4:0]           ctrl;
  logic [8:0]           inject;
  logic                 fault_valid;
  logic                 fault_overflow;
  logic [29:0]          fault_record;
  logic                 unexpected_valid;
  logic                 unexpected_overflow;
  logic [7:0]           unexpected_record;

  logic                 ctrl_clk;
  logic                 inject_clk;
  logic                 fault_clk;
  logic                 unexpected_clk;

  logic [31:0]          read_value;
  logic                 mapped;

  // write decode
  assign write_access = access_valid & access_write;
  assign ctrl_write = write_access & (access_addr == ADDR_CTRL);
  assign inject_write = write_access & (access_addr == ADDR_INJECT);
  assign fault_clear = write_access & (access_addr == ADDR_FAULT_INFO);
  assign unexpected_clear = write_access & (access_addr == ADDR_UNEXPECTED);

  // control
  atc_clock_gate u_ctrl_gate (
    .clk       (clk),
    .enable    (rst | ctrl_write),
    .test_en   (test_en),
    .gated_clk (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    ctrl <= rst ? CTRL_RESET : access_wdata[4:0];
  end

  assign port_enable = ctrl[3:0];
  assign cache_enable = ctrl[4];

  atc_clock_gate u_inject_gate (
    .clk       (clk),
    .enable    (rst | inject_write),
    .test_en   (test_en),
    .gated_clk (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    inject <= rst ? '0 : access_wdata[8:0];
  end

  assign inject_tag = inject[3:0];
  assign inject_data = inject[7:4];
  assign inject_park = inject[8];

  // fault log, first fault since clear
  always_ff @(posedge clk) begin
    if (rst | fault_clear) begin
      fault_valid <= ev_fault & ~rst;
      fault_overflow <= 1'b0;
    end
    else begin
      fault_valid <= fault_valid | ev_fault;
      fault_overflow <= fault_overflow | (fault_valid & ev_fault);
    end
  end

  atc_clock_gate u_fault_gate (
    .clk       (clk),
    .enable    (rst | fault_clear | (ev_fault & ~fault_valid)),
    .test_en   (test_en),
    .gated_clk (fault_clk)
  );

  always_ff @(posedge fault_clk) begin
    fault_record <= (ev_fault & ~rst) ? {fault_tag, fault_engine, fault_cause} : '0;
  end

  // unexpected completion log
  always_ff @(posedge clk) begin
    if (rst | unexpected_clear) begin
      unexpected_valid <= ev_unexpected & ~rst;
      unexpected_overflow <= 1'b0;
    end
    else begin
      unexpected_valid <= unexpected_valid | ev_unexpected;
      unexpected_overflow <= unexpected_overflow | (unexpected_valid & ev_unexpected);
    end
  end

  atc_clock_gate u_unexpected_gate (
    .clk       (clk),
    .enable    (rst | unexpected_clear | (ev_unexpected & ~unexpected_valid)),
    .test_en   (test_en),
    .gated_clk (unexpected_clk)
  );

  always_ff @(posedge unexpected_clk) begin
    unexpected_record <= (ev_unexpected & ~rst) ? unexpected_tag : '0;
  end

  // event counters, in address order
  assign counter_event = {ev_cancel, ev_parity, ev_fault, ev_inv_done, ev_unexpected,
                          ev_tcpl, ev_treq, ev_merge, ev_alloc, ev_hit};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    assign counter_clear[index] = write_access & (access_addr == ADDR_COUNTER_BASE + 12'(4 * index));

    atc_clock_gate u_gate (
      .clk       (clk),
      .enable    (rst | counter_clear[index] | counter_event[index]),
      .test_en   (test_en),
      .gated_clk (counter_clk)
    );

    // a clear in the cycle of an event leaves that event counted
    always_ff @(posedge counter_clk) begin
      if (rst)
        count <= '0;
      else if (counter_clear[index])
        count <= {31'd0, counter_event[index]};
      else
        count <= count + 32'd1;
    end

    assign counter_value[index] = count;
  end

  // read
  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    case (access_addr)
      ADDR_ID:
        read_value = ID_VALUE;
      ADDR_CTRL:
        read_value = {27'd0, ctrl};
      ADDR_STATUS:
        read_value = {18'd0, status_live_entries, 6'd0, status_inv_busy, status_walk_busy};
      ADDR_INJECT:
        read_value = {23'd0, inject};
      ADDR_FAULT_INFO:
        read_value = {fault_valid, fault_overflow, 24'd0, fault_record[5:0]};
      ADDR_FAULT_TAG:
        read_value = {8'd0, fault_record[29:6]};
      ADDR_UNEXPECTED:
        read_value = {unexpected_valid, unexpected_overflow, 22'd0, unexpected_record};
      default:
        mapped = 1'b0;
    endcase
    for (int index = 0; index < COUNTERS; index++) begin
      if (access_addr == ADDR_COUNTER_BASE + 12'(4 * index)) begin
        read_value = counter_value[index];
        mapped = 1'b1;
      end
    end
  end

  assign access_rdata = access_write ? '0 : read_value;
  assign access_error = ~mapped;

endmodule
