// Queue-state bank: read, update and buffered write-back of one SRAM.
module rdv_queue_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep,
  input  logic [7:0]  sweep_address,

  // issue from the crossbar, already clear of hazards
  input  logic        issue_valid,
  input  logic        issue_read,
  input  logic        issue_forward,
  input  logic [4:0]  issue_slot,
  input  logic [1:0]  issue_code,
  input  logic [7:0]  issue_entry,

  // hazards of the four crossbar heads against this bank
  input  logic [31:0] head_entry,
  output logic [3:0]  head_forward,
  output logic [3:0]  head_conflict,
  output logic        room,

  // queue operation released by the barrier
  input  logic        barrier_valid,
  output logic        barrier_accept,
  input  logic [4:0]  barrier_slot,
  input  logic [7:0]  barrier_entry,
  input  logic        barrier_opcode,    // 0 queue write, 1 credit add
  input  logic [18:0] barrier_payload,

  // slot completion
  output logic        done_valid,
  output logic        done_barrier,
  output logic [4:0]  done_slot,
  output logic [2:0]  done_code,
  output logic [10:0] done_sequence,
  output logic [7:0]  done_credit,

  output logic        busy,

  // memory BIST
  input  logic        bist_mode,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] bist_rdata
);

  localparam int BUFFER_DEPTH = 4;
  localparam logic [1:0] CODE_NEW       = 2'd0;
  localparam logic [1:0] CODE_MALFORMED = 2'd3;

  // ISSUE (cycle 6)
  logic        barrier_issue;
  logic        start;
  logic        start_read;
  logic        start_barrier;
  logic [4:0]  start_slot;
  logic [1:0]  start_code;
  logic [7:0]  start_entry;
  logic        start_forward;

  // READ (cycle 7)
  logic        read_valid;
  logic        read_barrier;
  logic [4:0]  read_slot;
  logic [1:0]  read_code;
  logic [7:0]  read_entry;
  logic        read_forward;
  logic        read_stateful;
  logic        read_writer;

  // UPDATE (cycle 8)
  logic        update_valid;
  logic        update_barrier;
  logic [4:0]  update_slot;
  logic [1:0]  update_code;
  logic [7:0]  update_entry;
  logic        update_forward;
  logic        update_stateful;
  logic        update_writer;
  logic [26:0] update_stored;   // {credit, sequence} as read
  logic [26:0] update_state;
  logic [26:0] update_next;
  logic [26:0] forward_state;
  logic [7:0]  credit_field;    // verdict credit, clamped
  logic        opcode;          // bank copies of the barrier's opcode and payload
  logic [18:0] payload;

  // WRITE BUFFER
  logic [BUFFER_DEPTH-1:0] buffer_valid;
  logic [7:0]              buffer_entry [BUFFER_DEPTH];
  logic [26:0]             buffer_state [BUFFER_DEPTH];
  logic [1:0]              buffer_head;
  logic [1:0]              buffer_tail;
  logic [2:0]              buffer_count;
  logic [2:0]              buffer_claimed;
  logic                    buffer_push;
  logic                    buffer_pop;

  // SRAM PORT
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  // ISSUE SELECT
  // A queue operation waits for an empty bank, so it needs no hazard check.
  // The crossbar is held while it is released, so the two never meet.
  // The sweep drops whatever is in the read and update stages, so nothing is
  // issued from the cycle in which bist_mode reaches the bank to the end of
  // the sweep, and a queue operation taken as BIST starts waits for the
  // cleared table.
  assign barrier_issue  = barrier_valid && !busy && !bist_mode && !sweep;
  assign barrier_accept = barrier_issue;

  assign start         = issue_valid || barrier_issue;
  assign start_read    = issue_read || barrier_issue;
  assign start_barrier = barrier_issue;
  assign start_slot    = barrier_issue ? barrier_slot : issue_slot;
  assign start_code    = barrier_issue ? CODE_NEW : issue_code;
  assign start_entry   = barrier_issue ? barrier_entry : issue_entry;
  assign start_forward = issue_forward && !barrier_issue;

  // HEAD HAZARDS
  // Every head is compared here, whatever its bank, so that only a one-bit
  // select per head is left behind the arbiters in the crossbar.
  for (genvar part = 0; part < 4; part++) begin : g_head
    logic [7:0] entry;

    assign entry = head_entry[8*part +: 8];

    assign head_forward[part] = read_valid && read_stateful && read_entry == entry;

    always_comb begin
      head_conflict[part] = update_valid && update_writer && update_entry == entry;
      for (int index = 0; index < BUFFER_DEPTH; index++)
        head_conflict[part] = head_conflict[part] || (buffer_valid[index] && buffer_entry[index] == entry);
    end
  end

  // Count every writer already in flight as if no write-back could drain
  // before the next one lands, so the buffer can never overflow.
  assign buffer_claimed = buffer_count + 3'(read_valid && read_writer) + 3'(update_valid && update_writer);
  assign room           = buffer_claimed < 3'(BUFFER_DEPTH);

  // SRAM PORT SELECT
  // The late read decision sits last in the address mux.
  assign buffer_pop = !sweep && !start_read && buffer_valid[buffer_head];
  assign ram_ce     = rst_n && (sweep || start_read || buffer_pop);
  assign ram_we     = !start_read;
  assign ram_addr   = issue_read ? issue_entry
                    : barrier_issue ? barrier_entry
                    : sweep ? sweep_address : buffer_entry[buffer_head];
  assign ram_wdata  = sweep ? 64'd0 : {37'd0, buffer_state[buffer_head]};

  rdv_sram_queue u_sram (
    .clk        (clk),
    .bist_mode  (bist_mode),
    .ce         (ram_ce),
    .we         (ram_we),
    .addr       (ram_addr),
    .wdata      (ram_wdata),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (ram_rdata)
  );

  assign bist_rdata = ram_rdata;

  // READ STAGE
  always_ff @(posedge clk) begin
    read_valid <= rst_n && !sweep && start;
  end

  // The barrier register holds until the next queue operation, which waits
  // for this one to finish, so a copy taken at issue serves the update stage
  // and keeps the wire from the barrier off the credit adder.
  always_ff @(posedge clk) begin
    if (barrier_issue) begin
      opcode  <= barrier_opcode;
      payload <= barrier_payload;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_barrier <= start_barrier;
      read_slot    <= start_slot;
      read_code    <= start_code;
      read_entry   <= start_entry;
      read_forward <= start_forward;
    end
  end

  assign read_stateful = read_barrier || read_code != CODE_MALFORMED;
  assign read_writer   = read_barrier || read_code == CODE_NEW;

  // UPDATE STAGE
  always_ff @(posedge clk) begin
    update_valid <= rst_n && !sweep && read_valid;
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      update_barrier <= read_barrier;
      update_slot    <= read_slot;
      update_code    <= read_code;
      update_entry   <= read_entry;
      update_forward <= read_forward;
    end
  end

  // Read data is valid only in the cycle after the read.
  always_ff @(posedge clk) begin
    if (read_valid && read_stateful && !read_forward)
      update_stored <= ram_rdata[26:0];
  end

  assign update_stateful = update_barrier || update_code != CODE_MALFORMED;
  assign update_writer   = update_barrier || update_code == CODE_NEW;
  assign update_state    = update_forward ? forward_state : update_stored;

  // QUEUE UPDATE
  // The credit is kept in 16 bits, so the count of posted buffers stays exact
  // far beyond the verdict's 8-bit field, which shows it clamped.
  always_comb begin
    logic [10:0] sequence_now;
    logic [15:0] credit_now;
    logic [16:0] credit_sum;
    logic [15:0] credit_less;
    logic [15:0] credit_more;

    sequence_now = update_state[10:0];
    credit_now   = update_state[26:11];

    credit_less = credit_now == 16'h8000 ? 16'h8000 : credit_now - 16'd1;
    credit_sum  = {credit_now[15], credit_now} + {9'd0, payload[7:0]};
    credit_more = !credit_sum[16] && credit_sum[15] ? 16'h7fff : credit_sum[15:0];

    if (update_barrier && !opcode)
      update_next = {{8{payload[7]}}, payload[7:0], payload[18:8]};
    else if (update_barrier)
      update_next = {credit_more, sequence_now};
    else if (update_code == CODE_NEW)
      update_next = {credit_less, sequence_now + 11'd1};
    else
      update_next = update_state;
  end

  // VERDICT CREDIT
  // The verdict's 8-bit field is worked out beside the 16-bit update, from
  // the low ten bits of the credit and a range check on the rest, so the
  // full adder and its hold stay off the path to the verdict ring.
  always_comb begin
    logic [15:0] credit_now;
    logic        credit_low;
    logic        credit_high;
    logic [10:0] credit_step;
    logic [10:0] credit_near;

    credit_now  = update_state[26:11];
    credit_low  = credit_now[15] && !(&credit_now[14:9]);
    credit_high = !credit_now[15] && |credit_now[14:9];

    if (update_barrier)
      credit_step = {3'd0, payload[7:0]};
    else if (update_code == CODE_NEW)
      credit_step = 11'h7ff;
    else
      credit_step = 11'd0;
    credit_near = {credit_now[9], credit_now[9:0]} + credit_step;

    if (update_barrier && !opcode)
      credit_field = payload[7:0];
    else if (credit_low)
      credit_field = 8'h80;
    else if (credit_high)
      credit_field = 8'h7f;
    else if (credit_near[10] && !(&credit_near[9:7]))
      credit_field = 8'h80;
    else if (!credit_near[10] && |credit_near[9:7])
      credit_field = 8'h7f;
    else
      credit_field = credit_near[7:0];
  end

  always_ff @(posedge clk) begin
    if (update_valid && update_stateful)
      forward_state <= update_next;
  end

  // COMPLETION
  assign done_valid    = update_valid;
  assign done_barrier  = update_valid && update_barrier;
  assign done_slot     = update_slot;
  assign done_code     = update_barrier ? 3'd4 : update_code == CODE_MALFORMED ? 3'd5 : {1'b0, update_code};
  assign done_sequence = update_stateful ? update_next[10:0] : 11'd0;
  assign done_credit   = update_stateful ? credit_field : 8'd0;

  // WRITE BUFFER
  // The sweep empties the buffer, because BIST can start with write-backs
  // still waiting, and they must not land on top of the next sweep.
  assign buffer_push = update_valid && update_writer;

  always_ff @(posedge clk) begin
    if (!rst_n || sweep || buffer_push || buffer_pop) begin
      buffer_head  <= !rst_n || sweep ? 2'd0 : buffer_head + 2'(buffer_pop);
      buffer_tail  <= !rst_n || sweep ? 2'd0 : buffer_tail + 2'(buffer_push);
      buffer_count <= !rst_n || sweep ? 3'd0 : buffer_count + 3'(buffer_push) - 3'(buffer_pop);
    end
  end

  for (genvar index = 0; index < BUFFER_DEPTH; index++) begin : g_buffer
    logic load;
    logic clear;

    assign load  = buffer_push && buffer_tail == 2'(index);
    assign clear = buffer_pop && buffer_head == 2'(index);

    always_ff @(posedge clk) begin
      if (!rst_n || sweep || load || clear)
        buffer_valid[index] <= rst_n && !sweep && load;
    end

    always_ff @(posedge clk) begin
      if (load) begin
        buffer_entry[index] <= update_entry;
        buffer_state[index] <= update_next;
      end
    end
  end

  assign busy = read_valid || update_valid || |buffer_valid;

endmodule
