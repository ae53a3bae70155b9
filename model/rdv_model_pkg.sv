package rdv_model_pkg;

  // VERDICT CODES
  localparam int CODE_NEW = 0;
  localparam int CODE_DUPLICATE = 1;
  localparam int CODE_OUTSIDE = 2;
  localparam int CODE_MISS = 3;
  localparam int CODE_CONFIG = 4;
  localparam int CODE_MALFORMED = 5;
  localparam int CODE_ANY = 15;           // directed cases: no expectation
  localparam int CREDIT_ANY = 1 << 20;    // directed cases: no credit expectation

  // QUEUE CREDIT
  localparam int CREDIT_MIN = -32768;
  localparam int CREDIT_MAX = 32767;

  // CONFIGURATION OPCODES
  localparam int OP_INSTALL = 0;
  localparam int OP_INVALIDATE = 1;
  localparam int OP_QUEUE_WRITE = 2;
  localparam int OP_CREDIT_ADD = 3;

  // A way's bit in the slow-path mask may still show its old value while a
  // configuration packet that wrote the way is in flight. We count a packet as
  // in flight for this many accepted packets after it.
  localparam int STALE_PACKETS = 32;

  // FIELD HELPERS
  function automatic logic [1:0] partition_of(logic [27:0] peer);
    logic [1:0] fold = 2'b00;
    for (int group = 0; group < 14; group++)
      fold = fold ^ peer[2*group +: 2];
    return fold;
  endfunction

  function automatic int credit_value(logic [7:0] credit);
    return int'(signed'(credit));
  endfunction

  // Verdict field of a credit count
  function automatic logic [7:0] credit_field(int credit);
    return credit < -128 ? 8'h80 : credit > 127 ? 8'h7f : 8'(credit);
  endfunction

  function automatic string code_name(int code);
    case (code)
      CODE_NEW: return "new";
      CODE_DUPLICATE: return "duplicate";
      CODE_OUTSIDE: return "outside";
      CODE_MISS: return "miss";
      CODE_CONFIG: return "config-done";
      CODE_MALFORMED: return "malformed";
      default: return $sformatf("code-%0d", code);
    endcase
  endfunction

  // HEADER BUILDERS
  function automatic logic [127:0] data_header(logic [27:0] peer, logic [9:0] queue, logic [23:0] psn,
                                               logic [7:0] path, logic [31:0] handle, logic [23:0] reserved);
    return {2'd0, peer, queue, psn, path, handle, reserved};
  endfunction

  function automatic logic [127:0] config_header(int opcode, logic [27:0] peer, logic [1:0] way, logic [9:0] queue,
                                                 logic [23:0] psn, logic [10:0] msn, logic [7:0] credit,
                                                 logic [31:0] handle);
    return {2'd1, peer, queue, psn, 4'(opcode), 2'b00, way, handle, 5'd0, msn, credit};
  endfunction

  // PEER ENTRY
  typedef struct packed {
    logic        valid;
    logic [19:0] tag;
    logic [23:0] expected;
    logic [63:0] bitmap;
    logic [9:0]  queue;
  } entry_t;

  // QUEUE EPOCH
  // State of one queue between two barriers. Hits of different peers may be
  // applied in any order, so a verdict is checked by its position in the epoch.
  class QueueEpoch;
    logic [10:0] base_msn;
    int base_credit;
    int news_accepted;                    // news of the epoch accepted so far
    int news_out;                         // news of the epoch whose verdicts left
    bit taken[int];                       // positions claimed by news
    int last_position[logic [27:0]];      // per peer, for arrival order

    function new(logic [10:0] base_msn, int base_credit);
      this.base_msn = base_msn;
      this.base_credit = base_credit;
      news_accepted = 0;
      news_out = 0;
    endfunction

    function logic [10:0] msn_at(int position);
      return base_msn + 11'(position);
    endfunction

    function int credit_at(int position);
      int credit = base_credit - position;
      return credit < CREDIT_MIN ? CREDIT_MIN : credit;
    endfunction
  endclass

  // EXPECTED VERDICT
  class Expected;
    int index;
    longint accept_cycle;
    logic [127:0] header;
    logic [27:0] peer;
    logic [31:0] handle;
    logic [9:0] queue;
    int code;
    logic [10:0] msn;                     // exact unless from_queue
    logic [7:0] credit;                   // verdict field
    int case_credit;
    bit from_queue;                       // new, duplicate or outside
    QueueEpoch epoch;
    int news_before;                      // epoch news out before this was accepted
    logic [127:0] slowpath;
    logic [3:0] loose_ways;
    bit isolated;
    int case_code;
    string case_text;
  endclass

  // REFERENCE MODEL
  class RdvModel;
    entry_t entries[4][256][4];
    int written_at[4][256][4];            // packet index of the last configuration write
    QueueEpoch epochs[1024];
    logic [10:0] arrival_msn[1024];       // queue state in arrival order, for messages
    int arrival_credit[1024];             // whole count, not the field
    int accepted;
    Expected pending[$];
    Expected slow[4][$];
    int code_count[8];

    function new();
      clear();
      foreach (code_count[code])
        code_count[code] = 0;
    endfunction

    // RESET STATE
    function void clear();
      clear_tables();
      pending.delete();
      foreach (slow[partition])
        slow[partition].delete();
      accepted = 0;
    endfunction

    // The sweep after BIST clears the tables only. Verdicts and slow-path
    // requests that were waiting keep the values fixed when they were accepted.
    function void clear_tables();
      foreach (entries[partition, set, way]) begin
        entries[partition][set][way] = '0;
        written_at[partition][set][way] = -1000000;
      end
      foreach (epochs[queue]) begin
        epochs[queue] = new(11'd0, 0);
        arrival_msn[queue] = 11'd0;
        arrival_credit[queue] = 0;
      end
    endfunction

    function int lookup(logic [27:0] peer);
      logic [1:0] partition = partition_of(peer);
      for (int way = 0; way < 4; way++)
        if (entries[partition][peer[7:0]][way].valid && entries[partition][peer[7:0]][way].tag == peer[27:8])
          return way;
      return -1;
    endfunction

    function entry_t entry_of(logic [27:0] peer, int way);
      return entries[partition_of(peer)][peer[7:0]][way];
    endfunction

    function logic [3:0] valid_ways(logic [1:0] partition, logic [7:0] set);
      logic [3:0] mask;
      for (int way = 0; way < 4; way++)
        mask[way] = entries[partition][set][way].valid;
      return mask;
    endfunction

    function bit drained();
      return pending.size() == 0 && slow[0].size() == 0 && slow[1].size() == 0 && slow[2].size() == 0 &&
             slow[3].size() == 0;
    endfunction

    // ACCEPT
    // Every outcome but the queue order of hits is fixed at acceptance.
    function Expected accept(logic [127:0] header, longint cycle);
      Expected item = new();
      logic [27:0] peer = header[125:98];
      logic [9:0] queue = header[97:88];
      logic [23:0] psn = header[87:64];
      logic [1:0] partition = partition_of(peer);
      logic [7:0] set = peer[7:0];
      int opcode = int'(header[63:60]);
      int way = int'(header[57:56]);

      item.index = accepted;
      item.accept_cycle = cycle;
      item.header = header;
      item.peer = peer;
      item.handle = header[55:24];
      item.queue = queue;
      item.msn = 11'd0;
      item.credit = 8'd0;
      item.from_queue = 0;
      item.case_code = CODE_ANY;
      item.case_credit = CREDIT_ANY;
      accepted++;

      case (header[127:126])
        2'd0: begin
          int hit = lookup(peer);
          if (hit < 0) begin
            item.code = CODE_MISS;
            item.slowpath = {header[127:24], valid_ways(partition, set), partition, 18'd0};
            for (int index = 0; index < 4; index++)
              item.loose_ways[index] = item.index - written_at[partition][set][index] <= STALE_PACKETS;
            slow[partition].push_back(item);
          end else if (entries[partition][set][hit].queue != queue) begin
            item.code = CODE_MALFORMED;
          end else begin
            entry_t entry = entries[partition][set][hit];
            item.code = classify(entry, psn);
            entries[partition][set][hit] = entry;
            item.from_queue = 1;
            item.epoch = epochs[queue];
            item.news_before = epochs[queue].news_out;
            if (item.code == CODE_NEW) begin
              epochs[queue].news_accepted++;
              arrival_msn[queue] = arrival_msn[queue] + 11'd1;
              if (arrival_credit[queue] > CREDIT_MIN)
                arrival_credit[queue]--;
            end
            item.msn = arrival_msn[queue];
            item.credit = credit_field(arrival_credit[queue]);
          end
        end

        2'd1: begin
          case (opcode)
            OP_INSTALL: begin
              entries[partition][set][way] = '{valid: 1'b1, tag: peer[27:8], expected: psn, bitmap: 64'd0, queue: queue};
              written_at[partition][set][way] = item.index;
              item.code = CODE_CONFIG;
            end
            OP_INVALIDATE: begin
              entries[partition][set][way] = '0;
              written_at[partition][set][way] = item.index;
              item.code = CODE_CONFIG;
            end
            OP_QUEUE_WRITE: begin
              // The credit goes through a variable because a function call
              // given straight to a constructor arrives as 0 in the simulator.
              int credit = credit_value(header[7:0]);
              epochs[queue] = new(header[18:8], credit);
              item.code = CODE_CONFIG;
              item.msn = header[18:8];
              item.credit = header[7:0];
              arrival_msn[queue] = item.msn;
              arrival_credit[queue] = credit;
            end
            OP_CREDIT_ADD: begin
              QueueEpoch closing = epochs[queue];
              logic [10:0] msn = closing.msn_at(closing.news_accepted);
              int credit = closing.credit_at(closing.news_accepted) + int'(header[7:0]);
              if (credit > CREDIT_MAX)
                credit = CREDIT_MAX;
              epochs[queue] = new(msn, credit);
              item.code = CODE_CONFIG;
              item.msn = msn;
              item.credit = credit_field(credit);
              arrival_msn[queue] = msn;
              arrival_credit[queue] = credit;
            end
            default: item.code = CODE_MALFORMED;
          endcase
        end

        default: item.code = CODE_MALFORMED;
      endcase

      code_count[item.code]++;
      pending.push_back(item);
      return item;
    endfunction

    // CLASSIFY
    // Updates the entry in place and returns the verdict code.
    function int classify(ref entry_t entry, input logic [23:0] psn);
      logic [23:0] distance = psn - entry.expected;
      if (distance == 24'd0) begin
        int run = 0;
        while (run < 63 && entry.bitmap[run + 1])
          run++;
        entry.expected = entry.expected + 24'(run + 1);
        entry.bitmap = run == 63 ? 64'd0 : entry.bitmap >> (run + 1);
        return CODE_NEW;
      end
      if (distance < 24'd64) begin
        if (entry.bitmap[distance[5:0]])
          return CODE_DUPLICATE;
        entry.bitmap[distance[5:0]] = 1'b1;
        return CODE_NEW;
      end
      if (distance < 24'h800000)
        return CODE_OUTSIDE;
      return CODE_DUPLICATE;
    endfunction

    // VERDICT CHECK
    // Returns an empty string when the verdict is one that the rules allow.
    function string check_verdict(logic [63:0] data, output Expected item);
      logic [31:0] handle = data[63:32];
      logic [9:0] queue = data[31:22];
      int code = int'(data[21:19]);
      logic [10:0] msn = data[18:8];
      logic [7:0] credit = data[7:0];
      string seen = $sformatf("handle %08h queue %0d %s msn %0d credit %0d", handle, queue, code_name(code), msn,
                              credit_value(credit));

      if (pending.size() == 0) begin
        item = null;
        return {"verdict with no packet in flight: ", seen};
      end
      item = pending.pop_front();
      if (handle != item.handle || queue != item.queue || code != item.code)
        return $sformatf("packet %0d (header %032h): expected handle %08h queue %0d %s, seen %s", item.index,
                         item.header, item.handle, item.queue, code_name(item.code), seen);
      if (!item.from_queue) begin
        if (msn != item.msn || credit != item.credit)
          return $sformatf("packet %0d (header %032h): expected msn %0d credit %0d, seen %s", item.index,
                           item.header, item.msn, credit_value(item.credit), seen);
        return "";
      end
      return check_queue_order(item, msn, credit, seen);
    endfunction

    // A new packet takes position k (the k-th new of its epoch), a duplicate or
    // outside packet sees the state after j news. The bounds come from what
    // had left before the packet was accepted and what was accepted by now.
    function string check_queue_order(Expected item, logic [10:0] msn, logic [7:0] credit, string seen);
      QueueEpoch epoch = item.epoch;
      bit is_new = item.code == CODE_NEW;
      int low = item.news_before + (is_new ? 1 : 0);
      int position = low + int'(11'(msn - epoch.msn_at(low)));
      string where = {$sformatf("packet %0d (header %032h, epoch from msn %0d credit %0d, ", item.index, item.header,
                                epoch.base_msn, epoch.base_credit),
                      $sformatf("%0d news out before it arrived, %0d accepted, arrival order gives msn %0d credit %0d)",
                                item.news_before, epoch.news_accepted, item.msn, credit_value(item.credit))};

      if (position > epoch.news_accepted)
        return $sformatf("%s: no allowed order gives %s", where, seen);
      if (is_new && epoch.taken.exists(position))
        return $sformatf("%s: msn %0d was already given to another new packet, seen %s", where, msn, seen);
      if (epoch.last_position.exists(item.peer)) begin
        int last = epoch.last_position[item.peer];
        if (is_new ? position <= last : position < last)
          return $sformatf("%s: peer %07h applied out of arrival order (position %0d after %0d), seen %s", where,
                           item.peer, position, last, seen);
      end
      if (credit != credit_field(epoch.credit_at(position)))
        return $sformatf("%s: msn %0d needs credit %0d (field %0d), seen %s", where, msn, epoch.credit_at(position),
                         credit_value(credit_field(epoch.credit_at(position))), seen);

      epoch.last_position[item.peer] = position;
      if (is_new) begin
        epoch.taken[position] = 1;
        epoch.news_out++;
      end
      return "";
    endfunction

    // SLOW-PATH CHECK
    // Requests of one partition keep arrival order, partitions merge freely.
    function bit slow_matches(Expected item, logic [127:0] data);
      logic [127:0] difference = item.slowpath ^ data;
      difference[23:20] = difference[23:20] & ~item.loose_ways;
      return difference == 128'd0;
    endfunction

    function string check_slowpath(logic [127:0] data, output Expected item);
      item = null;
      for (int partition = 0; partition < 4; partition++)
        if (slow[partition].size() != 0 && slow_matches(slow[partition][0], data)) begin
          item = slow[partition].pop_front();
          return "";
        end
      for (int partition = 0; partition < 4; partition++)
        foreach (slow[partition][position])
          if (slow[partition][position].slowpath[127:24] == data[127:24])
            return $sformatf("slow-path request %032h for packet %0d: expected %032h (loose ways %04b), %0d older requests of partition %0d still queued",
                             data, slow[partition][position].index, slow[partition][position].slowpath,
                             slow[partition][position].loose_ways, position, partition);
      return $sformatf("slow-path request %032h matches no miss in flight", data);
    endfunction
  endclass

endpackage
