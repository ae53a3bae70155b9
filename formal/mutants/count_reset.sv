// Request FIFO count of the partition ingress with and without its reset enable, behind the top's reset block.
module count_reset (
  input  logic        clk,
  input  logic        rst_n_async,
  input  logic        bist_mode,
  input  logic        init_done,
  input  logic        req_valid,
  input  logic [1:0]  req_kind,
  input  logic [1:0]  req_way,
  input  logic [27:0] req_peer,
  input  logic [23:0] req_psn,
  input  logic [9:0]  req_queue,
  input  logic [4:0]  req_slot,
  input  logic        issue
);

  logic [3:0] stretched_rst_n;
  logic [3:0] part_rst_n;

  rdv_top_reset u_reset (
    .clk         (clk),
    .rst_n_async (rst_n_async),
    .west_rst_n  (),
    .east_rst_n  (),
    .part_rst_n  (stretched_rst_n)
  );

  // The direct task drives the partition reset from the pin, as at the
  // partition's own ports, where a one-cycle reset is allowed.
`ifdef DIRECT
  assign part_rst_n = {4{rst_n_async}};
`else
  assign part_rst_n = stretched_rst_n;
`endif

  // GOLD AND MUTANT
  logic        ready     [2];
  logic        valid     [2];
  logic        follows   [2];
  logic        queued    [2];
  logic [70:0] request   [2];

  rdv_part_ingress u_gold (
    .clk        (clk),
    .rst_n      (part_rst_n[0]),
    .bist_mode  (bist_mode),
    .init_done  (init_done),
    .req_valid  (req_valid),
    .req_ready  (ready[0]),
    .req_kind   (req_kind),
    .req_way    (req_way),
    .req_peer   (req_peer),
    .req_psn    (req_psn),
    .req_queue  (req_queue),
    .req_slot   (req_slot),
    .issue      (issue),
    .s1_valid   (valid[0]),
    .s1_kind    (request[0][70:69]),
    .s1_way     (request[0][68:67]),
    .s1_peer    (request[0][66:39]),
    .s1_psn     (request[0][38:15]),
    .s1_queue   (request[0][14:5]),
    .s1_slot    (request[0][4:0]),
    .s1_follows (follows[0]),
    .queued     (queued[0])
  );

  rdv_part_ingress_mutant u_mutant (
    .clk        (clk),
    .rst_n      (part_rst_n[0]),
    .bist_mode  (bist_mode),
    .init_done  (init_done),
    .req_valid  (req_valid),
    .req_ready  (ready[1]),
    .req_kind   (req_kind),
    .req_way    (req_way),
    .req_peer   (req_peer),
    .req_psn    (req_psn),
    .req_queue  (req_queue),
    .req_slot   (req_slot),
    .issue      (issue),
    .s1_valid   (valid[1]),
    .s1_kind    (request[1][70:69]),
    .s1_way     (request[1][68:67]),
    .s1_peer    (request[1][66:39]),
    .s1_psn     (request[1][38:15]),
    .s1_queue   (request[1][14:5]),
    .s1_slot    (request[1][4:0]),
    .s1_follows (follows[1]),
    .queued     (queued[1])
  );

  // ISSUE
  // The issue stage raises issue only for a request in the issue register.
  always_comb assume (!issue || valid[0]);

  // WHAT THE PARTITION READS
  // queued only opens the root clock gate, which the reset holds open anyway.
  // The request fields are read only with s1_valid, and s1_follows only while
  // S2 holds the request issued in the cycle before.
  logic valid_before = 1'b0;

  always_ff @(posedge clk)
    valid_before <= valid[0];

  always_comb begin
    assert (ready[0] == ready[1]);
    assert (valid[0] == valid[1]);
    if (part_rst_n[0])
      assert (queued[0] == queued[1]);
    if (valid[0])
      assert (request[0] == request[1]);
    if (valid[0] && valid_before)
      assert (follows[0] == follows[1]);
  end

  // STATE
`ifndef DIRECT
  // These checks make the ones above inductive. The reset block's count is a
  // thermometer code, empty or full while the stretched reset is high, so a
  // partition reset always lasts more than one cycle. From the second reset
  // cycle on both counts are 0, and the entries that the counts cover agree.
  logic [1:0] low_cycles = 2'd0;    // edges in a row with the partition reset low, up to 3

  always_ff @(posedge clk)
    low_cycles <= part_rst_n[0] ? 2'd0 : low_cycles == 2'd3 ? 2'd3 : low_cycles + 2'd1;

  logic [1:0]  place        [4];    // position of each entry behind the head
  logic [70:0] gold_entry   [4];
  logic [70:0] mutant_entry [4];

  for (genvar i = 0; i < 4; i++) begin : g_entry
    assign place[i]        = 2'(i) - u_gold.head;
    assign gold_entry[i]   = u_gold.entry[i];
    assign mutant_entry[i] = u_mutant.entry[i];
  end

  always_comb begin
    for (int i = 0; i < 6; i++)
      assert (!u_reset.hold[i+1] || u_reset.hold[i]);
    if (u_reset.stretch_rst_n)
      assert (u_reset.hold == 7'h00 || u_reset.hold == 7'h7f);
    if (!u_reset.stretch_rst_n && u_reset.part_stage[0])
      assert (u_reset.hold == 7'h00);
    assert (stretched_rst_n == {4{u_reset.part_stage[0]}});
    if (low_cycles == 2'd1)
      assert (!u_reset.stretch_rst_n);
    assert (u_gold.head == u_mutant.head);
    assert (u_gold.tail == u_mutant.tail);
    assert (u_gold.count <= 3'd4 && u_mutant.count <= 3'd4);
    assert (u_gold.tail == 2'(u_gold.head + u_gold.count));
    assert (!ready[0] || u_gold.count != 3'd4);
    if (low_cycles != 2'd1)
      assert (u_gold.count == u_mutant.count);
    else
      assert (u_gold.count == 3'd0 && !valid[0] && !ready[0]);
    for (int i = 0; i < 4; i++)
      if (low_cycles != 2'd1 && {1'b0, place[i]} < u_gold.count)
        assert (gold_entry[i] == mutant_entry[i]);
  end
`endif

endmodule
