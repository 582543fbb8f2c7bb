// Unit bench of the ingress, the bank queues and the banks against a counter model.
`timescale 1ns/1ps

module rce_bank_path_tb;
  import rce_pkg::*;

  localparam int NUM_BANKS = 8;
  localparam int LEVEL_W = $clog2(QUEUE_DEPTH + 1);
  localparam int FRAMES = 1 << FRAME_W;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DESIGN
  logic                                  upd_valid = 1'b0;
  logic                                  upd_ready;
  logic [LANES*FRAME_W-1:0]              upd_frame = '0;
  logic [LANES*2-1:0]                    upd_op = '0;
  logic                                  inspect_valid = 1'b0;
  logic [FRAME_W-1:0]                    inspect_frame = '0;
  logic                                  inspect_taken;
  logic [2:0]                            ev_updates;
  logic [2:0]                            ev_range;
  logic [NUM_BANKS-1:0][LEVEL_W-1:0]     queue_level;
  bank_op_t [LANES:0]                    lane_op;
  logic [NUM_BANKS-1:0][LANES:0]         lane_write;
  logic [NUM_BANKS-1:0]                  bank_init_done;
  logic [NUM_BANKS-1:0]                  head_valid;
  bank_op_t [NUM_BANKS-1:0]              head;
  logic [NUM_BANKS-1:0]                  head_pop;
  logic [NUM_BANKS-1:0]                  reclaim_room = '1;
  logic [NUM_BANKS-1:0]                  reclaim_valid;
  logic [NUM_BANKS-1:0][FRAME_W-1:0]     reclaim_frame;
  logic [NUM_BANKS-1:0]                  esc_valid;
  esc_op_t [NUM_BANKS-1:0]               esc_op;
  logic [NUM_BANKS-1:0]                  esc_pop = '0;
  logic [NUM_BANKS-1:0]                  release_valid = '0;
  logic [FRAME_W-1:0]                    release_frame = '0;
  logic [OVF_ENTRY_W-1:0]                release_entry = '0;
  logic [NUM_BANKS-1:0]                  release_ready;
  logic [NUM_BANKS-1:0]                  release_done;
  logic [NUM_BANKS-1:0][OVF_ENTRY_W-1:0] release_done_entry;
  logic [NUM_BANKS-1:0]                  inspect_done;
  logic [NUM_BANKS-1:0][COUNT_W-1:0]     inspect_count;
  logic [NUM_BANKS-1:0][1:0]             ev_inc_zero;
  logic [NUM_BANKS-1:0][1:0]             ev_dec_zero;
  logic [NUM_BANKS-1:0]                  ev_share;

  rce_ingress #(.NUM_BANKS(NUM_BANKS)) u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_frame     (upd_frame),
    .upd_op        (upd_op),
    .accept_enable (&bank_init_done),
    .queue_level   (queue_level),
    .lane_op       (lane_op),
    .lane_write    (lane_write),
    .inspect_valid (inspect_valid),
    .inspect_frame (inspect_frame),
    .inspect_taken (inspect_taken),
    .ev_updates    (ev_updates),
    .ev_range      (ev_range)
  );

  // Probes into the banks, for ordering and the final memory check.
  logic [NUM_BANKS-1:0]              probe_release_issue;
  logic [NUM_BANKS-1:0]              probe_dead;
  logic [NUM_BANKS-1:0]              probe_write;
  logic [NUM_BANKS-1:0]              probe_busy;
  logic [NUM_BANKS-1:0]              probe_escape_stop;
  logic [NUM_BANKS-1:0]              probe_pop_and_drop;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    rce_bank_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .lane_op    (lane_op),
      .lane_write (lane_write[b]),
      .level      (queue_level[b]),
      .head_valid (head_valid[b]),
      .head       (head[b]),
      .pop        (head_pop[b])
    );

    rce_bank #(.BANK_INDEX(b)) u_bank (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (1'b0),
      .init_done          (bank_init_done[b]),
      .head_valid         (head_valid[b]),
      .head               (head[b]),
      .head_pop           (head_pop[b]),
      .reclaim_room       (reclaim_room[b]),
      .reclaim_valid      (reclaim_valid[b]),
      .reclaim_frame      (reclaim_frame[b]),
      .esc_valid          (esc_valid[b]),
      .esc_op             (esc_op[b]),
      .esc_pop            (esc_pop[b]),
      .release_valid      (release_valid[b]),
      .release_frame      (release_frame),
      .release_entry      (release_entry),
      .release_ready      (release_ready[b]),
      .release_done       (release_done[b]),
      .release_done_entry (release_done_entry[b]),
      .inspect_done       (inspect_done[b]),
      .inspect_count      (inspect_count[b]),
      .ev_inc_zero        (ev_inc_zero[b]),
      .ev_dec_zero        (ev_dec_zero[b]),
      .ev_share           (ev_share[b])
    );

    assign probe_release_issue[b] = u_bank.release_issue;
    assign probe_dead[b] = u_bank.escape_any_dead;
    assign probe_write[b] = u_bank.init_done && u_bank.sram_enable && u_bank.sram_write;
    assign probe_busy[b] = u_bank.data_valid || u_bank.modify_valid || u_bank.wb_pending;
    assign probe_escape_stop[b] = u_bank.init_done && head_valid[b] && u_bank.head_may_escape && !u_bank.escape_room;
    assign probe_pop_and_drop[b] = u_bank.pop_taken && u_bank.escape_drop != '0;
  end

  function automatic logic [COUNT_W-1:0] memory_count(input int frame);
    logic [ROW_BITS-1:0] row;
    int bank;
    bank = frame >> (ROW_W + SLOT_W);
    row = '0;
    case (bank)
      0: row = g_bank[0].u_bank.u_sram.u_macro.memory[(frame >> SLOT_W) % 256];
      1: row = g_bank[1].u_bank.u_sram.u_macro.memory[(frame >> SLOT_W) % 256];
      2: row = g_bank[2].u_bank.u_sram.u_macro.memory[(frame >> SLOT_W) % 256];
      3: row = g_bank[3].u_bank.u_sram.u_macro.memory[(frame >> SLOT_W) % 256];
      4: row = g_bank[4].u_bank.u_sram.u_macro.memory[(frame >> SLOT_W) % 256];
      5: row = g_bank[5].u_bank.u_sram.u_macro.memory[(frame >> SLOT_W) % 256];
      6: row = g_bank[6].u_bank.u_sram.u_macro.memory[(frame >> SLOT_W) % 256];
      default: row = g_bank[7].u_bank.u_sram.u_macro.memory[(frame >> SLOT_W) % 256];
    endcase
    return row[(frame % 32)*COUNT_W+:COUNT_W];
  endfunction

  // MODEL
  typedef struct {
    bank_op_t op;
    int       accepted;
  } queued_t;

  typedef struct {
    int                 cycle;
    logic               reclaim;
    logic [FRAME_W-1:0] frame;
    logic               inspect;
    logic [COUNT_W-1:0] count;
    logic               share;
    logic               escape;
    esc_op_t            escape_op;
    logic               release_mark;
  } event_t;

  typedef struct {
    logic               active;
    logic               loaded;
    logic [FRAME_W-1:0] frame;
    logic [4:0]         entry;
    int                 issued;
    int                 dead;
  } release_t;

  logic [COUNT_W-1:0] model [FRAMES];
  queued_t            expect_queue [NUM_BANKS][$];
  event_t             expect_event [NUM_BANKS][$];
  esc_op_t            expect_escape [NUM_BANKS][$];
  release_t           release_state [NUM_BANKS];
  logic [FRAME_W-1:0] dram_frames [$];

  int cycle = 0;
  int errors = 0;
  int beat_cycle = 0;
  int inspect_pending = 0;
  int model_inc_zero = 0;
  int model_dec_zero = 0;
  int seen_inc_zero = 0;
  int seen_dec_zero = 0;
  int accepted_updates = 0;
  int window_updates = 0;
  int window_start = 0;
  int latency_max = 0;
  int latency_min = 1000;
  int latency_last = 0;
  int last_issue [NUM_BANKS];
  int releases_done = 0;
  int escapes_popped = 0;
  int dead_ops = 0;
  int escape_stops = 0;
  int pop_and_drops = 0;

  // TEST SETTINGS
  string test_name = "random";
  int    seed = 1;
  int    run_cycles = 6000;
  int    pop_percent = 70;
  int    room_percent = 90;
  int    valid_percent = 80;
  int    release_percent = 5;
  int    inspect_percent = 3;
  int    frame_pool = 8;
  int    inc_percent = 55;
  int    dec_percent = 22;
  int    hot_rows [6] = '{0, 3, 4, 100, 200, 255};
  logic  writing_ops = 1'b0;
  int    only_bank = -1;
  logic  room_runs = 1'b0;
  logic  offering = 1'b1;
  logic  draining = 1'b0;
  logic  manual_pending = 1'b0;
  logic  beat_taken = 1'b0;
  logic  inspect_seen = 1'b0;
  logic [NUM_BANKS-1:0] release_taken = '0;
  logic [LANES*FRAME_W-1:0] manual_frame;
  logic [LANES*2-1:0]       manual_op;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // BEAT GENERATION
  logic [COUNT_W-1:0] plan [FRAMES];

  function automatic logic [FRAME_W-1:0] pick_frame();
    int frame;
    if (writing_ops) begin
      frame = $urandom() % FRAMES;
      if (only_bank >= 0) begin
        frame = frame % 8192 + only_bank * 8192;
      end
    end else begin
      // few rows and slots per bank, so that row hazards and escapes are frequent
      frame = hot_rows[$urandom() % 6] * 32 + ($urandom() % frame_pool);
      frame = frame + ($urandom() % NUM_BANKS) * 8192;
    end
    return FRAME_W'(frame);
  endfunction

  // Workload ops are chosen from the planned counts so that every update writes.
  function automatic logic [1:0] pick_op(input logic [FRAME_W-1:0] frame);
    int roll;
    roll = $urandom() % 100;
    if (writing_ops) begin
      if (plan[frame] == 0) begin
        plan[frame] = 2;
        return OP_SHARE;
      end
      if (plan[frame] == 15 || plan[frame] == 14 || roll < 40) begin
        plan[frame] = plan[frame] - 1'b1;
        return OP_DEC;
      end
      plan[frame] = plan[frame] + 1'b1;
      return OP_INC;
    end
    if (roll < 5) begin
      return OP_NOP;
    end
    if (roll < 5 + inc_percent) begin
      return OP_INC;
    end
    if (roll < 5 + inc_percent + dec_percent) begin
      return OP_DEC;
    end
    return OP_SHARE;
  endfunction

  task automatic new_beat();
    for (int k = 0; k < LANES; k++) begin
      upd_frame[k*FRAME_W+:FRAME_W] = pick_frame();
      upd_op[k*2+:2] = pick_op(upd_frame[k*FRAME_W+:FRAME_W]);
    end
  endtask

  // APPLY ONE ISSUED OP
  task automatic apply_op(input int b, input bank_op_t op, input int accepted);
    event_t             result;
    logic [FRAME_W-1:0] frame;
    logic [COUNT_W-1:0] count;
    logic               writes;
    frame = {BANK_W'(b), op.row, op.slot};
    count = model[frame];
    writes = op.op == OP_SHARE ? count == 0 : count != 0 && count != 15;
    result = '{cycle: cycle + 3, reclaim: 1'b0, frame: frame, inspect: 1'b0, count: '0, share: 1'b0,
               escape: 1'b0, escape_op: '{kind: ESC_INC, frame: frame}, release_mark: 1'b0};
    if (op.inspect) begin
      result.inspect = 1'b1;
      result.count = count;
    end else begin
      case (op.op)
        OP_INC: begin
          if (count == 0) begin
            model_inc_zero++;
          end else if (count == 15) begin
            result.escape = 1'b1;
          end else begin
            model[frame] = count + 1'b1;
            if (count == 14) begin
              result.escape = 1'b1;
              result.escape_op.kind = ESC_INIT;
            end
          end
        end
        OP_DEC: begin
          if (count == 0) begin
            model_dec_zero++;
          end else if (count == 15) begin
            result.escape = 1'b1;
            result.escape_op.kind = ESC_DEC;
          end else begin
            model[frame] = count - 1'b1;
            result.reclaim = count == 1;
            if (count == 1 && !reclaim_room[b]) begin
              fail($sformatf("bank %0d reads a DEC to zero without reclaim room", b));
            end
          end
        end
        OP_SHARE: begin
          if (count == 0) begin
            model[frame] = 2;
          end else begin
            result.share = 1'b1;
          end
        end
        default: fail("NOP reached a bank");
      endcase
      if (writes) begin
        latency_last = cycle + 3 - accepted;
        latency_max = latency_last > latency_max ? latency_last : latency_max;
        latency_min = latency_last < latency_min ? latency_last : latency_min;
      end else begin
        latency_last = 0;
      end
    end
    expect_event[b].push_back(result);
  endtask

  task automatic apply_release(input int b);
    event_t             result;
    logic [FRAME_W-1:0] frame;
    frame = release_state[b].frame;
    if (model[frame] != 15) begin
      fail($sformatf("RELEASE of frame %h at count %0d", frame, model[frame]));
    end
    model[frame] = 0;
    release_state[b].issued = cycle;
    if (!reclaim_room[b]) begin
      fail($sformatf("bank %0d reads a RELEASE without reclaim room", b));
    end
    result = '{cycle: cycle + 3, reclaim: 1'b1, frame: frame, inspect: 1'b0, count: '0, share: 1'b0,
               escape: 1'b0, escape_op: '{kind: ESC_INC, frame: frame}, release_mark: 1'b1};
    expect_event[b].push_back(result);
  endtask

  // CHECK REGISTERED OUTPUTS
  task automatic check_outputs();
    if ($isunknown({upd_ready, queue_level, head_valid, head_pop, lane_write, inspect_taken, ev_updates, ev_range,
                    bank_init_done, reclaim_valid, esc_valid, release_ready, release_done, inspect_done,
                    inspect_count, ev_inc_zero, ev_dec_zero, ev_share})) begin
      fail("control output unknown after reset");
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      event_t expected;
      logic   have;
      have = expect_event[b].size() > 0 && expect_event[b][0].cycle == cycle;
      if (have) begin
        expected = expect_event[b].pop_front();
      end else begin
        expected = '{cycle: 0, reclaim: 1'b0, frame: '0, inspect: 1'b0, count: '0, share: 1'b0,
                     escape: 1'b0, escape_op: '{kind: ESC_INC, frame: '0}, release_mark: 1'b0};
      end
      if (expect_event[b].size() > 0 && expect_event[b][0].cycle < cycle) begin
        fail($sformatf("bank %0d missed an event", b));
        void'(expect_event[b].pop_front());
      end
      if (reclaim_valid[b] !== expected.reclaim || (expected.reclaim && reclaim_frame[b] !== expected.frame)) begin
        fail($sformatf("bank %0d reclaim %b %h, expected %b %h", b, reclaim_valid[b], reclaim_frame[b],
                       expected.reclaim, expected.frame));
      end
      if (inspect_done[b] !== expected.inspect || inspect_count[b] !== expected.count) begin
        fail($sformatf("bank %0d inspect %b %0d, expected %b %0d", b, inspect_done[b], inspect_count[b],
                       expected.inspect, expected.count));
      end
      if (ev_share[b] !== expected.share) begin
        fail($sformatf("bank %0d ev_share %b, expected %b", b, ev_share[b], expected.share));
      end
      if (expected.inspect) begin
        inspect_pending--;
      end
      if (expected.escape) begin
        expect_escape[b].push_back(expected.escape_op);
      end

      // Ops of the released frame still in the FIFO are dead from stage M on.
      if (expected.release_mark) begin
        release_state[b].dead = 0;
        for (int j = expect_escape[b].size() - 1; j >= 0; j--) begin
          if (expect_escape[b][j].frame == expected.frame) begin
            dead_ops++;
            release_state[b].dead++;
            if (expect_escape[b][j].kind == ESC_INC) begin
              model_inc_zero++;
            end else if (expect_escape[b][j].kind == ESC_DEC) begin
              model_dec_zero++;
            end else begin
              fail("ESC_INIT queued behind a RELEASE of its frame");
            end
            expect_escape[b].delete(j);
          end
        end
      end

      seen_inc_zero += int'(ev_inc_zero[b]);
      seen_dec_zero += int'(ev_dec_zero[b]);

      if (release_done[b]) begin
        if (!release_state[b].active || release_state[b].issued < 0) begin
          fail($sformatf("bank %0d release_done without a RELEASE", b));
        end else begin
          if (release_done_entry[b] !== release_state[b].entry) begin
            fail($sformatf("bank %0d release_done_entry %0d, expected %0d", b, release_done_entry[b],
                           release_state[b].entry));
          end
          // The dead ops drain at one per cycle from stage M, so the finish is exact.
          if (cycle != release_state[b].issued + 4 + (release_state[b].dead > 1 ? release_state[b].dead : 1)) begin
            fail($sformatf("bank %0d release_done at %0d, issued %0d with %0d dead ops", b, cycle,
                           release_state[b].issued, release_state[b].dead));
          end
          if (probe_dead[b]) begin
            fail($sformatf("bank %0d release_done with dead ops left", b));
          end
          release_state[b].active = 1'b0;
          releases_done++;
        end
      end
      if (release_state[b].active && release_state[b].issued >= 0
          && cycle > release_state[b].issued + 6 + ESC_DEPTH) begin
        fail($sformatf("bank %0d release_done late", b));
        release_state[b].active = 1'b0;
      end
      if (release_ready[b] && release_state[b].active) begin
        fail($sformatf("bank %0d release_ready during a RELEASE", b));
      end
    end
  endtask

  // DRIVE INPUTS FOR THIS CYCLE
  // Inputs change only here, after the edge that took them.
  task automatic drive_inputs();
    if (beat_taken) begin
      upd_valid = 1'b0;
      beat_taken = 1'b0;
    end
    if (inspect_seen) begin
      inspect_valid = 1'b0;
      inspect_seen = 1'b0;
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (release_taken[b]) begin
        release_valid[b] = 1'b0;
        release_taken[b] = 1'b0;
      end
    end

    // escape pops, acting as the overflow unit
    for (int b = 0; b < NUM_BANKS; b++) begin
      esc_pop[b] = 1'b0;
      if (esc_valid[b] && (draining || ($urandom() % 100) < pop_percent)) begin
        esc_pop[b] = 1'b1;
        escapes_popped++;
        if (expect_escape[b].size() == 0) begin
          fail($sformatf("bank %0d presents an escape op that the model lacks", b));
        end else begin
          esc_op_t expected;
          expected = expect_escape[b].pop_front();
          if (esc_op[b] !== expected) begin
            fail($sformatf("bank %0d escape %0d %h, expected %0d %h", b, esc_op[b].kind, esc_op[b].frame,
                           expected.kind, expected.frame));
          end
          if (expected.kind == ESC_INIT) begin
            dram_frames.push_back(expected.frame);
          end
        end
      end
    end

    // reclaim room
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (room_runs) begin
        reclaim_room[b] = draining || (cycle / 40) % 2 == 0;
      end else begin
        reclaim_room[b] = draining || ($urandom() % 100) < room_percent;
      end
    end

    // RELEASE, at most one presented at a time
    if (release_valid == '0 && dram_frames.size() > 0 && ($urandom() % 100) < release_percent) begin
      int pick;
      int b;
      pick = $urandom() % dram_frames.size();
      b = dram_frames[pick] >> (ROW_W + SLOT_W);
      if (!release_state[b].active) begin
        release_frame = dram_frames[pick];
        release_entry = 5'($urandom());
        release_valid[b] = 1'b1;
        dram_frames.delete(pick);
      end
    end

    // INSPECT
    if (!inspect_valid && inspect_pending == 0 && offering && ($urandom() % 100) < inspect_percent) begin
      inspect_valid = 1'b1;
      inspect_frame = pick_frame();
    end

    // update beat
    if (manual_pending && !upd_valid) begin
      upd_valid = 1'b1;
      upd_frame = manual_frame;
      upd_op = manual_op;
      manual_pending = 1'b0;
    end else if (!offering) begin
      upd_valid = 1'b0;
    end else if (!upd_valid && ($urandom() % 100) < valid_percent) begin
      upd_valid = 1'b1;
      new_beat();
    end
  endtask

  // OBSERVE TRANSFERS AT THE COMING EDGE
  task automatic observe_transfers();
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (head_pop[b] && probe_release_issue[b]) begin
        fail($sformatf("bank %0d issues a RELEASE and a queue op together", b));
      end
      if (head_pop[b]) begin
        if (expect_queue[b].size() == 0) begin
          fail($sformatf("bank %0d pops an empty model queue", b));
        end else begin
          queued_t entry;
          entry = expect_queue[b].pop_front();
          if (head[b] !== entry.op) begin
            fail($sformatf("bank %0d head %h, expected %h", b, head[b], entry.op));
          end
          apply_op(b, entry.op, entry.accepted);
        end
        last_issue[b] = cycle;
      end
      if (probe_release_issue[b]) begin
        apply_release(b);
      end
      for (int k = 0; k <= LANES; k++) begin
        if (lane_write[b][k]) begin
          expect_queue[b].push_back('{op: lane_op[k], accepted: k < LANES ? beat_cycle : cycle});
        end
      end
      if (release_valid[b] && release_ready[b]) begin
        release_state[b] = '{active: 1'b1, loaded: 1'b1, frame: release_frame, entry: release_entry, issued: -1,
                             dead: 0};
        release_taken[b] = 1'b1;
      end
    end

    escape_stops += $countones(probe_escape_stop);
    pop_and_drops += $countones(probe_pop_and_drop);

    if (inspect_valid && inspect_taken) begin
      inspect_seen = 1'b1;
      inspect_pending++;
    end

    if (ev_updates != 3'(0) || ev_range != 3'(0)) begin
      accepted_updates += int'(ev_updates);
      if (cycle >= window_start) begin
        window_updates += int'(ev_updates);
      end
      if (ev_range != 3'(0)) begin
        fail("lane counted out of range with eight banks");
      end
    end

    if (upd_valid && upd_ready) begin
      beat_cycle = cycle;
      beat_taken = 1'b1;
    end
  endtask

  // ONE CYCLE
  task automatic step();
    @(negedge clk);
    cycle++;
    check_outputs();
    drive_inputs();
    #1;
    observe_transfers();
  endtask

  task automatic clear_model();
    for (int f = 0; f < FRAMES; f++) begin
      model[f] = '0;
      plan[f] = '0;
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      expect_queue[b].delete();
      expect_event[b].delete();
      expect_escape[b].delete();
      release_state[b] = '{active: 1'b0, loaded: 1'b0, frame: '0, entry: '0, issued: -1, dead: 0};
      last_issue[b] = 0;
    end
    dram_frames.delete();
    inspect_pending = 0;
    model_inc_zero = 0;
    model_dec_zero = 0;
    seen_inc_zero = 0;
    seen_dec_zero = 0;
    upd_valid = 1'b0;
    inspect_valid = 1'b0;
    release_valid = '0;
    esc_pop = '0;
    beat_taken = 1'b0;
    inspect_seen = 1'b0;
    release_taken = '0;
  endtask

  task automatic reset_design();
    rst_n = 1'b0;
    clear_model();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int c = 0; c < 300 && !(&bank_init_done); c++) begin
      @(negedge clk);
      cycle++;
      if (upd_ready) begin
        fail("upd_ready before the banks are zeroed");
      end
    end
    if (!(&bank_init_done)) begin
      fail("banks not zeroed after 300 cycles");
    end
    @(negedge clk);
    cycle++;
    @(negedge clk);
    cycle++;
    if (!upd_ready) begin
      fail("upd_ready low with empty queues");
    end
  endtask

  task automatic drain();
    int idle;
    offering = 1'b0;
    draining = 1'b1;
    idle = 0;
    for (int c = 0; c < 4000 && idle < 40; c++) begin
      step();
      if (head_valid == '0 && probe_busy == '0 && esc_valid == '0 && !inspect_valid && release_valid == '0
          && queue_level == '0) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
    if (idle < 40) begin
      fail("design did not drain");
    end
    draining = 1'b0;
    offering = 1'b1;
  endtask

  task automatic final_checks();
    int mismatches;
    mismatches = 0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (expect_queue[b].size() != 0 || expect_event[b].size() != 0 || expect_escape[b].size() != 0) begin
        fail($sformatf("bank %0d model not empty: %0d %0d %0d", b, expect_queue[b].size(),
                       expect_event[b].size(), expect_escape[b].size()));
      end
      if (release_state[b].active) begin
        fail($sformatf("bank %0d RELEASE never finished", b));
      end
    end
    for (int f = 0; f < FRAMES; f++) begin
      if (memory_count(f) !== model[f]) begin
        mismatches++;
        if (mismatches < 5) begin
          fail($sformatf("frame %h holds %0d, model %0d", f, memory_count(f), model[f]));
        end
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("%0d counters differ from the model", mismatches));
    end
    if (seen_inc_zero != model_inc_zero || seen_dec_zero != model_dec_zero) begin
      fail($sformatf("errors inc %0d dec %0d, model %0d %0d", seen_inc_zero, seen_dec_zero,
                     model_inc_zero, model_dec_zero));
    end
  endtask

  // LATENCY AND FORWARDING
  // Write edge of the last update of a burst of four into one bank, relative to acceptance.
  task automatic burst_finish(input logic same_row, output int finish);
    logic [FRAME_W-1:0] frame;
    int last_write;
    for (int k = 0; k < LANES; k++) begin
      if (same_row) begin
        frame = {3'd2, 8'd17, 5'(k)};
      end else begin
        frame = {3'd2, 8'(40 + k), 5'd3};
      end
      manual_frame[k*FRAME_W+:FRAME_W] = frame;
      manual_op[k*2+:2] = model[frame] == 0 ? OP_SHARE : OP_INC;
    end
    manual_pending = 1'b1;
    last_write = 0;
    for (int c = 0; c < 40; c++) begin
      step();
      if (probe_write[2]) begin
        last_write = cycle;
      end
    end
    finish = last_write - beat_cycle;
  endtask

  task automatic run_latency();
    int same_finish;
    int other_finish;
    valid_percent = 0;
    inspect_percent = 0;
    release_percent = 0;
    pop_percent = 100;
    room_percent = 100;

    // single updates into idle banks
    for (int n = 0; n < 24; n++) begin
      logic [FRAME_W-1:0] frame;
      frame = FRAME_W'($urandom());
      manual_frame = '0;
      manual_op = '0;
      manual_frame[(n%LANES)*FRAME_W+:FRAME_W] = frame;
      manual_op[(n%LANES)*2+:2] = model[frame] == 0 ? OP_SHARE : OP_INC;
      manual_pending = 1'b1;
      latency_last = 0;
      for (int c = 0; c < 12; c++) begin
        step();
      end
      if (latency_last != 5) begin
        fail($sformatf("isolated update wrote %0d edges after acceptance, expected 5", latency_last));
      end
      if (latency_last > 7) begin
        fail("isolated update later than 7 edges");
      end
    end

    // four updates to one row against four to different rows of the same bank
    for (int n = 0; n < 4; n++) begin
      burst_finish(1'b1, same_finish);
      burst_finish(1'b0, other_finish);
      $display("burst of four: same row writes last at edge %0d, different rows at edge %0d",
               same_finish, other_finish);
      if (same_finish != other_finish || same_finish > 11) begin
        fail("updates to one row took a bubble");
      end
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($urandom(seed));
    reset_design();

    if (test_name == "latency") begin
      run_latency();
      drain();
    end else if (test_name == "workload") begin
      writing_ops = 1'b1;
      valid_percent = 100;
      pop_percent = 100;
      room_percent = 100;
      release_percent = 0;
      inspect_percent = 0;
      window_start = cycle + 200;
      for (int c = 0; c < run_cycles + 200; c++) begin
        step();
      end
      $display("FIGURE updates_per_cycle %0.3f", real'(window_updates) / real'(run_cycles));
      $display("write latency from acceptance: %0d to %0d edges", latency_min, latency_max);
      if (real'(window_updates) / real'(run_cycles) < 2.8) begin
        fail("workload below 2.8 updates per cycle");
      end
      drain();
    end else if (test_name == "hammer") begin
      // every lane and INSPECT into one bank, the worst case of the ready rule
      writing_ops = 1'b1;
      only_bank = 3;
      valid_percent = 100;
      pop_percent = 100;
      room_runs = 1'b1;
      release_percent = 0;
      inspect_percent = 40;
      window_start = cycle + 200;
      for (int c = 0; c < run_cycles / 2 + 200; c++) begin
        step();
      end
      $display("FIGURE single_bank_updates_per_cycle %0.3f", real'(window_updates) / real'(run_cycles / 2));
      drain();
    end else begin
      for (int c = 0; c < run_cycles / 2; c++) begin
        step();
      end
      drain();
      final_checks();

      // reset in mid-traffic
      for (int c = 0; c < 200; c++) begin
        step();
      end
      reset_design();

      // escape traffic with a slow overflow unit
      room_percent = 60;
      pop_percent = 10;
      release_percent = 40;
      inc_percent = 75;
      dec_percent = 15;
      frame_pool = 3;
      for (int c = 0; c < run_cycles / 2; c++) begin
        step();
      end

      // escape FIFOs filled, then RELEASEs against the waiting ops
      inc_percent = 80;
      dec_percent = 12;
      frame_pool = 2;
      pop_percent = 3;
      release_percent = 0;
      for (int c = 0; c < run_cycles / 4; c++) begin
        step();
      end
      pop_percent = 30;
      release_percent = 70;
      for (int c = 0; c < run_cycles / 4; c++) begin
        step();
      end
      drain();
    end
    final_checks();

    $display("updates %0d, escapes popped %0d, releases %0d, dead ops %0d, inc_zero %0d, dec_zero %0d",
             accepted_updates, escapes_popped, releases_done, dead_ops, seen_inc_zero, seen_dec_zero);
    $display("escape stop cycles %0d, pop and drop together %0d", escape_stops, pop_and_drops);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #50ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
