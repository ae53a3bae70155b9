// Initialization sweep that writes every way word invalid after reset and after BIST.
module rdv_part_sweep (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_mode,
  output logic       busy,
  output logic [7:0] address,
  output logic       init_done
);

  // The sweep is held at its first address while bist_mode is high, so it starts again
  // when bist_mode falls and the test patterns are cleared.
  logic clear;
  logic last;

  assign clear = !rst_n || bist_mode;
  assign last  = (address == 8'd255);

  always_ff @(posedge clk) begin
    if (clear || busy) begin
      busy      <= clear || !last;
      init_done <= !clear && last;
    end
  end

  always_ff @(posedge clk) begin
    if (clear || busy)
      address <= clear ? 8'd0 : address + 8'd1;
  end

endmodule
