// Shifts a marked pattern through every scan chain of one level at once.
`timescale 1ns/1ps
module scan_flush_tb;

  parameter int LIMIT = 2048;              // longest chain that can be measured

`ifdef TOP
  localparam int CHAINS = 12;
  localparam string LEVEL = "top";
`else
  localparam int CHAINS = 2;
  localparam string LEVEL = "part";
`endif
  localparam int TAIL = 24;                // marker, pattern and margin
  localparam int TOTAL = 2 * LIMIT + TAIL;

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] samples [0:TOTAL];

  always #5 shift_clk = ~shift_clk;        // scan_clk, 100 MHz

  // DESIGN IN SHIFT MODE
`ifdef TOP
  rdv_top dut (
    .clk            (1'b0),
    .scan_clk       (shift_clk),
    .rst_n          (1'b1),
    .hdr_valid      (1'b0),
    .hdr_ready      (),
    .hdr_data       (128'b0),
    .verdict_valid  (),
    .verdict_ready  (1'b0),
    .verdict_data   (),
    .slowpath_valid (),
    .slowpath_ready (1'b0),
    .slowpath_data  (),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bist_mode      (1'b0),
    .bist_done      (),
    .bist_fail      ()
  );
`else
  rdv_part dut (
    .clk        (shift_clk),
    .rst_n      (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_mode  (1'b0),
    .bist_done  (),
    .bist_fail  (),
    .init_done  (),
    .req_valid  (1'b0),
    .req_ready  (),
    .req_kind   (2'b0),
    .req_way    (2'b0),
    .req_peer   (28'b0),
    .req_psn    (24'b0),
    .req_queue  (10'b0),
    .req_slot   (5'b0),
    .hit_valid  (),
    .hit_ready  (1'b0),
    .hit_slot   (),
    .hit_code   (),
    .hit_queue  (),
    .miss_valid (),
    .miss_ready (1'b0),
    .miss_slot  (),
    .miss_ways  ()
  );
`endif

  // STREAM
  // LIMIT zeros flush every chain, then a 1 marks the start of a pattern
  // that carries the chain's own number, then zeros again.
  function automatic logic [15:0] pattern(int chain);
    return {8'b0011_0101, 8'(chain)};
  endfunction

  function automatic logic stream(int chain, int cycle);
    logic [15:0] bits;
    bits = pattern(chain);
    if (cycle < LIMIT)
      return 1'b0;
    if (cycle == LIMIT)
      return 1'b1;
    if (cycle <= LIMIT + 16)
      return bits[15 - (cycle - LIMIT - 1)];
    return 1'b0;
  endfunction

  // SHIFT
  // Each output is sampled before the next bit is applied, so a bit applied
  // in cycle k through L flops is sampled in cycle k + L.
  initial begin
    for (int cycle = 0; cycle <= TOTAL; cycle++) begin
      @(negedge shift_clk);
      samples[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream(chain, cycle);
    end

    for (int out = 0; out < CHAINS; out++)
      judge(out);
    $display("flush done %s", LEVEL);
    $finish;
  end

  // JUDGE ONE OUTPUT
  // After the flush the output is steady at the chain's inversion. The first
  // change is the marker, and the pattern behind it names the chain.
  task automatic judge(int out);
    logic steady;
    int length;
    int source;
    int errors;
    logic [15:0] received;

    steady = samples[LIMIT][out];
    if ($isunknown(steady)) begin
      $display("flush %s chain %0d out %0d length -1 inverted x pattern unknown", LEVEL, out, out);
      return;
    end
    length = -1;
    for (int cycle = LIMIT + 1; cycle <= TOTAL && length < 0; cycle++)
      if (samples[cycle][out] !== steady)
        length = cycle - LIMIT;
    if (length < 0 || LIMIT + length + 16 > TOTAL) begin
      $display("flush %s chain %0d out %0d length -1 inverted %0d pattern missing", LEVEL, out, out, steady);
      return;
    end

    for (int bit_index = 0; bit_index < 16; bit_index++)
      received[15 - bit_index] = samples[LIMIT + length + 1 + bit_index][out] ^ steady;
    if ($isunknown(received) || received[15:8] !== 8'b0011_0101 || received[7:0] >= CHAINS) begin
      $display("flush %s chain %0d out %0d length %0d inverted %0d pattern unreadable", LEVEL, out, out, length, steady);
      return;
    end
    source = received[7:0];

    errors = 0;
    for (int cycle = LIMIT; cycle + length <= TOTAL; cycle++)
      if ((samples[cycle + length][out] ^ steady) !== stream(source, cycle))
        errors++;
    if (errors == 0)
      $display("flush %s chain %0d out %0d length %0d inverted %0d pattern ok", LEVEL, source, out, length, steady);
    else
      $display("flush %s chain %0d out %0d length %0d inverted %0d pattern bad", LEVEL, source, out, length, steady);
  endtask

endmodule
