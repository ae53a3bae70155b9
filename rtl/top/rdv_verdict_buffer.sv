// Verdict ring: slots complete in any order and leave in ring order.
module rdv_verdict_buffer #(
  parameter int VBUF_DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,

  // slot writes from the dispatcher
  input  logic                  write_valid,
  input  logic [4:0]            write_index,
  input  logic [31:0]           write_handle,
  input  logic [9:0]            write_queue,
  input  logic [1:0]            write_mode,
  input  logic [2:0]            write_code,

  // completions
  input  logic                  miss_valid,
  input  logic [4:0]            miss_slot,
  input  logic [3:0]            done_valid,
  input  logic [19:0]           done_slot,
  input  logic [11:0]           done_code,
  input  logic [43:0]           done_sequence,
  input  logic [31:0]           done_credit,

  // verdict stream
  output logic                  verdict_valid,
  input  logic                  verdict_ready,
  output logic [63:0]           verdict_data,

  output logic                  slot_free,
  output logic [VBUF_DEPTH-1:0] waiting,
  output logic                  busy
);

  localparam int HEAD_WIDTH = $clog2(VBUF_DEPTH);
  localparam logic [1:0] MODE_NOW  = 2'd1;
  localparam logic [2:0] CODE_MISS = 3'd3;

  // SLOT STORAGE
  logic [31:0]           handle [VBUF_DEPTH];
  logic [9:0]            queue [VBUF_DEPTH];
  logic [21:0]           result [VBUF_DEPTH];    // {code, sequence, credit}
  logic [VBUF_DEPTH-1:0] slot_busy;
  logic [VBUF_DEPTH-1:0] slot_done;

  // HEAD
  logic [HEAD_WIDTH-1:0] head;
  logic                  head_done;
  logic                  head_ready;
  logic                  leave;
  logic [63:0]           head_verdict;
  logic                  free_pulse;
  logic                  output_valid;

  // SLOT UPDATES
  // A mode-0 slot is preset to code miss, so a miss completion only sets the
  // done flag, and every completion but a bank's leaves the result alone.
  for (genvar slot = 0; slot < VBUF_DEPTH; slot++) begin : g_slot
    logic        write_hit;
    logic        miss_hit;
    logic [3:0]  bank_hit;
    logic        leave_hit;
    logic [21:0] result_next;

    assign write_hit = write_valid && write_index == 5'(slot);
    assign miss_hit  = miss_valid && miss_slot == 5'(slot);
    assign leave_hit = leave && head == HEAD_WIDTH'(slot);

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign bank_hit[bank] = done_valid[bank] && done_slot[5*bank +: 5] == 5'(slot);
    end

    always_comb begin
      result_next = {22{write_hit}} & {write_mode == MODE_NOW ? write_code : CODE_MISS, 19'd0};
      for (int bank = 0; bank < 4; bank++)
        result_next = result_next | ({22{bank_hit[bank]}} & {done_code[3*bank +: 3],
                                                             done_sequence[11*bank +: 11],
                                                             done_credit[8*bank +: 8]});
    end

    always_ff @(posedge clk) begin
      if (write_hit) begin
        handle[slot] <= write_handle;
        queue[slot]  <= write_queue;
      end
    end

    always_ff @(posedge clk) begin
      if (write_hit || |bank_hit)
        result[slot] <= result_next;
    end

    always_ff @(posedge clk) begin
      if (!rst_n || write_hit || miss_hit || |bank_hit || leave_hit) begin
        slot_busy[slot] <= rst_n && (write_hit || (slot_busy[slot] && !leave_hit));
        slot_done[slot] <= rst_n && (write_hit ? write_mode == MODE_NOW
                                               : !leave_hit && (slot_done[slot] || miss_hit || |bank_hit));
      end
    end
  end

  assign waiting = slot_busy & ~slot_done;

  // HEAD READ
  assign head_done    = slot_done[head];
  assign head_verdict = {handle[head], queue[head], result[head]};
  assign leave        = head_done && head_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || leave)
      head <= !rst_n || head == HEAD_WIDTH'(VBUF_DEPTH - 1) ? '0 : head + 1'b1;
  end

  always_ff @(posedge clk) begin
    free_pulse <= rst_n && leave;
  end

  // OUTPUT SKID
  // The port reset clears the skid one edge before the ring, so no verdict
  // leaves on the edge on which the ring clears. A skid holding a verdict
  // keeps the strip's clock gate open through busy.
  rdv_skid #(
    .WIDTH (64)
  ) u_skid (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .in_valid  (head_done),
    .in_ready  (head_ready),
    .in_close  (1'b0),
    .in_data   (head_verdict),
    .out_valid (output_valid),
    .out_ready (verdict_ready),
    .out_data  (verdict_data)
  );

  assign verdict_valid = output_valid;

  assign slot_free = free_pulse;
  assign busy      = |slot_busy || output_valid || free_pulse;

endmodule
