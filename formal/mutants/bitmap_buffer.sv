// Write buffer and memory port of a partition with bit 0 of the stored word left free in one copy.
module bitmap_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,
  input  logic [7:0]   push_set,
  input  logic [1:0]   push_way,
  input  logic [127:0] push_word,
  input  logic         other_column,    // bit 0 of the pushed word as the second copy has it
  input  logic         bist_mode,
  input  logic         init_done,
  input  logic         sweep_busy,
  input  logic [7:0]   sweep_address,
  input  logic         s1_valid,
  input  logic [1:0]   s1_kind,
  input  logic [7:0]   s1_set,
  input  logic         s1_follows,
  input  logic         s2_valid,
  input  logic [1:0]   s2_kind,
  input  logic [7:0]   s2_set,
  input  logic         s3_valid,
  input  logic [1:0]   s3_kind,
  input  logic         s3_hit,
  input  logic [7:0]   s3_set,
  input  logic [2:0]   hit_level,
  input  logic [2:0]   miss_level
);

  logic [1:0]   valid     [2];
  logic [7:0]   head_set  [2];
  logic [1:0]   head_way  [2];
  logic [127:0] head_word [2];
  logic [7:0]   tail_set  [2];
  logic         pop       [2];
  logic         issue     [2];
  logic         forward   [2];
  logic [3:0]   ram_ce    [2];
  logic [3:0]   ram_we    [2];
  logic [7:0]   ram_addr  [2];
  logic [127:0] ram_wdata [2];

  // GOLD
  rdv_part_write_buffer u_gold (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_set  (push_set),
    .push_way  (push_way),
    .push_word (push_word),
    .pop       (pop[0]),
    .valid     (valid[0]),
    .head_set  (head_set[0]),
    .head_way  (head_way[0]),
    .head_word (head_word[0]),
    .tail_set  (tail_set[0])
  );

  // MUTANT
  // Bit 0 of the second entry reaches the head as a free value, which
  // covers an inverted, stuck or toggling bit alike.
  rdv_part_write_buffer_mutant u_mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_set  (push_set),
    .push_way  (push_way),
    .push_word ({push_word[127:1], other_column}),
    .pop       (pop[1]),
    .valid     (valid[1]),
    .head_set  (head_set[1]),
    .head_way  (head_way[1]),
    .head_word (head_word[1]),
    .tail_set  (tail_set[1])
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    rdv_part_issue u_issue (
      .bist_mode     (bist_mode),
      .init_done     (init_done),
      .sweep_busy    (sweep_busy),
      .sweep_address (sweep_address),
      .s1_valid      (s1_valid),
      .s1_kind       (s1_kind),
      .s1_set        (s1_set),
      .s1_follows    (s1_follows),
      .s2_valid      (s2_valid),
      .s2_kind       (s2_kind),
      .s2_set        (s2_set),
      .s3_valid      (s3_valid),
      .s3_kind       (s3_kind),
      .s3_hit        (s3_hit),
      .s3_set        (s3_set),
      .wb_valid      (valid[copy]),
      .wb_head_set   (head_set[copy]),
      .wb_head_way   (head_way[copy]),
      .wb_head_word  (head_word[copy]),
      .wb_tail_set   (tail_set[copy]),
      .wb_pop        (pop[copy]),
      .hit_level     (hit_level),
      .miss_level    (miss_level),
      .issue         (issue[copy]),
      .forward       (forward[copy]),
      .ram_ce        (ram_ce[copy]),
      .ram_we        (ram_we[copy]),
      .ram_addr      (ram_addr[copy]),
      .ram_wdata     (ram_wdata[copy])
    );
  end

  // EVERY OUTPUT BUT THE WRITTEN BIT 0
  always_comb begin
    assert (valid[0] == valid[1]);
    assert (issue[0] == issue[1]);
    assert (forward[0] == forward[1]);
    assert (ram_ce[0] == ram_ce[1]);
    assert (ram_we[0] == ram_we[1]);
    assert (ram_addr[0] == ram_addr[1]);
    assert (ram_wdata[0][127:1] == ram_wdata[1][127:1]);
  end

  // STATE
  always_comb begin
    assert (head_set[0] == head_set[1] && head_way[0] == head_way[1] && head_word[0][127:1] == head_word[1][127:1]);
    assert (tail_set[0] == tail_set[1] && u_gold.way_1 == u_mutant.way_1 && u_gold.word_1[127:1] == u_mutant.word_1[127:1]);
  end

endmodule
