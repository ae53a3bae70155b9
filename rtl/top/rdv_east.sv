// East strip of the top level: crossbar, queue banks and verdict ring.
module rdv_east #(
  parameter int VBUF_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        bist_mode,

  // hits from the partitions
  input  logic [3:0]  hit_valid,
  output logic [3:0]  hit_ready,
  input  logic [19:0] hit_slot,
  input  logic [7:0]  hit_code,
  input  logic [39:0] hit_queue,

  // slot writes from the dispatcher
  input  logic        slot_write_valid,
  input  logic [4:0]  slot_write_index,
  input  logic [31:0] slot_write_handle,
  input  logic [9:0]  slot_write_queue,
  input  logic [1:0]  slot_write_mode,     // 0 wait, 1 complete now, 2 queue operation
  input  logic [2:0]  slot_write_code,
  input  logic        slot_write_opcode,   // 0 queue write, 1 credit add
  input  logic [18:0] slot_write_payload,

  // miss completions
  input  logic        miss_done_valid,
  input  logic [4:0]  miss_done_slot,

  // back to the dispatcher
  output logic        slot_free,
  output logic        barrier_done,

  // verdict stream
  output logic        verdict_valid,
  input  logic        verdict_ready,
  output logic [63:0] verdict_data,

  output logic        init_done,
  output logic        bist_done,
  output logic        bist_fail
);

  localparam logic [1:0] MODE_BARRIER = 2'd2;

  logic                  gated_clk;
  logic                  gate_enable;

  // crossbar to banks
  logic                  crossbar_busy;
  logic [3:0]            issue_valid;
  logic [3:0]            issue_read;
  logic [3:0]            issue_forward;
  logic [19:0]           issue_slot;
  logic [7:0]            issue_code;
  logic [31:0]           issue_entry;

  // bank state for the hazard check
  logic [31:0]           head_entry;
  logic [15:0]           head_forward;
  logic [15:0]           head_conflict;
  logic [3:0]            bank_room;
  logic [3:0]            bank_hold;

  // initialization sweep
  logic                  sweep_active;
  logic [7:0]            sweep_address;

  // barrier
  logic                  barrier_capture;
  logic                  barrier_pending;
  logic                  barrier_release;
  logic                  barrier_older_done;
  logic [4:0]            barrier_slot;
  logic [9:0]            barrier_queue;
  logic                  barrier_opcode;
  logic [18:0]           barrier_payload;
  logic [3:0]            barrier_bank;
  logic [3:0]            barrier_accept;
  logic                  barrier_pulse;

  // bank completions
  logic [3:0]            done_valid;
  logic [3:0]            done_barrier;
  logic [19:0]           done_slot;
  logic [11:0]           done_code;
  logic [43:0]           done_sequence;
  logic [31:0]           done_credit;
  logic [3:0]            bank_busy;

  // verdict ring
  logic [VBUF_DEPTH-1:0] ring_waiting;
  logic                  ring_busy;

  // memory BIST
  logic                  march_ce;
  logic                  march_we;
  logic [7:0]            march_addr;
  logic [63:0]           march_wdata;
  logic [255:0]          march_rdata;

  // ROOT CLOCK GATE
  // The hit skids are on the free clock, and slot writes and miss completions
  // open the gate in the cycle in which they arrive, so every gated register
  // sees the edge that captures its data.
  assign gate_enable = !rst_n || bist_mode || sweep_active
                    || slot_write_valid || miss_done_valid
                    || crossbar_busy || |bank_busy || ring_busy || barrier_pulse;

  rdv_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // CROSSBAR
  rdv_crossbar u_crossbar (
    .clk                  (clk),
    .rst_n                (rst_n),
    .hit_valid            (hit_valid),
    .hit_ready            (hit_ready),
    .hit_slot             (hit_slot),
    .hit_code             (hit_code),
    .hit_queue            (hit_queue),
    .head_entry           (head_entry),
    .head_forward         (head_forward),
    .head_conflict        (head_conflict),
    .bank_room            (bank_room),
    .bank_hold            (bank_hold),
    .issue_valid          (issue_valid),
    .issue_read           (issue_read),
    .issue_forward        (issue_forward),
    .issue_slot           (issue_slot),
    .issue_code           (issue_code),
    .issue_entry          (issue_entry),
    .busy                 (crossbar_busy)
  );

  // INITIALIZATION SWEEP
  // BIST holds the sweep at its start, so it runs again when bist_mode falls.
  always_ff @(posedge gated_clk) begin
    if (!rst_n || bist_mode || sweep_active) begin
      sweep_active  <= !rst_n || bist_mode || sweep_address != 8'hff;
      sweep_address <= !rst_n || bist_mode ? 8'd0 : sweep_address + 8'd1;
    end
  end

  assign init_done = !sweep_active;

  // BARRIER
  assign barrier_capture = slot_write_valid && slot_write_mode == MODE_BARRIER;

  always_ff @(posedge gated_clk) begin
    if (barrier_capture) begin
      barrier_slot    <= slot_write_index;
      barrier_queue   <= slot_write_queue;
      barrier_opcode  <= slot_write_opcode;
      barrier_payload <= slot_write_payload;
    end
  end

  always_comb begin
    barrier_older_done = 1'b1;
    for (int slot = 0; slot < VBUF_DEPTH; slot++)
      if (ring_waiting[slot] && barrier_slot != 5'(slot))
        barrier_older_done = 1'b0;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || barrier_capture || barrier_pending || barrier_release) begin
      barrier_pending <= rst_n && (barrier_capture || (barrier_pending && !barrier_older_done));
      barrier_release <= rst_n && ((barrier_pending && barrier_older_done) || (barrier_release && !(|barrier_accept)));
    end
  end

  always_ff @(posedge gated_clk) begin
    barrier_pulse <= rst_n && |done_barrier;
  end

  assign barrier_done = barrier_pulse;

  // QUEUE BANKS
  // The crossbar is held off a bank during the sweep and while a queue
  // operation is released to it.
  for (genvar bank = 0; bank < 4; bank++) begin : g_hold
    assign barrier_bank[bank] = barrier_release && barrier_queue[1:0] == 2'(bank);
    assign bank_hold[bank]    = bist_mode || sweep_active || barrier_bank[bank];
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    rdv_queue_bank u_bank (
      .clk                  (gated_clk),
      .rst_n                (rst_n),
      .sweep                (sweep_active),
      .sweep_address        (sweep_address),
      .issue_valid          (issue_valid[bank]),
      .issue_read           (issue_read[bank]),
      .issue_forward        (issue_forward[bank]),
      .issue_slot           (issue_slot[5*bank +: 5]),
      .issue_code           (issue_code[2*bank +: 2]),
      .issue_entry          (issue_entry[8*bank +: 8]),
      .head_entry           (head_entry),
      .head_forward         (head_forward[4*bank +: 4]),
      .head_conflict        (head_conflict[4*bank +: 4]),
      .room                 (bank_room[bank]),
      .barrier_valid        (barrier_bank[bank]),
      .barrier_accept       (barrier_accept[bank]),
      .barrier_slot         (barrier_slot),
      .barrier_entry        (barrier_queue[9:2]),
      .barrier_opcode       (barrier_opcode),
      .barrier_payload      (barrier_payload),
      .done_valid           (done_valid[bank]),
      .done_barrier         (done_barrier[bank]),
      .done_slot            (done_slot[5*bank +: 5]),
      .done_code            (done_code[3*bank +: 3]),
      .done_sequence        (done_sequence[11*bank +: 11]),
      .done_credit          (done_credit[8*bank +: 8]),
      .busy                 (bank_busy[bank]),
      .bist_mode            (bist_mode),
      .bist_ce              (march_ce),
      .bist_we              (march_we),
      .bist_addr            (march_addr),
      .bist_wdata           (march_wdata),
      .bist_rdata           (march_rdata[64*bank +: 64])
    );
  end

  // VERDICT RING
  rdv_verdict_buffer #(
    .VBUF_DEPTH (VBUF_DEPTH)
  ) u_verdict_buffer (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .write_valid   (slot_write_valid),
    .write_index   (slot_write_index),
    .write_handle  (slot_write_handle),
    .write_queue   (slot_write_queue),
    .write_mode    (slot_write_mode),
    .write_code    (slot_write_code),
    .miss_valid    (miss_done_valid),
    .miss_slot     (miss_done_slot),
    .done_valid    (done_valid),
    .done_slot     (done_slot),
    .done_code     (done_code),
    .done_sequence (done_sequence),
    .done_credit   (done_credit),
    .verdict_valid (verdict_valid),
    .verdict_ready (verdict_ready),
    .verdict_data  (verdict_data),
    .slot_free     (slot_free),
    .waiting       (ring_waiting),
    .busy          (ring_busy)
  );

  // MEMORY BIST
  rdv_march #(
    .WIDTH (64),
    .COUNT (4)
  ) u_march (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .bist_mode (bist_mode),
    .mem_ce    (march_ce),
    .mem_we    (march_we),
    .mem_addr  (march_addr),
    .mem_wdata (march_wdata),
    .mem_rdata (march_rdata),
    .done      (bist_done),
    .fail      (bist_fail)
  );

endmodule
