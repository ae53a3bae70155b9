// Round-robin arbiter over the four crossbar heads of one queue bank.
module rdv_crossbar_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic       advance,
  output logic [3:0] grant
);

  logic [3:0] after_last;      // heads that come after the last winner
  logic [3:0] masked;
  logic [3:0] pick;

  assign masked = request & after_last;
  assign pick   = (|masked) ? masked : request;

  // LOWEST PICKED HEAD
  assign grant[0] = pick[0];
  assign grant[1] = pick[1] && !pick[0];
  assign grant[2] = pick[2] && !(|pick[1:0]);
  assign grant[3] = pick[3] && !(|pick[2:0]);

  // POINTER
  always_ff @(posedge clk) begin
    if (!rst_n || advance)
      after_last <= !rst_n ? 4'b1111 : {|grant[2:0], |grant[1:0], grant[0], 1'b0};
  end

endmodule
