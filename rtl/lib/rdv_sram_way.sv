// One 256x128 way memory of a partition, with the BIST port mux.
module rdv_sram_way (
  input  logic         clk,
  input  logic         bist_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  output logic [127:0] rdata
);

  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;

  // BIST MUX
  assign mem_ce    = bist_mode ? bist_ce    : ce;
  assign mem_we    = bist_mode ? bist_we    : we;
  assign mem_addr  = bist_mode ? bist_addr  : addr;
  assign mem_wdata = bist_mode ? bist_wdata : wdata;

  // MACRO
  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (mem_ce),
    .we_in   (mem_we),
    .addr_in (mem_addr),
    .wd_in   (mem_wdata),
    .rd_out  (rdata)
  );

endmodule
