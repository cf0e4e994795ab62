module atc_apb_slave (
  input  logic        apb_pclk,
  input  logic        apb_rst,
  input  logic        apb_psel,
  // every transfer gets wait states, so psel alone marks one
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        clk_reset_state,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge_seen;
  logic        reset_state_seen;
  logic        access_pending;
  logic        start;
  logic        reject;
  logic        answered;
  logic        abandoned;
  logic        finish;

  logic        request_seen;
  logic        acknowledge;
  logic        armed;
  logic [1:0]  reset_state_delay;
  logic [31:0] response_rdata;
  logic        response_error;

  // apb side
  assign access_pending = apb_psel & ~apb_pready & ~request;
  assign reject = access_pending & reset_state_seen;
  assign start = access_pending & ~reset_state_seen & ~acknowledge_seen;
  assign answered = request & acknowledge_seen;
  assign abandoned = request & ~acknowledge_seen & reset_state_seen;
  assign finish = reject | answered | abandoned;

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end
    else begin
      request <= start | (request & ~finish);
      apb_pready <= finish;
      apb_pslverr <= reject | abandoned | (answered & response_error);
      apb_prdata <= answered ? response_rdata : '0;
    end
  end

  // held stable while the request is up, so no reset
  always_ff @(posedge apb_pclk) begin
    if (start) begin
      request_write <= apb_pwrite;
      request_addr <= apb_paddr;
      request_wdata <= apb_pwdata;
    end
  end

  atc_sync u_acknowledge_sync (
    .clk (apb_pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  atc_sync u_reset_state_sync (
    .clk (apb_pclk),
    .d   (reset_state_delay[1]),
    .q   (reset_state_seen)
  );

  // clk side
  atc_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign access_valid = request_seen & armed & ~acknowledge & ~clk_reset_state;
  assign access_write = request_write;
  assign access_addr = request_addr;
  assign access_wdata = request_wdata;

  // the acknowledge ignores the reset and falls only with the request, so an
  // answered access always completes. a request is taken only once it has been
  // seen low outside the reset state.
  always_ff @(posedge clk) begin
    acknowledge <= access_valid | (acknowledge & request_seen);
    armed <= ~clk_reset_state & (armed | ~request_seen);
  end

  // the reset state reaches the apb side at least two cycles behind any
  // acknowledge given before it, so an answered access never ends in an error
  always_ff @(posedge clk) begin
    reset_state_delay <= {reset_state_delay[0], clk_reset_state};
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      response_rdata <= access_rdata;
      response_error <= access_error;
    end
  end

endmodule
