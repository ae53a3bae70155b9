// PSN classification of a found entry and the entry that results from it.
module rdv_part_classify (
  input  logic [23:0] psn,
  input  logic [9:0]  queue,
  input  logic [23:0] expected,
  input  logic [63:0] bitmap,
  input  logic [9:0]  pointer,
  input  logic [6:0]  first_zero,    // lowest clear bitmap bit above bit 0
  output logic [1:0]  code,
  output logic        accepted,
  output logic [23:0] new_expected,
  output logic [63:0] new_bitmap,
  output logic [6:0]  new_first_zero
);

  localparam logic [1:0] CODE_NEW       = 2'd0;
  localparam logic [1:0] CODE_DUPLICATE = 2'd1;
  localparam logic [1:0] CODE_OUTSIDE   = 2'd2;
  localparam logic [1:0] CODE_MALFORMED = 2'd3;

  // Every candidate entry below depends on the stored entry alone, or on the low six bits of
  // the distance, so the full PSN compare only selects among them. This keeps the same-peer
  // forwarding loop within one cycle. The first clear bit travels with the entry, so only the
  // second one is searched here.

  // DISTANCE
  logic [23:0] distance;
  logic [5:0]  offset;
  logic        in_window;
  logic        at_expected;
  logic        behind;
  logic        seen;
  logic        queue_match;

  assign distance    = psn - expected;
  assign offset      = distance[5:0];
  assign in_window   = (distance[23:6] == 18'd0);
  assign at_expected = in_window && (offset == 6'd0);
  assign behind      = distance[23];
  assign seen        = bitmap[offset];
  assign queue_match = (queue == pointer);

  // ADVANCE CANDIDATE
  logic [6:0]  second_zero;
  logic [23:0] advance_expected;
  logic [63:0] advance_bitmap;
  logic [6:0]  advance_first;

  rdv_part_zero_search u_second_zero (
    .bitmap   (bitmap),
    .start    (first_zero),
    .position (second_zero)
  );

  assign advance_expected = expected + {17'd0, first_zero};
  assign advance_bitmap   = bitmap >> first_zero;
  assign advance_first    = second_zero - first_zero;

  // MARK CANDIDATE
  logic [63:0] mark_bitmap;
  logic [6:0]  mark_first;

  assign mark_bitmap = bitmap | (64'd1 << offset);
  assign mark_first  = ({1'b0, offset} == first_zero) ? second_zero : first_zero;

  // SELECT
  logic advance;
  logic mark;

  assign advance  = queue_match && at_expected;
  assign mark     = queue_match && in_window && !at_expected && !seen;
  assign accepted = advance || mark;

  always_comb begin
    if (!queue_match)
      code = CODE_MALFORMED;
    else if (at_expected || (in_window && !seen))
      code = CODE_NEW;
    else if (in_window || behind)
      code = CODE_DUPLICATE;
    else
      code = CODE_OUTSIDE;
  end

  always_comb begin
    if (advance) begin
      new_expected   = advance_expected;
      new_bitmap     = advance_bitmap;
      new_first_zero = advance_first;
    end else if (mark) begin
      new_expected   = expected;
      new_bitmap     = mark_bitmap;
      new_first_zero = mark_first;
    end else begin
      new_expected   = expected;
      new_bitmap     = bitmap;
      new_first_zero = first_zero;
    end
  end

endmodule
