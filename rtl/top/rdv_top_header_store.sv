// Header store holding bits [125:24] of each lookup by verdict slot for the slow path.
module rdv_top_header_store #(
  parameter int VBUF_DEPTH = 16
) (
  input  logic         clk,
  input  logic         write_valid,
  input  logic [4:0]   write_slot,
  input  logic [101:0] write_data,
  input  logic [VBUF_DEPTH-1:0] read_select,  // one-hot slot
  output logic [101:0] read_data
);

  logic [101:0] entry [VBUF_DEPTH];

  // ENTRIES
  for (genvar slot = 0; slot < VBUF_DEPTH; slot++) begin : gen_entry
    logic entry_load;

    assign entry_load = write_valid && (write_slot == 5'(slot));

    always_ff @(posedge clk) begin
      if (entry_load)
        entry[slot] <= write_data;
    end
  end

  // READ
  // A one-hot AND-OR select keeps the read to a few gate levels, because it
  // feeds the slow-path FIFO in the same cycle.
  always_comb begin
    read_data = '0;
    for (int slot = 0; slot < VBUF_DEPTH; slot++)
      read_data = read_data | (entry[slot] & {102{read_select[slot]}});
  end

endmodule
