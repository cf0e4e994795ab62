module atc_stream_slice #(
  parameter int WIDTH,
  parameter bit SKID = 1'b1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,
  input  logic             stop,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_transfer;
  logic             out_stalled;
  logic             skid_valid_next;
  logic             out_load;
  logic             out_clk;

  assign in_transfer = in_valid & in_ready;
  assign out_stalled = out_valid & ~out_ready;
  assign skid_valid_next = (skid_valid | in_transfer) & out_stalled;

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else begin
      in_ready <= ~skid_valid_next & ~stop;
      out_valid <= skid_valid | in_transfer | out_stalled;
      skid_valid <= skid_valid_next;
    end
  end

  // data registers
  assign out_load = ~out_stalled & (skid_valid | in_transfer);

  atc_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .test_en   (test_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  // a sink that never stalls needs no skid register
  if (SKID) begin : g_skid
    logic skid_clk;

    atc_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (in_transfer & out_stalled),
      .test_en   (test_en),
      .gated_clk (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data <= in_data;
    end
  end
  else begin : g_no_skid
    assign skid_data = '0;
  end

endmodule
