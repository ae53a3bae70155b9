// BIST mode distribution, initialization status and the header ingress enable.
module rdv_top_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_mode,
  input  logic [3:0] part_init_done,
  input  logic       east_init_done,
  input  logic [3:0] part_bist_done,
  input  logic [3:0] part_bist_fail,
  input  logic       east_bist_done,
  input  logic       east_bist_fail,
  output logic [3:0] part_bist_mode,
  output logic       east_bist_mode,
  output logic       ingress_open,
  output logic       bist_done,
  output logic       bist_fail
);

  logic       bist_mode_q;
  logic [2:0] bist_hold_q;
  logic       init_all_q;
  logic       open_q;
  logic [4:0] done_q;
  logic [4:0] fail_q;
  logic       bist_done_q;
  logic       bist_fail_q;

  logic [3:0] part_mode_stage;
  logic       east_mode_stage;

  // BIST MODE
  // bist_mode is static in use, so it is sampled and fanned out through one
  // flop per destination without a reset. keep holds the copies apart.
  always_ff @(posedge clk) begin
    bist_mode_q <= bist_mode;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    east_mode_stage <= bist_mode_q;
  end

  for (genvar part = 0; part < 4; part++) begin : gen_part
    (* keep *)
    always_ff @(posedge clk) begin
      part_mode_stage[part] <= bist_mode_q;
    end
  end

  assign part_bist_mode = part_mode_stage;
  assign east_bist_mode = east_mode_stage;

  // INGRESS ENABLE
  // Both the partitions and the east strip hold init_done low while bist_mode
  // is high, so the ingress cannot reopen on the status of an earlier sweep.
  // The port itself closes it, not the sampled copy.
  // A bist_mode pulse reaches the partitions' init_done three edges after
  // the port is sampled and init_all_q one edge later, so after a one-cycle
  // pulse the ingress would reopen on the old status. bist_hold_q keeps it
  // closed for four edges after the port falls, until init_all_q is low.
  always_ff @(posedge clk) begin
    if (!rst_n || bist_mode)
      bist_hold_q <= 3'd4;
    else if (bist_hold_q != 3'd0)
      bist_hold_q <= bist_hold_q - 3'd1;
  end

  always_ff @(posedge clk) begin
    init_all_q <= rst_n && (&part_init_done) && east_init_done;
    open_q     <= rst_n && init_all_q && !bist_mode && bist_hold_q == 3'd0;
  end

  assign ingress_open = open_q;

  // BIST STATUS
  always_ff @(posedge clk) begin
    done_q      <= rst_n ? {east_bist_done, part_bist_done} : '0;
    fail_q      <= rst_n ? {east_bist_fail, part_bist_fail} : '0;
    bist_done_q <= rst_n && (&done_q);
    bist_fail_q <= rst_n && (|fail_q);
  end

  assign bist_done = bist_done_q;
  assign bist_fail = bist_fail_q;

endmodule
