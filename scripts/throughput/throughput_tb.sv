// Cycle simulation of header throughput for one verdict ring depth.
`timescale 1ns/1ps
module throughput_tb #(parameter int DEPTH = 16, parameter int SPREAD = 0);

  localparam int PEERS = 1024;
  localparam int WARMUP = 2000;
  localparam int WINDOW = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hdr_valid = 1'b0;
  logic hdr_ready;
  logic [127:0] hdr_data = '0;
  logic verdict_valid;
  logic [63:0] verdict_data;
  logic slowpath_valid;
  logic [127:0] slowpath_data;
  logic [11:0] scan_out;
  logic bist_done;
  logic bist_fail;

  always #0.5 clk = ~clk;

  rdv_top #(.VBUF_DEPTH(DEPTH)) dut (
    .clk(clk),
    .scan_clk(1'b0),
    .rst_n(rst_n),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_data(hdr_data),
    .verdict_valid(verdict_valid),
    .verdict_ready(1'b1),
    .verdict_data(verdict_data),
    .slowpath_valid(slowpath_valid),
    .slowpath_ready(1'b1),
    .slowpath_data(slowpath_data),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(12'b0),
    .scan_out(scan_out),
    .bist_mode(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // PEER TABLE
  // Peer i sits in set i[7:0], way i[9:8]; its queue is chosen so that the
  // queue's bank equals the peer's partition, which the workload needs.
  function automatic logic [1:0] partition_of(input logic [27:0] peer);
    logic [1:0] fold;
    fold = '0;
    for (int bit_index = 0; bit_index < 28; bit_index += 2)
      fold ^= peer[bit_index +: 2];
    return fold;
  endfunction

  logic [23:0] next_psn [PEERS];
  int peers_of [4][$];

  function automatic logic [9:0] queue_of(input int peer);
    return 10'((peer & 32'h3fc) | partition_of(28'(peer)));
  endfunction

  logic fire = 1'b0;

  always @(posedge clk)
    fire <= hdr_valid && hdr_ready;

  task automatic send(input logic [127:0] data);
    @(negedge clk);
    hdr_data = data;
    hdr_valid = 1'b1;
    do
      @(negedge clk);
    while (!fire);
    hdr_valid = 1'b0;
  endtask

  function automatic logic [127:0] install(input int peer);
    return {2'd1, 28'(peer), queue_of(peer), 24'd0, 4'd0, 2'd0, 2'(peer >> 8), 32'(peer), 24'd0};
  endfunction

  function automatic logic [127:0] credit_add(input int queue);
    return {2'd1, 28'd0, 10'(queue), 24'd0, 4'd3, 2'd0, 2'd0, 32'hffff_0000, 16'd0, 8'd100};
  endfunction

  function automatic logic [127:0] data_header(input int peer, input int handle);
    return {2'd0, 28'(peer), queue_of(peer), next_psn[peer], 8'(handle), 32'(handle), 24'd0};
  endfunction

  // TRAFFIC
  int accepted;
  int verdicts;
  int wrong;
  longint cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (hdr_valid && hdr_ready)
      accepted <= accepted + 1;
    if (verdict_valid) begin
      verdicts <= verdicts + 1;
      if (verdict_data[21:19] > 3'd1 && verdict_data[21:19] != 3'd4)
        wrong <= wrong + 1;
    end
  end

  initial begin
    int peer;
    int handle;
    int start_accepted;
    int end_accepted;
    longint start_cycle;
    longint end_cycle;
    cycle = 0;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    for (int index = 0; index < PEERS; index++) begin
      next_psn[index] = 24'd0;
      peers_of[partition_of(28'(index))].push_back(index);
    end
    for (int index = 0; index < PEERS; index++)
      send(install(index));
    for (int queue = 0; queue < 1024; queue++)
      send(credit_add(queue));

    handle = 0;
    start_accepted = 0;
    start_cycle = 0;
    @(negedge clk);
    while (handle < WARMUP + WINDOW) begin
      if (SPREAD == 0)
        peer = peers_of[handle % 4][(handle / 4) % peers_of[handle % 4].size()];
      else
        peer = $urandom_range(PEERS - 1);
      hdr_data = data_header(peer, handle);
      hdr_valid = 1'b1;
      do
        @(negedge clk);
      while (!fire);
      next_psn[peer] = next_psn[peer] + 24'd1;
      handle++;
      if (handle == WARMUP) begin
        start_accepted = accepted;
        start_cycle = cycle;
      end
    end
    hdr_valid = 1'b0;
    end_accepted = accepted;
    end_cycle = cycle;
    repeat (200) @(posedge clk);
    $display("depth %0d spread %s headers_per_cycle %0.3f wrong_verdicts %0d",
             DEPTH, SPREAD == 0 ? "workload" : "random",
             real'(end_accepted - start_accepted) / real'(end_cycle - start_cycle), wrong);
    $finish;
  end

  initial begin
    #2000000;
    $display("depth %0d watchdog expired", DEPTH);
    $finish;
  end

endmodule
