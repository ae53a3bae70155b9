// Four-state check that no control output is unknown once reset has acted.
`timescale 1ns/1ps
module reset_x_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hdr_valid = 1'b0;
  logic hdr_ready;
  logic [127:0] hdr_data = '0;
  logic verdict_valid;
  logic [63:0] verdict_data;
  logic slowpath_valid;
  logic [127:0] slowpath_data;
  logic [11:0] scan_out;
  logic bist_done;
  logic bist_fail;
  integer errors = 0;
  integer cycle = 0;
  integer verdicts = 0;

  always #0.5 clk = ~clk;

  rdv_top dut (
    .clk(clk),
    .scan_clk(1'b0),
    .rst_n(rst_n),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_data(hdr_data),
    .verdict_valid(verdict_valid),
    .verdict_ready(1'b1),
    .verdict_data(verdict_data),
    .slowpath_valid(slowpath_valid),
    .slowpath_ready(1'b1),
    .slowpath_data(slowpath_data),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(12'b0),
    .scan_out(scan_out),
    .bist_mode(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // CONTROL OUTPUTS
  wire [4:0] control = {hdr_ready, verdict_valid, slowpath_valid, bist_done, bist_fail};
  reg checking = 1'b0;

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (checking && ^control === 1'bx) begin
      errors = errors + 1;
      if (errors < 10)
        $display("cycle %0d: control outputs unknown: hdr_ready %b verdict_valid %b slowpath_valid %b bist_done %b bist_fail %b",
                 cycle, hdr_ready, verdict_valid, slowpath_valid, bist_done, bist_fail);
    end
  end

  // A netlist that simulates at all returns the packet's verdict.
  always @(posedge clk)
    if (rst_n && verdict_valid === 1'b1)
      verdicts = verdicts + 1;

  // SEQUENCE
  // Reset is held for 16 cycles; outputs are judged from the fifth cycle of
  // reset on, since the reset needs four edges to reach every unit.
  initial begin
    repeat (5) @(posedge clk);
    checking = 1'b1;
    repeat (11) @(posedge clk);
    rst_n = 1'b1;
    repeat (400) @(posedge clk);
    if (hdr_ready !== 1'b1) begin
      $display("hdr_ready is %b 400 cycles after reset", hdr_ready);
      errors = errors + 1;
    end

    // one configuration packet, for a verdict
    @(negedge clk);
    hdr_data = {2'd1, 28'd5, 10'd1, 24'd0, 4'd0, 4'd0, 32'h1234, 24'd0};
    hdr_valid = 1'b1;
    @(posedge clk);
    for (int waited = 0; hdr_ready !== 1'b1 && waited < 100; waited++)
      @(posedge clk);
    @(negedge clk);
    hdr_valid = 1'b0;
    repeat (40) @(posedge clk);
    if (verdicts != 1) begin
      $display("%0d verdicts for one configuration packet", verdicts);
      errors = errors + 1;
    end

    if (errors == 0)
      $display("RESET X PASS: no control output unknown after reset");
    else
      $display("RESET X FAIL: %0d cycles with unknown control outputs", errors);
    $finish;
  end

endmodule
