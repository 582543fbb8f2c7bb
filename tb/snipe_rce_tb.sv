module snipe_rce_tb;

  import rce_pkg::*;
  import rce_ref_pkg::*;

  localparam int MAX_BANKS = 8;
  localparam int FRAMES = 1 << FRAME_W;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BASE_LO = 12'h010;
  localparam logic [11:0] REG_BASE_HI = 12'h014;
  localparam logic [11:0] REG_INSPECT = 12'h020;
  localparam logic [11:0] REG_STATS = 12'h100;

  typedef struct packed {
    logic [LANES-1:0][FRAME_W-1:0] frame;
    logic [LANES-1:0][1:0]         op;
  } beat_t;

  typedef struct packed {
    logic [39:0] data;
    logic [31:0] epoch;
    logic [63:0] due;
    logic [15:0] frame;
  } response_t;

  typedef struct packed {
    logic [15:0] frame;
    logic [63:0] due;
  } retire_t;

  // CLOCKS
  real clk_period = 1.111;
  real pclk_period = 10.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    real phase;
    if ($value$plusargs("period_ns=%f", clk_period)) begin end
    phase = real'($urandom_range(999)) * pclk_period / 1000.0;
    #(phase);
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  initial begin
    #(0.1);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // DUT
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        ovf_req_valid;
  logic        ovf_req_ready = 1'b0;
  logic [63:0] ovf_req_data;
  logic        ovf_rsp_valid = 1'b0;
  logic        ovf_rsp_ready;
  logic [39:0] ovf_rsp_data = '0;
  logic        upd_valid = 1'b0;
  logic        upd_ready;
  logic [63:0] upd_frame = '0;
  logic [7:0]  upd_op = '0;
  logic        inflt_alloc_valid = 1'b0;
  logic        inflt_alloc_ready;
  logic [15:0] inflt_alloc_frame = '0;
  logic        inflt_retire_valid = 1'b0;
  logic        inflt_retire_ready;
  logic [15:0] inflt_retire_frame = '0;
  logic        free_valid;
  logic        free_ready = 1'b0;
  logic [31:0] free_frame;
  logic [1:0]  free_lanes;
  logic [15:0] scan_out;

  snipe_rce dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .pclk               (pclk),
    .presetn            (presetn),
    .scan_en            (1'b0),
    .scan_in            (16'h0000),
    .scan_out           (scan_out),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .ovf_req_valid      (ovf_req_valid),
    .ovf_req_ready      (ovf_req_ready),
    .ovf_req_data       (ovf_req_data),
    .ovf_rsp_valid      (ovf_rsp_valid),
    .ovf_rsp_ready      (ovf_rsp_ready),
    .ovf_rsp_data       (ovf_rsp_data),
    .upd_valid          (upd_valid),
    .upd_ready          (upd_ready),
    .upd_frame          (upd_frame),
    .upd_op             (upd_op),
    .inflt_alloc_valid  (inflt_alloc_valid),
    .inflt_alloc_ready  (inflt_alloc_ready),
    .inflt_alloc_frame  (inflt_alloc_frame),
    .inflt_retire_valid (inflt_retire_valid),
    .inflt_retire_ready (inflt_retire_ready),
    .inflt_retire_frame (inflt_retire_frame),
    .free_valid         (free_valid),
    .free_ready         (free_ready),
    .free_frame         (free_frame),
    .free_lanes         (free_lanes)
  );

  // REFERENCE AND RESULTS
  int banks = MAX_BANKS;         // NUM_BANKS of the design, read from ID at bring-up
  rce_ref model = new(MAX_BANKS);
  string test_name = "";
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  event cycle_done;

  function automatic void fail(string text);
    errors++;
    if (errors <= 25) $display("%0.3f ns, cycle %0d: ERROR %s", $realtime, cycle, text);
  endfunction

  function automatic void check(string text);
    if (text != "") fail(text);
  endfunction

  // Both resets must be low for 4 clk plus 4 pclk periods, and the bench holds them exactly that long.
  function automatic real reset_ns();
    return 4.0 * clk_period + 4.0 * pclk_period;
  endfunction

  // RESET STATE
  bit core_resetting = 1'b1;    // from rst_n asserted until released
  bit apb_resetting = 1'b1;
  bit base_written = 1'b0;
  longint core_up_cycle = 0;
  logic [ADDR_W-1:0] base_value = '0;

  // STIMULUS CONTROL
  beat_t beat_queue[$];
  bit    beat_busy = 1'b0;      // a beat is on the port
  beat_t beat_now = '0;
  int    gen_mode;              // 0 off, 1 random pool, 2 reclaim stages, 3 INCs at count 0
  int    gen_pool[$];
  int    gen_lane_pct;
  int    gen_idle_pct;
  int    gen_inc_pct;
  int    gen_cap;
  int    gen_hold_pct;
  int    hold_min;
  int    hold_max;
  int    hot_bank_pct;
  int    hot_bank;
  int    range_pct;             // lanes sent to a bank out of range, where the design has one
  int    avoid_frame;           // a frame that the generator leaves alone, for INSPECT under traffic
  int    zero_inc_next = 0;     // next frame offset of the INCs at count 0
  bit    touched[int];          // frames that the generator has sent ops to

  int       alloc_queue[$];
  bit       alloc_busy = 1'b0;
  int       retire_queue[$];
  bit       retire_busy = 1'b0;
  retire_t  retire_plan[$];
  longint   alloc_cycle[int];

  int free_ready_pct;
  int req_ready_pct;
  int rsp_valid_pct;
  int latency_min;
  int latency_max;
  int slow_pct;
  int slow_min;
  int slow_max;
  bit hold_all_responses;
  bit hold_frame[int];
  int force_frame[$];           // responses sent ahead of everything else, in this order
  response_t pending_rsp[$];
  bit rsp_busy = 1'b0;
  response_t rsp_now = '0;
  int stale_count = 0;

  // FIGURES
  longint lanes_accepted = 0;
  longint frames_freed = 0;
  longint requests_seen = 0;
  longint responses_sent = 0;
  int     stale_used_check = 0;

  // OUTPUT PROTOCOL STATE
  bit          last_req_stall = 1'b0;
  logic [63:0] last_req_data = '0;
  bit          last_free_stall = 1'b0;
  logic [33:0] last_free = '0;

  function automatic int bank_of(int frame);
    return frame >> (ROW_W + SLOT_W);
  endfunction

  function automatic logic [31:0] id_value();
    return {16'h5243, 8'h01, 8'(banks)};
  endfunction

  // A frame of a bank in range
  function automatic int random_frame();
    return ($urandom_range(banks - 1) << (ROW_W + SLOT_W)) | $urandom_range((1 << (ROW_W + SLOT_W)) - 1);
  endfunction

  function automatic int chance(int pct);
    return $urandom_range(99) < pct;
  endfunction

  // Beats are generated only from frames whose every earlier op is already in the model.
  function automatic bit choose_op(int frame, output logic [1:0] op);
    longint c = model.count_of(frame);
    op = OP_NOP;
    if (model.idle(frame)) begin
      op = OP_SHARE;
      return 1'b1;
    end
    if (c == 0) return 1'b0;
    if (gen_mode == 2) begin
      op = OP_DEC;
    end else if (gen_cap > 0 && c >= gen_cap) begin
      op = OP_DEC;
    end else begin
      op = chance(gen_inc_pct) ? OP_INC : OP_DEC;
    end
    if (op == OP_DEC && c == 1 && gen_hold_pct > 0 && !model.escaped(frame) && !alloc_busy && alloc_queue.size() == 0
        && chance(gen_hold_pct)) begin
      alloc_queue.push_back(frame);
      retire_plan.push_back('{frame: 16'(frame), due: cycle + $urandom_range(hold_min, hold_max)});
    end
    return 1'b1;
  endfunction

  function automatic int pick_frame();
    int frame = gen_pool[$urandom_range(gen_pool.size() - 1)];
    if (hot_bank_pct > 0 && chance(hot_bank_pct)) frame = (hot_bank << (ROW_W + SLOT_W)) | (frame & 16'h1fff);
    return frame;
  endfunction

  function automatic beat_t make_beat();
    beat_t beat = '0;
    int used[$];
    if (gen_idle_pct > 0 && chance(gen_idle_pct)) return beat;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!chance(gen_lane_pct)) continue;
      if (banks < MAX_BANKS && range_pct > 0 && chance(range_pct)) begin
        beat.frame[lane] = 16'(($urandom_range(banks, MAX_BANKS - 1) << (ROW_W + SLOT_W)) | $urandom_range(16'h1fff));
        beat.op[lane] = 2'($urandom_range(1, 3));
        continue;
      end
      for (int tries = 0; tries < 6; tries++) begin
        int frame = pick_frame();
        logic [1:0] op;
        bit repeated = 1'b0;
        foreach (used[k]) if (used[k] == frame) repeated = 1'b1;
        if (repeated || frame == avoid_frame) continue;
        if (!choose_op(frame, op)) continue;
        beat.frame[lane] = 16'(frame);
        beat.op[lane] = op;
        used.push_back(frame);
        touched[frame] = 1'b1;
        break;
      end
    end
    return beat;
  endfunction

  int fill_queue = -1;          // reclaim frames only of the banks that feed this queue

  // One of the banks that feed reclaim queue q
  function automatic int queue_bank(int q);
    int bank = q + RECLAIM_QUEUES * $urandom_range(1);
    return bank < banks ? bank : q;
  endfunction

  function automatic void refill_reclaim_pool(int index);
    int frame;
    do begin
      frame = random_frame();
      if (fill_queue >= 0) frame = (queue_bank(fill_queue) << (ROW_W + SLOT_W)) | (frame & 16'h1fff);
    end while (!model.idle(frame) || model.held(frame) || taken.exists(frame));
    gen_pool[index] = frame;
  endfunction

  // INCs of frames at count 0, each lane in another bank
  function automatic beat_t zero_inc_beat();
    beat_t beat;
    for (int lane = 0; lane < LANES; lane++) begin
      int bank = (zero_inc_next + lane) % banks;
      beat.frame[lane] = 16'((bank << (ROW_W + SLOT_W)) | ((zero_inc_next / banks) & 16'h1fff));
      beat.op[lane] = OP_INC;
    end
    zero_inc_next += LANES;
    return beat;
  endfunction

  // Stimulus and fabric settings that every test starts from
  function automatic void default_knobs();
    gen_mode = 0;
    gen_pool.delete();
    gen_lane_pct = 100;
    gen_idle_pct = 0;
    gen_inc_pct = 45;
    gen_cap = 12;
    gen_hold_pct = 0;
    hold_min = 200;
    hold_max = 2000;
    hot_bank_pct = 0;
    hot_bank = 0;
    range_pct = 0;
    avoid_frame = -1;
    fill_queue = -1;
    free_ready_pct = 100;
    req_ready_pct = 100;
    rsp_valid_pct = 100;
    latency_min = 1;
    latency_max = 8;
    slow_pct = 0;
    slow_min = 100;
    slow_max = 300;
    hold_all_responses = 1'b0;
    hold_frame.delete();
    force_frame.delete();
  endfunction

  // CLOCK-DOMAIN STIMULUS AND CHECKS
  always @(negedge clk) begin
    cycle++;

    // Reset: every ready low and no output valid
    if (core_resetting && !rst_n && cycle > core_up_cycle + 4) begin
      if (upd_ready === 1'b1 || inflt_alloc_ready === 1'b1 || inflt_retire_ready === 1'b1 || ovf_rsp_ready === 1'b1)
        fail("a ready is high while the core is in reset");
      if (ovf_req_valid === 1'b1 || free_valid === 1'b1) fail("an output is valid while the core is in reset");
    end
    if (!core_resetting && cycle > core_up_cycle + 4) begin
      if (ovf_rsp_ready !== 1'b1) fail("ovf_rsp_ready is low out of reset");
      if (!base_written && upd_ready === 1'b1) fail("upd_ready is high before OVF_BASE was written since the core reset");
    end

    // FREE PORT
    free_ready = chance(free_ready_pct);
    if (!core_resetting) begin
      if (last_free_stall && (free_valid !== 1'b1 || {free_lanes, free_frame} !== last_free))
        fail("free port changed before free_ready");
      if (free_valid === 1'b1 && !(free_lanes == 2'b01 || free_lanes == 2'b11))
        fail($sformatf("free_lanes %b", free_lanes));
    end
    last_free_stall = free_valid === 1'b1 && !free_ready;
    last_free = {free_lanes, free_frame};
    if (free_valid === 1'b1 && free_ready && !core_resetting) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (free_lanes[lane]) begin
          check(model.free(int'(free_frame[16*lane +: 16])));
          frames_freed++;
        end
      end
    end

    // OVERFLOW REQUESTS
    ovf_req_ready = chance(req_ready_pct);
    if (!core_resetting && last_req_stall && (ovf_req_valid !== 1'b1 || ovf_req_data !== last_req_data))
      fail("ovf request changed before ovf_req_ready");
    last_req_stall = ovf_req_valid === 1'b1 && !ovf_req_ready;
    last_req_data = ovf_req_data;
    if (ovf_req_valid === 1'b1 && ovf_req_ready) begin
      automatic response_t rsp;
      automatic longint result = 0;
      automatic int latency = chance(slow_pct) ? $urandom_range(slow_min, slow_max) : $urandom_range(latency_min, latency_max);
      requests_seen++;
      rsp.data = {ovf_req_data[61:54], 32'h0};
      rsp.due = 64'(cycle + latency);
      rsp.frame = 16'((longint'(ovf_req_data[39:0]) - longint'(model.ovf_base)) / 4);
      if (core_resetting) begin
        rsp.epoch = '1;
      end else begin
        check(model.request(ovf_req_data, result));
        rsp.epoch = 32'(model.epoch);
        rsp.data[31:0] = 32'(result);
      end
      pending_rsp.push_back(rsp);
    end

    // OVERFLOW RESPONSES
    if (!rsp_busy) begin
      automatic int pick = -1;
      automatic int forced = -1;
      foreach (force_frame[k]) begin
        if (forced < 0) begin
          foreach (pending_rsp[i]) if (pick < 0 && int'(pending_rsp[i].frame) == force_frame[k]) pick = i;
          if (pick >= 0) forced = k;
        end
      end
      if (forced >= 0) force_frame.delete(forced);
      if (pick < 0 && !hold_all_responses && chance(rsp_valid_pct)) begin
        automatic int ready_now[$];
        foreach (pending_rsp[i])
          if (pending_rsp[i].due <= cycle && !hold_frame.exists(int'(pending_rsp[i].frame))) ready_now.push_back(i);
        if (ready_now.size() > 0) pick = ready_now[$urandom_range(ready_now.size() - 1)];
      end
      if (pick >= 0) begin
        rsp_now = pending_rsp[pick];
        pending_rsp.delete(pick);
        // A response from before a core reset carries count 0, the worst answer to a new request.
        if (rsp_now.epoch != 32'(model.epoch)) rsp_now.data[31:0] = '0;
        rsp_busy = 1'b1;
      end
    end
    ovf_rsp_valid = rsp_busy;
    ovf_rsp_data = rsp_now.data;
    if (rsp_busy && ovf_rsp_ready === 1'b1) begin
      responses_sent++;
      if (!core_resetting) check(model.response(rsp_now.data, int'(signed'(rsp_now.epoch))));
      rsp_busy = 1'b0;
    end

    // IN-FLIGHT RETIRES
    if (!retire_busy && !core_resetting) begin
      automatic int pick = -1;
      foreach (retire_plan[i]) begin
        automatic int frame = int'(retire_plan[i].frame);
        if (pick < 0 && retire_plan[i].due <= cycle && model.in_table(frame) && alloc_cycle.exists(frame)
            && alloc_cycle[frame] + 8 < cycle)
          pick = i;
      end
      if (pick >= 0) begin
        retire_queue.push_back(int'(retire_plan[pick].frame));
        retire_plan.delete(pick);
      end
      if (retire_queue.size() > 0) begin
        inflt_retire_frame = 16'(retire_queue.pop_front());
        retire_busy = 1'b1;
      end
    end
    inflt_retire_valid = retire_busy;
    if (retire_busy && inflt_retire_ready === 1'b1) begin
      if (!core_resetting) model.retire(int'(inflt_retire_frame));
      retire_busy = 1'b0;
    end

    // UPDATES
    if (!beat_busy) begin
      if (beat_queue.size() > 0) begin
        beat_now = beat_queue.pop_front();
        beat_busy = 1'b1;
      end else if (gen_mode == 3) begin
        beat_now = zero_inc_beat();
        beat_busy = 1'b1;
      end else if (gen_mode != 0) begin
        beat_now = make_beat();
        beat_busy = beat_now.op != '0;
      end
    end
    upd_valid = beat_busy;
    upd_frame = beat_now.frame;
    upd_op = beat_now.op;

    // IN-FLIGHT ALLOCATES
    if (!alloc_busy && alloc_queue.size() > 0 && !core_resetting) begin
      inflt_alloc_frame = 16'(alloc_queue.pop_front());
      alloc_busy = 1'b1;
      model.allocate_presented(int'(inflt_alloc_frame));
    end
    inflt_alloc_valid = alloc_busy;
    if (alloc_busy && inflt_alloc_ready === 1'b1) begin
      if (!core_resetting) begin
        check(model.allocate_accepted(int'(inflt_alloc_frame)));
        alloc_cycle[int'(inflt_alloc_frame)] = cycle;
      end
      alloc_busy = 1'b0;
    end

    // Updates are applied after the allocates presented with them.
    if (beat_busy && upd_ready === 1'b1) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (beat_now.op[lane] != OP_NOP) lanes_accepted++;
        if (!core_resetting) check(model.update(int'(beat_now.frame[lane]), beat_now.op[lane]));
      end
      if (gen_mode == 2) begin
        foreach (gen_pool[i]) if (!model.idle(gen_pool[i]) && model.count_of(gen_pool[i]) == 0) refill_reclaim_pool(i);
      end
      beat_busy = 1'b0;
    end

    -> cycle_done;
  end

  // CYCLE HELPERS
  task automatic cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_updates_sent(int limit = 20000);
    int waited = 0;
    while ((beat_queue.size() > 0 || beat_busy) && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (waited >= limit) fail("updates were not accepted");
  endtask

  task automatic send(beat_t beat);
    beat_queue.push_back(beat);
  endtask

  function automatic beat_t beat_of(int f0, logic [1:0] o0, int f1 = 0, logic [1:0] o1 = OP_NOP,
                                    int f2 = 0, logic [1:0] o2 = OP_NOP, int f3 = 0, logic [1:0] o3 = OP_NOP);
    beat_t beat;
    beat.frame = {16'(f3), 16'(f2), 16'(f1), 16'(f0)};
    beat.op = {o3, o2, o1, o0};
    return beat;
  endfunction

  // Ops on one frame, four to a beat, in order.
  task automatic send_ops(int frame, logic [1:0] op, int count);
    while (count > 0) begin
      beat_t beat = '0;
      for (int lane = 0; lane < LANES && count > 0; lane++) begin
        beat.frame[lane] = 16'(frame);
        beat.op[lane] = op;
        count--;
      end
      send(beat);
    end
  endtask

  task automatic wait_allocs_sent(int limit = 20000);
    int waited = 0;
    while ((alloc_queue.size() > 0 || alloc_busy) && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (waited >= limit) fail("allocates were not accepted");
  endtask

  task automatic wait_retires_sent(int limit = 20000);
    int waited = 0;
    while ((retire_queue.size() > 0 || retire_busy || retire_plan.size() > 0) && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (waited >= limit) fail("retires were not accepted");
  endtask

  function automatic void release_all_responses();
    hold_all_responses = 1'b0;
    hold_frame.delete();
  endfunction

  // Traffic stops, every release reaches the free port and every escaped count reaches DRAM.
  task automatic drain(int limit = 30000);
    int quiet = 0;
    int waited = 0;
    string report[$];
    gen_mode = 0;
    wait_updates_sent();
    while (quiet < 150 && waited < limit) begin
      @(cycle_done);
      waited++;
      if (pending_rsp.size() == 0 && !rsp_busy && ovf_req_valid !== 1'b1 && free_valid !== 1'b1
          && model.unreleased_count() == 0 && model.outstanding_requests() == 0 && !alloc_busy && !retire_busy)
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 150) begin
      fail($sformatf("no quiet state after %0d cycles: %0d responses pending, %0d requests outstanding, %0d frames not freed",
                     waited, pending_rsp.size(), model.outstanding_requests(), model.unreleased_count()));
      foreach (model.reclaim[frame])
        if (!model.held(frame)) fail($sformatf("frame %h released but never freed", frame));
    end
    void'(model.check_settled(report));
    foreach (report[i]) fail(report[i]);
  endtask

  // APB OUTPUTS
  // Read data and PSLVERR are 0 whenever PREADY is low, and read data is 0 in a write.
  always @(negedge pclk) begin
    if (!apb_resetting && presetn) begin
      if (apb_pready !== 1'b1 && (apb_prdata !== 32'h0 || apb_pslverr !== 1'b0))
        fail($sformatf("APB drives data %h and PSLVERR %b without PREADY", apb_prdata, apb_pslverr));
      if (apb_pready === 1'b1 && apb_psel && apb_pwrite && apb_prdata !== 32'h0)
        fail($sformatf("APB drives read data %h in a write", apb_prdata));
    end
  end

  // APB MASTER
  bit apb_aborted = 1'b0;
  int apb_waits = 0;

  // With chain set the next transfer must follow at once (at_once), so that its setup phase comes right after
  // this access phase.
  task automatic apb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                              output bit slverr, input bit at_once = 1'b0, input bit chain = 1'b0);
    int waits = 0;
    rdata = '0;
    slverr = 1'b0;
    apb_aborted = 1'b0;
    apb_waits = 0;
    if (!at_once) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : 32'h0;
    @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      if (!presetn) begin
        apb_aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        break;
      end
      @(negedge pclk);
      waits++;
      apb_waits = waits;
      if (waits > 3000) begin
        fail($sformatf("APB access to %h never completed", addr));
        break;
      end
    end
    @(posedge pclk);
    #(pclk_period / 4.0);
    apb_psel = chain && !apb_aborted;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, output bit slverr);
    logic [31:0] unused;
    apb_transfer(1'b1, addr, data, unused, slverr);
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data, output bit slverr);
    apb_transfer(1'b0, addr, 32'h0, data, slverr);
  endtask

  task automatic expect_write(logic [11:0] addr, logic [31:0] data, bit slverr_expected = 1'b0);
    bit slverr;
    apb_write(addr, data, slverr);
    if (!apb_aborted && slverr !== slverr_expected)
      fail($sformatf("APB write %h: PSLVERR %b, expected %b", addr, slverr, slverr_expected));
  endtask

  // APB-local accesses, and core accesses refused during a core reset, end with no wait state.
  task automatic expect_local(string what);
    if (!apb_aborted && apb_waits != 0) fail($sformatf("%s took %0d wait states", what, apb_waits));
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = '1, bit slverr_expected = 1'b0);
    logic [31:0] data;
    bit slverr;
    apb_read(addr, data, slverr);
    if (apb_aborted) return;
    if (slverr !== slverr_expected) fail($sformatf("APB read %h: PSLVERR %b, expected %b", addr, slverr, slverr_expected));
    if (slverr === 1'b1 && data !== 32'h0) fail($sformatf("APB read %h ended with PSLVERR and data %h", addr, data));
    if ((data & mask) !== (value & mask)) fail($sformatf("APB read %h: %h, expected %h (mask %h)", addr, data, value, mask));
  endtask

  // Core registers answer PSLVERR until the core leaves reset, so the base write is retried.
  task automatic write_base(logic [ADDR_W-1:0] base);
    bit slverr;
    int tries = 0;
    base_value = base;
    model.ovf_base = base;
    expect_write(REG_BASE_LO, base[31:0]);
    do begin
      base_written = 1'b1;
      apb_write(REG_BASE_HI, {24'h0, base[39:32]}, slverr);
      tries++;
    end while (slverr && tries < 20);
    if (slverr) fail("OVF_BASE_HI write kept PSLVERR");
  endtask

  function automatic logic [ADDR_W-1:0] random_base();
    logic [ADDR_W-1:0] base;
    base = {8'($urandom_range(200)), $urandom()};
    base[1:0] = 2'b00;
    return base;
  endfunction

  task automatic wait_upd_ready(int limit = 3000);
    int waited = 0;
    while (upd_ready !== 1'b1 && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (upd_ready !== 1'b1) fail("upd_ready did not rise after reset and OVF_BASE");
  endtask

  // RESETS
  task automatic assert_core_reset();
    #(real'($urandom_range(999)) * clk_period / 1000.0);
    rst_n = 1'b0;
    core_resetting = 1'b1;
    base_written = 1'b0;
    core_up_cycle = cycle;
    model.reset_core();
    alloc_queue.delete();
    retire_queue.delete();
    retire_plan.delete();
    alloc_cycle.delete();
    alloc_busy = 1'b0;
    retire_busy = 1'b0;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_resetting = 1'b0;
    core_up_cycle = cycle;
  endtask

  task automatic assert_apb_reset();
    presetn = 1'b0;
    apb_resetting = 1'b1;
  endtask

  task automatic release_apb_reset();
    presetn = 1'b1;
    apb_resetting = 1'b0;
  endtask

  // rst_n low for its minimum length, asserted and released at random phases.
  task automatic core_reset(real length_ns = 0.0);
    assert_core_reset();
    #(length_ns > 0.0 ? length_ns : reset_ns());
    release_core_reset();
  endtask

  task automatic apb_reset(real length_ns = 0.0);
    #(real'($urandom_range(999)) * pclk_period / 1000.0);
    assert_apb_reset();
    #(length_ns > 0.0 ? length_ns : reset_ns());
    release_apb_reset();
  endtask

  // Both resets from the start, then OVF_BASE and the first beat.
  task automatic bring_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    core_resetting = 1'b1;
    apb_resetting = 1'b1;
    model.reset_core();
    #(reset_ns());
    #(real'($urandom_range(999)) * clk_period / 1000.0);
    release_core_reset();
    #(real'($urandom_range(999)) * pclk_period / 1000.0);
    release_apb_reset();
    begin
      logic [31:0] id;
      bit slverr;
      apb_read(REG_ID, id, slverr);
      if (slverr || id[31:8] !== 24'h524301 || id[7:0] < 6 || id[7:0] > MAX_BANKS)
        fail($sformatf("ID reads %h", id));
      else banks = int'(id[7:0]);
      model.num_banks = banks;
    end
    write_base(random_base());
    wait_upd_ready();
    expect_read(REG_STATUS, 32'h3, 32'h3);
  endtask

  // REGISTER CHECKS
  function automatic logic [31:0] stat_expected(int index);
    return 32'(model.stat[index]);
  endfunction

  task automatic check_stats();
    for (int i = 0; i < NUM_STATS; i++) begin
      logic [31:0] data;
      bit slverr;
      apb_read(REG_STATS + 12'(4 * i), data, slverr);
      if (slverr) fail($sformatf("STATS[%0d] read gave PSLVERR", i));
      else if (i == STAT_REQUEUES) begin
        if (model.requeue_floor == 0 && model.stat[STAT_ALLOCATES] == 0 && data != 0)
          fail($sformatf("STATS[%0d] requeues %0d with nothing ever held", i, data));
        if (data < 32'(model.requeue_floor))
          fail($sformatf("STATS[%0d] requeues %0d, at least %0d expected", i, data, model.requeue_floor));
      end else if (data !== stat_expected(i)) begin
        fail($sformatf("STATS[%0d] is %0d, expected %0d", i, data, stat_expected(i)));
      end
    end
  endtask

  task automatic inspect(int frame, output int count, output bit slverr);
    logic [31:0] data;
    count = -1;
    apb_write(REG_INSPECT, 32'(frame), slverr);
    if (slverr || apb_aborted) return;
    apb_read(REG_INSPECT, data, slverr);
    if (slverr || apb_aborted) return;
    if (data[31] !== 1'b1 || data[15:0] !== 16'(frame))
      fail($sformatf("INSPECT of %h read back %h", frame, data));
    count = int'(data[19:16]);
  endtask

  task automatic check_inspect(int frame);
    int count;
    bit slverr;
    if (model.bank_counter(frame) < 0) return;
    inspect(frame, count, slverr);
    if (slverr) fail($sformatf("INSPECT of %h gave PSLVERR", frame));
    else if (count != model.bank_counter(frame))
      fail($sformatf("INSPECT of %h gave %0d, expected %0d", frame, count, model.bank_counter(frame)));
  endtask

  task automatic check_pool(int limit = 24);
    for (int i = 0; i < gen_pool.size() && i < limit; i++) check_inspect(gen_pool[i]);
  endtask

  // FRAME SET-UP
  bit taken[int];               // frames that a pool or a set-up owns in this run

  function automatic void make_pool(int size);
    gen_pool.delete();
    while (gen_pool.size() < size) begin
      int frame = random_frame();
      if (!taken.exists(frame)) begin
        taken[frame] = 1'b1;
        gen_pool.push_back(frame);
      end
    end
  endfunction

  function automatic int fresh_frame(int bank = -1);
    int frame;
    do begin
      frame = random_frame();
      if (bank >= 0) frame = (bank << (ROW_W + SLOT_W)) | (frame & 16'h1fff);
    end while (taken.exists(frame) || !model.idle(frame) || model.held(frame) || model.count.exists(frame));
    taken[frame] = 1'b1;
    return frame;
  endfunction

  // The same op on several frames, one frame a lane, so that their banks work in parallel.
  task automatic ops_all(int frames[$], logic [1:0] op, int times);
    repeat (times) begin
      for (int i = 0; i < frames.size(); i += LANES) begin
        beat_t beat = '0;
        for (int lane = 0; lane < LANES && i + lane < frames.size(); lane++) begin
          beat.frame[lane] = 16'(frames[i + lane]);
          beat.op[lane] = op;
        end
        send(beat);
      end
    end
  endtask

  // From count 0 to the given count; 15 and more end in DRAM.
  task automatic raise_all(int frames[$], int count);
    ops_all(frames, OP_SHARE, 1);
    if (count > 2) ops_all(frames, OP_INC, count - 2);
    if (count < 2) ops_all(frames, OP_DEC, 2 - count);
  endtask

  task automatic raise(int frame, int count);
    int frames[$];
    frames.push_back(frame);
    raise_all(frames, count);
  endtask

  // Escaped frames whose DRAM count is the given one.
  task automatic dram_all(int frames[$], int count);
    raise_all(frames, 15);
    if (count < 15) ops_all(frames, OP_DEC, 15 - count);
    if (count > 15) ops_all(frames, OP_INC, count - 15);
  endtask

  task automatic to_dram(int frame, int count);
    int frames[$];
    frames.push_back(frame);
    dram_all(frames, count);
  endtask

  // Every generated frame with its count in its bank is brought to zero, one lane a frame. A lost or doubled op
  // then shows as a frame freed early, never freed, or an extra DEC_ZERO.
  task automatic flush_counts();
    int frames[$];
    int remaining[int];
    int most = 0;
    gen_mode = 0;
    wait_updates_sent();
    foreach (touched[frame]) begin
      if (frame != avoid_frame && !model.escaped(frame) && model.count_of(frame) > 0) begin
        frames.push_back(frame);
        remaining[frame] = int'(model.count_of(frame));
        if (remaining[frame] > most) most = remaining[frame];
      end
    end
    for (int round = 1; round <= most; round++) begin
      int left[$];
      foreach (frames[i]) if (remaining[frames[i]] >= round) left.push_back(frames[i]);
      ops_all(left, OP_DEC, 1);
    end
    touched.delete();
  endtask

  function automatic void fresh_frames(ref int frames[$], input int count);
    frames.delete();
    repeat (count) frames.push_back(fresh_frame());
  endfunction

  // One frame at count 0 in every row of every bank
  function automatic void row_frames(ref int frames[$]);
    frames.delete();
    for (int b = 0; b < banks; b++) begin
      for (int row = 0; row < (1 << ROW_W); row++) begin
        int frame;
        do frame = (b << (ROW_W + SLOT_W)) | (row << SLOT_W) | $urandom_range((1 << SLOT_W) - 1);
        while (taken.exists(frame) || !model.idle(frame) || model.held(frame));
        taken[frame] = 1'b1;
        frames.push_back(frame);
      end
    end
  endfunction

  // TESTS
  task automatic run_workload();
    longint start_lanes;
    longint start_cycle;
    real rate;
    make_pool(4096);
    gen_mode = 1;
    gen_inc_pct = 45;
    gen_cap = 12;
    cycles(600);
    start_lanes = lanes_accepted;
    start_cycle = cycle;
    cycles(3000);
    rate = real'(lanes_accepted - start_lanes) / real'(cycle - start_cycle);
    $display("FIGURE updates_per_cycle %0.3f", rate);
    if (rate < 2.0) fail($sformatf("updates per cycle %0.3f, below 2.0", rate));
    gen_mode = 0;
    wait_updates_sent();
    check_pool(8);
    flush_counts();
    drain();
    check_stats();
    check_pool();
  endtask

  // The sweeper starts, its first free frame comes out, and after 20 more cycles the free rate is measured over a
  // window. started gives the cycle at which the sweeper was started.
  task automatic sweep_rate(input int window, output longint started, output real rate);
    longint start_freed = frames_freed;
    longint start_cycle;
    int wait_first = 0;
    expect_write(REG_CTRL, 32'h1);
    started = cycle;
    while (frames_freed == start_freed && wait_first < 2000) begin
      cycles(1);
      wait_first++;
    end
    cycles(20);
    start_freed = frames_freed;
    start_cycle = cycle;
    cycles(window);
    rate = real'(frames_freed - start_freed) / real'(cycle - start_cycle);
  endtask

  // The sweeper is held off until the reclaim queues hold a backlog, so the window always has work.
  task automatic run_reclaim();
    longint sweep_cycle;
    int stalled = 0;
    real rate;

    // Each reclaim queue in turn is filled alone through its own banks until they stop. Its depth then shows that
    // it holds its 508 frames before it stops them.
    for (int q = 0; q < RECLAIM_QUEUES; q++) begin
      int depth = 0;
      expect_write(REG_CTRL, 32'h0);
      fill_queue = q;
      gen_pool.delete();
      for (int i = 0; i < 16; i++) begin
        gen_pool.push_back(0);
        refill_reclaim_pool(i);
      end
      gen_mode = 2;
      stalled = 0;
      while (stalled < 200) begin
        cycles(1);
        stalled = upd_ready === 1'b1 ? 0 : stalled + 1;
      end
      foreach (model.reclaim[frame]) if (bank_of(frame) % RECLAIM_QUEUES == q) depth += model.reclaim[frame];
      if (depth < 480) fail($sformatf("the banks of reclaim queue %0d stopped with %0d frames in it", q, depth));
      gen_mode = 0;
      expect_write(REG_CTRL, 32'h1);
      wait_updates_sent();
      flush_counts();
      drain();
    end
    check_stats();

    // Then every queue together, with a share of the frames held in flight
    fill_queue = -1;
    expect_write(REG_CTRL, 32'h0);
    gen_pool.delete();
    for (int i = 0; i < 64; i++) begin
      gen_pool.push_back(0);
      refill_reclaim_pool(i);
    end
    stalled = 0;
    gen_mode = 2;
    gen_hold_pct = 5;
    hold_min = 3000;
    hold_max = 5000;
    // Filling until a queue has no room also stops its banks, which must then hold their reads.
    while (model.stat[STAT_RECLAIMS] < 2100 + 4 * 480 && stalled < 200) begin
      cycles(1);
      stalled = upd_ready === 1'b1 ? 0 : stalled + 1;
    end
    if (stalled < 200) fail("the reclaim queues took every frame with the sweeper off and never stopped the banks");
    begin
      int depth[RECLAIM_QUEUES] = '{default: 0};
      int deepest = 0;
      foreach (model.reclaim[frame]) depth[bank_of(frame) % RECLAIM_QUEUES] += model.reclaim[frame];
      foreach (depth[q]) if (depth[q] > deepest) deepest = depth[q];
      // Each queue holds 508 frames, less room for the pushes in flight, before its banks stop.
      if (deepest < 480) fail($sformatf("the banks stopped with the deepest reclaim queue at %0d frames (%p)", deepest, depth));
    end
    sweep_rate(500, sweep_cycle, rate);
    $display("FIGURE reclaims_per_cycle %0.3f", rate);
    if (rate < 1.0) fail($sformatf("reclaims per cycle %0.3f, below 1.0", rate));
    gen_mode = 0;
    wait_updates_sent();

    // A frame held for two passes of the sweeper over the backlog has been requeued.
    foreach (retire_plan[i])
      if (model.pending_free(int'(retire_plan[i].frame)) && retire_plan[i].due > sweep_cycle + 2500) model.requeue_floor = 1;
    wait_retires_sent();
    drain();
    check_stats();

    // Frames held in flight go round one queue while new reclaims from both its banks arrive, so that two requeues
    // and two bank pushes reach that queue in the same cycle. Queue by queue.
    for (int q = 0; q < RECLAIM_QUEUES; q++) begin
      int frames[$];
      fill_queue = q;
      frames.delete();
      repeat (INFLT_ENTRIES) frames.push_back(fresh_frame(queue_bank(q)));
      raise_all(frames, 1);
      foreach (frames[i]) alloc_queue.push_back(frames[i]);
      wait_allocs_sent();
      ops_all(frames, OP_DEC, 1);
      gen_pool.delete();
      for (int i = 0; i < 32; i++) begin
        gen_pool.push_back(0);
        refill_reclaim_pool(i);
      end
      gen_hold_pct = 0;
      gen_mode = 2;
      cycles(700);
      gen_mode = 0;
      wait_updates_sent();
      foreach (frames[i]) retire_queue.push_back(frames[i]);
      wait_retires_sent();
      flush_counts();
      drain();
    end
    check_stats();

    // Three queues hold nothing but frames in flight, beside one queue with a backlog, and each queue takes the
    // backlog in turn. The block must still free a frame a cycle, which it cannot do if every queue in flight takes
    // its round-robin share of the pops.
    for (int q = 0; q < RECLAIM_QUEUES; q++) begin
      int frames[$];
      int stalled = 0;
      longint started;
      real rate;
      expect_write(REG_CTRL, 32'h0);
      frames.delete();
      for (int i = 0; i < INFLT_ENTRIES; i++)
        frames.push_back(fresh_frame(queue_bank((q + 1 + i % 3) % RECLAIM_QUEUES)));
      raise_all(frames, 1);
      foreach (frames[i]) alloc_queue.push_back(frames[i]);
      wait_allocs_sent();
      ops_all(frames, OP_DEC, 1);
      wait_updates_sent();
      fill_queue = q;
      gen_pool.delete();
      for (int i = 0; i < 16; i++) begin
        gen_pool.push_back(0);
        refill_reclaim_pool(i);
      end
      gen_mode = 2;
      while (stalled < 200) begin
        cycles(1);
        stalled = upd_ready === 1'b1 ? 0 : stalled + 1;
      end
      gen_mode = 0;
      sweep_rate(200, started, rate);
      if (rate < 1.0)
        fail($sformatf("reclaims per cycle %0.3f, below 1.0, with the queues other than %0d holding frames in flight",
                       rate, q));
      wait_updates_sent();
      foreach (frames[i]) retire_queue.push_back(frames[i]);
      wait_retires_sent();
      flush_counts();
      drain();
    end
    fill_queue = -1;
    check_stats();
  endtask

  // Hot frames climb through 14 and 15 into DRAM and fall back to zero, against a random fabric.
  task automatic run_overflow();
    make_pool(48);
    req_ready_pct = 50;
    rsp_valid_pct = 50;
    latency_min = 1;
    latency_max = 60;
    slow_pct = 10;
    gen_cap = 0;
    gen_lane_pct = 60;
    gen_idle_pct = 30;
    gen_mode = 1;
    for (int round = 0; round < 3; round++) begin
      gen_inc_pct = 75;
      cycles(1500);
      gen_inc_pct = 25;
      cycles(1500);
    end
    drain();
    check_stats();
    check_pool(48);
  endtask

  // Frame f of the given bank goes to DRAM at count, every other bank gets a frame with a held response, and f then
  // gets a held DEC followed by DEC, INC, so that its INC parks behind a pending DEC.
  task automatic park_inc_behind_dec(input int bank, input int count, output int f, ref int others[$]);
    f = fresh_frame(bank);
    for (int b = 0; b < banks; b++) if (b != bank) others.push_back(fresh_frame(b));
    to_dram(f, count);
    dram_all(others, 10);
    drain();
    hold_all_responses = 1'b1;
    ops_all(others, OP_INC, 1);
    wait_updates_sent();
    cycles(30);
    send(beat_of(f, OP_DEC));
    wait_updates_sent();
    cycles(30);
    send(beat_of(f, OP_DEC, f, OP_INC));
    wait_updates_sent();
    cycles(20);
    ops_all(others, OP_INC, 1);
    wait_updates_sent();
    cycles(30);
  endtask

  // Every op of the escaped frame has reached DRAM and none of its requests is outstanding.
  function automatic bit all_in_dram(int frame);
    overflow_life l;
    if (!model.escaped(frame)) return 1'b0;
    l = model.life[frame];
    return !l.outstanding && l.consumed.size() == 1 && l.consumed[0] == l.kind.size() - 1;
  endfunction

  // Each response of the frame goes back as soon as its request has arrived, while hold_all_responses keeps every
  // other frame's. The frame's ops follow a held DEC, so the rules let none of them cancel, and all must reach DRAM
  // without any other response.
  task automatic answer_alone(int frame, int limit = 20000);
    int waited = 0;
    while (!all_in_dram(frame) && waited < limit) begin
      if (force_frame.size() == 0) force_frame.push_back(frame);
      @(cycle_done);
      waited++;
    end
    force_frame.delete();
    if (!all_in_dram(frame)) fail($sformatf("frame %h kept ops back while other frames' responses were held", frame));
    else check(model.settled(frame));
  endtask

  // Response order and arrival are steered through the fabric, so these cases need the rules' exact outcome.
  task automatic run_escape();
    int f;
    int g;
    int frames[$];
    latency_min = 2;
    latency_max = 20;

    // R1: INC, INC at 14, responses out of order
    f = fresh_frame();
    g = fresh_frame();
    raise(f, 14);
    to_dram(g, 20);
    drain();
    hold_all_responses = 1'b1;
    send(beat_of(f, OP_INC, f, OP_INC, g, OP_DEC));
    wait_updates_sent();
    cycles(60);
    force_frame.push_back(g);
    cycles(30);
    force_frame.push_back(f);
    cycles(30);
    release_all_responses();
    drain();
    check_inspect(f);

    // R1: INC, DEC at DRAM count 1, responses out of order
    f = fresh_frame();
    g = fresh_frame();
    to_dram(f, 1);
    to_dram(g, 30);
    drain();
    hold_all_responses = 1'b1;
    send(beat_of(g, OP_INC, f, OP_INC, f, OP_DEC, g, OP_INC));
    wait_updates_sent();
    cycles(60);
    force_frame.push_back(g);
    cycles(20);
    force_frame.push_back(f);
    cycles(20);
    release_all_responses();
    drain();
    check_inspect(f);

    // Three DECs, one of them surplus, against an outstanding ADD that returns 2
    f = fresh_frame();
    to_dram(f, 3);
    drain();
    hold_all_responses = 1'b1;
    send(beat_of(f, OP_DEC));
    wait_updates_sent();
    cycles(30);
    send(beat_of(f, OP_DEC, f, OP_DEC, f, OP_DEC));
    wait_updates_sent();
    cycles(40);
    release_all_responses();
    drain();

    // F and G share a bank. G's INC waits at the escape FIFO head behind G's pending DEC, F's ops queue behind it,
    // and F's zero response marks them dead.
    f = fresh_frame(2);
    g = fresh_frame(2);
    to_dram(f, 1);
    to_dram(g, 5);
    drain();
    hold_all_responses = 1'b1;
    send(beat_of(f, OP_DEC, g, OP_DEC));
    send(beat_of(g, OP_DEC, g, OP_INC, f, OP_INC, f, OP_DEC));
    wait_updates_sent();
    cycles(60);
    force_frame.push_back(f);
    cycles(60);
    release_all_responses();
    drain();
    check_inspect(f);
    check_inspect(g);

    // An INC waits behind a held DEC of its frame while the zero response releases the entry, and ops of other
    // banks join their own entries meanwhile. The INC must find the released entry and count as INC_ZERO. Each
    // bank parks in turn.
    for (int b = 0; b < banks; b++) begin
      int others[$];
      park_inc_behind_dec(b, 1, f, others);
      force_frame.push_back(f);
      ops_all(others, OP_INC, 6);
      cycles(80);
      release_all_responses();
      drain();
    end

    // An INC waits behind a held DEC of its frame, and ops of other banks join their own entries meanwhile. Once
    // the frame's responses return, its held ops must go out while the other frames' responses are still held.
    for (int b = 0; b < banks; b++) begin
      int others[$];
      park_inc_behind_dec(b, 9, f, others);
      answer_alone(f);
      release_all_responses();
      drain();
    end

    // Zero responses for three frames of one bank come back to back, bank after bank, so that RELEASEs meet at the
    // bank's slot.
    frames.delete();
    for (int b = 0; b < banks; b++) repeat (3) frames.push_back(fresh_frame(b));
    dram_all(frames, 1);
    drain();
    hold_all_responses = 1'b1;
    ops_all(frames, OP_DEC, 1);
    wait_updates_sent();
    cycles(100);
    for (int b = 0; b < banks; b++) begin
      for (int i = 0; i < 3; i++) force_frame.push_back(frames[3 * b + i]);
      cycles(40);
    end
    release_all_responses();
    drain();

    // DEC, INC, DEC at DRAM count 1 with the overflow table full
    f = fresh_frame();
    fresh_frames(frames, OVF_ENTRIES + 2);
    to_dram(f, 1);
    dram_all(frames, 16);
    drain();
    hold_all_responses = 1'b1;
    ops_all(frames, OP_INC, 1);
    wait_updates_sent();
    cycles(80);
    // Every entry is free again after the releases above, so all 32 take a request.
    if (model.outstanding_requests() != OVF_ENTRIES)
      fail($sformatf("%0d requests outstanding with %0d escaped frames waiting, %0d expected", model.outstanding_requests(),
                     frames.size(), OVF_ENTRIES));
    send(beat_of(f, OP_DEC, f, OP_INC, f, OP_DEC));
    wait_updates_sent();
    cycles(80);
    foreach (frames[i]) begin
      force_frame.push_back(frames[i]);
      cycles(7);
    end
    cycles(40);
    release_all_responses();
    drain();

    // R4: many escaped frames fall to zero together with ovf_req_ready throttled
    fresh_frames(frames, 40);
    dram_all(frames, 1);
    drain();
    req_ready_pct = 8;
    ops_all(frames, OP_DEC, 1);
    wait_updates_sent();
    cycles(400);
    req_ready_pct = 100;
    drain();

    // R2: an op arrives in each cycle around its frame's response; the response count is 0, 1 or 9.
    for (int offset = -20; offset <= 6; offset++) begin
      int count = (offset + 21) % 3 == 0 ? 0 : (offset + 21) % 3 == 1 ? 1 : 9;
      logic [1:0] op = ((offset + 21) / 3) % 2 == 0 ? OP_DEC : OP_INC;
      f = fresh_frame();
      to_dram(f, count + 1);
      drain();
      hold_frame[f] = 1'b1;
      send(beat_of(f, OP_DEC));
      wait_updates_sent();
      cycles(40);
      if (offset < 0) begin
        send(beat_of(f, op));
        cycles(-offset);
        force_frame.push_back(f);
      end else begin
        force_frame.push_back(f);
        cycles(offset);
        send(beat_of(f, op));
      end
      wait_updates_sent();
      cycles(30);
      release_all_responses();
      drain();
      check_inspect(f);
    end
    check_stats();
  endtask

  task automatic run_inflight();
    int f;
    int others[$];

    // R2: back-to-back retires of a frame that holds two entries, 64 times over
    for (int round = 0; round < INFLT_ENTRIES; round++) begin
      f = fresh_frame();
      raise(f, 1);
      wait_updates_sent();
      alloc_queue.push_back(f);
      alloc_queue.push_back(f);
      wait_allocs_sent();
      cycles(10);
      send(beat_of(f, OP_DEC));
      wait_updates_sent();
      cycles(round % 2 == 0 ? 40 : round % 4);
      retire_queue.push_back(f);
      retire_queue.push_back(f);
      wait_retires_sent();
    end
    drain();
    check_stats();

    // An allocate and a retire of one frame in one cycle: the retire misses and the allocate stays.
    f = fresh_frame();
    raise(f, 1);
    wait_updates_sent();
    alloc_queue.push_back(f);
    retire_queue.push_back(f);
    wait_allocs_sent();
    wait_retires_sent();
    send(beat_of(f, OP_DEC));
    wait_updates_sent();
    cycles(60);

    // A retire in the cycle after its allocate matches it, and a third retire of two allocates misses.
    alloc_queue.push_back(f);
    wait_allocs_sent();
    retire_queue.push_back(f);
    retire_queue.push_back(f);
    retire_queue.push_back(f);
    wait_retires_sent();
    drain();
    check_stats();

    // R3: the table is full, and an allocate and the DEC that releases its frame come together
    fresh_frames(others, INFLT_ENTRIES);
    raise_all(others, 2);
    foreach (others[i]) alloc_queue.push_back(others[i]);
    wait_allocs_sent();
    f = fresh_frame();
    raise(f, 1);
    wait_updates_sent();
    cycles(10);
    if (inflt_alloc_ready === 1'b1) fail("inflt_alloc_ready high with all 64 entries valid");
    alloc_queue.push_back(f);
    send(beat_of(f, OP_DEC));
    wait_updates_sent();
    cycles(300);
    retire_queue.push_back(others.pop_front());
    wait_allocs_sent();
    cycles(300);
    // F waited 600 cycles in otherwise empty queues, so the sweeper sent it round at least once.
    model.requeue_floor = 1;
    retire_queue.push_back(f);
    wait_retires_sent();
    drain();

    // Random allocates and retires with the table near full, and some retires that miss
    foreach (others[i]) retire_plan.push_back('{frame: 16'(others[i]), due: cycle + $urandom_range(10, 2000)});
    make_pool(512);
    gen_hold_pct = 60;
    hold_min = 20;
    hold_max = 800;
    gen_lane_pct = 70;
    gen_mode = 1;
    free_ready_pct = 60;
    for (int i = 0; i < 40; i++) begin
      cycles(50);
      if (i % 8 == 3) retire_queue.push_back(fresh_frame());
    end
    gen_mode = 0;
    gen_hold_pct = 0;
    wait_updates_sent();
    wait_retires_sent();
    flush_counts();
    drain();
    check_stats();
  endtask

  // Every slot of one row in each bank, in beats that hit one row back to back, so that each slot's count passes
  // through every forwarding path.
  task automatic row_bursts();
    int rows[MAX_BANKS][32];
    for (int b = 0; b < banks; b++) begin
      bit clear;
      do begin
        int base = (b << (ROW_W + SLOT_W)) | ($urandom_range((1 << ROW_W) - 1) << SLOT_W);
        clear = 1'b1;
        for (int slot = 0; slot < 32; slot++) begin
          rows[b][slot] = base | slot;
          if (taken.exists(base | slot) || model.count.exists(base | slot)) clear = 1'b0;
        end
      end while (!clear);
      for (int slot = 0; slot < 32; slot++) taken[rows[b][slot]] = 1'b1;
    end
    for (int phase = 0; phase < 4; phase++) begin
      for (int slot = 0; slot < 32; slot += 2) begin
        for (int b = 0; b < banks; b++) begin
          int f = rows[b][slot];
          int g = rows[b][slot + 1];
          case (phase)
            0: send(beat_of(f, OP_SHARE, f, OP_INC, g, OP_SHARE, f, OP_INC));
            1: send(beat_of(g, OP_INC, f, OP_DEC, g, OP_INC, f, OP_DEC));
            2: send(beat_of(f, OP_DEC, g, OP_DEC, f, OP_DEC, g, OP_DEC));
            default: send(beat_of(g, OP_DEC, g, OP_DEC, g, OP_DEC, f, OP_INC));
          endcase
        end
      end
    end
    drain();
  endtask

  // Hot bursts into one bank keep its queue at its limit while an INSPECT of that bank arrives.
  task automatic inspect_bursts();
    for (int b = 0; b < banks; b++) begin
      int g = fresh_frame(b);
      raise(g, 3 + b);
      wait_updates_sent();
      avoid_frame = g;
      hot_bank = b;
      hot_bank_pct = 100;
      gen_mode = 1;
      cycles(20);
      repeat (15) check_inspect(g);
      gen_mode = 0;
      wait_updates_sent();
    end
    hot_bank_pct = 0;
    flush_counts();
    avoid_frame = -1;
    drain();
  endtask

  task automatic run_backpressure();
    int escaped[$];
    row_bursts();
    check_stats();

    // R8: escaped frames in the mix, with ovf_req_ready and ovf_rsp_valid random and independent
    fresh_frames(escaped, 24);
    dram_all(escaped, 17);
    drain();
    make_pool(1024);
    foreach (escaped[i]) gen_pool.push_back(escaped[i]);
    free_ready_pct = 30;
    req_ready_pct = 30;
    rsp_valid_pct = 40;
    latency_max = 40;
    gen_cap = 0;
    gen_inc_pct = 50;
    gen_hold_pct = 30;
    hold_min = 50;
    hold_max = 600;
    range_pct = 3;
    gen_mode = 1;
    fork
      begin
        for (int phase = 0; phase < 6; phase++) begin
          hot_bank = phase % banks;
          hot_bank_pct = (phase % 2 == 0) ? 90 : 0;
          cycles(800);
        end
      end
      begin
        for (int i = 0; i < 12; i++) begin
          logic [31:0] data;
          bit slverr;
          apb_read(REG_STATS + 12'(4 * ($urandom_range(NUM_STATS - 1))), data, slverr);
          if (slverr) fail("STATS read gave PSLVERR");
          expect_read(REG_ID, id_value());
        end

        // The sweeper off while ovf_req_ready is throttled
        expect_write(REG_CTRL, 32'h0);
        cycles(900);
        expect_write(REG_CTRL, 32'h1);
      end
    join
    hot_bank_pct = 0;
    range_pct = 0;
    gen_mode = 0;
    free_ready_pct = 50;
    wait_updates_sent();
    wait_retires_sent();
    drain();
    check_stats();
    free_ready_pct = 100;
    req_ready_pct = 100;
    rsp_valid_pct = 100;
    gen_hold_pct = 0;
    gen_cap = 12;
    flush_counts();
    drain();
    check_stats();
    inspect_bursts();
    check_stats();
  endtask

  task automatic run_errors();
    int f;
    int g;

    // A beat of four NOPs is taken and changes nothing.
    send('0);
    send(beat_of(fresh_frame(), OP_NOP, fresh_frame(), OP_NOP));

    // Bank errors
    f = fresh_frame();
    g = fresh_frame();
    send(beat_of(f, OP_INC, f, OP_DEC, g, OP_SHARE, g, OP_SHARE));
    send(beat_of(g, OP_DEC, g, OP_DEC, g, OP_DEC, g, OP_INC));
    drain();
    f = fresh_frame();
    to_dram(f, 17);
    send(beat_of(f, OP_SHARE));
    drain();
    check_inspect(f);

    // R9: DEC past zero in DRAM
    f = fresh_frame();
    to_dram(f, 1);
    drain();
    send(beat_of(f, OP_DEC, f, OP_DEC));
    drain();
    check_inspect(f);

    // DEC, DEC, INC at DRAM count 2
    f = fresh_frame();
    to_dram(f, 2);
    drain();
    hold_all_responses = 1'b1;
    send(beat_of(f, OP_DEC, f, OP_DEC, f, OP_INC));
    wait_updates_sent();
    cycles(40);
    release_all_responses();
    drain();

    // DEC, DEC, DEC at DRAM count 2
    f = fresh_frame();
    to_dram(f, 2);
    drain();
    hold_all_responses = 1'b1;
    send(beat_of(f, OP_DEC, f, OP_DEC, f, OP_DEC));
    wait_updates_sent();
    cycles(40);
    release_all_responses();
    drain();

    // Lanes and INSPECTs of banks out of range, where the design is built with fewer than 8 banks
    if (banks < MAX_BANKS) begin
      int far = (MAX_BANKS - 1) << (ROW_W + SLOT_W);
      f = fresh_frame();
      send(beat_of(far | 5, OP_SHARE, f, OP_SHARE, far | 5, OP_INC, (banks << (ROW_W + SLOT_W)) | 9, OP_DEC));
      send(beat_of(f, OP_INC, far | 77, OP_NOP, (banks << (ROW_W + SLOT_W)) | 9, OP_SHARE, f, OP_DEC));
      drain();
      expect_write(REG_INSPECT, 32'(far | 5), 1'b1);
      expect_local("INSPECT out of range");
      expect_write(REG_INSPECT, 32'((banks << (ROW_W + SLOT_W)) | 9), 1'b1);
      check_inspect(f);
      if (model.stat[STAT_ERR_RANGE] != 4) fail("the out-of-range lanes were not all counted by the model");
    end

    // Responses that answer no outstanding request
    for (int i = 0; i < 3; i++) begin
      response_t bogus;
      bogus.data = {3'($urandom_range(7)), 5'($urandom_range(31)), 32'h0};
      bogus.epoch = 32'(model.epoch);
      bogus.due = 64'(cycle);
      bogus.frame = 16'hffff;
      pending_rsp.push_back(bogus);
      cycles(20);
    end

    // Retires that match nothing
    retire_queue.push_back(fresh_frame());
    retire_queue.push_back(fresh_frame());
    wait_retires_sent();
    drain();
    check_stats();
    if (model.stat[STAT_ERR_INC_ZERO] < 2 || model.stat[STAT_ERR_DEC_ZERO] < 3 || model.stat[STAT_ERR_SHARE] < 2
        || model.stat[STAT_ERR_RSP_DROPPED] < 3 || model.stat[STAT_ERR_RETIRE] < 2)
      fail("the error cases did not reach every class");
  endtask

  task automatic run_registers();
    logic [11:0] unmapped[11] = '{12'h001, 12'h006, 12'h00c, 12'h018, 12'h024, 12'h0fc, 12'h102, 12'h138, 12'h13c, 12'h800, 12'hffc};
    int f;
    expect_read(REG_ID, id_value());
    expect_local("ID read");
    expect_read(REG_CTRL, 32'h1);
    expect_read(REG_STATUS, 32'h3);

    // Writes to read-only registers are ignored
    expect_write(REG_ID, 32'hffffffff);
    expect_local("ID write");
    expect_write(REG_STATUS, 32'h0);
    expect_local("STATUS write");
    expect_write(REG_STATS + 12'h8, 32'h1234);
    expect_local("STATS write");
    expect_read(REG_ID, id_value());
    expect_read(REG_STATUS, 32'h3);

    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 32'h0, '1, 1'b1);
      expect_local("unmapped read");
      expect_write(unmapped[i], 32'h5a5a5a5a, 1'b1);
      expect_local("unmapped write");
    end

    // Back-to-back core and local accesses, each setup phase right after the access before it
    begin
      logic [31:0] data[6];
      bit slverr[6];
      apb_transfer(1'b0, REG_STATUS, 32'h0, data[0], slverr[0], 1'b0, 1'b1);
      apb_transfer(1'b0, REG_CTRL, 32'h0, data[1], slverr[1], 1'b1, 1'b1);
      apb_transfer(1'b0, REG_ID, 32'h0, data[2], slverr[2], 1'b1, 1'b1);
      apb_transfer(1'b1, REG_CTRL, 32'h1, data[3], slverr[3], 1'b1, 1'b1);
      apb_transfer(1'b0, REG_BASE_HI, 32'h0, data[4], slverr[4], 1'b1, 1'b1);
      apb_transfer(1'b0, REG_STATS + 12'(4 * STAT_UPDATES), 32'h0, data[5], slverr[5], 1'b1, 1'b0);
      if ((slverr[0] | slverr[1] | slverr[2] | slverr[3] | slverr[4] | slverr[5]) || data[0] !== 32'h3 || data[1] !== 32'h1 || data[2] !== id_value()
          || data[4] !== {24'h0, base_value[39:32]} || data[5] !== stat_expected(STAT_UPDATES))
        fail($sformatf("back-to-back reads gave %p, errors %p", data, slverr));
    end

    // OVF_BASE: the low word is a shadow until the high word commits both
    expect_write(REG_BASE_LO, 32'h12345678);
    expect_local("OVF_BASE_LO write");
    expect_read(REG_BASE_LO, base_value[31:0]);
    expect_read(REG_BASE_HI, {24'h0, base_value[39:32]});
    write_base({8'h3c, 32'h00abc000});
    expect_read(REG_BASE_LO, 32'h00abc000);
    expect_read(REG_BASE_HI, 32'h3c);

    // The shadow is APB-local, so an APB reset clears it.
    expect_write(REG_BASE_LO, 32'h00fff000);
    apb_reset();
    expect_write(REG_BASE_HI, 32'h51);
    model.ovf_base = {8'h51, 32'h0};
    base_value = model.ovf_base;
    expect_read(REG_BASE_LO, 32'h0);
    expect_read(REG_BASE_HI, 32'h51);
    write_base(random_base());

    // CTRL and STATS_CLEAR
    expect_write(REG_CTRL, 32'h0);
    expect_read(REG_CTRL, 32'h0);
    f = fresh_frame();
    raise(f, 4);
    drain();
    check_stats();
    expect_write(REG_CTRL, 32'h3);
    model.clear_stats();
    expect_read(REG_CTRL, 32'h1);
    check_stats();
    send_ops(f, OP_DEC, 4);
    drain();
    check_stats();
    check_inspect(f);

    // INSPECT while traffic runs on other frames
    make_pool(256);
    gen_mode = 1;
    for (int i = 0; i < 6; i++) check_inspect(fresh_frame());
    drain();
    check_pool(32);
    check_stats();
  endtask

  task automatic run_resets();
    int frames[$];
    int f;
    bit slverr;
    logic [31:0] data;

    // R7: responses held across a core reset are dropped and counted
    fresh_frames(frames, OVF_ENTRIES);
    dram_all(frames, 18);
    drain();
    hold_all_responses = 1'b1;
    ops_all(frames, OP_INC, 1);
    wait_updates_sent();
    cycles(150);
    make_pool(256);
    gen_mode = 1;
    cycles(30);
    core_reset();
    gen_mode = 0;
    beat_queue.delete();
    beat_busy = 1'b0;

    // Updates wait for OVF_BASE after the reset, and the beat held on the port is taken once ready rises.
    f = fresh_frame();
    send(beat_of(f, OP_SHARE, f, OP_INC));
    repeat (4) @(negedge pclk);
    apb_read(REG_STATUS, data, slverr);
    cycles(400);
    expect_read(REG_STATUS, 32'h1, 32'h3);
    if (upd_ready === 1'b1) fail("upd_ready high without OVF_BASE after a core reset");
    write_base(base_value);
    wait_upd_ready();
    wait_updates_sent();

    // New requests take the entries while the stale responses are still held.
    fresh_frames(frames, OVF_ENTRIES);
    dram_all(frames, 18);
    wait_updates_sent();
    cycles(200);
    release_all_responses();
    drain();
    check_inspect(f);
    foreach (frames[i]) if (i < 4) check_inspect(frames[i]);
    check_stats();
    if (model.stat[STAT_ERR_RSP_DROPPED] < OVF_ENTRIES) fail("stale responses were not all returned after the reset");

    // A core reset alone in mid-traffic, with the APB reading core registers across it
    gen_mode = 1;
    cycles(200);
    fork
      core_reset();
      begin
        apb_read(REG_STATS, data, slverr);
        apb_read(REG_STATUS, data, slverr);
      end
    join
    gen_mode = 0;
    beat_queue.delete();
    beat_busy = 1'b0;

    // Core accesses while the core is in reset end with PSLVERR and change nothing.
    assert_core_reset();
    repeat (4) @(negedge pclk);
    expect_read(REG_STATUS, 32'h0, 32'h0, 1'b1);
    expect_local("STATUS read in a core reset");
    expect_read(REG_STATS, 32'h0, 32'h0, 1'b1);
    expect_write(REG_CTRL, 32'h0, 1'b1);
    expect_local("CTRL write in a core reset");
    expect_write(REG_BASE_HI, 32'h0, 1'b1);
    expect_write(REG_INSPECT, 32'h0, 1'b1);
    expect_local("INSPECT in a core reset");
    expect_write(REG_STATS, 32'h0);
    expect_local("STATS write in a core reset");
    expect_write(REG_STATUS, 32'h0);
    expect_read(REG_INSPECT, 32'h0, 32'h0);
    expect_local("INSPECT read in a core reset");
    expect_read(REG_ID, id_value());
    #(real'($urandom_range(999)) * clk_period / 1000.0);
    release_core_reset();

    // An access in the first cycle after the reset ends
    apb_read(REG_CTRL, data, slverr);
    if (!slverr && data !== 32'h1) fail($sformatf("CTRL read %h in the first cycle after a core reset", data));
    repeat (4) @(negedge pclk);
    expect_read(REG_CTRL, 32'h1);
    write_base(random_base());
    wait_upd_ready();
    gen_mode = 1;
    cycles(500);
    drain();
    check_stats();
    check_pool();

    // Every row is zeroed after a core reset, also when a second reset cuts the zeroing short. One frame in each
    // row is set before the resets and takes an INC after them, which must count as INC_ZERO.
    row_frames(frames);
    ops_all(frames, OP_SHARE, 1);
    drain();
    core_reset();
    cycles(100);
    core_reset();

    // The zeroing of 256 rows is still running at this read, and an INSPECT sent now completes after it and reads 0.
    repeat (4) @(negedge pclk);
    expect_read(REG_STATUS, 32'h0, 32'h1);
    begin
      int count;
      inspect(frames[$urandom_range(frames.size() - 1)], count, slverr);
      if (slverr || count != 0) fail($sformatf("INSPECT during the zeroing gave %0d, PSLVERR %b", count, slverr));
    end
    expect_read(REG_STATUS, 32'h1, 32'h1);
    write_base(base_value);
    wait_upd_ready();
    ops_all(frames, OP_INC, 1);
    drain();
    check_stats();
  endtask

  task automatic run_apb_reset();
    int frames[$];
    int f;
    int g;
    bit slverr;
    logic [31:0] data;

    // R6: an APB reset alone in mid-traffic leaves the core and its table base alone
    fresh_frames(frames, 8);
    dram_all(frames, 18);
    make_pool(256);
    req_ready_pct = 40;
    latency_max = 80;
    gen_cap = 0;
    gen_inc_pct = 50;
    gen_mode = 1;
    cycles(300);
    apb_reset();
    cycles(300);
    expect_read(REG_STATUS, 32'h3, 32'h3);
    expect_read(REG_INSPECT, 32'h0, 32'h8000_0000);
    expect_read(REG_BASE_LO, base_value[31:0]);
    drain();
    check_stats();
    foreach (frames[i]) check_inspect(frames[i]);

    // An INSPECT abandoned by an APB reset never answers the next one
    for (int offset = 0; offset < 8; offset++) begin
      f = fresh_frame();
      g = fresh_frame();
      raise(f, 3 + offset % 5);
      raise(g, 11 - offset % 5);
      drain();
      fork
        apb_write(REG_INSPECT, 32'(f), slverr);
        begin
          repeat (offset) @(negedge pclk);
          apb_reset();
        end
      join
      check_inspect(g);
    end

    // An INSPECT parked in a stalled bank outlives an APB reset, and its late result must not answer the next one.
    // The overflow table fills with bank 3 frames whose responses are held, so further misses stop at the escape
    // FIFO head, the FIFO fills and bank 3 stops reading.
    fresh_frames(frames, 0);
    for (int i = 0; i < OVF_ENTRIES + 4; i++) frames.push_back(fresh_frame(3));
    dram_all(frames, 20);
    drain();
    f = fresh_frame(3);
    g = fresh_frame(5);
    raise(f, 4);
    raise(g, 7);
    drain();
    hold_all_responses = 1'b1;
    ops_all(frames, OP_INC, 4);
    cycles(300);
    fork
      apb_write(REG_INSPECT, 32'(f), slverr);
      begin
        repeat (6) @(negedge pclk);
        apb_reset();
      end
    join
    if (!apb_aborted) fail("the INSPECT of a stalled bank finished before the APB reset");
    fork
      check_inspect(g);
      begin
        cycles(400);
        release_all_responses();
      end
    join
    drain();
    check_inspect(f);
    check_inspect(g);
    check_stats();

    // An access in the first cycle after the reset ends
    #(real'($urandom_range(999)) * pclk_period / 1000.0);
    assert_apb_reset();
    #(reset_ns());
    release_apb_reset();
    apb_transfer(1'b0, REG_ID, 32'h0, data, slverr, 1'b1);
    if (slverr || data !== id_value())
      fail($sformatf("ID read %h in the first cycle after an APB reset", data));
    #(real'($urandom_range(999)) * pclk_period / 1000.0);
    assert_apb_reset();
    #(reset_ns());
    release_apb_reset();
    apb_transfer(1'b0, REG_STATS + 12'(4 * STAT_UPDATES), 32'h0, data, slverr, 1'b1);
    if (slverr || data !== stat_expected(STAT_UPDATES)) fail("STATS read in the first cycle after an APB reset");
    gen_mode = 1;
    cycles(300);
    drain();
    check_stats();
  endtask

  // Resets land in every cycle of a core access, so each stage of the crossing meets one.
  task automatic run_reset_phases();
    int f;
    int g;
    bit slverr;
    longint start;
    int span;
    logic [31:0] data;

    f = fresh_frame();
    raise(f, 5);
    drain();
    start = cycle;
    check_inspect(f);
    span = int'(cycle - start);

    // rst_n in each clk cycle of an INSPECT
    for (int offset = 0; offset < span + 4; offset++) begin
      f = fresh_frame();
      raise(f, 6);
      drain();
      fork
        apb_write(REG_INSPECT, 32'(f), slverr);
        begin
          cycles(offset);
          core_reset();
        end
      join
      repeat (3) @(negedge pclk);
      write_base(base_value);
      wait_upd_ready();
      g = fresh_frame();
      raise(g, 3 + offset % 9);
      drain();
      check_inspect(g);
    end

    // presetn in each pclk cycle of a STATS read and of an INSPECT
    for (int offset = 0; offset < 16; offset++) begin
      g = fresh_frame();
      raise(g, 2 + offset % 11);
      drain();
      fork
        if (offset % 2 == 0) apb_read(REG_STATS + 12'(4 * STAT_UPDATES), data, slverr);
        else apb_write(REG_INSPECT, 32'(g), slverr);
        begin
          repeat (offset / 2) @(negedge pclk);
          apb_reset();
        end
      join
      expect_read(REG_STATS + 12'(4 * STAT_UPDATES), stat_expected(STAT_UPDATES));
      check_inspect(g);
    end

    // Both together at their minimum length
    for (int round = 0; round < 3; round++) begin
      make_pool(128);
      gen_mode = 1;
      cycles(100);
      fork
        core_reset();
        apb_reset();
      join
      gen_mode = 0;
      beat_queue.delete();
      beat_busy = 1'b0;
      repeat (3) @(negedge pclk);
      write_base(random_base());
      wait_upd_ready();
      gen_mode = 1;
      cycles(200);
      drain();
      check_stats();
    end
  endtask

  // Run with a random start state: both resets from time 0, then mixed traffic.
  task automatic run_random_start();
    int frames[$];

    // The first zeroing clears every row, whatever the SRAMs held at power-up, so an INC of one frame in each row
    // counts as INC_ZERO.
    row_frames(frames);
    ops_all(frames, OP_INC, 1);
    drain();
    check_stats();

    make_pool(512);
    gen_mode = 1;
    gen_hold_pct = 20;
    hold_min = 50;
    hold_max = 400;
    cycles(800);
    gen_mode = 0;
    wait_updates_sent();
    wait_retires_sent();
    drain();
    check_stats();
    check_pool();
    flush_counts();
    drain();
    check_stats();
    fresh_frames(frames, 6);
    dram_all(frames, 20);
    drain();
    foreach (frames[i]) check_inspect(frames[i]);
    check_stats();
  endtask

  // INCs of frames at count 0 on every lane, until the UPDATES and INC_ZERO statistics have passed bit 21
  task automatic run_long_count();
    gen_mode = 3;
    while (model.stat[STAT_ERR_INC_ZERO] < (longint'(1) << 21) + 4096) cycles(1000);
    gen_mode = 0;
    drain();
    check_stats();
  endtask

  // MAIN
  task automatic finish();
    $display("%s: %0d cycles, %0d lanes, %0d frames freed, %0d requests, %0d responses, statistics %0p", test_name, cycle,
             lanes_accepted, frames_freed, requests_seen, responses_sent, model.stat);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors in %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "reclaim": run_reclaim();
      "overflow": run_overflow();
      "escape": run_escape();
      "inflight": run_inflight();
      "backpressure": run_backpressure();
      "errors": run_errors();
      "registers": run_registers();
      "resets": run_resets();
      "apb_reset": run_apb_reset();
      "reset_phases": run_reset_phases();
      "random_start": run_random_start();
      "long_count": run_long_count();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Each test of a list starts from a quiet block, default settings and cleared statistics.
  task automatic next_test();
    drain();
    default_knobs();
    expect_write(REG_CTRL, 32'h3);
    model.clear_stats();
  endtask

  // 400 us for each test of a list on its own, and 1 ms for long_count
  realtime deadline = 400000.0;

  task automatic watchdog();
    forever begin
      #(1000.0);
      if ($realtime > deadline) begin
        fail($sformatf("watchdog: %s did not finish", test_name));
        finish();
      end
    end
  endtask

  // +test= names one test or several, separated by commas, which run in turn after one bring-up.
  initial begin
    static string list = "workload";
    static string names[$];
    static int start = 0;
    if ($value$plusargs("test=%s", list)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    void'($urandom(seed));
    // The fork takes a seed from this process, so it stays right after the seeding to keep every run's numbers.
    fork
      watchdog();
    join_none
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
    test_name = names[0];
    default_knobs();
    bring_up();
    foreach (names[i]) begin
      test_name = names[i];
      if (i > 0) next_test();
      deadline = $realtime + (names[i] == "long_count" ? 1000000.0 : 400000.0);
      run_test(names[i]);
    end
    test_name = list;
    finish();
  end

endmodule
