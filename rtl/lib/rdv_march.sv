// March C- engine that tests COUNT single-port memories of WIDTH bits side by side.
module rdv_march #(
  parameter int WIDTH = 128,
  parameter int COUNT = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   bist_mode,
  output logic                   mem_ce,
  output logic                   mem_we,
  output logic [7:0]             mem_addr,
  output logic [WIDTH-1:0]       mem_wdata,
  input  logic [COUNT*WIDTH-1:0] mem_rdata,
  output logic                   done,
  output logic                   fail
);

  logic       clear;
  logic       running;
  logic       finished;
  logic [2:0] element;     // 0 w0, 1 r0w1, 2 r1w0, 3 r0w1 down, 4 r1w0 down, 5 r0
  logic [7:0] address;
  logic       phase;       // second operation of a read-write pair
  logic       check;
  logic       expect_one;
  logic       start;
  logic       step;
  logic       element_end;

  // ELEMENT DECODE
  logic paired;            // read followed by write at each address
  logic descending;
  logic is_read;
  logic read_one;
  logic write_one;
  logic last_phase;
  logic last_address;
  logic last_element;
  logic next_descending;

  assign paired          = (element >= 3'd1) && (element <= 3'd4);
  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign is_read         = (paired && !phase) || (element == 3'd5);
  assign read_one        = (element == 3'd2) || (element == 3'd4);
  assign write_one       = (element == 3'd1) || (element == 3'd3);
  assign last_phase      = !paired || phase;
  assign last_address    = descending ? (address == 8'd0) : (address == 8'd255);
  assign last_element    = (element == 3'd5);
  assign next_descending = (element == 3'd2) || (element == 3'd3);

  // MEMORY PORT
  assign mem_ce    = running;
  assign mem_we    = running && !is_read;
  assign mem_addr  = address;
  assign mem_wdata = {WIDTH{write_one}};

  // SEQUENCE
  // The engine returns to idle whenever bist_mode is low, so a new test starts from the first element.
  assign clear = !rst_n || !bist_mode;

  assign start       = !running && !finished;
  assign step        = running;
  assign element_end = running && last_phase && last_address;

  always_ff @(posedge clk) begin
    if (clear || start || (element_end && last_element))
      running <= clear ? 1'b0 : start;
  end

  always_ff @(posedge clk) begin
    if (clear || (element_end && last_element))
      finished <= !clear;
  end

  always_ff @(posedge clk) begin
    if (clear || step)
      phase <= clear ? 1'b0 : !last_phase;
  end

  always_ff @(posedge clk) begin
    if (clear || (element_end && !last_element))
      element <= clear ? 3'd0 : element + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (clear || (step && last_phase)) begin
      if (clear)
        address <= 8'd0;
      else if (last_address)
        address <= next_descending ? 8'd255 : 8'd0;
      else if (descending)
        address <= address - 8'd1;
      else
        address <= address + 8'd1;
    end
  end

  // COMPARE
  // Read data is checked in the cycle after the read, the only cycle in which it is valid.
  logic mismatch;

  assign mismatch = |(mem_rdata ^ {(COUNT * WIDTH){expect_one}});

  always_ff @(posedge clk) begin
    if (clear || step || check)
      check <= !clear && step && is_read;
  end

  always_ff @(posedge clk) begin
    if (step && is_read)
      expect_one <= read_one;
  end

  always_ff @(posedge clk) begin
    if (clear || (check && mismatch))
      fail <= !clear;
  end

  always_ff @(posedge clk) begin
    if (clear || finished)
      done <= !clear && !check;
  end

endmodule
