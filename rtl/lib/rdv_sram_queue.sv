// Queue-state SRAM (256x64) with the memory BIST port mux.
module rdv_sram_queue (
  input  logic        clk,
  input  logic        bist_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] rdata
);

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;

  // BIST MUX
  assign ram_ce    = bist_mode ? bist_ce    : ce;
  assign ram_we    = bist_mode ? bist_we    : we;
  assign ram_addr  = bist_mode ? bist_addr  : addr;
  assign ram_wdata = bist_mode ? bist_wdata : wdata;

  // MACRO
  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rdata)
  );

endmodule
