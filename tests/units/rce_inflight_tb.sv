// Unit bench for the in-flight table: allocate, retire, sweeper search hits and ready, against a cycle model.
module rce_inflight_tb;
  import rce_pkg::*;

  localparam int ENTRIES = INFLT_ENTRIES;
  localparam int HISTORY = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DEVICE UNDER TEST
  logic                    inflt_alloc_valid = 1'b0;
  logic                    inflt_alloc_ready;
  logic [FRAME_W-1:0]      inflt_alloc_frame = '0;
  logic                    inflt_retire_valid = 1'b0;
  logic                    inflt_retire_ready;
  logic [FRAME_W-1:0]      inflt_retire_frame = '0;
  logic [1:0]              search_valid = '0;
  logic [1:0][FRAME_W-1:0] search_key = '0;
  logic [1:0]              search_hit;
  logic                    ev_allocate;
  logic                    ev_retire;
  logic                    ev_retire_miss;

  rce_inflight dut (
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

  // CYCLE HISTORY
  // Cycle t is the clock period whose inputs the edge at its end samples.
  bit          alloc_valid_h[HISTORY];
  int unsigned alloc_frame_h[HISTORY];
  bit          alloc_accept_h[HISTORY];
  bit          retire_h[HISTORY];
  bit          retire_matched_h[HISTORY];
  bit          ready_h[HISTORY];
  bit [1:0]    key_valid_h[HISTORY];
  int unsigned key_h[HISTORY][2];
  bit [1:0]    table_part_h[HISTORY];   // table view of the keys planned for this cycle
  bit [1:0]    hit_expect_h[HISTORY];

  // MODEL
  // A retire in cycle r sees the allocates accepted up to r - 1. A search in cycle s sees the
  // allocates accepted up to s - 2 less the retires up to s - 2, and the port in cycles s - 1 and s.
  int          retire_view[int unsigned];
  int          outstanding[int unsigned];  // entries per frame, for choosing retires
  int          active_count = 0;           // the count register in the current cycle
  int          active_before = 0;          // and in the cycle before
  int          t = 0;
  int          errors = 0;
  int          hits = 0;
  int          misses = 0;
  int          retires = 0;
  int          retire_misses = 0;
  int          allocates = 0;
  int          ready_low_cycles = 0;
  int          port_only_hits = 0;

  // STIMULUS SETTINGS
  int          alloc_percent = 40;
  int          retire_percent = 40;
  int          search_percent = 70;
  int          stray_percent = 10;
  int          pool = 40;
  bit          force_alloc = 1'b0;
  int unsigned forced_alloc_frame = 0;
  bit          force_retire = 1'b0;
  int unsigned forced_retire_frame = 0;
  bit [1:0]    force_key = '0;
  int unsigned forced_key[2];

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", t, message);
  endtask

  // No control output is unknown once reset has been applied.
  always @(negedge clk) begin
    if (rst_n && $isunknown({inflt_alloc_ready, inflt_retire_ready, search_hit, ev_allocate, ev_retire,
                             ev_retire_miss})) begin
      fail("control output unknown");
    end
  end

  function automatic int view(input int unsigned frame);
    return retire_view.exists(frame) ? retire_view[frame] : 0;
  endfunction

  function automatic int unsigned pick_outstanding();
    int unsigned frames[$];
    foreach (outstanding[frame]) begin
      if (outstanding[frame] > 0) frames.push_back(frame);
    end
    return (frames.size() == 0) ? $urandom_range(pool - 1) : frames[$urandom_range(frames.size() - 1)];
  endfunction

  task automatic step();
    int unsigned retire_frame;

    @(negedge clk);

    // CHECK OUTPUTS
    if (t >= 2) begin
      for (int k = 0; k < 2; k++) begin
        if (key_valid_h[t-2][k] && search_hit[k] !== hit_expect_h[t-2][k]) begin
          fail($sformatf("search %0d of %h in cycle %0d: hit %b, expected %b", k, key_h[t-2][k], t - 2,
                         search_hit[k], hit_expect_h[t-2][k]));
        end
        if (key_valid_h[t-2][k]) begin
          if (hit_expect_h[t-2][k]) hits++; else misses++;
          if (hit_expect_h[t-2][k] && !table_part_h[t-2][k]) port_only_hits++;
        end
      end
    end
    if (t >= 3) begin
      bit want_retire = retire_h[t-3] && retire_matched_h[t-3];
      bit want_miss = retire_h[t-3] && !retire_matched_h[t-3];
      if (ev_retire !== want_retire || ev_retire_miss !== want_miss) begin
        fail($sformatf("retire events %b %b, expected %b %b", ev_retire, ev_retire_miss, want_retire, want_miss));
      end
    end
    if (t >= 1 && ev_allocate !== alloc_accept_h[t-1]) begin
      fail("ev_allocate does not follow the accepted allocate");
    end
    if (int'(dut.count) != active_count) begin
      fail($sformatf("%0d entries active, expected %0d", dut.count, active_count));
    end
    if (t >= 1) begin
      int  pending = (t >= 2) ? int'(alloc_accept_h[t-2]) : 0;
      bit  want_ready = active_before + pending + int'(ready_h[t-1]) < ENTRIES;
      if (inflt_alloc_ready !== want_ready) begin
        fail($sformatf("alloc ready %b with %0d active, expected %b", inflt_alloc_ready, active_before, want_ready));
      end
    end
    if (inflt_retire_ready !== 1'b1) begin
      fail("retire ready low after reset");
    end

    // DRIVE
    // An allocate stays on the port until it is taken.
    if (!(inflt_alloc_valid && t >= 1 && !alloc_accept_h[t-1])) begin
      if (force_alloc) begin
        inflt_alloc_valid = 1'b1;
        inflt_alloc_frame = FRAME_W'(forced_alloc_frame);
        force_alloc = 1'b0;
      end else begin
        inflt_alloc_valid = ($urandom_range(99) < alloc_percent);
        inflt_alloc_frame = FRAME_W'($urandom_range(pool - 1));
      end
    end
    if (force_retire) begin
      inflt_retire_valid = 1'b1;
      inflt_retire_frame = FRAME_W'(forced_retire_frame);
      force_retire = 1'b0;
    end else begin
      inflt_retire_valid = ($urandom_range(99) < retire_percent);
      inflt_retire_frame = FRAME_W'(($urandom_range(99) < stray_percent) ? $urandom_range(pool - 1) : pick_outstanding());
    end
    search_valid = key_valid_h[t];
    for (int k = 0; k < 2; k++) begin
      search_key[k] = FRAME_W'(key_h[t][k]);
    end

    // RECORD
    retire_frame = int'(inflt_retire_frame);
    alloc_valid_h[t] = inflt_alloc_valid;
    alloc_frame_h[t] = int'(inflt_alloc_frame);
    alloc_accept_h[t] = inflt_alloc_valid && inflt_alloc_ready;
    ready_h[t] = inflt_alloc_ready;
    retire_h[t] = inflt_retire_valid && inflt_retire_ready;
    ready_low_cycles += inflt_alloc_ready ? 0 : 1;
    if (alloc_accept_h[t]) begin
      allocates++;
      outstanding[alloc_frame_h[t]] = outstanding.exists(alloc_frame_h[t]) ? outstanding[alloc_frame_h[t]] + 1 : 1;
    end

    // RETIRE VIEW
    if (t >= 1 && alloc_accept_h[t-1]) begin
      retire_view[alloc_frame_h[t-1]] = view(alloc_frame_h[t-1]) + 1;
    end
    retire_matched_h[t] = retire_h[t] && view(retire_frame) > 0;
    if (retire_matched_h[t]) begin
      retire_view[retire_frame]--;
      outstanding[retire_frame]--;
      retires++;
    end else if (retire_h[t]) begin
      retire_misses++;
    end

    // ACTIVE ENTRIES, as the count register holds them in the next cycle
    active_before = active_count;
    if (t >= 1 && alloc_accept_h[t-1]) active_count++;
    if (t >= 3 && retire_matched_h[t-3]) active_count--;

    // SEARCHES
    // Keys for cycle t + 2 are planned now, so the table part of their answer is known.
    for (int k = 0; k < 2; k++) begin
      bit          planned = force_key[k] || ($urandom_range(99) < search_percent);
      int unsigned frame = force_key[k] ? forced_key[k] : $urandom_range(pool - 1);
      key_valid_h[t+2][k] = planned;
      key_h[t+2][k] = frame;
      table_part_h[t+2][k] = planned && (view(frame) + ((alloc_accept_h[t] && alloc_frame_h[t] == frame) ? 1 : 0) > 0);
    end
    force_key = '0;
    for (int k = 0; k < 2; k++) begin
      hit_expect_h[t][k] = key_valid_h[t][k] && (table_part_h[t][k]
                         || (t >= 1 && alloc_valid_h[t-1] && alloc_frame_h[t-1] == key_h[t][k])
                         || (alloc_valid_h[t] && alloc_frame_h[t] == key_h[t][k]));
    end

    @(posedge clk);
    t++;
  endtask

  task automatic run(input int cycles);
    repeat (cycles) step();
  endtask

  task automatic quiet(input int cycles);
    int saved_alloc = alloc_percent;
    int saved_retire = retire_percent;
    alloc_percent = 0;
    retire_percent = 0;
    run(cycles);
    alloc_percent = saved_alloc;
    retire_percent = saved_retire;
  endtask

  // Every outstanding allocate retired.
  task automatic empty_table();
    int saved_alloc = alloc_percent;
    int saved_retire = retire_percent;
    int saved_stray = stray_percent;
    alloc_percent = 0;
    retire_percent = 100;
    stray_percent = 0;
    for (int k = 0; k < 400 && !(active_count == 0 && !inflt_alloc_valid); k++) begin
      step();
    end
    retire_percent = 0;
    run(6);
    alloc_percent = saved_alloc;
    retire_percent = saved_retire;
    stray_percent = saved_stray;
    if (active_count != 0) begin
      fail("table did not empty");
    end
  endtask

  // DIRECTED: BACK-TO-BACK RETIRES
  // Frame 7 holds two entries; two retires of it in consecutive cycles clear both.
  task automatic test_back_to_back_retires();
    int retires_before = retires;
    int misses_before = retire_misses;

    empty_table();
    alloc_percent = 0;
    retire_percent = 0;
    search_percent = 0;
    forced_alloc_frame = 7;
    force_alloc = 1'b1;
    step();
    forced_alloc_frame = 7;
    force_alloc = 1'b1;
    step();
    quiet(4);
    if (active_count != 2) fail("frame 7 should hold two entries");
    forced_retire_frame = 7;
    force_retire = 1'b1;
    step();
    forced_retire_frame = 7;
    force_retire = 1'b1;
    step();
    quiet(6);
    if (retires - retires_before != 2 || retire_misses != misses_before) begin
      fail("back-to-back retires did not clear both entries");
    end
    if (dut.count != 0 || dut.active != '0) begin
      fail($sformatf("entries left after both retires: %h", dut.active));
    end
    forced_key[0] = 7;
    force_key[0] = 1'b1;
    quiet(4);
    search_percent = 70;
    alloc_percent = 40;
    retire_percent = 40;
  endtask

  // DIRECTED: FULL TABLE
  // With the table full, allocate 99 and the search key 99 are presented in the same cycle.
  task automatic test_full_table();
    int port_hits_before;

    empty_table();
    alloc_percent = 0;
    retire_percent = 0;
    search_percent = 0;
    for (int k = 0; k < ENTRIES; k++) begin
      forced_alloc_frame = 200 + k;
      force_alloc = 1'b1;
      step();
    end
    quiet(4);
    if (active_count != ENTRIES || inflt_alloc_ready) begin
      fail($sformatf("table not full: %0d active, ready %b", active_count, inflt_alloc_ready));
    end
    port_hits_before = port_only_hits;
    // Keys are planned two cycles ahead, so this one meets the allocate's first cycle on the port.
    // A key one cycle earlier must miss.
    forced_key[0] = 99;
    force_key[0] = 1'b1;
    step();
    forced_key[1] = 99;
    force_key[1] = 1'b1;
    step();
    step();
    forced_alloc_frame = 99;
    force_alloc = 1'b1;
    step();
    if (!(alloc_valid_h[t-1] && alloc_frame_h[t-1] == 99 && !alloc_valid_h[t-2]
          && key_valid_h[t-1][1] && key_h[t-1][1] == 99 && key_valid_h[t-2][0] && key_h[t-2][0] == 99)) begin
      fail("allocate and key not lined up");
    end
    if (hit_expect_h[t-2][0] || !hit_expect_h[t-1][1]) begin
      fail("model expects the wrong answers around the held allocate");
    end
    quiet(20);
    if (port_only_hits - port_hits_before < 1) begin
      fail("held allocate not seen by the search");
    end
    // One retire makes room, the held allocate is taken and the frame then hits in the table.
    forced_retire_frame = 200;
    force_retire = 1'b1;
    step();
    quiet(8);
    if (inflt_alloc_valid) fail("held allocate was not taken after the retire");
    forced_key[0] = 99;
    force_key[0] = 1'b1;
    quiet(4);
    if (!table_part_h[t-2][0]) fail("taken allocate missing from the table");
    empty_table();
    search_percent = 70;
    alloc_percent = 40;
    retire_percent = 40;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    test_back_to_back_retires();
    test_full_table();

    // Random with a small pool, so frames often hold several entries
    pool = 24;
    run(6000);

    // Allocates ahead of retires: the table runs full and ready throttles
    alloc_percent = 90;
    retire_percent = 30;
    run(6000);

    // Wider pool, mostly searches
    pool = 400;
    alloc_percent = 50;
    retire_percent = 50;
    run(6000);

    // Back-to-back retires of one frame in random traffic
    pool = 4;
    alloc_percent = 60;
    retire_percent = 70;
    stray_percent = 0;
    run(6000);

    empty_table();

    $display("in-flight: %0d cycles, %0d allocates, %0d retires, %0d retire misses, %0d ready-low cycles",
             t, allocates, retires, retire_misses, ready_low_cycles);
    $display("in-flight: %0d search hits (%0d from the port alone), %0d search misses", hits, port_only_hits, misses);
    if (ready_low_cycles == 0 || retire_misses == 0 || port_only_hits == 0) begin
      fail("a case was not reached");
    end
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "in-flight bench: %0d errors", errors);
    end
    $finish;
  end

endmodule
