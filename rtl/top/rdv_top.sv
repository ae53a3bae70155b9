// Calmwater-RDV top level with the west strip, the east strip and the four partitions.
module rdv_top #(
  parameter int VBUF_DEPTH = 12
) (
  input  logic         clk,
  input  logic         scan_clk,
  input  logic         rst_n,

  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [127:0] hdr_data,

  output logic         verdict_valid,
  input  logic         verdict_ready,
  output logic [63:0]  verdict_data,

  output logic         slowpath_valid,
  input  logic         slowpath_ready,
  output logic [127:0] slowpath_data,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

  input  logic         bist_mode,
  output logic         bist_done,
  output logic         bist_fail
);

  logic         core_clk;
  logic         west_rst_n;
  logic         east_rst_n;
  logic         west_port_rst_n;
  logic         east_port_rst_n;
  logic [3:0]   part_rst_n;

  logic [3:0]   part_bist_mode;
  logic         east_bist_mode;
  logic         ingress_open;

  logic         head_valid;
  logic         head_ready;
  logic [1:0]   head_class;
  logic [1:0]   head_part;
  logic [101:0] head_header;
  logic [18:0]  head_payload;

  logic [3:0]   req_valid;
  logic [3:0]   req_ready;
  logic [7:0]   req_kind;
  logic [7:0]   req_way;
  logic [111:0] req_peer;
  logic [95:0]  req_psn;
  logic [39:0]  req_queue;
  logic [19:0]  req_slot;

  logic [3:0]   hit_valid;
  logic [3:0]   hit_ready;
  logic [19:0]  hit_slot;
  logic [7:0]   hit_code;
  logic [39:0]  hit_queue;

  logic [3:0]   miss_valid;
  logic [3:0]   miss_ready;
  logic [19:0]  miss_slot;
  logic [15:0]  miss_ways;

  logic         slot_write_valid;
  logic [4:0]   slot_write_index;
  logic [31:0]  slot_write_handle;
  logic [9:0]   slot_write_queue;
  logic [1:0]   slot_write_mode;
  logic [2:0]   slot_write_code;
  logic         slot_write_opcode;
  logic [18:0]  slot_write_payload;
  logic         slot_free;
  logic         barrier_done;
  logic         miss_done_valid;
  logic [4:0]   miss_done_slot;

  logic         store_write_valid;
  logic [4:0]   store_write_slot;
  logic [101:0] store_write_data;
  logic [VBUF_DEPTH-1:0] store_read_select;
  logic [101:0] store_read_data;

  logic [3:0]   part_init_done;
  logic [3:0]   part_bist_done;
  logic [3:0]   part_bist_fail;
  logic         east_init_done;
  logic         east_bist_done;
  logic         east_bist_fail;

  logic [3:0]   scan_unused;

  // CLOCK AND RESET
  rdv_clock_mux u_clock_mux (
    .func_clk  (clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  rdv_top_reset u_reset (
    .clk             (core_clk),
    .rst_n_async     (rst_n),
    .west_rst_n      (west_rst_n),
    .east_rst_n      (east_rst_n),
    .west_port_rst_n (west_port_rst_n),
    .east_port_rst_n (east_port_rst_n),
    .part_rst_n      (part_rst_n)
  );

  // SCAN
  // The top's own chains are stitched after placement, so they are tied off here.
  assign scan_unused   = scan_in[3:0];
  assign scan_out[3:0] = 4'b0000;

  // MODE AND STATUS
  rdv_top_control u_control (
    .clk            (core_clk),
    .rst_n          (west_rst_n),
    .bist_mode      (bist_mode),
    .part_init_done (part_init_done),
    .east_init_done (east_init_done),
    .part_bist_done (part_bist_done),
    .part_bist_fail (part_bist_fail),
    .east_bist_done (east_bist_done),
    .east_bist_fail (east_bist_fail),
    .part_bist_mode (part_bist_mode),
    .east_bist_mode (east_bist_mode),
    .ingress_open   (ingress_open),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // WEST STRIP
  // The ingress is the header port's skid buffer, so it takes the port reset.
  rdv_top_ingress u_ingress (
    .clk          (core_clk),
    .rst_n        (west_port_rst_n),
    .open         (ingress_open),
    .bist_mode    (bist_mode),
    .hdr_valid    (hdr_valid),
    .hdr_ready    (hdr_ready),
    .hdr_data     (hdr_data),
    .head_valid   (head_valid),
    .head_ready   (head_ready),
    .head_class   (head_class),
    .head_part    (head_part),
    .head_header  (head_header),
    .head_payload (head_payload)
  );

  rdv_top_dispatch #(
    .VBUF_DEPTH (VBUF_DEPTH)
  ) u_dispatch (
    .clk                (core_clk),
    .rst_n              (west_rst_n),
    .head_valid         (head_valid),
    .head_ready         (head_ready),
    .head_class         (head_class),
    .head_part          (head_part),
    .head_header        (head_header),
    .head_payload       (head_payload),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_kind           (req_kind),
    .req_way            (req_way),
    .req_peer           (req_peer),
    .req_psn            (req_psn),
    .req_queue          (req_queue),
    .req_slot           (req_slot),
    .slot_write_valid   (slot_write_valid),
    .slot_write_index   (slot_write_index),
    .slot_write_handle  (slot_write_handle),
    .slot_write_queue   (slot_write_queue),
    .slot_write_mode    (slot_write_mode),
    .slot_write_code    (slot_write_code),
    .slot_write_opcode  (slot_write_opcode),
    .slot_write_payload (slot_write_payload),
    .slot_free          (slot_free),
    .barrier_done       (barrier_done),
    .store_write_valid  (store_write_valid),
    .store_write_slot   (store_write_slot),
    .store_write_data   (store_write_data)
  );

  rdv_top_header_store #(
    .VBUF_DEPTH (VBUF_DEPTH)
  ) u_header_store (
    .clk         (core_clk),
    .write_valid (store_write_valid),
    .write_slot  (store_write_slot),
    .write_data  (store_write_data),
    .read_select (store_read_select),
    .read_data   (store_read_data)
  );

  rdv_top_slow_path #(
    .VBUF_DEPTH (VBUF_DEPTH)
  ) u_slow_path (
    .clk             (core_clk),
    .rst_n           (west_rst_n),
    .port_rst_n      (west_port_rst_n),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_slot       (miss_slot),
    .miss_ways       (miss_ways),
    .store_read_select (store_read_select),
    .store_read_data (store_read_data),
    .miss_done_valid (miss_done_valid),
    .miss_done_slot  (miss_done_slot),
    .slowpath_valid  (slowpath_valid),
    .slowpath_ready  (slowpath_ready),
    .slowpath_data   (slowpath_data)
  );

  // EAST STRIP
  rdv_east #(
    .VBUF_DEPTH (VBUF_DEPTH)
  ) u_east (
    .clk                (core_clk),
    .rst_n              (east_rst_n),
    .port_rst_n         (east_port_rst_n),
    .scan_en            (scan_en),
    .bist_mode          (east_bist_mode),
    .hit_valid          (hit_valid),
    .hit_ready          (hit_ready),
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
    .slot_free          (slot_free),
    .barrier_done       (barrier_done),
    .verdict_valid      (verdict_valid),
    .verdict_ready      (verdict_ready),
    .verdict_data       (verdict_data),
    .init_done          (east_init_done),
    .bist_done          (east_bist_done),
    .bist_fail          (east_bist_fail)
  );

  // PARTITIONS
  rdv_part u_part0 (
    .clk        (core_clk),
    .rst_n      (part_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .bist_mode  (part_bist_mode[0]),
    .bist_done  (part_bist_done[0]),
    .bist_fail  (part_bist_fail[0]),
    .init_done  (part_init_done[0]),
    .req_valid  (req_valid[0]),
    .req_ready  (req_ready[0]),
    .req_kind   (req_kind[1:0]),
    .req_way    (req_way[1:0]),
    .req_peer   (req_peer[27:0]),
    .req_psn    (req_psn[23:0]),
    .req_queue  (req_queue[9:0]),
    .req_slot   (req_slot[4:0]),
    .hit_valid  (hit_valid[0]),
    .hit_ready  (hit_ready[0]),
    .hit_slot   (hit_slot[4:0]),
    .hit_code   (hit_code[1:0]),
    .hit_queue  (hit_queue[9:0]),
    .miss_valid (miss_valid[0]),
    .miss_ready (miss_ready[0]),
    .miss_slot  (miss_slot[4:0]),
    .miss_ways  (miss_ways[3:0])
  );

  rdv_part u_part1 (
    .clk        (core_clk),
    .rst_n      (part_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .bist_mode  (part_bist_mode[1]),
    .bist_done  (part_bist_done[1]),
    .bist_fail  (part_bist_fail[1]),
    .init_done  (part_init_done[1]),
    .req_valid  (req_valid[1]),
    .req_ready  (req_ready[1]),
    .req_kind   (req_kind[3:2]),
    .req_way    (req_way[3:2]),
    .req_peer   (req_peer[55:28]),
    .req_psn    (req_psn[47:24]),
    .req_queue  (req_queue[19:10]),
    .req_slot   (req_slot[9:5]),
    .hit_valid  (hit_valid[1]),
    .hit_ready  (hit_ready[1]),
    .hit_slot   (hit_slot[9:5]),
    .hit_code   (hit_code[3:2]),
    .hit_queue  (hit_queue[19:10]),
    .miss_valid (miss_valid[1]),
    .miss_ready (miss_ready[1]),
    .miss_slot  (miss_slot[9:5]),
    .miss_ways  (miss_ways[7:4])
  );

  rdv_part u_part2 (
    .clk        (core_clk),
    .rst_n      (part_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8]),
    .bist_mode  (part_bist_mode[2]),
    .bist_done  (part_bist_done[2]),
    .bist_fail  (part_bist_fail[2]),
    .init_done  (part_init_done[2]),
    .req_valid  (req_valid[2]),
    .req_ready  (req_ready[2]),
    .req_kind   (req_kind[5:4]),
    .req_way    (req_way[5:4]),
    .req_peer   (req_peer[83:56]),
    .req_psn    (req_psn[71:48]),
    .req_queue  (req_queue[29:20]),
    .req_slot   (req_slot[14:10]),
    .hit_valid  (hit_valid[2]),
    .hit_ready  (hit_ready[2]),
    .hit_slot   (hit_slot[14:10]),
    .hit_code   (hit_code[5:4]),
    .hit_queue  (hit_queue[29:20]),
    .miss_valid (miss_valid[2]),
    .miss_ready (miss_ready[2]),
    .miss_slot  (miss_slot[14:10]),
    .miss_ways  (miss_ways[11:8])
  );

  rdv_part u_part3 (
    .clk        (core_clk),
    .rst_n      (part_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10]),
    .bist_mode  (part_bist_mode[3]),
    .bist_done  (part_bist_done[3]),
    .bist_fail  (part_bist_fail[3]),
    .init_done  (part_init_done[3]),
    .req_valid  (req_valid[3]),
    .req_ready  (req_ready[3]),
    .req_kind   (req_kind[7:6]),
    .req_way    (req_way[7:6]),
    .req_peer   (req_peer[111:84]),
    .req_psn    (req_psn[95:72]),
    .req_queue  (req_queue[39:30]),
    .req_slot   (req_slot[19:15]),
    .hit_valid  (hit_valid[3]),
    .hit_ready  (hit_ready[3]),
    .hit_slot   (hit_slot[19:15]),
    .hit_code   (hit_code[7:6]),
    .hit_queue  (hit_queue[39:30]),
    .miss_valid (miss_valid[3]),
    .miss_ready (miss_ready[3]),
    .miss_slot  (miss_slot[19:15]),
    .miss_ways  (miss_ways[15:12])
  );

endmodule
