// Hit crossbar and issue stage from the four partitions to the four queue banks.
module rdv_crossbar (
  input  logic        clk,
  input  logic        rst_n,

  // hits from the partitions
  input  logic [3:0]  hit_valid,
  output logic [3:0]  hit_ready,
  input  logic [19:0] hit_slot,
  input  logic [7:0]  hit_code,
  input  logic [39:0] hit_queue,

  // heads against each bank, bit 4*bank+part
  output logic [31:0] head_entry,
  input  logic [15:0] head_forward,
  input  logic [15:0] head_conflict,
  input  logic [3:0]  bank_room,
  input  logic [3:0]  bank_hold,

  // issue to each bank
  output logic [3:0]  issue_valid,
  output logic [3:0]  issue_read,
  output logic [3:0]  issue_forward,
  output logic [19:0] issue_slot,
  output logic [7:0]  issue_code,
  output logic [31:0] issue_entry,

  output logic        busy
);

  localparam int HIT_WIDTH = 19;
  localparam logic [1:0] CODE_MALFORMED = 2'd3;

  logic [3:0]           head_valid;
  logic [3:0]           head_ready;
  logic [HIT_WIDTH-1:0] head_data [4];    // {slot, code, bank one-hot, entry}
  logic [3:0]           head_bank [4];
  logic [3:0]           head_go;          // no conflict, clear to issue once granted
  logic [3:0]           head_read;
  logic [3:0]           head_pass;        // takes the forwarded state
  logic [3:0]           request [4];      // by bank, one bit per head
  logic [3:0]           grant [4];

  // INPUT SKIDS
  // The bank is kept one-hot so that no decode sits in front of the arbiters.
  for (genvar part = 0; part < 4; part++) begin : g_skid
    logic [9:0] queue;
    logic [3:0] bank;

    assign queue = hit_queue[10*part +: 10];
    assign bank  = 4'b0001 << queue[1:0];

    rdv_skid #(
      .WIDTH (HIT_WIDTH)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (hit_valid[part]),
      .in_ready  (hit_ready[part]),
      .in_close  (1'b0),
      .in_data   ({hit_slot[5*part +: 5], hit_code[2*part +: 2], bank, queue[9:2]}),
      .out_valid (head_valid[part]),
      .out_ready (head_ready[part]),
      .out_data  (head_data[part])
    );

    assign head_bank[part]        = head_data[part][11:8];
    assign head_entry[8*part +: 8] = head_data[part][7:0];
  end

  // HEAD HAZARDS
  for (genvar part = 0; part < 4; part++) begin : g_hazard
    logic       stateful;
    logic       forward;
    logic       conflict;

    assign stateful = head_data[part][13:12] != CODE_MALFORMED;

    always_comb begin
      forward  = 1'b0;
      conflict = 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        forward  = forward  || (head_bank[part][bank] && head_forward[4*bank + part]);
        conflict = conflict || (head_bank[part][bank] && head_conflict[4*bank + part]);
      end
    end

    assign head_go[part]   = !(stateful && !forward && conflict);
    assign head_read[part] = stateful && !forward;
    assign head_pass[part] = forward;
  end

  // ARBITERS
  // A head requests only while its bank is not held and has buffer room.
  // Reads wait for room as well as writers, so that a run of duplicates
  // cannot keep the port from the write buffer. All of it comes from flops.
  for (genvar bank = 0; bank < 4; bank++) begin : g_arbiter
    for (genvar part = 0; part < 4; part++) begin : g_request
      assign request[bank][part] = head_valid[part] && head_bank[part][bank] && !bank_hold[bank]
                                && (bank_room[bank] || head_data[part][13:12] == CODE_MALFORMED);
    end

    rdv_crossbar_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[bank]),
      .advance (issue_valid[bank]),
      .grant   (grant[bank])
    );
  end

  // ISSUE
  // A granted head that conflicts holds its bank, and the pointer stays.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [HIT_WIDTH-1:0] winner;
      logic [3:0]           go;
      go     = grant[bank] & head_go;
      winner = '0;
      for (int part = 0; part < 4; part++)
        winner = winner | ({HIT_WIDTH{grant[bank][part]}} & head_data[part]);
      issue_valid[bank]        = |go;
      issue_read[bank]         = |(go & head_read);
      issue_forward[bank]      = |(go & head_pass);
      issue_slot[5*bank +: 5]  = winner[18:14];
      issue_code[2*bank +: 2]  = winner[13:12];
      issue_entry[8*bank +: 8] = winner[7:0];
    end
  end

  assign head_ready = (grant[0] | grant[1] | grant[2] | grant[3]) & head_go;
  assign busy       = |head_valid;

endmodule
