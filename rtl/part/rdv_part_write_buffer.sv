// Two-entry write-back buffer in front of the way memories.
module rdv_part_write_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,
  input  logic [7:0]   push_set,
  input  logic [1:0]   push_way,
  input  logic [127:0] push_word,
  input  logic         pop,
  output logic [1:0]   valid,
  output logic [7:0]   head_set,
  output logic [1:0]   head_way,
  output logic [127:0] head_word,
  output logic [7:0]   tail_set
);

  logic [1:0]   way_1;
  logic [127:0] word_1;

  // SHIFT AND FILL
  logic kept_0;
  logic kept_1;
  logic load_0_from_1;
  logic load_0_from_push;
  logic load_1_from_push;

  assign kept_0           = pop ? valid[1] : valid[0];
  assign kept_1           = pop ? 1'b0 : valid[1];
  assign load_0_from_1    = pop && valid[1];
  assign load_0_from_push = push && !kept_0;
  assign load_1_from_push = push && kept_0;

  always_ff @(posedge clk) begin
    if (!rst_n || push || pop) begin
      valid[0] <= rst_n && (kept_0 || push);
      valid[1] <= rst_n && (kept_1 || load_1_from_push);
    end
  end

  // HEAD ENTRY
  always_ff @(posedge clk) begin
    if (load_0_from_1) begin
      head_set  <= tail_set;
      head_way  <= way_1;
      head_word <= word_1;
    end else if (load_0_from_push) begin
      head_set  <= push_set;
      head_way  <= push_way;
      head_word <= push_word;
    end
  end

  // SECOND ENTRY
  always_ff @(posedge clk) begin
    if (load_1_from_push) begin
      tail_set <= push_set;
      way_1    <= push_way;
      word_1   <= push_word;
    end
  end

endmodule
