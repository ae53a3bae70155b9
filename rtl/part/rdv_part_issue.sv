// Issue decision for the request in the issue register and control of the way memory ports.
module rdv_part_issue (
  input  logic         bist_mode,
  input  logic         init_done,
  input  logic         sweep_busy,
  input  logic [7:0]   sweep_address,

  input  logic         s1_valid,
  input  logic [1:0]   s1_kind,
  input  logic [7:0]   s1_set,
  input  logic         s1_follows,
  input  logic         s2_valid,
  input  logic [1:0]   s2_kind,
  input  logic [7:0]   s2_set,
  input  logic         s3_valid,
  input  logic [1:0]   s3_kind,
  input  logic         s3_hit,
  input  logic [7:0]   s3_set,

  input  logic [1:0]   wb_valid,
  input  logic [7:0]   wb_head_set,
  input  logic [1:0]   wb_head_way,
  input  logic [127:0] wb_head_word,
  input  logic [7:0]   wb_tail_set,
  output logic         wb_pop,

  input  logic [2:0]   hit_level,
  input  logic [2:0]   miss_level,

  output logic         issue,
  output logic         forward,

  output logic [3:0]   ram_ce,
  output logic [3:0]   ram_we,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wdata
);

  localparam logic [1:0] KIND_LOOKUP     = 2'd0;
  localparam logic [1:0] KIND_INSTALL    = 2'd1;
  localparam logic [1:0] KIND_INVALIDATE = 2'd2;

  logic       s1_lookup;
  logic       s2_lookup;
  logic       s3_lookup;
  logic       s2_writes;
  logic       s3_writes;
  logic       running;

  assign s1_lookup = (s1_kind == KIND_LOOKUP);
  assign s2_lookup = s2_valid && (s2_kind == KIND_LOOKUP);
  assign s3_lookup = s3_valid && (s3_kind == KIND_LOOKUP);
  assign running   = init_done && !bist_mode;

  // A lookup in S2 may still hit and write, so it counts as a writer until S3 knows better.
  assign s2_writes = s2_lookup
                  || (s2_valid && (s2_kind == KIND_INSTALL))
                  || (s2_valid && (s2_kind == KIND_INVALIDATE));
  assign s3_writes = (s3_lookup && s3_hit)
                  || (s3_valid && (s3_kind == KIND_INSTALL))
                  || (s3_valid && (s3_kind == KIND_INVALIDATE));

  // SAME PEER AND SET CONFLICT
  logic same_peer;
  logic conflict;

  assign same_peer = s2_lookup && s1_follows;
  assign conflict  = (s2_writes && (s2_set == s1_set))
                  || (s3_writes && (s3_set == s1_set))
                  || (wb_valid[0] && (wb_head_set == s1_set))
                  || (wb_valid[1] && (wb_tail_set == s1_set));

  // ROOM
  // S2 and S3 never stall, so a read waits until the write buffer and both result queues can
  // take everything already in flight. A full write buffer refuses a read only when S3 may
  // push, because a refused read leaves the port to the buffer head in the same cycle. The
  // result checks are written out as small truth tables since they start the issue path.
  logic wb_room;
  logic hit_room;
  logic miss_room;
  logic result_room;

  assign wb_room = !(wb_valid[1] && s3_writes);

  assign hit_room = (hit_level[2:1] == 2'b00)
                 || ((hit_level == 3'd2) && !(s2_lookup && s3_lookup))
                 || ((hit_level == 3'd3) && !s2_lookup && !s3_lookup);

  assign miss_room = (miss_level[2:1] == 2'b00)
                  || ((miss_level == 3'd2) && !(s2_lookup && s3_lookup))
                  || ((miss_level == 3'd3) && !s2_lookup && !s3_lookup);

  assign result_room = hit_room && miss_room;

  // DECISION
  logic read;

  assign forward = s1_valid && running && s1_lookup && same_peer && result_room;
  assign read    = s1_valid && running && s1_lookup && !same_peer && !conflict && wb_room && result_room;
  assign issue   = forward || read || (s1_valid && running && !s1_lookup);

  // MEMORY PORT
  // Reads go first. The sweep owns the port until it ends, and the write buffer head
  // takes every cycle with no read.
  logic sweep_write;

  assign sweep_write = sweep_busy && !bist_mode;
  assign wb_pop      = wb_valid[0] && !read && !sweep_busy && !bist_mode;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      ram_we[w] = sweep_write || (wb_pop && (wb_head_way == 2'(w)));
      ram_ce[w] = ram_we[w] || read;
    end
  end

  assign ram_addr  = sweep_write ? sweep_address : (read ? s1_set : wb_head_set);
  assign ram_wdata = sweep_write ? 128'd0 : wb_head_word;

endmodule
