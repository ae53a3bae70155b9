// Request FIFO at the partition pins and the issue register behind it.
module rdv_part_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,
  input  logic        init_done,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [1:0]  req_kind,
  input  logic [1:0]  req_way,
  input  logic [27:0] req_peer,
  input  logic [23:0] req_psn,
  input  logic [9:0]  req_queue,
  input  logic [4:0]  req_slot,

  input  logic        issue,
  output logic        s1_valid,
  output logic [1:0]  s1_kind,
  output logic [1:0]  s1_way,
  output logic [27:0] s1_peer,
  output logic [23:0] s1_psn,
  output logic [9:0]  s1_queue,
  output logic [4:0]  s1_slot,
  output logic        s1_follows,    // same peer as the request before it
  output logic        queued
);

  localparam int REQUEST_BITS = 71;

  logic [REQUEST_BITS-1:0] request;
  logic [REQUEST_BITS-1:0] entry [0:3];
  logic [1:0]              head;
  logic [1:0]              tail;
  logic [2:0]              count;

  assign request = {req_kind, req_way, req_peer, req_psn, req_queue, req_slot};
  assign queued  = (count != 3'd0);

  // HANDSHAKE
  logic accept;
  logic s1_free;
  logic s1_load;
  logic push;
  logic pop;
  logic [2:0] next_count;

  assign accept     = req_valid && req_ready;
  assign s1_free    = !s1_valid || issue;
  assign s1_load    = s1_free && (queued || accept);
  assign pop        = s1_free && queued;
  assign push       = accept && !(s1_free && !queued);
  assign next_count = count + 3'(push) - 3'(pop);

  // FIFO
  // An empty FIFO is bypassed, so a request accepted in one cycle is in the issue register in
  // the next. The free tail entry samples the pins whenever req_valid is high and only the tail
  // pointer waits for a transfer, which keeps the issue decision off the entry enables. With
  // no traffic the entry and the issue register hold, so their clock gates stay closed.
  logic full;

  assign full = (count == 3'd4);

  always_ff @(posedge clk) begin
    if (!full && req_valid)
      entry[tail] <= request;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || push)
      tail <= !rst_n ? 2'd0 : tail + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pop)
      head <= !rst_n ? 2'd0 : head + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || push || pop)
      count <= !rst_n ? 3'd0 : next_count;
  end

  // READY
  // req_ready is a flop, so it never depends on req_valid in the same cycle.
  always_ff @(posedge clk) begin
    req_ready <= rst_n && !bist_mode && init_done && (next_count != 3'd4);
  end

  // ISSUE REGISTER
  // s1_valid alone says whether the register holds a request, so the data loads whenever
  // the register is free and a request is waiting or at the pins, accepted or not.
  logic [REQUEST_BITS-1:0] next_request;

  assign next_request = queued ? entry[head] : request;

  always_ff @(posedge clk) begin
    if (!rst_n || s1_load || issue)
      s1_valid <= rst_n && s1_load;
  end

  always_ff @(posedge clk) begin
    if (s1_free && (queued || req_valid))
      {s1_kind, s1_way, s1_peer, s1_psn, s1_queue, s1_slot} <= next_request;
  end

  // SAME PEER AS PREDECESSOR
  // The peer compare for forwarding is made while a request enters S1, against the request
  // that leaves S1 for S2 in the same cycle, so the issue decision only reads a flop. The
  // flag counts only with lookups in both S1 and S2, and S2 holds one only if S1 did issue.
  logic [27:0] next_peer;

  assign next_peer = next_request[66:39];

  always_ff @(posedge clk) begin
    s1_follows <= (next_peer == s1_peer);
  end

endmodule
