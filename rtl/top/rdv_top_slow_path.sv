// Slow path that merges the partitions' misses and queues their headers for firmware.
module rdv_top_slow_path #(
  parameter int VBUF_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  // misses from the partitions
  input  logic [3:0]   miss_valid,
  output logic [3:0]   miss_ready,
  input  logic [19:0]  miss_slot,
  input  logic [15:0]  miss_ways,

  // header store read
  output logic [VBUF_DEPTH-1:0] store_read_select,
  input  logic [101:0] store_read_data,

  // completion to the verdict buffer
  output logic         miss_done_valid,
  output logic [4:0]   miss_done_slot,

  // slow-path stream
  output logic         slowpath_valid,
  input  logic         slowpath_ready,
  output logic [127:0] slowpath_data
);

  localparam int ENTRY_WIDTH = 108;   // header [125:24], ways, partition

  logic [3:0]             head_valid;
  logic [3:0]             head_ready;
  logic [8:0]             head_data [4];     // slot, ways
  logic [VBUF_DEPTH-1:0]  head_select [4];   // one-hot slot

  logic [3:0]             priority_mask;     // inputs after the last winner
  logic [3:0]             next_mask;
  logic [3:0]             masked_valid;
  logic [3:0]             pick;
  logic [3:0]             grant;
  logic                   grant_any;
  logic [1:0]             grant_part;
  logic [4:0]             grant_slot;
  logic [3:0]             grant_ways;
  logic [VBUF_DEPTH-1:0]  grant_select;
  logic                   take;
  logic [2:0]             occupancy;         // FIFO entries plus the read stage
  logic                   occupancy_load;

  logic                   stage_valid;
  logic                   stage_load;
  logic [4:0]             stage_slot;
  logic [3:0]             stage_ways;
  logic [1:0]             stage_part;
  logic [VBUF_DEPTH-1:0]  stage_select;

  logic [ENTRY_WIDTH-1:0] fifo_entry [4];
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             count;
  logic                   fifo_load;
  logic                   pop;
  logic                   out_ready;
  logic [ENTRY_WIDTH-1:0] out_data;

  logic                   done_valid_q;
  logic                   done_load;

  // INPUT REGISTERS
  // Each partition's miss stream lands in a skid buffer, so miss_valid and
  // miss_ready both cross the channel from flops.
  for (genvar part = 0; part < 4; part++) begin : gen_input
    rdv_skid #(
      .WIDTH (9)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (miss_valid[part]),
      .in_ready  (miss_ready[part]),
      .in_close  (1'b0),
      .in_data   ({miss_slot[5*part +: 5], miss_ways[4*part +: 4]}),
      .out_valid (head_valid[part]),
      .out_ready (head_ready[part]),
      .out_data  (head_data[part])
    );

    assign head_ready[part] = take && grant[part];

    for (genvar slot = 0; slot < VBUF_DEPTH; slot++) begin : gen_decode
      assign head_select[part][slot] = (head_data[part][8:4] == 5'(slot));
    end
  end

  // ROUND ROBIN
  // Inputs after the last winner go first. Among either group the lowest
  // index wins.
  assign masked_valid = head_valid & priority_mask;
  assign pick         = (masked_valid != 4'd0) ? masked_valid : head_valid;
  assign grant        = pick & ~(pick - 4'd1);
  assign grant_any    = (head_valid != 4'd0);
  assign grant_part   = {grant[3] || grant[2], grant[3] || grant[1]};

  always_comb begin
    grant_slot   = '0;
    grant_ways   = '0;
    grant_select = '0;
    for (int part = 0; part < 4; part++) begin
      if (grant[part]) begin
        grant_slot   = grant_slot | head_data[part][8:4];
        grant_ways   = grant_ways | head_data[part][3:0];
        grant_select = grant_select | head_select[part];
      end
    end
  end

  // A miss is taken only when the FIFO still has room for it once the read
  // stage ahead of it has landed.
  assign take      = grant_any && !occupancy[2];
  assign next_mask = {grant[2] || grant[1] || grant[0], grant[1] || grant[0], grant[0], 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n || take)
      priority_mask <= rst_n ? next_mask : '0;
  end

  assign occupancy_load = !rst_n || take || pop;

  always_ff @(posedge clk) begin
    if (occupancy_load)
      occupancy <= rst_n ? occupancy + 3'(take) - 3'(pop) : '0;
  end

  // READ STAGE
  // The winner is registered before the header store read, which selects
  // over every slot and does not fit behind the arbiter in one cycle.
  assign stage_load = !rst_n || take || stage_valid;

  always_ff @(posedge clk) begin
    if (stage_load)
      stage_valid <= rst_n && take;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      stage_slot   <= grant_slot;
      stage_ways   <= grant_ways;
      stage_part   <= grant_part;
      stage_select <= grant_select;
    end
  end

  // The header is copied out of the store here, because the slot can be
  // reused as soon as the miss completes its verdict.
  assign store_read_select = stage_select;

  // FIFO
  assign pop       = (count != 3'd0) && out_ready;
  assign fifo_load = !rst_n || stage_valid || pop;

  for (genvar index = 0; index < 4; index++) begin : gen_fifo
    logic entry_load;

    assign entry_load = stage_valid && (write_pointer == 2'(index));

    always_ff @(posedge clk) begin
      if (entry_load)
        fifo_entry[index] <= {store_read_data, stage_ways, stage_part};
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_load) begin
      write_pointer <= rst_n ? write_pointer + 2'(stage_valid) : '0;
      read_pointer  <= rst_n ? read_pointer + 2'(pop) : '0;
      count         <= rst_n ? count + 3'(stage_valid) - 3'(pop) : '0;
    end
  end

  // MISS COMPLETION
  assign done_load = !rst_n || stage_valid || done_valid_q;

  always_ff @(posedge clk) begin
    if (done_load)
      done_valid_q <= rst_n && stage_valid;
  end

  always_ff @(posedge clk) begin
    if (stage_valid)
      miss_done_slot <= stage_slot;
  end

  assign miss_done_valid = done_valid_q;

  // OUTPUT
  // The port reset clears the output one edge before the strip, so no
  // request leaves on the edge on which the strip clears.
  rdv_skid #(
    .WIDTH (ENTRY_WIDTH)
  ) u_out_skid (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .in_valid  (count != 3'd0),
    .in_ready  (out_ready),
    .in_close  (1'b0),
    .in_data   (fifo_entry[read_pointer]),
    .out_valid (slowpath_valid),
    .out_ready (slowpath_ready),
    .out_data  (out_data)
  );

  assign slowpath_data = {2'b00, out_data, 18'd0};

endmodule
