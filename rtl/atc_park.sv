module atc_park
  import atc_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,
  input  logic               inject,

  input  logic               read,
  input  logic [SLOT_W-1:0]  read_slot,
  input  logic               write,
  input  logic [SLOT_W-1:0]  write_slot,
  input  logic [SLOT_W-1:0]  write_next,
  input  logic [1:0]         write_engine,
  input  request_t           write_request,
  input  logic               write_parity,

  output request_t           read_request,
  output logic [1:0]         read_engine,
  output logic [SLOT_W-1:0]  read_next,
  output logic               read_error,

  input  logic [1:0]         consume,
  input  logic               stall,
  input  logic               free_valid [2],
  input  logic [SLOT_W-1:0]  free_slot [2],
  output logic               slot_valid [2],
  output logic [SLOT_W-1:0]  slot [2]
);

  localparam int SLOTS = 256;
  localparam int GROUPS = 16;
  localparam int GROUP_W = 16;
  localparam int POOL = 8;

  park_word_t         write_word;
  // the top bits of a park word are zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  park_word_t         read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0]       rdata;

  logic [SLOTS-1:0]   free_map;
  logic [GROUPS-1:0]  group_any;
  logic [GROUPS-1:0]  group_two;
  logic               spare_valid [2];
  logic [SLOT_W-1:0]  spare [2];

  logic [1:0]         held;
  logic [1:0]         kept;
  logic               take_first;
  logic               take_second;
  logic               pool_refill;
  logic [SLOT_W-1:0]  pool [POOL];
  logic [2:0]         pool_head;
  logic [2:0]         pool_tail;
  logic [3:0]         pool_count;
  logic [1:0]         pool_take;
  logic [SLOT_W-1:0]  pool_first;
  logic [SLOT_W-1:0]  pool_second;
  logic [GROUP_W-1:0] group_lowest [GROUPS];
  logic [GROUP_W-1:0] group_highest [GROUPS];
  logic [3:0]         lowest_index [GROUPS];
  logic [3:0]         highest_index [GROUPS];
  logic [GROUPS-1:0]  first_group_hot;
  logic [GROUPS-1:0]  last_group_hot;
  logic               first_has_two;
  logic [SLOTS-1:0]   spare_hot [2];
  logic [SLOTS-1:0]   taken_map;
  logic [SLOTS-1:0]   freed_map;
  logic [GROUPS-1:0]  free_group;
  logic [GROUPS-1:0]  group_spare;

  // park buffer
  always_comb begin
    write_word = '0;
    write_word.request = write_request;
    write_word.engine = write_engine;
    write_word.next = write_next;
    write_word.parity = write_parity ^ inject;
  end

  atc_sram_256x128 u_park (
    .clk   (clk),
    .ce    (read | write),
    .we    (write),
    .addr  (write ? write_slot : read_slot),
    .wdata (write_word),
    .rdata (rdata)
  );

  assign read_word = park_word_t'(rdata);
  assign read_request = read_word.request;
  assign read_engine = read_word.engine;
  assign read_next = read_word.next;
  assign read_error = ^{read_word.parity, read_word.next, read_word.engine, read_word.request};

  // lowest and highest free slot, each found by group of sixteen, so that
  // neither search waits for the other
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [GROUP_W-1:0] bits;
      bits = free_map[group * GROUP_W +: GROUP_W];
      group_any[group] = |bits;
      group_lowest[group] = bits & ~(bits - 1'b1);
      group_two[group] = |(bits & ~group_lowest[group]);
      lowest_index[group] = '0;
      highest_index[group] = '0;
      for (int bit_index = GROUP_W - 1; bit_index >= 0; bit_index--) begin
        if (bits[bit_index])
          lowest_index[group] = 4'(bit_index);
      end
      for (int bit_index = 0; bit_index < GROUP_W; bit_index++) begin
        if (bits[bit_index])
          highest_index[group] = 4'(bit_index);
      end
      group_highest[group] = group_any[group] ? GROUP_W'(1) << highest_index[group] : '0;
    end

    first_group_hot = group_any & ~(group_any - 1'b1);
    last_group_hot = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_any[group] & ~(|last_group_hot))
        last_group_hot[group] = 1'b1;
    end
    first_has_two = |(first_group_hot & group_two);

    for (int group = 0; group < GROUPS; group++) begin
      spare_hot[0][group * GROUP_W +: GROUP_W] = first_group_hot[group] ? group_lowest[group] : '0;
      spare_hot[1][group * GROUP_W +: GROUP_W] = last_group_hot[group] ? group_highest[group] : '0;
    end
  end

  always_comb begin
    spare_valid[0] = |group_any;
    spare_valid[1] = first_has_two | (|(group_any & ~first_group_hot));
    spare[0] = '0;
    spare[1] = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (first_group_hot[group])
        spare[0] = spare[0] | {4'(group), lowest_index[group]};
      if (last_group_hot[group])
        spare[1] = spare[1] | {4'(group), highest_index[group]};
    end
  end

  // free slots leave the map through a pool, refilled two at a time
  // whenever it has room for two, so that the map search ends in registers
  // and the pool still holds two slots for L3 in every cycle
  assign pool_refill = pool_count <= 4'(POOL - 2);
  assign take_first = pool_refill & spare_valid[0];
  assign take_second = pool_refill & spare_valid[1];

  always_comb begin
    taken_map = '0;
    if (take_first)
      taken_map = taken_map | spare_hot[0];
    if (take_second)
      taken_map = taken_map | spare_hot[1];
    freed_map = '0;
    free_group = '0;
    for (int index = 0; index < 2; index++) begin
      if (free_valid[index]) begin
        freed_map[free_slot[index]] = ~stall;
        free_group[free_slot[index][7:4]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_first)
      pool[pool_tail] <= spare[0];
    if (take_second)
      pool[pool_tail + 3'd1] <= spare[1];
  end

  // chosen slots, slot 0 first
  assign held = 2'(slot_valid[0]) + 2'(slot_valid[1]);
  assign kept = held - consume;
  assign pool_first = pool[pool_head];
  assign pool_second = pool[pool_head + 3'd1];

  always_comb begin
    if (kept == 2'd2)
      pool_take = 2'd0;
    else if (kept == 2'd1)
      pool_take = (pool_count != 4'd0) ? 2'd1 : 2'd0;
    else if (pool_count >= 4'd2)
      pool_take = 2'd2;
    else
      pool_take = 2'(pool_count);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid[0] <= 1'b0;
      slot_valid[1] <= 1'b0;
      slot[0] <= '0;
      slot[1] <= '0;
      pool_head <= '0;
      pool_tail <= '0;
      pool_count <= '0;
    end
    else begin
      case (kept)
        2'd2: begin
          slot_valid[0] <= 1'b1;
          slot_valid[1] <= 1'b1;
        end
        2'd1: begin
          slot_valid[0] <= 1'b1;
          slot_valid[1] <= pool_count != 4'd0;
          slot[1] <= pool_first;
          if (consume == 2'd1)
            slot[0] <= slot[1];
        end
        default: begin
          slot_valid[0] <= pool_count != 4'd0;
          slot_valid[1] <= pool_count >= 4'd2;
          slot[0] <= pool_first;
          slot[1] <= pool_second;
        end
      endcase
      pool_head <= pool_head + 3'(pool_take);
      pool_tail <= pool_tail + 3'(take_first) + 3'(take_second);
      pool_count <= pool_count + 4'(take_first) + 4'(take_second) - 4'(pool_take);
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_map
    logic                map_clk;
    logic [GROUP_W-1:0]  taken;
    logic [GROUP_W-1:0]  freed;
    logic [GROUP_W-1:0]  map;

    assign taken = taken_map[group * GROUP_W +: GROUP_W];
    assign freed = freed_map[group * GROUP_W +: GROUP_W];
    assign group_spare[group] = first_group_hot[group] | last_group_hot[group];

    // the spares lie in the first and the last group that hold a free slot,
    // and the enable takes freed slots before the stall, which only holds
    // the map
    atc_clock_gate u_gate (
      .clk       (clk),
      .enable    (rst | ((take_first | take_second) & group_spare[group]) | free_group[group]),
      .test_en   (test_en),
      .gated_clk (map_clk)
    );

    always_ff @(posedge map_clk) begin
      if (rst)
        map <= '1;
      else
        map <= (map & ~taken) | freed;
    end

    assign free_map[group * GROUP_W +: GROUP_W] = map;
  end

endmodule
