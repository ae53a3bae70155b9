// East strip under the partitions' and the dispatcher's rules, where no reader of a queue bank's busy can tell its read term.
module busy_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_mode,
  input  logic [3:0]  hit_valid,
  input  logic [19:0] hit_slot,
  input  logic [7:0]  hit_code,
  input  logic [39:0] hit_queue,
  input  logic        slot_write_valid,
  input  logic [4:0]  slot_write_index,
  input  logic [31:0] slot_write_handle,
  input  logic [9:0]  slot_write_queue,
  input  logic [1:0]  slot_write_mode,
  input  logic [2:0]  slot_write_code,
  input  logic        slot_write_opcode,
  input  logic [18:0] slot_write_payload,
  input  logic        miss_done_valid,
  input  logic [4:0]  miss_done_slot,
  input  logic        verdict_ready
);

  localparam logic [1:0] MODE_WAIT    = 2'd0;
  localparam logic [1:0] MODE_BARRIER = 2'd2;

  // GOLD
  logic [3:0]  hit_ready     [2];
  logic        slot_free     [2];
  logic        barrier_done  [2];
  logic        verdict_valid [2];
  logic [63:0] verdict_data  [2];
  logic        init_done     [2];
  logic        bist_done     [2];
  logic        bist_fail     [2];

  rdv_east u_gold (
    .clk                (clk),
    .rst_n              (rst_n),
    .port_rst_n         (rst_n),
    .scan_en            (scan_en),
    .bist_mode          (bist_mode),
    .hit_valid          (hit_valid),
    .hit_ready          (hit_ready[0]),
    .hit_slot           (hit_slot),
    .hit_code           (hit_code),
    .hit_queue          (hit_queue),
    .slot_write_valid   (slot_write_valid),
    .slot_write_index   (slot_write_index),
    .slot_write_handle  (slot_write_handle),
    .slot_write_queue   (slot_write_queue),
    .slot_write_mode    (slot_write_mode),
    .slot_write_code    (slot_write_code),
    .slot_write_opcode  (slot_write_opcode),
    .slot_write_payload (slot_write_payload),
    .miss_done_valid    (miss_done_valid),
    .miss_done_slot     (miss_done_slot),
    .slot_free          (slot_free[0]),
    .barrier_done       (barrier_done[0]),
    .verdict_valid      (verdict_valid[0]),
    .verdict_ready      (verdict_ready),
    .verdict_data       (verdict_data[0]),
    .init_done          (init_done[0]),
    .bist_done          (bist_done[0]),
    .bist_fail          (bist_fail[0])
  );

`ifdef STRAY
  // MUTANT
  rdv_east_mutant u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .port_rst_n         (rst_n),
    .scan_en            (scan_en),
    .bist_mode          (bist_mode),
    .hit_valid          (hit_valid),
    .hit_ready          (hit_ready[1]),
    .hit_slot           (hit_slot),
    .hit_code           (hit_code),
    .hit_queue          (hit_queue),
    .slot_write_valid   (slot_write_valid),
    .slot_write_index   (slot_write_index),
    .slot_write_handle  (slot_write_handle),
    .slot_write_queue   (slot_write_queue),
    .slot_write_mode    (slot_write_mode),
    .slot_write_code    (slot_write_code),
    .slot_write_opcode  (slot_write_opcode),
    .slot_write_payload (slot_write_payload),
    .miss_done_valid    (miss_done_valid),
    .miss_done_slot     (miss_done_slot),
    .slot_free          (slot_free[1]),
    .barrier_done       (barrier_done[1]),
    .verdict_valid      (verdict_valid[1]),
    .verdict_ready      (verdict_ready),
    .verdict_data       (verdict_data[1]),
    .init_done          (init_done[1]),
    .bist_done          (bist_done[1]),
    .bist_fail          (bist_fail[1])
  );

  // HANDSHAKES AT THE TOP
  // Only the handshakes are compared, which keeps the run small. The two
  // copies read their SRAMs as independent free values.
  always_comb begin
    assert (hit_ready[0] == hit_ready[1]);
    assert (slot_free[0] == slot_free[1]);
    assert (barrier_done[0] == barrier_done[1]);
    assert (verdict_valid[0] == verdict_valid[1]);
  end
`endif

  // SLOT MODES
  // The verdict buffer keeps no mode, so the mode of every slot write is kept here.
  logic [1:0] slot_mode [16];

  always_ff @(posedge clk)
    if (slot_write_valid && !slot_write_index[4])
      slot_mode[slot_write_index[3:0]] <= slot_write_mode;

  logic [15:0] waiting;
  logic [15:0] barrier_waiting;    // waiting slots of queue operations

  assign waiting = u_gold.u_verdict_buffer.waiting;

  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    assign barrier_waiting[slot] = waiting[slot] && slot_mode[slot] == MODE_BARRIER;
  end

  // HITS IN THE STRIP
  // A hit is held in one of two entries of its crossbar skid, or in the read
  // or update stage of a bank.
  logic [15:0] held;
  logic [4:0]  held_slot [16];
  logic [15:0] slot_held;

  for (genvar part = 0; part < 4; part++) begin : g_skid
    assign held[2*part]          = u_gold.u_crossbar.g_skid[part].u_skid.main_valid;
    assign held_slot[2*part]     = u_gold.u_crossbar.g_skid[part].u_skid.main_data[18:14];
    assign held[2*part + 1]      = u_gold.u_crossbar.g_skid[part].u_skid.skid_valid;
    assign held_slot[2*part + 1] = u_gold.u_crossbar.g_skid[part].u_skid.skid_data[18:14];
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_stage
    assign held[8 + 2*bank]          = u_gold.g_bank[bank].u_bank.read_valid && !u_gold.g_bank[bank].u_bank.read_barrier;
    assign held_slot[8 + 2*bank]     = u_gold.g_bank[bank].u_bank.read_slot;
    assign held[9 + 2*bank]          = u_gold.g_bank[bank].u_bank.update_valid && !u_gold.g_bank[bank].u_bank.update_barrier;
    assign held_slot[9 + 2*bank]     = u_gold.g_bank[bank].u_bank.update_slot;
  end

  always_comb begin
    slot_held = '0;
    for (int place = 0; place < 16; place++)
      if (held[place] && !held_slot[place][4])
        slot_held[held_slot[place][3:0]] = 1'b1;
  end

  // PARTITIONS
  // A lookup gives exactly one hit or one miss, carrying the slot that the
  // dispatcher wrote for it in wait mode, and a slot is written again only
  // after its verdict has left. The stray task lets a hit carry any slot.
  logic [3:0] accepted;
  logic [4:0] accepted_slot [4];

  assign accepted = hit_valid & hit_ready[0];

  for (genvar part = 0; part < 4; part++) begin : g_hit
    assign accepted_slot[part] = hit_slot[5*part +: 5];
  end

  always_comb begin
    for (int part = 0; part < 4; part++) begin
`ifndef STRAY
      if (rst_n && accepted[part])
        assume (!accepted_slot[part][4] && waiting[accepted_slot[part][3:0]]
                && slot_mode[accepted_slot[part][3:0]] == MODE_WAIT && !slot_held[accepted_slot[part][3:0]]);
`endif
      for (int other = 0; other < part; other++)
        if (rst_n && accepted[part] && accepted[other])
          assume (accepted_slot[part] != accepted_slot[other]);
    end

    if (rst_n && miss_done_valid) begin
      assume (!miss_done_slot[4] && waiting[miss_done_slot[3:0]]
              && slot_mode[miss_done_slot[3:0]] == MODE_WAIT && !slot_held[miss_done_slot[3:0]]);
      for (int part = 0; part < 4; part++)
        if (accepted[part])
          assume (accepted_slot[part] != miss_done_slot);
    end
  end

  // DISPATCHER
  // Slots are written in ring order into free slots only, and no header is
  // dispatched from a queue operation until its barrier_done.
  always_comb begin
    if (rst_n && slot_write_valid) begin
      assume (!slot_write_index[4] && !u_gold.u_verdict_buffer.slot_busy[slot_write_index[3:0]]);
      if (slot_write_mode == MODE_BARRIER)
        assume (barrier_waiting == '0);
    end
  end

`ifndef STRAY
  // HITS AND QUEUE OPERATIONS
  // Every hit held in the strip has a slot of its own that waits in wait
  // mode. A queue operation is pending, released or in one bank stage, and
  // its slot waits in barrier mode.
  logic [9:0] operation;           // places a queue operation can be in
  logic [4:0] barrier_slot;

  assign barrier_slot = u_gold.barrier_slot;

  for (genvar bank = 0; bank < 4; bank++) begin : g_operation
    assign operation[bank]     = u_gold.g_bank[bank].u_bank.read_valid && u_gold.g_bank[bank].u_bank.read_barrier;
    assign operation[4 + bank] = u_gold.g_bank[bank].u_bank.update_valid && u_gold.g_bank[bank].u_bank.update_barrier;
  end

  assign operation[8] = u_gold.barrier_pending;
  assign operation[9] = u_gold.barrier_release;

  always_comb begin
    for (int place = 0; place < 16; place++) begin
      if (held[place])
        assert (!held_slot[place][4] && waiting[held_slot[place][3:0]]
                && slot_mode[held_slot[place][3:0]] == MODE_WAIT);
      for (int other = 0; other < place; other++)
        if (held[place] && held[other])
          assert (held_slot[place] != held_slot[other]);
    end

    for (int slot = 0; slot < 16; slot++)
      if (barrier_waiting[slot])
        assert (barrier_slot == 5'(slot));

    if (|operation)
      for (int place = 0; place < 16; place++)
        if (held[place])
          assert (held_slot[place] != barrier_slot);

    if (u_gold.barrier_pending && u_gold.barrier_older_done)
      assert (held == '0);

    if (held != '0 || |operation)
      assert (u_gold.u_verdict_buffer.slot_busy != '0);

    assert ((operation & (operation - 10'd1)) == '0);
    if (|operation)
      assert (!barrier_slot[4] && barrier_waiting[barrier_slot[3:0]]);
  end

  // The crossbar keeps each hit's bank one-hot.
  for (genvar part = 0; part < 4; part++) begin : g_skid_bank
    logic [3:0] main_bank;
    logic [3:0] skid_bank;

    assign main_bank = u_gold.u_crossbar.g_skid[part].u_skid.main_data[11:8];
    assign skid_bank = u_gold.u_crossbar.g_skid[part].u_skid.skid_data[11:8];

    always_comb begin
      if (held[2*part])
        assert (main_bank != '0 && (main_bank & (main_bank - 4'd1)) == '0);
      if (held[2*part + 1])
        assert (skid_bank != '0 && (skid_bank & (skid_bank - 4'd1)) == '0);
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_release
    always_comb begin
      if (operation[bank])
        assert (u_gold.g_bank[bank].u_bank.read_slot == barrier_slot);
      if (operation[4 + bank])
        assert (u_gold.g_bank[bank].u_bank.update_slot == barrier_slot);
      if (u_gold.barrier_bank[bank])
        assert (!u_gold.g_bank[bank].u_bank.read_valid);
    end
  end

  // READERS OF BUSY
  // The mutant's busy differs only while the read stage is the bank's sole
  // work. The bank must then have no queue operation to release, and the
  // verdict buffer must hold the root clock gate open in its place.
  for (genvar bank = 0; bank < 4; bank++) begin : g_busy
    always_comb
      if (u_gold.g_bank[bank].u_bank.read_valid && !u_gold.g_bank[bank].u_bank.update_valid
          && !(|u_gold.g_bank[bank].u_bank.buffer_valid))
        assert (!u_gold.g_bank[bank].u_bank.barrier_valid && u_gold.ring_busy);
  end
`endif

endmodule

// SRAM macro, cut out of the proof. Its read data is left undriven, and so free.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule

// Clock gate cell, a latch open while the clock is low and an AND, as in the cell library.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic latched;

  always_latch
    if (!CLK)
      latched = ENA || SE;

  assign GCLK = CLK && latched;

endmodule