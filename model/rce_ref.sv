package rce_ref_pkg;

  import rce_pkg::*;

  localparam int KIND_INIT = 0;
  localparam int KIND_INC = 1;
  localparam int KIND_DEC = 2;

  // One stay of a frame in the overflow table, from its INIT to the zero response.
  class overflow_life;
    int kind[$];            // escape ops in acceptance order, the INIT first
    longint after[$];       // logical count after each op
    int consumed[$];        // candidates for the last op that has reached DRAM
    bit outstanding;
    bit closed;             // the count reached zero in acceptance order
    bit released;           // the zero response has been used

    function new();
      kind.push_back(KIND_INIT);
      after.push_back(15);
      consumed.push_back(-1);
    endfunction

    function void add(int op_kind, longint count_after);
      kind.push_back(op_kind);
      after.push_back(count_after);
    endfunction

    // The ops from index first on add up to zero, so that an entry may leave them without a request.
    function bit cancels_from(int first);
      return after[after.size() - 1] == (first > 0 ? after[first - 1] : 15);
    endfunction

    function string text();
      string s = "";
      for (int j = 0; j < kind.size(); j++) begin
        s = {s, kind[j] == KIND_INIT ? "I" : kind[j] == KIND_INC ? "+" : "-"};
      end
      s = {s, " consumed"};
      foreach (consumed[i]) s = {s, $sformatf(" %0d", consumed[i])};
      return s;
    endfunction
  endclass

  class rce_ref;
    int num_banks;

    // COUNTERS
    longint count[int];                 // logical count, absent means 0
    overflow_life life[int];            // frames whose bank counter holds 15

    // RECLAIM
    int reclaim[int];                   // frames pushed to reclaim and not yet free

    // IN-FLIGHT TABLE
    int hold[int];                      // allocates presented and not retired
    int table_count[int];               // accepted allocates not retired
    int entries;

    // OVERFLOW TABLE IN DRAM
    logic [ADDR_W-1:0] ovf_base;
    longint dram[longint];
    int entry_frame[int];               // outstanding requests by entry
    int entry_epoch[int];
    int epoch;                          // advances at every core reset
    int generation;                     // -1 until seen after a core reset
    int last_generation;
    int resets_since;                   // core resets since last_generation was seen

    // STATISTICS
    longint stat[NUM_STATS];
    int requeue_floor;

    function new(int banks);
      num_banks = banks;
      epoch = 0;
      generation = -1;
      last_generation = -1;
      resets_since = 0;
      reset_core();
    endfunction

    function void reset_core();
      count.delete();
      life.delete();
      reclaim.delete();
      hold.delete();
      table_count.delete();
      entries = 0;
      entry_frame.delete();
      entry_epoch.delete();
      epoch++;
      if (generation >= 0) begin
        last_generation = generation;
        resets_since = 0;
      end
      resets_since++;
      generation = -1;
      clear_stats();
    endfunction

    function void clear_stats();
      for (int i = 0; i < NUM_STATS; i++) stat[i] = 0;
      requeue_floor = 0;
    endfunction

    function longint count_of(int frame);
      return count.exists(frame) ? count[frame] : 0;
    endfunction

    function bit escaped(int frame);
      return life.exists(frame);
    endfunction

    // -1 where INSPECT has no defined answer: an escaped frame that reached zero and has not been freed.
    function int bank_counter(int frame);
      if (life.exists(frame)) return life[frame].closed ? -1 : 15;
      return int'(count_of(frame));
    endfunction

    function bit pending_free(int frame);
      return reclaim.exists(frame) && reclaim[frame] > 0;
    endfunction

    // A frame that a SHARE can take: count 0 and not on its way to the free port.
    function bit idle(int frame);
      return count_of(frame) == 0 && !life.exists(frame) && !pending_free(frame);
    endfunction

    function bit held(int frame);
      return hold.exists(frame) && hold[frame] > 0;
    endfunction

    function void push_reclaim(int frame);
      stat[STAT_RECLAIMS]++;
      if (reclaim.exists(frame)) reclaim[frame]++;
      else reclaim[frame] = 1;
    endfunction

    // UPDATES IN ACCEPTANCE ORDER
    function string update(int frame, logic [1:0] op);
      longint c;
      if (op == OP_NOP) return "";
      if ((frame >> (ROW_W + SLOT_W)) >= num_banks) begin
        stat[STAT_ERR_RANGE]++;
        return "";
      end
      stat[STAT_UPDATES]++;
      c = count_of(frame);
      case (op)
        OP_INC: begin
          if (c == 0) stat[STAT_ERR_INC_ZERO]++;
          else if (life.exists(frame)) begin
            count[frame] = c + 1;
            life[frame].add(KIND_INC, c + 1);
          end else if (c == 14) begin
            overflow_life fresh = new();
            count[frame] = 15;
            life[frame] = fresh;
          end else count[frame] = c + 1;
        end
        OP_DEC: begin
          if (c == 0) stat[STAT_ERR_DEC_ZERO]++;
          else begin
            count[frame] = c - 1;
            if (life.exists(frame)) begin
              life[frame].add(KIND_DEC, c - 1);
              if (c == 1) life[frame].closed = 1'b1;
            end
            if (c == 1) push_reclaim(frame);
          end
        end
        default: begin
          if (life.exists(frame) && c == 0)
            return $sformatf("SHARE of frame %h while its RELEASE may still be pending has no defined outcome", frame);
          if (c == 0) count[frame] = 2;
          else stat[STAT_ERR_SHARE]++;
        end
      endcase
      return "";
    endfunction

    // IN-FLIGHT TABLE
    function void allocate_presented(int frame);
      if (hold.exists(frame)) hold[frame]++;
      else hold[frame] = 1;
    endfunction

    function string allocate_accepted(int frame);
      if (entries >= INFLT_ENTRIES)
        return $sformatf("allocate of frame %h accepted with all %0d entries valid", frame, INFLT_ENTRIES);
      entries++;
      if (table_count.exists(frame)) table_count[frame]++;
      else table_count[frame] = 1;
      stat[STAT_ALLOCATES]++;
      return "";
    endfunction

    function bit in_table(int frame);
      return table_count.exists(frame) && table_count[frame] > 0;
    endfunction

    function void retire(int frame);
      if (in_table(frame)) begin
        table_count[frame]--;
        hold[frame]--;
        entries--;
        stat[STAT_RETIRES]++;
      end else begin
        stat[STAT_ERR_RETIRE]++;
      end
    endfunction

    // FREE PORT
    function string free(int frame);
      if (held(frame)) return $sformatf("frame %h freed while an in-flight entry holds it", frame);
      if (!pending_free(frame)) return $sformatf("frame %h freed but not released, or freed twice", frame);
      if (life.exists(frame)) begin
        if (!life[frame].released) return $sformatf("frame %h freed before its zero response", frame);
        life.delete(frame);
      end
      reclaim[frame]--;
      if (reclaim[frame] == 0) reclaim.delete(frame);
      stat[STAT_FREED]++;
      return "";
    endfunction

    function int unreleased_count();
      int n = 0;
      foreach (reclaim[frame]) if (!held(frame)) n += reclaim[frame];
      return n;
    endfunction

    // OVERFLOW REQUESTS AND RESPONSES
    function longint frame_address(int frame);
      return (longint'(ovf_base) + 4 * longint'(frame)) & ((longint'(1) << ADDR_W) - 1);
    endfunction

    function string request(logic [63:0] data, output longint result);
      logic [1:0] req_op = data[63:62];
      int gen = int'(data[61:59]);
      int entry = int'(data[58:54]);
      longint delta = longint'($signed(data[53:40]));
      longint addr = longint'(data[39:0]);
      longint offset = (addr - longint'(ovf_base)) & ((longint'(1) << ADDR_W) - 1);
      int frame;
      overflow_life l;
      int next[$];
      result = 0;
      stat[STAT_OVF_REQUESTS]++;

      // TAG
      if (generation < 0) begin
        if (last_generation >= 0 && gen != (last_generation + resets_since) % 8)
          return $sformatf("request generation %0d, %0d core resets after generation %0d", gen, resets_since,
                           last_generation);
        generation = gen;
      end else if (gen != generation) begin
        return $sformatf("request generation %0d, expected %0d", gen, generation);
      end
      if (entry_frame.exists(entry))
        return $sformatf("request on entry %0d, which already has one outstanding", entry);

      // ADDRESS
      if (offset < 0 || offset % 4 != 0 || offset / 4 >= 65536)
        return $sformatf("request address %h is no frame's word above base %h", addr, ovf_base);
      frame = int'(offset / 4);
      if (!life.exists(frame)) return $sformatf("request for frame %h, which has no escaped count", frame);
      l = life[frame];
      if (l.outstanding) return $sformatf("second request for frame %h while one is outstanding", frame);
      if (req_op != REQ_ADD && req_op != REQ_INIT) return $sformatf("request op %0d for frame %h", req_op, frame);

      // OPS THAT THE REQUEST MAY CARRY
      // Grouping is free, so a request may carry any run of the ops that follow the last one applied, provided
      // that its delta is their sum.
      if (req_op == REQ_INIT && delta != 0) return $sformatf("INIT for frame %h with delta %0d", frame, delta);
      if (req_op == REQ_ADD && delta == 0) return $sformatf("ADD of delta 0 for frame %h", frame);
      foreach (l.consumed[i]) begin
        int p = l.consumed[i];
        if (p < 0) begin
          if (req_op == REQ_INIT) next.push_back(0);
        end else if (req_op == REQ_ADD) begin
          for (int j = p + 1; j < l.kind.size(); j++) if (l.after[j] - l.after[p] == delta) next.push_back(j);
        end
      end
      next = next.unique();
      if (next.size() == 0)
        return $sformatf("request op %0d delta %0d for frame %h is not what the rules give (ops %s)",
                         req_op, delta, frame, l.text());

      // DRAM
      if (req_op == REQ_INIT) dram[addr] = 15;
      else begin
        if (!dram.exists(addr)) return $sformatf("ADD to frame %h before its INIT", frame);
        if (dram[addr] + delta < 0)
          return $sformatf("ADD %0d takes frame %h below zero in DRAM (%0d)", delta, frame, dram[addr]);
        dram[addr] = dram[addr] + delta;
      end
      result = dram[addr];
      l.consumed = next;
      l.outstanding = 1'b1;
      entry_frame[entry] = frame;
      entry_epoch[entry] = epoch;
      return "";
    endfunction

    // A response is used when its request was sent since the last core reset; every other one is dropped.
    function bit response_used(logic [7:0] tag, int sent_epoch);
      int entry = int'(tag[4:0]);
      return sent_epoch == epoch && entry_frame.exists(entry) && entry_epoch[entry] == epoch;
    endfunction

    function string response(logic [39:0] data, int sent_epoch);
      int entry = int'(data[36:32]);
      longint value = longint'(data[31:0]);
      int frame;
      overflow_life l;
      int next[$];
      if (!response_used(data[39:32], sent_epoch)) begin
        stat[STAT_ERR_RSP_DROPPED]++;
        return "";
      end
      stat[STAT_OVF_RESPONSES]++;
      frame = entry_frame[entry];
      entry_frame.delete(entry);
      entry_epoch.delete(entry);
      l = life[frame];
      l.outstanding = 1'b0;
      foreach (l.consumed[i]) if (l.after[l.consumed[i]] == value) next.push_back(l.consumed[i]);
      if (next.size() == 0) return $sformatf("response %0d for frame %h matches no count in acceptance order", value, frame);
      l.consumed = next;
      if (value == 0) l.released = 1'b1;
      return "";
    endfunction

    function int outstanding_requests();
      return entry_frame.size();
    endfunction

    // Every escaped count has reached DRAM and nothing is outstanding.
    function string settled(int frame);
      overflow_life l = life[frame];
      bit done = 1'b0;
      longint addr = frame_address(frame);
      if (l.outstanding) return $sformatf("frame %h still has a request outstanding", frame);
      if (l.closed) begin
        if (!l.released) return $sformatf("frame %h reached zero but no zero response came back (ops %s)", frame, l.text());
        return "";
      end
      foreach (l.consumed[i]) if (l.consumed[i] >= 0 && l.cancels_from(l.consumed[i] + 1)) done = 1'b1;
      if (!done) return $sformatf("frame %h has escape ops that never reached DRAM (ops %s)", frame, l.text());
      if (!dram.exists(addr) || dram[addr] != count_of(frame))
        return $sformatf("frame %h counts %0d but DRAM holds %0d", frame, count_of(frame), dram.exists(addr) ? dram[addr] : -1);
      return "";
    endfunction

    function int check_settled(ref string report[$]);
      int bad = 0;
      foreach (life[frame]) begin
        string s = settled(frame);
        if (s != "") begin
          report.push_back(s);
          bad++;
        end
      end
      return bad;
    endfunction

  endclass

endpackage
