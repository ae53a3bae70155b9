// Tag match, way select, classification and write-back stages of the partition pipeline.
module rdv_part_lookup (
  input  logic         clk,
  input  logic         rst_n,

  // issue stage
  input  logic         issue,
  input  logic         forward,
  input  logic [1:0]   s1_kind,
  input  logic [1:0]   s1_way,
  input  logic [27:0]  s1_peer,
  input  logic [23:0]  s1_psn,
  input  logic [9:0]   s1_queue,
  input  logic [4:0]   s1_slot,

  // way memories
  input  logic [511:0] way_rdata,

  // state seen by the issue stage
  output logic         s2_valid,
  output logic [1:0]   s2_kind,
  output logic [7:0]   s2_set,
  output logic         s3_valid,
  output logic [1:0]   s3_kind,
  output logic         s3_hit,
  output logic [7:0]   s3_set,

  // write-back
  output logic         wb_push,
  output logic [7:0]   wb_set,
  output logic [1:0]   wb_way,
  output logic [127:0] wb_word,

  // results
  output logic         hit_push,
  output logic [16:0]  hit_result,    // slot, code, queue
  output logic         miss_push,
  output logic [8:0]   miss_result    // slot, valid ways
);

  localparam logic [1:0] KIND_LOOKUP     = 2'd0;
  localparam logic [1:0] KIND_INSTALL    = 2'd1;
  localparam logic [1:0] KIND_INVALIDATE = 2'd2;

  // Way word: [125:119] first clear bitmap bit above bit 0, [118] valid, [117:98] tag,
  // [97:88] queue pointer, [87:64] expected PSN, [63:0] receive bitmap. Bits [127:126] are 0.

  // S2 REQUEST REGISTER
  logic [27:0] s2_peer;
  logic [1:0]  s2_way;
  logic [23:0] s2_psn;
  logic [9:0]  s2_queue;
  logic [4:0]  s2_slot;
  logic        s2_forward;

  always_ff @(posedge clk) begin
    if (!rst_n || issue || s2_valid)
      s2_valid <= rst_n && issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      s2_kind    <= s1_kind;
      s2_way     <= s1_way;
      s2_peer    <= s1_peer;
      s2_psn     <= s1_psn;
      s2_queue   <= s1_queue;
      s2_slot    <= s1_slot;
      s2_forward <= forward;
    end
  end

  assign s2_set = s2_peer[7:0];

  // TAG MATCH PER WAY
  logic [3:0]  way_valid;
  logic [3:0]  way_match;
  logic [3:0]  way_first;
  logic [23:0] way_expected [0:3];
  logic [63:0] way_bitmap   [0:3];
  logic [9:0]  way_pointer  [0:3];
  logic [6:0]  way_zero     [0:3];

  logic [7:0] spare_unused;

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic [125:0] word;

    assign word                   = way_rdata[w*128 +: 126];
    assign spare_unused[2*w +: 2] = way_rdata[w*128+126 +: 2];
    assign way_valid[w]           = word[118];
    assign way_match[w]           = word[118] && (word[117:98] == s2_peer[27:8]);
    assign way_expected[w]        = word[87:64];
    assign way_bitmap[w]          = word[63:0];
    assign way_pointer[w]         = word[97:88];
    assign way_zero[w]            = word[125:119];
  end

  // LOWEST MATCHING WAY
  assign way_first[0] = way_match[0];
  assign way_first[1] = way_match[1] && !way_match[0];
  assign way_first[2] = way_match[2] && (way_match[1:0] == 2'b00);
  assign way_first[3] = way_match[3] && (way_match[2:0] == 3'b000);

  logic        found;
  logic [1:0]  found_way;
  logic [23:0] found_expected;
  logic [63:0] found_bitmap;
  logic [9:0]  found_pointer;
  logic [6:0]  found_zero;

  assign found     = |way_match;
  assign found_way = {way_first[3] || way_first[2], way_first[3] || way_first[1]};

  always_comb begin
    found_expected = '0;
    found_bitmap   = '0;
    found_pointer  = '0;
    found_zero     = '0;
    for (int w = 0; w < 4; w++) begin
      found_expected = found_expected | ({24{way_first[w]}} & way_expected[w]);
      found_bitmap   = found_bitmap   | ({64{way_first[w]}} & way_bitmap[w]);
      found_pointer  = found_pointer  | ({10{way_first[w]}} & way_pointer[w]);
      found_zero     = found_zero     | ({7{way_first[w]}}  & way_zero[w]);
    end
  end

  // S3 REGISTER
  logic [1:0]  s3_way;
  logic [27:0] s3_peer;
  logic [23:0] s3_psn;
  logic [9:0]  s3_queue;
  logic [4:0]  s3_slot;
  logic [1:0]  s3_hit_way;
  logic [3:0]  s3_ways;
  logic [23:0] s3_expected;
  logic [63:0] s3_bitmap;
  logic [9:0]  s3_pointer;
  logic [6:0]  s3_zero;

  logic [23:0] next_expected;
  logic [63:0] next_bitmap;
  logic [6:0]  next_zero;

  always_ff @(posedge clk) begin
    if (!rst_n || s2_valid || s3_valid)
      s3_valid <= rst_n && s2_valid;
  end

  // The S3 data registers load in every cycle, to keep s2_valid off their enables. What they
  // take while S2 is empty is never used, because s3_valid is then low.
  always_ff @(posedge clk) begin
    s3_kind  <= s2_kind;
    s3_way   <= s2_way;
    s3_peer  <= s2_peer;
    s3_psn   <= s2_psn;
    s3_queue <= s2_queue;
    s3_slot  <= s2_slot;
  end

  // A forwarded lookup skips its read and takes the entry that its predecessor leaves in S3.
  always_ff @(posedge clk) begin
    if (s2_forward) begin
      s3_expected <= next_expected;
      s3_bitmap   <= next_bitmap;
      s3_zero     <= next_zero;
    end else begin
      s3_hit      <= found;
      s3_hit_way  <= found_way;
      s3_ways     <= way_valid;
      s3_expected <= found_expected;
      s3_bitmap   <= found_bitmap;
      s3_pointer  <= found_pointer;
      s3_zero     <= found_zero;
    end
  end

  logic [19:0] s3_tag;

  assign s3_set = s3_peer[7:0];
  assign s3_tag = s3_peer[27:8];

  // CLASSIFY
  logic [1:0] code;
  logic       accepted;

  rdv_part_classify u_classify (
    .psn             (s3_psn),
    .queue           (s3_queue),
    .expected        (s3_expected),
    .bitmap          (s3_bitmap),
    .pointer         (s3_pointer),
    .first_zero      (s3_zero),
    .code            (code),
    .accepted        (accepted),
    .new_expected    (next_expected),
    .new_bitmap      (next_bitmap),
    .new_first_zero  (next_zero)
  );

  // WRITE-BACK
  logic s3_lookup;
  logic s3_install;
  logic s3_invalidate;

  assign s3_lookup     = s3_valid && (s3_kind == KIND_LOOKUP);
  assign s3_install    = s3_valid && (s3_kind == KIND_INSTALL);
  assign s3_invalidate = s3_valid && (s3_kind == KIND_INVALIDATE);

  assign wb_push = (s3_lookup && s3_hit && accepted) || s3_install || s3_invalidate;
  assign wb_set  = s3_set;
  assign wb_way  = s3_lookup ? s3_hit_way : s3_way;

  always_comb begin
    if (s3_install)
      wb_word = {2'b00, 7'd1, 1'b1, s3_tag, s3_queue, s3_psn, 64'd0};
    else if (s3_invalidate)
      wb_word = '0;
    else
      wb_word = {2'b00, next_zero, 1'b1, s3_tag, s3_pointer, next_expected, next_bitmap};
  end

  // RESULTS
  assign hit_push    = s3_lookup && s3_hit;
  assign hit_result  = {s3_slot, code, s3_queue};
  assign miss_push   = s3_lookup && !s3_hit;
  assign miss_result = {s3_slot, s3_ways};

endmodule
