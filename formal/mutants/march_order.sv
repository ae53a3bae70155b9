// March C- engine of a partition: every address it reads was written by it since bist_mode rose.
module march_order (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_mode,
  input  logic [511:0] mem_rdata,
  input  logic [7:0]   watched        // any one address, held for the whole trace
);

  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;

  rdv_march #(
    .WIDTH (128),
    .COUNT (4)
  ) u_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .bist_mode (bist_mode),
    .mem_ce    (mem_ce),
    .mem_we    (mem_we),
    .mem_addr  (mem_addr),
    .mem_wdata (mem_wdata),
    .mem_rdata (mem_rdata),
    .done      (),
    .fail      ()
  );

  logic [7:0] watched_before = 8'd0;
  logic       started = 1'b0;

  always_ff @(posedge clk) begin
    watched_before <= watched;
    started        <= 1'b1;
  end

  always_comb
    if (started)
      assume (watched == watched_before);

  // The way memories follow the engine for as long as bist_mode is high, so
  // a write by the engine stands until bist_mode falls.
  logic written = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode)
      written <= 1'b0;
    else if (mem_ce && mem_we && mem_addr == watched)
      written <= 1'b1;
  end

  always_comb
    if (mem_ce && !mem_we && mem_addr == watched)
      assert (written);

  // ENGINE STATE
  // Element 0 writes every address in ascending order before any read, which
  // these checks state in a form that induction can use.
  always_comb begin
    assert (u_march.element <= 3'd5);
    assert (!(u_march.running && u_march.finished));
    if (!u_march.running && !u_march.finished)
      assert (u_march.element == 3'd0 && u_march.address == 8'd0 && !u_march.phase && !written);
    if (u_march.running && u_march.element == 3'd0)
      assert (!u_march.phase && written == (watched < u_march.address));
    if (u_march.running && u_march.element != 3'd0)
      assert (written);
    if (u_march.finished)
      assert (written);
  end

endmodule
