// Two-flop synchronizer that brings the asynchronous reset onto the core clock.
module rdv_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic first_stage;

  // Both edges of the reset are synchronized, so assertion also waits two
  // edges. These flops are left out of the scan swap and keep no reset.
  always_ff @(posedge clk) begin
    first_stage <= rst_n_async;
    rst_n_sync  <= first_stage;
  end

endmodule
