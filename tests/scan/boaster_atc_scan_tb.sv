module boaster_atc_scan_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int CHECKED_BITS = 600;

  logic         clk = 0;
  logic         rst_n = 1;
  logic         apb_pclk = 0;
  logic         apb_presetn = 1;
  logic         eng0_req_valid = 0;
  logic         eng1_req_valid = 0;
  logic         eng2_req_valid = 0;
  logic         eng3_req_valid = 0;
  logic         eng0_req_ready;
  logic         eng1_req_ready;
  logic         eng2_req_ready;
  logic         eng3_req_ready;
  logic [111:0] eng0_req_data = '0;
  logic [111:0] eng1_req_data = '0;
  logic [111:0] eng2_req_data = '0;
  logic [111:0] eng3_req_data = '0;
  logic         eng0_flt_valid;
  logic         eng1_flt_valid;
  logic         eng2_flt_valid;
  logic         eng3_flt_valid;
  logic         eng0_flt_ready = 1;
  logic         eng1_flt_ready = 1;
  logic         eng2_flt_ready = 1;
  logic         eng3_flt_ready = 1;
  logic [27:0]  eng0_flt_data;
  logic [27:0]  eng1_flt_data;
  logic [27:0]  eng2_flt_data;
  logic [27:0]  eng3_flt_data;
  logic         xlt_valid;
  logic         xlt_ready = 1;
  logic [103:0] xlt_data;
  logic         ep_treq_valid;
  logic         ep_treq_ready = 1;
  logic [127:0] ep_treq_data;
  logic         ep_tcpl_valid = 0;
  logic         ep_tcpl_ready;
  logic [127:0] ep_tcpl_data = '0;
  logic         ep_inv_valid = 0;
  logic         ep_inv_ready;
  logic [127:0] ep_inv_data = '0;
  logic         ep_icpl_valid;
  logic         ep_icpl_ready = 1;
  logic [127:0] ep_icpl_data;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  boaster_atc dut (.*);

  // both clocks at the shift period and in phase; no chain mixes them
  always begin
    #(SHIFT_PERIOD_NS / 2.0);
    clk = !clk;
    apb_pclk = !apb_pclk;
  end

  int length [CHAINS];
  bit invert [CHAINS];
  logic [CHAINS-1:0] shifted [$];
  int mismatches [CHAINS];
  int unsigned seed = 1;
  int unsigned state;

  function automatic bit next_bit();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[31];
  endfunction

  initial begin
    int longest;
    int cycles;
    int failed_chains;
    bit expected;
    string polarity;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), invert[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL: no traced length and inversion for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    if ($value$plusargs("seed=%d", seed)) begin end
    state = seed | 32'h1;
    cycles = longest + CHECKED_BITS;

    // scan_out is sampled before the new bit goes in, half a period after each shift
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = shifted[cycle - length[chain]][chain] ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              $display("chain %0d: the bit shifted in at cycle %0d reads %b at cycle %0d, %b expected", chain,
                       cycle - length[chain], scan_out[chain], cycle, expected);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = next_bit();
      end
      shifted.push_back(scan_in);
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      polarity = invert[chain] ? "inverted" : "true";
      $display("chain %0d: %0d flops, %s, %0d of %0d bits wrong", chain, length[chain], polarity, mismatches[chain],
               cycles - length[chain]);
      if (mismatches[chain] != 0) failed_chains++;
    end
    if (failed_chains != 0) begin
      $display("SCAN FAIL on %0d of %0d chains", failed_chains, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
