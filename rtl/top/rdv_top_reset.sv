// Reset synchronization, stretch and distribution for the top and the partitions.
module rdv_top_reset (
  input  logic       clk,
  input  logic       rst_n_async,
  output logic       west_rst_n,
  output logic       east_rst_n,
  output logic       west_port_rst_n,   // stream port flops, west strip
  output logic       east_port_rst_n,   // stream port flops, east strip
  output logic [3:0] part_rst_n
);

  logic       sync_rst_n;
  logic       stretch_rst_n;
  logic [6:0] hold;           // thermometer count of stretched cycles
  logic       hold_load;

  logic       west_stage;
  logic       east_stage;
  logic       west_port_stage;
  logic       east_port_stage;
  logic [3:0] part_stage;

  rdv_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n_async),
    .rst_n_sync  (sync_rst_n)
  );

  // STRETCH
  // The count fills while the stretched reset is low and empties once it is
  // released. Counting the stretched reset rather than the synchronized one
  // lets a long pulse release four edges after rst_n is seen high.
  assign hold_load = !stretch_rst_n || hold[0];

  always_ff @(posedge clk) begin
    if (hold_load)
      hold <= stretch_rst_n ? '0 : {hold[5:0], 1'b1};
  end

  always_ff @(posedge clk) begin
    stretch_rst_n <= sync_rst_n && (stretch_rst_n || hold[6]);
  end

  // DISTRIBUTION
  // One flop per destination, all fed from the stretch stage, so every unit
  // leaves reset on the same edge. keep on each process stops synthesis
  // merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    west_stage <= stretch_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    east_stage <= stretch_rst_n;
  end

  for (genvar part = 0; part < 4; part++) begin : gen_part
    (* keep *)
    always_ff @(posedge clk) begin
      part_stage[part] <= stretch_rst_n;
    end
  end

  // PORT RESET
  // The stream port flops take the reset one edge before the units, so that
  // no port transfers on the edge on which the units clear. Taking the
  // synchronized reset as well as the stretched one brings assertion forward
  // and leaves release on the units' edge.
  (* keep *)
  always_ff @(posedge clk) begin
    west_port_stage <= sync_rst_n && stretch_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    east_port_stage <= sync_rst_n && stretch_rst_n;
  end

  assign west_rst_n = west_stage;
  assign east_rst_n = east_stage;
  assign part_rst_n = part_stage;
  assign west_port_rst_n = west_port_stage;
  assign east_port_rst_n = east_port_stage;

endmodule
