// Header ingress skid buffer with the request class and partition decoded ahead of it.
module rdv_top_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         open,
  input  logic         bist_mode,
  input  logic         hdr_valid,
  output logic         hdr_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] hdr_data,     // bits [23:19] are reserved
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         head_valid,
  input  logic         head_ready,
  output logic [1:0]   head_class,   // 0 lookup, 1 peer configuration, 2 queue operation, 3 malformed
  output logic [1:0]   head_part,
  output logic [101:0] head_header,  // header bits [125:24]
  output logic [18:0]  head_payload  // header bits [18:0]
);

  logic [1:0]   hdr_type;
  logic [3:1]   hdr_opcode;
  logic [27:0]  hdr_peer;
  logic [1:0]   hdr_class;
  logic [1:0]   hdr_part;
  logic         in_close;
  logic [124:0] skid_in;
  logic [124:0] skid_out;

  // DECODE
  // Class and partition are worked out on the input side of the skid buffer
  // to keep the XOR fold off the dispatch path.
  assign hdr_type   = hdr_data[127:126];
  assign hdr_opcode = hdr_data[63:61];
  assign hdr_peer   = hdr_data[125:98];

  always_comb begin
    if (hdr_type == 2'd0)
      hdr_class = 2'd0;
    else if (hdr_type != 2'd1 || hdr_opcode[3:2] != 2'd0)
      hdr_class = 2'd3;
    else if (!hdr_opcode[1])
      hdr_class = 2'd1;
    else
      hdr_class = 2'd2;
  end

  always_comb begin
    hdr_part = '0;
    for (int group = 0; group < 14; group++)
      hdr_part = hdr_part ^ hdr_peer[2*group +: 2];
  end

  // SKID BUFFER
  // The buffer keeps its contents while the ingress is closed, because a
  // header can be taken on the edge on which bist_mode rises. bist_mode also
  // closes it directly, since open is registered from it and hdr_ready
  // would otherwise stay 1 for a cycle after a one-cycle bist_mode pulse.
  assign in_close = bist_mode || !open;
  assign skid_in  = {hdr_class, hdr_part, hdr_data[125:24], hdr_data[18:0]};

  rdv_skid #(
    .WIDTH (125)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (hdr_valid),
    .in_ready  (hdr_ready),
    .in_close  (in_close),
    .in_data   (skid_in),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (skid_out)
  );

  assign head_class   = skid_out[124:123];
  assign head_part    = skid_out[122:121];
  assign head_header  = skid_out[120:19];
  assign head_payload = skid_out[18:0];

endmodule
