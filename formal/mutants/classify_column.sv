// PSN classification fed with two versions of the stored bitmap's bit 0.
module classify_column (
  input  logic [23:0] psn,
  input  logic [9:0]  queue,
  input  logic [23:0] expected,
  input  logic [63:0] bitmap,
  input  logic        other_column,    // bit 0 of the bitmap as the second copy has it
  input  logic [9:0]  pointer,
  input  logic [6:0]  first_zero
);

  logic [1:0]  code           [2];
  logic        accepted       [2];
  logic [23:0] new_expected   [2];
  logic [63:0] new_bitmap     [2];
  logic [6:0]  new_first_zero [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    rdv_part_classify u_classify (
      .psn            (psn),
      .queue          (queue),
      .expected       (expected),
      .bitmap         (copy == 0 ? bitmap : {bitmap[63:1], other_column}),
      .pointer        (pointer),
      .first_zero     (first_zero),
      .code           (code[copy]),
      .accepted       (accepted[copy]),
      .new_expected   (new_expected[copy]),
      .new_bitmap     (new_bitmap[copy]),
      .new_first_zero (new_first_zero[copy])
    );
  end

  always_comb begin
    assert (code[0] == code[1]);
    assert (accepted[0] == accepted[1]);
    assert (new_expected[0] == new_expected[1]);
    assert (new_bitmap[0][63:1] == new_bitmap[1][63:1]);
    assert (new_first_zero[0] == new_first_zero[1]);
  end

endmodule
