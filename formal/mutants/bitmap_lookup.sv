// Lookup stages of a partition fed with two versions of the stored bitmap's bit 0.
module bitmap_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         issue,
  input  logic         forward,
  input  logic [1:0]   s1_kind,
  input  logic [1:0]   s1_way,
  input  logic [27:0]  s1_peer,
  input  logic [23:0]  s1_psn,
  input  logic [9:0]   s1_queue,
  input  logic [4:0]   s1_slot,
  input  logic [511:0] way_rdata,
  input  logic [3:0]   other_column    // bit 0 of each way word as the second copy reads it
);

  logic [511:0] other_rdata;

  always_comb begin
    other_rdata = way_rdata;
    for (int w = 0; w < 4; w++)
      other_rdata[w*128] = other_column[w];
  end

  // TWO COPIES
  logic         s2_valid    [2];
  logic [1:0]   s2_kind     [2];
  logic [7:0]   s2_set      [2];
  logic         s3_valid    [2];
  logic [1:0]   s3_kind     [2];
  logic         s3_hit      [2];
  logic [7:0]   s3_set      [2];
  logic         wb_push     [2];
  logic [7:0]   wb_set      [2];
  logic [1:0]   wb_way      [2];
  logic [127:0] wb_word     [2];
  logic         hit_push    [2];
  logic [16:0]  hit_result  [2];
  logic         miss_push   [2];
  logic [8:0]   miss_result [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    rdv_part_lookup u_lookup (
      .clk         (clk),
      .rst_n       (rst_n),
      .issue       (issue),
      .forward     (forward),
      .s1_kind     (s1_kind),
      .s1_way      (s1_way),
      .s1_peer     (s1_peer),
      .s1_psn      (s1_psn),
      .s1_queue    (s1_queue),
      .s1_slot     (s1_slot),
      .way_rdata   (copy == 0 ? way_rdata : other_rdata),
      .s2_valid    (s2_valid[copy]),
      .s2_kind     (s2_kind[copy]),
      .s2_set      (s2_set[copy]),
      .s3_valid    (s3_valid[copy]),
      .s3_kind     (s3_kind[copy]),
      .s3_hit      (s3_hit[copy]),
      .s3_set      (s3_set[copy]),
      .wb_push     (wb_push[copy]),
      .wb_set      (wb_set[copy]),
      .wb_way      (wb_way[copy]),
      .wb_word     (wb_word[copy]),
      .hit_push    (hit_push[copy]),
      .hit_result  (hit_result[copy]),
      .miss_push   (miss_push[copy]),
      .miss_result (miss_result[copy])
    );
  end

  // The issue stage forwards only to a lookup that follows a lookup of the same peer.
  logic lookup_before = 1'b0;

  always_ff @(posedge clk)
    lookup_before <= rst_n && issue && s1_kind == 2'd0;

  always_comb assume (!forward || (issue && s1_kind == 2'd0 && lookup_before));

  // CLASSIFICATION
  // classify_column shows that the classification does not read bit 0 of the
  // bitmap, so the two copies agree whenever their S3 entries differ at most
  // there. Taking that as given keeps the induction short.
`define BOTH(name) g_copy[0].u_lookup.name == g_copy[1].u_lookup.name

  always_comb
    if (`BOTH(s3_psn) && `BOTH(s3_queue) && `BOTH(s3_expected) && `BOTH(s3_bitmap[63:1]) && `BOTH(s3_pointer)
        && `BOTH(s3_zero))
      assume (`BOTH(code) && `BOTH(accepted) && `BOTH(next_expected) && `BOTH(next_bitmap[63:1]) && `BOTH(next_zero));

  // EVERY OUTPUT BUT THE WRITTEN BIT 0
  always_comb begin
    assert (s2_valid[0] == s2_valid[1]);
    assert (s2_kind[0] == s2_kind[1]);
    assert (s2_set[0] == s2_set[1]);
    assert (s3_valid[0] == s3_valid[1]);
    assert (s3_kind[0] == s3_kind[1]);
    assert (s3_hit[0] == s3_hit[1]);
    assert (s3_set[0] == s3_set[1]);
    assert (wb_push[0] == wb_push[1]);
    assert (wb_set[0] == wb_set[1]);
    assert (wb_way[0] == wb_way[1]);
    assert (wb_word[0][127:1] == wb_word[1][127:1]);
    assert (hit_push[0] == hit_push[1]);
    assert (hit_result[0] == hit_result[1]);
    assert (miss_push[0] == miss_push[1]);
    assert (miss_result[0] == miss_result[1]);
  end

  // STATE
  // Every register but bit 0 of the S3 bitmap holds the same value in both
  // copies, which makes the check above inductive.
`define SAME(name) assert (`BOTH(name))

  always_comb begin
    `SAME(s2_way);
    `SAME(s2_peer);
    `SAME(s2_psn);
    `SAME(s2_queue);
    `SAME(s2_slot);
    `SAME(s2_forward);
    `SAME(s3_way);
    `SAME(s3_peer);
    `SAME(s3_psn);
    `SAME(s3_queue);
    `SAME(s3_slot);
    `SAME(s3_hit_way);
    `SAME(s3_ways);
    `SAME(s3_expected);
    `SAME(s3_bitmap[63:1]);
    `SAME(s3_pointer);
    `SAME(s3_zero);
  end

endmodule
