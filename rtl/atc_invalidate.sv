module atc_invalidate
  import atc_pkg::*;
#(
  parameter int TRACKER_DEPTH = 48
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      request_valid,
  output logic                      request_ready,
  input  logic [STREAM_W-1:0]       request_data,

  input  key_t                      entry_key [TRACKER_DEPTH],
  input  logic [TRACKER_DEPTH-1:0]  entry_live,
  output logic [TRACKER_DEPTH-1:0]  stale_set,
  input  logic                      stale_any,

  output logic                      read_valid,
  output logic [SET_W-1:0]          read_set,
  output logic                      read_last,
  input  logic                      read_grant,
  input  tag_word_t                 l2_tags [WAYS],
  output logic [WAYS-1:0]           l2_clear,
  input  logic                      clear_done,
  input  logic                      stall,

  input  logic [2:0]                xlt_pending_next,
  input  logic                      xlt_taken,

  output logic                      completion_valid,
  input  logic                      completion_ready,
  output logic [STREAM_W-1:0]       completion_data,

  output logic                      busy,
  output logic                      ev_done
);

  typedef enum logic [2:0] {
    INV_IDLE,
    INV_MATCH,
    INV_MARK,
    INV_WALK,
    INV_FLUSH,
    INV_SETTLE,
    INV_DRAIN
  } inv_state_t;

  inv_state_t        state;
  // reserved fields of a request are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  inv_t              request;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [51:0]       request_mask;
  logic [4:0]        itag;
  logic              match_all_pasids;
  logic [19:0]       pasid;
  logic [51:0]       vpn;
  logic [51:0]       mask;
  logic [SET_W-1:0]  set_end;
  logic [1:0]        settle;
  logic [2:0]        drain;
  logic [TRACKER_DEPTH-1:0] entry_match;

  assign request = inv_t'(request_data);
  assign request_mask = range_mask(request.vpn, request.s);
  assign request_ready = state == INV_IDLE;

  // page p is in range when it equals the address outside the mask
  function automatic logic in_range(logic [51:0] page);
    return &(mask | ~(page ^ vpn));
  endfunction

  function automatic logic pasid_match(logic entry_pasid_valid, logic [19:0] entry_pasid);
    return match_all_pasids | (entry_pasid_valid & (entry_pasid == pasid));
  endfunction

  always_ff @(posedge clk) begin
    if (request_valid & request_ready) begin
      itag <= request.itag;
      match_all_pasids <= ~request.pasid_valid | request.global_flag;
      pasid <= request.pasid;
      vpn <= request.vpn;
      mask <= request_mask;
      set_end <= request.vpn[7:0] | request_mask[7:0];
    end
  end

  // entries are compared in one cycle and marked stale in the next, if still
  // live; one allocated in between may be marked too, which is harmless
  always_ff @(posedge clk) begin
    for (int index = 0; index < TRACKER_DEPTH; index++) begin
      entry_match[index] <= in_range(sign_extend_page(entry_key[index].page))
                          & pasid_match(entry_key[index].pasid_valid, entry_key[index].pasid);
    end
  end

  assign stale_set = (state == INV_MARK) ? (entry_match & entry_live) : '0;

  // the set bits are in range for every set walked, and a way with a tag
  // parity error is cleared too
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      l2_clear[way] = (^l2_tags[way][60:0])
                    | (l2_tags[way].valid
                       & (&(mask[51:8] | ~({{7{l2_tags[way].page_high[36]}}, l2_tags[way].page_high} ^ vpn[51:8])))
                       & pasid_match(l2_tags[way].pasid_valid, l2_tags[way].pasid));
    end
  end

  assign read_valid = state == INV_WALK;
  assign read_last = read_set == set_end;

  // the completion waits until the last clear is written, the two ops
  // behind it in L2 and L3 (which may have read the old tags) have left,
  // every stale entry has freed, and every translated word sent until
  // then has been taken from xlt_
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= INV_IDLE;
      read_set <= '0;
      settle <= '0;
      drain <= '0;
    end
    else begin
      case (state)
        INV_IDLE:
          if (request_valid) begin
            state <= INV_MATCH;
            read_set <= request.vpn[7:0] & ~request_mask[7:0];
          end
        INV_MATCH:
          state <= INV_MARK;
        INV_MARK:
          state <= INV_WALK;
        INV_WALK:
          if (read_grant) begin
            read_set <= read_set + 1'b1;
            if (read_last)
              state <= INV_FLUSH;
          end
        INV_FLUSH:
          if (clear_done) begin
            state <= INV_SETTLE;
            settle <= 2'd2;
          end
        INV_SETTLE:
          if (settle != 2'd0) begin
            if (~stall)
              settle <= settle - 1'b1;
          end
          else if (~stale_any) begin
            state <= INV_DRAIN;
            drain <= xlt_pending_next;
          end
        default:
          if (drain != 3'd0) begin
            if (xlt_taken)
              drain <= drain - 1'b1;
          end
          else if (completion_ready) begin
            state <= INV_IDLE;
          end
      endcase
    end
  end

  assign completion_valid = (state == INV_DRAIN) & (drain == 3'd0);
  assign completion_data = {93'd0, 3'd1, 32'(1) << itag};
  assign busy = state != INV_IDLE;
  assign ev_done = completion_valid & completion_ready;

endmodule
