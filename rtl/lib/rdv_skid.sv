// Two-entry skid buffer with ready, valid and data all driven from flops.
module rdv_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic             in_close,   // in_ready falls on the next edge, contents stay
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             ready_q;

  logic in_take;
  logic main_open;
  logic main_load;
  logic skid_load;
  logic state_load;
  logic main_valid_next;
  logic skid_valid_next;

  // NEXT STATE
  assign in_take         = in_valid && ready_q;
  assign main_open       = !main_valid || out_ready;
  assign main_load       = main_open && (skid_valid || in_take);
  assign skid_load       = in_take && !main_open;
  assign main_valid_next = skid_valid || in_take || !main_open;
  assign skid_valid_next = !main_open && (skid_valid || in_take);

  // The valid flags load only while the buffer holds or takes a beat.
  // in_close is kept out of that enable and ready_q loads every cycle, so a
  // late close input passes through one gate.
  assign state_load = !rst_n || in_valid || main_valid || !ready_q;

  // STATE
  always_ff @(posedge clk) begin
    if (state_load) begin
      main_valid <= rst_n && main_valid_next;
      skid_valid <= rst_n && skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    ready_q <= rst_n && !in_close && !skid_valid_next;
  end

  // DATA
  always_ff @(posedge clk) begin
    if (main_load)
      main_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge clk) begin
    if (skid_load)
      skid_data <= in_data;
  end

  assign in_ready  = ready_q;
  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
