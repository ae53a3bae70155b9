// Dispatcher that allocates verdict slots and issues partition requests and slot writes.
module rdv_top_dispatch #(
  parameter int VBUF_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  // header at the ingress head
  input  logic         head_valid,
  output logic         head_ready,
  input  logic [1:0]   head_class,
  input  logic [1:0]   head_part,
  input  logic [101:0] head_header,
  input  logic [18:0]  head_payload,

  // partition requests
  output logic [3:0]   req_valid,
  input  logic [3:0]   req_ready,
  output logic [7:0]   req_kind,
  output logic [7:0]   req_way,
  output logic [111:0] req_peer,
  output logic [95:0]  req_psn,
  output logic [39:0]  req_queue,
  output logic [19:0]  req_slot,

  // slot writes to the verdict buffer
  output logic         slot_write_valid,
  output logic [4:0]   slot_write_index,
  output logic [31:0]  slot_write_handle,
  output logic [9:0]   slot_write_queue,
  output logic [1:0]   slot_write_mode,
  output logic [2:0]   slot_write_code,
  output logic         slot_write_opcode,
  output logic [18:0]  slot_write_payload,
  input  logic         slot_free,
  input  logic         barrier_done,

  // header store write
  output logic         store_write_valid,
  output logic [4:0]   store_write_slot,
  output logic [101:0] store_write_data
);

  localparam logic [4:0] LAST_SLOT = 5'(VBUF_DEPTH - 1);

  logic [27:0] head_peer;
  logic [9:0]  head_queue;
  logic [23:0] head_psn;
  logic        head_opcode;
  logic [1:0]  head_way;
  logic [31:0] head_handle;
  logic [1:0]  head_kind;

  logic [3:0]  part_free;
  logic        target_free;
  logic        slot_open;
  logic        fire;
  logic [3:0]  req_load;
  logic [3:0]  req_valid_q;

  logic [4:0]  next_slot;
  logic [VBUF_DEPTH-1:0] occupied;   // thermometer count of slots in use
  logic [VBUF_DEPTH-1:0] occupied_up;
  logic [VBUF_DEPTH-1:0] occupied_down;
  logic        ring_full;
  logic        ring_load;
  logic        barrier_pending;
  logic        barrier_load;

  logic        write_valid_q;
  logic        write_load;

  // FIELDS
  assign head_peer   = head_header[101:74];
  assign head_queue  = head_header[73:64];
  assign head_psn    = head_header[63:40];
  assign head_opcode = head_header[36];
  assign head_way    = head_header[33:32];
  assign head_handle = head_header[31:0];

  // lookup 0, install 1, invalidate 2
  assign head_kind = (head_class == 2'd1) ? {head_opcode, !head_opcode} : 2'd0;

  // DISPATCH DECISION
  // req_ready arrives late from the partitions, so it only enters through the
  // final select and AND.
  assign part_free   = ~req_valid_q | req_ready;
  assign target_free = part_free[head_part];
  assign slot_open   = !ring_full || slot_free;
  assign fire        = head_valid && slot_open && !barrier_pending && (head_class[1] || target_free);
  assign head_ready  = fire;

  // REQUEST REGISTERS
  for (genvar part = 0; part < 4; part++) begin : gen_request
    logic valid_load;

    assign req_load[part] = fire && !head_class[1] && (head_part == 2'(part));
    assign valid_load     = !rst_n || req_load[part] || (req_valid_q[part] && req_ready[part]);

    always_ff @(posedge clk) begin
      if (valid_load)
        req_valid_q[part] <= rst_n && req_load[part];
    end

    always_ff @(posedge clk) begin
      if (req_load[part]) begin
        req_kind[2*part +: 2]    <= head_kind;
        req_way[2*part +: 2]     <= head_way;
        req_peer[28*part +: 28]  <= head_peer;
        req_psn[24*part +: 24]   <= head_psn;
        req_queue[10*part +: 10] <= head_queue;
        req_slot[5*part +: 5]    <= next_slot;
      end
    end
  end

  assign req_valid = req_valid_q;

  // SLOT RING
  // The count of slots in use is kept as a thermometer code, so that the late
  // fire signal only selects between neighbouring bits.
  assign ring_full     = occupied[VBUF_DEPTH-1];
  assign ring_load     = !rst_n || (fire != slot_free);
  assign occupied_up   = {occupied[VBUF_DEPTH-2:0], 1'b1};
  assign occupied_down = {1'b0, occupied[VBUF_DEPTH-1:1]};

  always_ff @(posedge clk) begin
    if (ring_load)
      occupied <= !rst_n ? '0 : (fire ? occupied_up : occupied_down);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || fire)
      next_slot <= (!rst_n || next_slot == LAST_SLOT) ? '0 : next_slot + 5'd1;
  end

  // BARRIER
  assign barrier_load = !rst_n || fire || barrier_done;

  always_ff @(posedge clk) begin
    if (barrier_load)
      barrier_pending <= rst_n && (fire ? (head_class == 2'd2) : (barrier_pending && !barrier_done));
  end

  // SLOT WRITE
  // mode 0 waits for the partition, 1 completes with the code, 2 is a queue operation
  assign write_load = !rst_n || fire || write_valid_q;

  always_ff @(posedge clk) begin
    if (write_load)
      write_valid_q <= rst_n && fire;
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      slot_write_index   <= next_slot;
      slot_write_handle  <= head_handle;
      slot_write_queue   <= head_queue;
      slot_write_mode    <= {head_class == 2'd2, head_class[0]};
      slot_write_code    <= {2'b10, head_class == 2'd3};
      slot_write_opcode  <= head_opcode;
      slot_write_payload <= head_payload;
    end
  end

  assign slot_write_valid = write_valid_q;

  // HEADER STORE
  // Only lookups can miss, so only their headers are stored.
  assign store_write_valid = fire && (head_class == 2'd0);
  assign store_write_slot  = next_slot;
  assign store_write_data  = head_header;

endmodule
