// Small output queue whose head entry is the port register.
module rdv_part_out_queue #(
  parameter int WIDTH = 17,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       out_ready,
  output logic                       out_valid,
  output logic [WIDTH-1:0]           out_data,
  output logic [$clog2(DEPTH+1)-1:0] level
);

  localparam int LEVEL_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]      valid;
  logic [WIDTH-1:0]      data [0:DEPTH-1];
  logic [DEPTH-2:0]      shift_down;
  logic                  pop;
  logic [LEVEL_BITS-1:0] level_after_pop;

  assign out_valid = valid[0];
  assign out_data  = data[0];
  assign pop       = valid[0] && out_ready;

  assign level_after_pop = level - LEVEL_BITS'(pop);

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n || push || pop)
      level <= !rst_n ? '0 : level_after_pop + LEVEL_BITS'(push);
  end

  // ENTRIES
  // Entries shift towards the head, and an entry loads only when it will hold a valid item,
  // so the head data stays known once it has been reset.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic next_kept;
    logic take_push;

    if (i < DEPTH - 1) begin : g_shift
      assign next_kept     = pop ? valid[i+1] : valid[i];
      assign shift_down[i] = pop && valid[i+1];
    end else begin : g_top
      assign next_kept = pop ? 1'b0 : valid[i];
    end

    assign take_push = push && (level_after_pop == LEVEL_BITS'(i));

    always_ff @(posedge clk) begin
      if (!rst_n || push || pop)
        valid[i] <= rst_n && (next_kept || take_push);
    end

    if (i == 0) begin : g_head
      always_ff @(posedge clk) begin
        if (!rst_n || shift_down[i] || take_push) begin
          if (!rst_n)
            data[i] <= '0;
          else if (shift_down[i])
            data[i] <= data[i+1];
          else
            data[i] <= push_data;
        end
      end
    end else if (i < DEPTH - 1) begin : g_middle
      always_ff @(posedge clk) begin
        if (shift_down[i])
          data[i] <= data[i+1];
        else if (take_push)
          data[i] <= push_data;
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (take_push)
          data[i] <= push_data;
      end
    end
  end

endmodule
