// Unit bench for the sweeper: two pops a cycle, search, requeue and the free port under random free_ready.
module rce_sweeper_tb;
  import rce_pkg::*;

  localparam int SEARCH_LATENCY = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DEVICE UNDER TEST
  logic                                        enable = 1'b1;
  logic [RECLAIM_QUEUES-1:0][1:0]              queue_out_valid = '0;
  logic [RECLAIM_QUEUES-1:0][1:0][FRAME_W-1:0] queue_out_frame = '0;
  logic [RECLAIM_QUEUES-1:0][1:0]              queue_pop_count;
  logic [RECLAIM_QUEUES-1:0][1:0]              requeue_valid;
  logic [RECLAIM_QUEUES-1:0][1:0][FRAME_W-1:0] requeue_frame;
  logic [RECLAIM_QUEUES-1:0][1:0]              freed_count;
  logic [1:0]                                  search_valid;
  logic [1:0][FRAME_W-1:0]                     search_key;
  logic [1:0]                                  search_hit = '0;
  logic                                        free_valid;
  logic                                        free_ready = 1'b0;
  logic [31:0]                                 free_frame;
  logic [1:0]                                  free_lanes;
  logic [1:0]                                  ev_freed;
  logic [1:0]                                  ev_requeues;

  rce_sweeper dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (enable),
    .queue_out_valid (queue_out_valid),
    .queue_out_frame (queue_out_frame),
    .queue_pop_count (queue_pop_count),
    .requeue_valid   (requeue_valid),
    .requeue_frame   (requeue_frame),
    .freed_count     (freed_count),
    .search_valid    (search_valid),
    .search_key      (search_key),
    .search_hit      (search_hit),
    .free_valid      (free_valid),
    .free_ready      (free_ready),
    .free_frame      (free_frame),
    .free_lanes      (free_lanes),
    .ev_freed        (ev_freed),
    .ev_requeues     (ev_requeues)
  );

  // MODEL
  typedef struct {
    int unsigned frame;
    int          queue;
  } popped_t;

  int unsigned queue_frames[RECLAIM_QUEUES][$];
  int          held[RECLAIM_QUEUES];
  int          retire_cycle[int unsigned];  // a frame is in flight until this cycle
  popped_t     popped_log[$];          // pops of the last cycle, to be seen as search keys
  bit [1:0]    hit_pipe[SEARCH_LATENCY];
  popped_t     decide_stage[SEARCH_LATENCY][$];   // keys of the last two cycles, newest first
  popped_t     expect_requeue[$];
  popped_t     expect_free[$];
  int          last_transfer[RECLAIM_QUEUES];
  logic        held_valid;
  logic [31:0] held_frame;
  logic [1:0]  held_lanes;
  int          errors = 0;
  int          cycles = 0;
  int          pops = 0;
  int          two_pop_cycles = 0;
  int          frees = 0;
  int          requeues = 0;
  int          stall_cycles = 0;
  int          ev_freed_total = 0;
  int          ev_requeue_total = 0;
  int unsigned next_frame = 1;
  int          ready_percent = 100;
  bit          enable_request = 1'b1;      // applied at the next falling edge
  int          hit_percent = 0;
  int          pops_per_queue[RECLAIM_QUEUES];

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // No control output is unknown once reset has been applied.
  always @(negedge clk) begin
    if (rst_n && $isunknown({queue_pop_count, requeue_valid, freed_count, search_valid, free_valid, free_lanes,
                             ev_freed, ev_requeues})) begin
      fail("control output unknown");
    end
  end

  task automatic fill_queues(input int level);
    for (int q = 0; q < RECLAIM_QUEUES; q++) begin
      while (queue_frames[q].size() < level) begin
        queue_frames[q].push_back(next_frame);
        retire_cycle[next_frame] = ($urandom_range(99) < hit_percent) ? cycles + $urandom_range(20, 200) : 0;
        next_frame++;
      end
    end
  endtask

  // One cycle. Inputs are driven at the falling edge and the combinational pops sampled just after.
  task automatic step();
    int unsigned pop_taken[RECLAIM_QUEUES];
    bit [1:0]    answer;
    int          cycle_pops;

    @(negedge clk);

    // Free port holds while not taken
    if (held_valid && (free_valid !== 1'b1 || free_frame !== held_frame || free_lanes !== held_lanes)) begin
      fail("free port changed while not ready");
    end

    // Freed counts follow the transfers by one cycle
    for (int q = 0; q < RECLAIM_QUEUES; q++) begin
      if (int'(freed_count[q]) != last_transfer[q]) begin
        fail($sformatf("freed_count[%0d] %0d, expected %0d", q, freed_count[q], last_transfer[q]));
      end
      held[q] -= int'(freed_count[q]);
    end
    ev_freed_total += int'(ev_freed[0]) + int'(ev_freed[1]);
    ev_requeue_total += int'(ev_requeues[0]) + int'(ev_requeues[1]);

    // Requeues go back to the tail of their own queue
    for (int q = 0; q < RECLAIM_QUEUES; q++) begin
      for (int k = 0; k < 2; k++) begin
        if (requeue_valid[q][k]) begin
          if (expect_requeue.size() == 0 || expect_requeue[0].frame != int'(requeue_frame[q][k])
              || expect_requeue[0].queue != q) begin
            fail($sformatf("unexpected requeue of %h to queue %0d", requeue_frame[q][k], q));
          end else begin
            void'(expect_requeue.pop_front());
          end
          queue_frames[q].push_back(int'(requeue_frame[q][k]));
          held[q]--;
          requeues++;
        end
      end
    end

    // Search keys are the frames popped in the cycle before
    for (int k = 0; k < 2; k++) begin
      bit expected_valid = k < popped_log.size();
      if (search_valid[k] !== expected_valid) begin
        fail($sformatf("search_valid[%0d] %b, expected %b", k, search_valid[k], expected_valid));
      end else if (expected_valid && int'(search_key[k]) != popped_log[k].frame) begin
        fail($sformatf("search_key[%0d] %h, expected %h", k, search_key[k], popped_log[k].frame));
      end
      answer[k] = expected_valid && retire_cycle[popped_log[k].frame] > cycles;
    end

    // Stub in-flight table answers two cycles after the key
    search_hit = hit_pipe[SEARCH_LATENCY-1];
    for (int d = SEARCH_LATENCY - 1; d > 0; d--) begin
      hit_pipe[d] = hit_pipe[d-1];
    end
    hit_pipe[0] = answer;

    // Decisions of the frames whose answer is presented now
    foreach (decide_stage[SEARCH_LATENCY-1][k]) begin
      if (search_hit[k]) begin
        expect_requeue.push_back(decide_stage[SEARCH_LATENCY-1][k]);
      end else begin
        expect_free.push_back(decide_stage[SEARCH_LATENCY-1][k]);
      end
    end
    for (int d = SEARCH_LATENCY - 1; d > 0; d--) begin
      decide_stage[d] = decide_stage[d-1];
    end
    decide_stage[0] = popped_log;

    // Queue outputs and the port's ready
    for (int q = 0; q < RECLAIM_QUEUES; q++) begin
      for (int k = 0; k < 2; k++) begin
        queue_out_valid[q][k] = k < queue_frames[q].size();
        queue_out_frame[q][k] = (k < queue_frames[q].size()) ? FRAME_W'(queue_frames[q][k]) : 'x;
      end
    end
    free_ready = ($urandom_range(99) < ready_percent);
    enable = enable_request;
    #1;

    // Pops
    popped_log = {};
    cycle_pops = 0;
    for (int q = 0; q < RECLAIM_QUEUES; q++) begin
      pop_taken[q] = int'(queue_pop_count[q]);
      if (int'(queue_pop_count[q]) > queue_frames[q].size()) begin
        fail($sformatf("queue %0d popped %0d of %0d", q, queue_pop_count[q], queue_frames[q].size()));
        pop_taken[q] = queue_frames[q].size();
      end
      if (queue_pop_count[q] != 0 && !enable) begin
        fail("pop while disabled");
      end
      for (int k = 0; k < int'(pop_taken[q]); k++) begin
        popped_log.push_back('{frame: queue_frames[q][k], queue: q});
      end
      cycle_pops += int'(pop_taken[q]);
      pops_per_queue[q] += int'(pop_taken[q]);
      held[q] += int'(pop_taken[q]);
    end
    if (cycle_pops > 2 || popped_log.size() == 2 && popped_log[0].queue != popped_log[1].queue) begin
      fail("more than two pops, or pops from two queues");
    end
    pops += cycle_pops;
    two_pop_cycles += (cycle_pops == 2) ? 1 : 0;

    // Transfer on the port
    for (int q = 0; q < RECLAIM_QUEUES; q++) begin
      last_transfer[q] = 0;
    end
    if (free_valid && free_ready) begin
      for (int k = 0; k < 2; k++) begin
        if (free_lanes[k]) begin
          if (expect_free.size() == 0 || int'(free_frame[16*k +: 16]) != expect_free[0].frame) begin
            fail($sformatf("free lane %0d carries %h, expected %h", k, free_frame[16*k +: 16],
                           expect_free.size() != 0 ? expect_free[0].frame : 0));
          end else begin
            last_transfer[expect_free[0].queue]++;
            void'(expect_free.pop_front());
          end
          frees++;
        end
      end
      if (free_lanes == 2'b10 || free_lanes == 2'b00) begin
        fail($sformatf("free_lanes %b", free_lanes));
      end
    end
    if (free_valid && !free_ready) begin
      stall_cycles++;
    end
    held_valid = free_valid && !free_ready;
    held_frame = free_frame;
    held_lanes = free_lanes;

    @(posedge clk);
    cycles++;
    for (int q = 0; q < RECLAIM_QUEUES; q++) begin
      repeat (pop_taken[q]) void'(queue_frames[q].pop_front());
    end
  endtask

  // Every frame still in flight retires, then the queues empty.
  task automatic drain();
    hit_percent = 0;
    ready_percent = 100;
    foreach (retire_cycle[frame]) begin
      retire_cycle[frame] = 0;
    end
    for (int k = 0; k < 3000; k++) begin
      step();
    end
  endtask

  task automatic settle();
    for (int k = 0; k < 60; k++) begin
      step();
    end
  endtask

  // RATE
  // Queues kept full, free_ready always high: frames freed per cycle.
  task automatic measure_rate(input int percent_hit, output real rate);
    int frees_before;

    hit_percent = percent_hit;
    ready_percent = 100;
    fill_queues(8);
    settle();
    frees_before = frees;
    for (int k = 0; k < 2000; k++) begin
      fill_queues(8);
      step();
    end
    rate = real'(frees - frees_before) / 2000.0;
  endtask

  initial begin
    real rate_clear;
    real rate_hits;

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) step();

    // Random traffic, random ready, a share of frames in flight
    for (int phase = 0; phase < 6; phase++) begin
      hit_percent = 10 + 15 * phase;
      ready_percent = 30 + 12 * phase;
      for (int k = 0; k < 1500; k++) begin
        if ($urandom_range(99) < 40) begin
          fill_queues($urandom_range(1, 6));
        end
        step();
      end
      $display("sweeper: phase %0d, %0d requeued and %0d freed so far", phase, requeues, frees);
    end

    // Enable low: nothing popped, what is held still leaves
    fill_queues(6);
    enable_request = 1'b0;
    ready_percent = 100;
    settle();
    for (int q = 0; q < RECLAIM_QUEUES; q++) begin
      if (held[q] != 0) begin
        fail($sformatf("queue %0d: %0d frames held with the sweeper disabled", q, held[q]));
      end
    end
    enable_request = 1'b1;

    drain();
    measure_rate(0, rate_clear);
    drain();
    measure_rate(10, rate_hits);
    drain();
    for (int q = 0; q < RECLAIM_QUEUES; q++) begin
      if (held[q] != 0 || queue_frames[q].size() != 0) begin
        fail($sformatf("queue %0d: %0d held, %0d queued after the drain", q, held[q], queue_frames[q].size()));
      end
    end
    if (expect_free.size() != 0 || expect_requeue.size() != 0) begin
      fail("frames lost in the sweeper");
    end
    if (ev_freed_total != frees || ev_requeue_total != requeues) begin
      fail($sformatf("events %0d freed and %0d requeued, counted %0d and %0d",
                     ev_freed_total, ev_requeue_total, frees, requeues));
    end
    if (rate_clear < 1.95 || rate_hits < 1.0 || two_pop_cycles == 0 || stall_cycles == 0) begin
      fail("rate or coverage below the mark");
    end

    $display("sweeper: %0d cycles, %0d pops (%0d two-pop cycles), %0d freed, %0d requeued, %0d stalled cycles",
             cycles, pops, two_pop_cycles, frees, requeues, stall_cycles);
    $display("sweeper: pops per queue %0d %0d %0d %0d", pops_per_queue[0], pops_per_queue[1],
             pops_per_queue[2], pops_per_queue[3]);
    $display("sweeper: freed per cycle %0.3f with no frame in flight, %0.3f with 10%% in flight", rate_clear, rate_hits);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "sweeper bench: %0d errors", errors);
    end
    $finish;
  end

endmodule
