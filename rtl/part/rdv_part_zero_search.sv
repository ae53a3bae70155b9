// Position of the first clear bitmap bit above a given position.
module rdv_part_zero_search (
  input  logic [63:0] bitmap,
  input  logic [6:0]  start,
  output logic [6:0]  position
);

  // Bits from 64 upward count as clear. The answer is 64 when every bit from start + 1 to 63
  // is set, and start + 1 when start is 64 or more.

  // CANDIDATES
  logic [63:0] candidate;

  always_comb begin
    for (int i = 0; i < 64; i++)
      candidate[i] = !bitmap[i] && (7'(i) > start);
  end

  // PREFIX OR BELOW EACH BIT
  logic [63:0] below [0:6];

  assign below[0] = {candidate[62:0], 1'b0};

  for (genvar level = 1; level <= 6; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);

    assign below[level] = below[level-1] | {below[level-1][63-SPAN:0], {SPAN{1'b0}}};
  end

  // ENCODE
  logic [63:0] first;
  logic [5:0]  index;
  logic        found;

  assign first = candidate & ~below[6];
  assign found = |candidate;

  always_comb begin
    for (int bit_number = 0; bit_number < 6; bit_number++) begin
      index[bit_number] = 1'b0;
      for (int i = 0; i < 64; i++) begin
        if (((i >> bit_number) & 1) == 1)
          index[bit_number] = index[bit_number] | first[i];
      end
    end
  end

  assign position = found ? {1'b0, index} : (start[6] ? start + 7'd1 : 7'd64);

endmodule
