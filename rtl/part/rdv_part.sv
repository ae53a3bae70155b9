// Peer table partition: four-way lookup, PSN classification and entry update.
module rdv_part (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        bist_mode,
  output logic        bist_done,
  output logic        bist_fail,
  output logic        init_done,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [1:0]  req_kind,
  input  logic [1:0]  req_way,
  input  logic [27:0] req_peer,
  input  logic [23:0] req_psn,
  input  logic [9:0]  req_queue,
  input  logic [4:0]  req_slot,
  output logic        hit_valid,
  input  logic        hit_ready,
  output logic [4:0]  hit_slot,
  output logic [1:0]  hit_code,
  output logic [9:0]  hit_queue,
  output logic        miss_valid,
  input  logic        miss_ready,
  output logic [4:0]  miss_slot,
  output logic [3:0]  miss_ways
);

  // SCAN
  // Chains are stitched after placement, so the scan pins are only tied off here.
  logic [1:0] scan_unused;

  assign scan_unused = scan_in;
  assign scan_out    = 2'b00;

  // BIST MODE REGISTER
  // bist_mode is static in use, so it is registered once at the pin to keep the input
  // delay off the way memory muxes that it selects.
  logic bist_active;

  always_ff @(posedge clk) begin
    bist_active <= bist_mode;
  end

  // ROOT CLOCK GATE
  // Only the ingress, the issue register and the bist_mode flop run on clk. Everything else
  // waits on gated_clk, which opens one cycle before data reaches it. For example, a request
  // in the issue register enables the edge on which S2 loads.
  logic gated_clk;
  logic gate_enable;

  logic        s1_valid;
  logic        queued;
  logic        s2_valid;
  logic        s3_valid;
  logic [1:0]  wb_valid;
  logic        sweep_busy;

  assign gate_enable = !rst_n
                    || bist_active
                    || sweep_busy
                    || queued
                    || s1_valid
                    || s2_valid
                    || s3_valid
                    || (wb_valid != 2'b00)
                    || hit_valid
                    || miss_valid;

  rdv_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // INGRESS
  logic        issue;
  logic        forward;
  logic [1:0]  s1_kind;
  logic [1:0]  s1_way;
  logic [27:0] s1_peer;
  logic [23:0] s1_psn;
  logic [9:0]  s1_queue;
  logic [4:0]  s1_slot;
  logic        s1_follows;

  rdv_part_ingress u_ingress (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_mode  (bist_mode),
    .init_done  (init_done),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_kind   (req_kind),
    .req_way    (req_way),
    .req_peer   (req_peer),
    .req_psn    (req_psn),
    .req_queue  (req_queue),
    .req_slot   (req_slot),
    .issue      (issue),
    .s1_valid   (s1_valid),
    .s1_kind    (s1_kind),
    .s1_way     (s1_way),
    .s1_peer    (s1_peer),
    .s1_psn     (s1_psn),
    .s1_queue   (s1_queue),
    .s1_slot    (s1_slot),
    .s1_follows (s1_follows),
    .queued     (queued)
  );

  // INITIALIZATION SWEEP
  logic [7:0] sweep_address;

  rdv_part_sweep u_sweep (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .bist_mode (bist_active),
    .busy      (sweep_busy),
    .address   (sweep_address),
    .init_done (init_done)
  );

  // ISSUE
  logic [1:0]   s2_kind;
  logic [7:0]   s2_set;
  logic [1:0]   s3_kind;
  logic         s3_hit;
  logic [7:0]   s3_set;
  logic [7:0]   wb_head_set;
  logic [1:0]   wb_head_way;
  logic [127:0] wb_head_word;
  logic [7:0]   wb_tail_set;
  logic         wb_pop;
  logic [2:0]   hit_level;
  logic [2:0]   miss_level;
  logic [3:0]   ram_ce;
  logic [3:0]   ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;

  rdv_part_issue u_issue (
    .bist_mode     (bist_active),
    .init_done     (init_done),
    .sweep_busy    (sweep_busy),
    .sweep_address (sweep_address),
    .s1_valid      (s1_valid),
    .s1_kind       (s1_kind),
    .s1_set        (s1_peer[7:0]),
    .s1_follows    (s1_follows),
    .s2_valid      (s2_valid),
    .s2_kind       (s2_kind),
    .s2_set        (s2_set),
    .s3_valid      (s3_valid),
    .s3_kind       (s3_kind),
    .s3_hit        (s3_hit),
    .s3_set        (s3_set),
    .wb_valid      (wb_valid),
    .wb_head_set   (wb_head_set),
    .wb_head_way   (wb_head_way),
    .wb_head_word  (wb_head_word),
    .wb_tail_set   (wb_tail_set),
    .wb_pop        (wb_pop),
    .hit_level     (hit_level),
    .miss_level    (miss_level),
    .issue         (issue),
    .forward       (forward),
    .ram_ce        (ram_ce),
    .ram_we        (ram_we),
    .ram_addr      (ram_addr),
    .ram_wdata     (ram_wdata)
  );

  // WAY MEMORIES AND BIST
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [127:0] bist_wdata;
  logic [511:0] way_rdata;

  for (genvar w = 0; w < 4; w++) begin : g_way
    rdv_sram_way u_way (
      .clk        (gated_clk),
      .bist_mode  (bist_active),
      .ce         (ram_ce[w]),
      .we         (ram_we[w]),
      .addr       (ram_addr),
      .wdata      (ram_wdata),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata),
      .rdata      (way_rdata[w*128 +: 128])
    );
  end

  rdv_march #(
    .WIDTH (128),
    .COUNT (4)
  ) u_march (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .bist_mode (bist_active),
    .mem_ce    (bist_ce),
    .mem_we    (bist_we),
    .mem_addr  (bist_addr),
    .mem_wdata (bist_wdata),
    .mem_rdata (way_rdata),
    .done      (bist_done),
    .fail      (bist_fail)
  );

  // LOOKUP PIPELINE
  logic         wb_push;
  logic [7:0]   wb_set;
  logic [1:0]   wb_way;
  logic [127:0] wb_word;
  logic         hit_push;
  logic [16:0]  hit_result;
  logic         miss_push;
  logic [8:0]   miss_result;

  rdv_part_lookup u_lookup (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .issue       (issue),
    .forward     (forward),
    .s1_kind     (s1_kind),
    .s1_way      (s1_way),
    .s1_peer     (s1_peer),
    .s1_psn      (s1_psn),
    .s1_queue    (s1_queue),
    .s1_slot     (s1_slot),
    .way_rdata   (way_rdata),
    .s2_valid    (s2_valid),
    .s2_kind     (s2_kind),
    .s2_set      (s2_set),
    .s3_valid    (s3_valid),
    .s3_kind     (s3_kind),
    .s3_hit      (s3_hit),
    .s3_set      (s3_set),
    .wb_push     (wb_push),
    .wb_set      (wb_set),
    .wb_way      (wb_way),
    .wb_word     (wb_word),
    .hit_push    (hit_push),
    .hit_result  (hit_result),
    .miss_push   (miss_push),
    .miss_result (miss_result)
  );

  // WRITE BUFFER
  rdv_part_write_buffer u_write_buffer (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .push      (wb_push),
    .push_set  (wb_set),
    .push_way  (wb_way),
    .push_word (wb_word),
    .pop       (wb_pop),
    .valid     (wb_valid),
    .head_set  (wb_head_set),
    .head_way  (wb_head_way),
    .head_word (wb_head_word),
    .tail_set  (wb_tail_set)
  );

  // RESULT QUEUES
  rdv_part_out_queue #(
    .WIDTH (17),
    .DEPTH (4)
  ) u_hit_queue (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .push      (hit_push),
    .push_data (hit_result),
    .out_ready (hit_ready),
    .out_valid (hit_valid),
    .out_data  ({hit_slot, hit_code, hit_queue}),
    .level     (hit_level)
  );

  rdv_part_out_queue #(
    .WIDTH (9),
    .DEPTH (4)
  ) u_miss_queue (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .push      (miss_push),
    .push_data (miss_result),
    .out_ready (miss_ready),
    .out_valid (miss_valid),
    .out_data  ({miss_slot, miss_ways}),
    .level     (miss_level)
  );

endmodule
