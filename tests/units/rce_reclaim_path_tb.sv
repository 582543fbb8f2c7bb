// Reclaim path bench: four queues, the sweeper and the in-flight table, with a share of frames in flight.
module rce_reclaim_path_tb;
  import rce_pkg::*;

  localparam int ALLOC_LEAD = 6;       // an allocate is on the port this long before its frame is pushed
  localparam int BANK_WINDOW = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DEVICE UNDER TEST
  logic [RECLAIM_QUEUES-1:0][1:0]              push_valid = '0;
  logic [RECLAIM_QUEUES-1:0][1:0][FRAME_W-1:0] push_frame = '0;
  logic [RECLAIM_QUEUES-1:0]                   room;
  logic [RECLAIM_QUEUES-1:0][1:0]              out_valid;
  logic [RECLAIM_QUEUES-1:0][1:0][FRAME_W-1:0] out_frame;
  logic [RECLAIM_QUEUES-1:0][1:0]              pop_count;
  logic [RECLAIM_QUEUES-1:0][1:0]              requeue_valid;
  logic [RECLAIM_QUEUES-1:0][1:0][FRAME_W-1:0] requeue_frame;
  logic [RECLAIM_QUEUES-1:0][1:0]              freed_count;
  logic [1:0]                                  search_valid;
  logic [1:0][FRAME_W-1:0]                     search_key;
  logic [1:0]                                  search_hit;
  logic                                        free_valid;
  logic                                        free_ready = 1'b1;
  logic [31:0]                                 free_frame;
  logic [1:0]                                  free_lanes;
  logic [1:0]                                  ev_freed;
  logic [1:0]                                  ev_requeues;
  logic                                        inflt_alloc_valid = 1'b0;
  logic                                        inflt_alloc_ready;
  logic [FRAME_W-1:0]                          inflt_alloc_frame = '0;
  logic                                        inflt_retire_valid = 1'b0;
  logic                                        inflt_retire_ready;
  logic [FRAME_W-1:0]                          inflt_retire_frame = '0;
  logic                                        ev_allocate;
  logic                                        ev_retire;
  logic                                        ev_retire_miss;

  for (genvar q = 0; q < RECLAIM_QUEUES; q++) begin : g_queue
    rce_reclaim_queue u_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .push_valid    (push_valid[q]),
      .push_frame    (push_frame[q]),
      .room          (room[q]),
      .requeue_valid (requeue_valid[q]),
      .requeue_frame (requeue_frame[q]),
      .out_valid     (out_valid[q]),
      .out_frame     (out_frame[q]),
      .pop_count     (pop_count[q]),
      .freed_count   (freed_count[q])
    );
  end

  rce_sweeper u_sweeper (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (1'b1),
    .queue_out_valid (out_valid),
    .queue_out_frame (out_frame),
    .queue_pop_count (pop_count),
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

  rce_inflight u_inflight (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .inflt_alloc_valid  (inflt_alloc_valid),
    .inflt_alloc_ready  (inflt_alloc_ready),
    .inflt_alloc_frame  (inflt_alloc_frame),
    .inflt_retire_valid (inflt_retire_valid),
    .inflt_retire_ready (inflt_retire_ready),
    .inflt_retire_frame (inflt_retire_frame),
    .search_valid       (search_valid),
    .search_key         (search_key),
    .search_hit         (search_hit),
    .ev_allocate        (ev_allocate),
    .ev_retire          (ev_retire),
    .ev_retire_miss     (ev_retire_miss)
  );

  // REMAP ENGINE AND BANKS
  // Frame f belongs to queue f mod 4. A frame held in flight has its allocate presented at least
  // ALLOC_LEAD cycles before its push, and retires a while after the allocate is taken.
  typedef enum int {FRESH, ALLOCATING, PUSHABLE, PUSHED, FREED} state_t;

  state_t      state[int unsigned];
  int          push_after[int unsigned];
  int          retire_at[int unsigned];
  bit          retired[int unsigned];
  int unsigned alloc_wait[$];
  int unsigned pushable[RECLAIM_QUEUES][$];
  int unsigned retire_wait[$];
  int          room_seen[RECLAIM_QUEUES];
  int          cycle = 0;
  int          errors = 0;
  int unsigned next_frame = 0;
  int          created = 0;
  int          pushed = 0;
  int          freed = 0;
  int          in_flight_frames = 0;
  int          in_flight_percent = 10;
  int          push_percent = 60;
  int          ready_percent = 100;
  int          hold_min = 30;
  int          hold_max = 300;
  int          population = 0;          // frames pushed and not yet freed, 0 for no limit
  int          requeues = 0;
  int          pops = 0;
  int          retires_sent = 0;
  int          allocates_taken = 0;
  int          freed_events = 0;
  int          allocate_events = 0;
  int          retire_events = 0;
  int          retire_miss_events = 0;
  bit          generating = 1'b1;
  bit          skewed = 1'b0;            // free frames to queue 0, in-flight frames to the others
  int unsigned frame_queue[int unsigned];

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // No control output is unknown once reset has been applied.
  always @(negedge clk) begin
    if (rst_n && $isunknown({room, out_valid, pop_count, requeue_valid, freed_count, search_valid, search_hit,
                             free_valid, free_lanes, inflt_alloc_ready, inflt_retire_ready})) begin
      fail("control output unknown");
    end
  end

  task automatic create_frames(input int count);
    repeat (count) begin
      int unsigned frame = next_frame;
      next_frame = (next_frame + 1) % 65536;
      if (state.exists(frame) && state[frame] != FREED) begin
        fail("frame space exhausted");
      end
      retired[frame] = 1'b1;
      // In-flight frames are made only while the table could take them at once.
      if ($urandom_range(99) < in_flight_percent && alloc_wait.size() == 0
          && retire_wait.size() < INFLT_ENTRIES - 2) begin
        state[frame] = ALLOCATING;
        retired[frame] = 1'b0;
        frame_queue[frame] = skewed ? 1 + frame % 3 : frame % RECLAIM_QUEUES;
        alloc_wait.push_back(frame);
        in_flight_frames++;
      end else begin
        state[frame] = PUSHABLE;
        push_after[frame] = cycle;
        frame_queue[frame] = skewed ? 0 : frame % RECLAIM_QUEUES;
        pushable[frame_queue[frame]].push_back(frame);
      end
      created++;
    end
  endtask

  bit alloc_taken = 1'b0;          // handshake at the end of the last cycle

  task automatic step();
    @(negedge clk);

    // Allocate port: the head of the wait list, held until taken
    if (alloc_taken) begin
      int unsigned frame = alloc_wait.pop_front();
      retire_at[frame] = cycle + $urandom_range(hold_min, hold_max);
      retire_wait.push_back(frame);
    end
    inflt_alloc_valid = alloc_wait.size() != 0;
    if (alloc_wait.size() != 0) begin
      int unsigned frame = alloc_wait[0];
      inflt_alloc_frame = FRAME_W'(frame);
      if (state[frame] == ALLOCATING) begin
        state[frame] = PUSHABLE;
        push_after[frame] = cycle + ALLOC_LEAD;
        pushable[frame_queue[frame]].push_back(frame);
      end
    end

    // Retire port: one a cycle, oldest due first
    inflt_retire_valid = 1'b0;
    foreach (retire_wait[k]) begin
      if (retire_at[retire_wait[k]] <= cycle) begin
        inflt_retire_valid = 1'b1;
        inflt_retire_frame = FRAME_W'(retire_wait[k]);
        retired[retire_wait[k]] = 1'b1;
        retire_wait.delete(k);
        break;
      end
    end

    // Bank pushes, within the room window, starting from a different queue each cycle
    for (int i = 0; i < RECLAIM_QUEUES; i++) begin
      int q = (i + cycle) % RECLAIM_QUEUES;
      if (room[q]) room_seen[q] = 0;
      push_valid[q] = '0;
      for (int k = 0; k < 2; k++) begin
        if (room_seen[q] < BANK_WINDOW && pushable[q].size() != 0 && push_after[pushable[q][0]] <= cycle
            && $urandom_range(99) < push_percent && (population == 0 || pushed - freed < population)) begin
          int unsigned frame = pushable[q].pop_front();
          push_valid[q][k] = 1'b1;
          push_frame[q][k] = FRAME_W'(frame);
          state[frame] = PUSHED;
          pushed++;
        end
      end
      room_seen[q]++;
    end

    free_ready = ($urandom_range(99) < ready_percent);
    #1;

    // Events of the current cycle
    freed_events += int'(ev_freed[0]) + int'(ev_freed[1]);
    allocate_events += int'(ev_allocate);
    retire_events += int'(ev_retire);
    retire_miss_events += int'(ev_retire_miss);

    // Handshakes at the coming edge
    alloc_taken = inflt_alloc_valid && inflt_alloc_ready;
    allocates_taken += int'(alloc_taken);
    retires_sent += int'(inflt_retire_valid && inflt_retire_ready);
    if (free_valid && free_ready) begin
      for (int k = 0; k < 2; k++) begin
        if (free_lanes[k]) begin
          int unsigned frame = int'(free_frame[16*k +: 16]);
          if (!state.exists(frame) || state[frame] != PUSHED) begin
            fail($sformatf("frame %h freed but not pushed", frame));
          end else if (!retired[frame]) begin
            fail($sformatf("frame %h freed while in flight", frame));
          end
          state[frame] = FREED;
          freed++;
        end
      end
    end
    requeues += int'(ev_requeues[0]) + int'(ev_requeues[1]);
    for (int q = 0; q < RECLAIM_QUEUES; q++) begin
      pops += int'(pop_count[q]);
    end

    if (generating) begin
      for (int q = 0; q < RECLAIM_QUEUES; q++) begin
        if (pushable[q].size() < 8 && alloc_wait.size() < 8) create_frames(skewed ? 1 : 4);
      end
    end

    @(posedge clk);
    cycle++;
  endtask

  // MEASUREMENT
  task automatic measure(input string name, input int percent_in_flight, input int hold_low, input int hold_high,
                         input int limit, input int percent_ready, output real rate);
    int  freed_before;
    int  cycle_before;
    int  requeues_before;
    int  pops_before;
    real share;

    in_flight_percent = percent_in_flight;
    hold_min = hold_low;
    hold_max = hold_high;
    population = limit;
    ready_percent = percent_ready;
    generating = 1'b1;
    repeat (1000) step();
    freed_before = freed;
    cycle_before = cycle;
    requeues_before = requeues;
    pops_before = pops;
    repeat (3000) step();
    rate = real'(freed - freed_before) / real'(cycle - cycle_before);
    share = real'(requeues - requeues_before) / real'(pops - pops_before);
    $display("reclaim path: %s: %0.3f frames freed per cycle, %0.1f%% of pops requeued", name, rate, 100.0 * share);
  endtask

  task automatic drain();
    generating = 1'b0;
    ready_percent = 100;
    for (int k = 0; k < 12000 && (freed != pushed || pushed != created); k++) begin
      step();
    end
    if (freed != created) begin
      fail($sformatf("%0d frames created, %0d pushed, %0d freed after the drain", created, pushed, freed));
    end
  endtask

  initial begin
    real rate_none;
    real rate_short;
    real rate_held;
    real rate_crowded;
    real rate_skewed;
    real rate_ready;

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Queues backlogged; in the first two runs nearly every in-flight frame retires before its search.
    measure("backlogged, none in flight", 0, 30, 300, 0, 100, rate_none);
    measure("backlogged, 10% allocated for 30 to 300 cycles", 10, 30, 300, 0, 100, rate_short);
    drain();
    // A few hundred frames circulate, and up to 62 of them stay in flight for longer than the run,
    // so a large share of the pops finds its frame still in flight.
    measure("400 frames circulating, up to 62 held in flight throughout", 30, 5000, 6000, 400, 100, rate_held);
    drain();
    measure("200 frames circulating, up to 62 held in flight throughout", 30, 5000, 6000, 200, 100, rate_crowded);
    drain();
    measure("backlogged, 10% allocated, free_ready 60% of cycles", 10, 30, 300, 0, 60, rate_ready);
    drain();
    // Skewed: every free frame goes to queue 0 and the in-flight frames to the other three.
    skewed = 1'b1;
    push_percent = 100;
    measure("skewed, queue 0 backlogged, up to 62 held in flight in queues 1 to 3", 30, 5000, 6000, 0, 100, rate_skewed);
    drain();
    skewed = 1'b0;
    push_percent = 60;
    // Freed and retire events are counted a cycle or two after their transfers.
    repeat (4) step();

    $display("reclaim path: %0d cycles, %0d frames freed, %0d held in flight at some time, %0d requeues",
             cycle, freed, in_flight_frames, requeues);
    if (rate_none < 1.95 || rate_short < 1.95 || rate_held < 1.0 || rate_crowded < 1.0 || rate_skewed < 1.0
        || rate_ready < 1.1 || requeues == 0) begin
      fail("reclaim rate below the mark");
    end
    if (freed_events != freed || allocate_events != allocates_taken || retire_events != retires_sent
        || retire_miss_events != 0) begin
      fail($sformatf("events: %0d freed, %0d allocates, %0d retires, %0d retire misses", freed_events,
                     allocate_events, retire_events, retire_miss_events));
    end
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "reclaim path bench: %0d errors", errors);
    end
    $finish;
  end

endmodule
