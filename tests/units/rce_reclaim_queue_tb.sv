// Unit bench for the reclaim queue: order, row packing, partial-row bypass, four arrivals a cycle and room.
module rce_reclaim_queue_tb;
  import rce_pkg::*;

  localparam int CAPACITY = 508;
  localparam int ROOM_LIMIT = 500;
  localparam int BANK_WINDOW = 4;      // a bank may push for four cycles after it last saw room

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DEVICE UNDER TEST
  logic [1:0]              push_valid = '0;
  logic [1:0][FRAME_W-1:0] push_frame = '0;
  logic                    room;
  logic [1:0]              requeue_valid = '0;
  logic [1:0][FRAME_W-1:0] requeue_frame = '0;
  logic [1:0]              out_valid;
  logic [1:0][FRAME_W-1:0] out_frame;
  logic [1:0]              pop_count = '0;
  logic [1:0]              freed_count = '0;

  rce_reclaim_queue dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .push_valid    (push_valid),
    .push_frame    (push_frame),
    .room          (room),
    .requeue_valid (requeue_valid),
    .requeue_frame (requeue_frame),
    .out_valid     (out_valid),
    .out_frame     (out_frame),
    .pop_count     (pop_count),
    .freed_count   (freed_count)
  );

  // MODEL
  int unsigned order[$];        // frames in queue order
  int unsigned held[$];         // frames popped and not yet requeued or freed
  int unsigned push_stage[$];   // pushes of the last cycle, behind the push registers
  int          total = 0;
  int          room_seen = 0;   // cycles since room was last seen high
  int          starved = 0;
  int unsigned next_frame = 1;
  int          errors = 0;
  int          checks = 0;
  int          reads = 0;
  int          writes = 0;
  int          cycles = 0;
  int          two_pop_cycles = 0;
  int          four_arrival_cycles = 0;
  int          peak_total = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      reads += int'(dut.u_sram.read_enable);
      writes += int'(dut.u_sram.write_enable);
    end
  end

  // No control output is unknown once reset has been applied.
  always @(negedge clk) begin
    if (rst_n && $isunknown({room, out_valid})) begin
      fail("control output unknown");
    end
  end

  // Checks the outputs against the model, at the falling edge.
  task automatic check_outputs();
    checks++;
    if (room !== (total <= ROOM_LIMIT)) begin
      fail($sformatf("room %0b with %0d frames counted", room, total));
    end
    for (int k = 0; k < 2; k++) begin
      if (out_valid[k] && (k >= order.size() || out_frame[k] !== FRAME_W'(order[k]))) begin
        fail($sformatf("out_frame[%0d] %h, expected %h", k, out_frame[k], k < order.size() ? order[k] : 0));
      end
    end
    if (order.size() != 0 && !out_valid[0]) begin
      starved++;
    end else begin
      starved = 0;
    end
    if (starved > 6) begin
      fail("queue holds frames but presents none");
      starved = 0;
    end
  endtask

  // One cycle: drive at the falling edge, then update the model at the rising edge.
  task automatic step(input int pushes, input int pops, input int requeues, input int frees);
    int unsigned popped[$];
    int unsigned requeued[$];
    int unsigned pushed[$];

    @(negedge clk);
    check_outputs();

    pops = (pops > 2) ? 2 : pops;
    if (pops > 1 && !out_valid[1]) begin
      pops = 1;
    end
    if (pops > 0 && !out_valid[0]) begin
      pops = 0;
    end
    requeues = (requeues > held.size()) ? held.size() : requeues;
    requeues = (requeues > 2) ? 2 : requeues;
    frees = (frees > held.size() - requeues) ? held.size() - requeues : frees;
    frees = (frees > 2) ? 2 : frees;
    if (room) begin
      room_seen = 0;
    end
    if (room_seen >= BANK_WINDOW) begin
      pushes = 0;
    end

    push_valid = '0;
    requeue_valid = '0;
    for (int k = 0; k < pushes; k++) begin
      push_valid[k] = 1'b1;
      push_frame[k] = FRAME_W'(next_frame);
      pushed.push_back(next_frame);
      next_frame = (next_frame + 1) % 65536;
    end
    for (int k = 0; k < requeues; k++) begin
      int index = $urandom_range(held.size() - 1);
      requeue_valid[k] = 1'b1;
      requeue_frame[k] = FRAME_W'(held[index]);
      requeued.push_back(held[index]);
      held.delete(index);
    end
    for (int k = 0; k < frees; k++) begin
      held.delete($urandom_range(held.size() - 1));
    end
    freed_count = 2'(frees);
    pop_count = 2'(pops);
    for (int k = 0; k < pops; k++) begin
      popped.push_back(order[k]);
    end
    if (pops == 2) begin
      two_pop_cycles++;
    end
    if (pushes + requeues == 4) begin
      four_arrival_cycles++;
    end

    @(posedge clk);
    cycles++;
    room_seen++;
    for (int k = 0; k < pops; k++) begin
      void'(order.pop_front());
      held.push_back(popped[k]);
    end
    foreach (push_stage[k]) begin
      order.push_back(push_stage[k]);
    end
    foreach (requeued[k]) begin
      order.push_back(requeued[k]);
    end
    push_stage = pushed;
    total += pushes - frees;
    if (total > peak_total) begin
      peak_total = total;
    end
    if (total > CAPACITY) begin
      fail($sformatf("model total %0d beyond capacity", total));
    end
  endtask

  task automatic idle(input int count);
    repeat (count) step(0, 0, 0, 0);
  endtask

  task automatic drain();
    int guard = 0;
    while ((order.size() != 0 || push_stage.size() != 0) && guard < 4000) begin
      step(0, 2, 0, 2);
      guard++;
    end
    while (held.size() != 0) begin
      step(0, 0, 0, 2);
    end
    idle(4);
    if (order.size() != 0 || out_valid != 2'b00) begin
      fail("queue did not drain");
    end
  endtask

  // DIRECTED: BYPASS
  // A frame pushed into an empty queue is presented three cycles later without a macro read,
  // whether or not its row filled.
  task automatic test_bypass();
    int reads_before;
    int latency;

    reads_before = reads;
    for (int trial = 0; trial < 8; trial++) begin
      step(1 + trial % 2, 0, 0, 0);
      latency = 1;
      #1;
      while (!out_valid[0] && latency < 10) begin
        step(0, 0, 0, 0);
        latency++;
        #1;
      end
      if (latency != 3) begin
        fail($sformatf("bypass latency %0d cycles, expected 3", latency));
      end
      drain();
    end
    if (reads != reads_before) begin
      fail($sformatf("%0d macro reads in the bypass test", reads - reads_before));
    end
  endtask

  // DIRECTED: PACKING
  // With nothing popped, frames fill the macro rows four to a row in arrival order.
  task automatic test_packing();
    int unsigned expected[$];
    int          first_row;
    int          rows;
    int          writes_before;
    int          arrival_cycles;

    if (dut.tail[1:0] != 2'd0) begin
      step(4 - int'(dut.tail[1:0]), 0, 0, 0);
      drain();
    end
    first_row = int'(dut.tail[8:2]);
    writes_before = writes;
    arrival_cycles = 0;
    for (int k = 0; k < 23; k++) begin
      expected.push_back(next_frame + expected.size());
    end
    // Groups of 1, 2 and 2 pushes, so rows fill across cycle boundaries and spill.
    step(1, 0, 0, 0);
    for (int k = 0; k < 11; k++) begin
      step(2, 0, 0, 0);
    end
    idle(3);
    arrival_cycles = 12;
    rows = 23 / 4;
    for (int r = 0; r < rows; r++) begin
      for (int k = 0; k < 4; k++) begin
        if (dut.u_sram.u_macro.memory[(first_row + r) % 128][16*k +: 16] !== 16'(expected[4*r + k])) begin
          fail($sformatf("row %0d slot %0d holds %h, expected %h", first_row + r, k,
                         dut.u_sram.u_macro.memory[(first_row + r) % 128][16*k +: 16], expected[4*r + k]));
        end
      end
    end
    for (int k = 0; k < 3; k++) begin
      if (dut.partial[k] !== 16'(expected[20 + k])) begin
        fail($sformatf("partial slot %0d holds %h, expected %h", k, dut.partial[k], expected[20 + k]));
      end
    end
    if (writes - writes_before > arrival_cycles + 1) begin
      fail($sformatf("%0d macro writes for %0d arrival cycles", writes - writes_before, arrival_cycles));
    end
    drain();
  endtask

  // DIRECTED: FILL TO CAPACITY
  // The bank keeps pushing for its whole window after room falls, then the sweeper requeues
  // everything it pops while the queue is full.
  task automatic test_fill();
    int guard = 0;

    drain();
    while (room_seen < BANK_WINDOW && guard < 1000) begin
      step(2, 0, 0, 0);
      guard++;
    end
    idle(2);
    if (total < CAPACITY - 2) begin
      fail($sformatf("fill stopped at %0d frames", total));
    end
    for (int k = 0; k < 300; k++) begin
      step(0, 2, 2, 0);
    end
    for (int k = 0; k < 200; k++) begin
      step(2, 2, 1, 1);
    end
    drain();
  endtask

  // DIRECTED: STREAM
  // Two pops every cycle from one queue, from the macro and then from pushes at the same rate.
  task automatic test_stream();
    int short_cycles = 0;

    drain();
    for (int k = 0; k < 200; k++) begin
      step(2, 0, 0, 0);
    end
    idle(4);
    for (int k = 0; k < 400; k++) begin
      if (order.size() >= 2) begin
        #1;
        if (!out_valid[1]) begin
          short_cycles++;
        end
      end
      step(k < 300 ? 2 : 0, 2, 0, 2);
    end
    if (short_cycles != 0) begin
      fail($sformatf("%0d cycles with fewer than two frames presented while streaming", short_cycles));
    end
    drain();
  endtask

  // RANDOM
  task automatic test_random(input int count, input int push_weight, input int pop_weight);
    for (int k = 0; k < count; k++) begin
      int pushes = ($urandom_range(99) < push_weight) ? $urandom_range(1, 2) : 0;
      int pops = ($urandom_range(99) < pop_weight) ? $urandom_range(1, 2) : 0;
      int requeues = $urandom_range(2);
      int frees = $urandom_range(2);
      step(pushes, pops, requeues, frees);
    end
  endtask

  // RANDOM BURSTS
  // Four arrivals in most cycles against pops that stall and resume, so that macro reads and
  // bypass copies land together in a buffer that has just drained.
  task automatic test_bursts(input int count);
    for (int k = 0; k < count; k++) begin
      int phase = (k / 7) % 3;
      int pops = (phase == 0) ? 0 : 2;
      int pushes = ($urandom_range(99) < 80) ? 2 : $urandom_range(2);
      step(pushes, pops, 2, (total > 300) ? 2 : 0);
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    idle(2);

    test_bypass();
    test_packing();
    test_random(4000, 50, 40);
    test_fill();
    test_stream();
    test_random(4000, 90, 30);
    test_random(4000, 30, 90);
    test_random(6000, 70, 70);
    drain();
    test_bursts(6000);
    drain();

    $display("reclaim queue: %0d cycles, %0d checks, %0d two-pop cycles, %0d four-arrival cycles, peak %0d frames",
             cycles, checks, two_pop_cycles, four_arrival_cycles, peak_total);
    $display("reclaim queue: %0d macro writes, %0d macro reads", writes, reads);
    if (two_pop_cycles == 0 || four_arrival_cycles == 0 || peak_total < ROOM_LIMIT) begin
      fail("a case was not reached");
    end
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "reclaim queue bench: %0d errors", errors);
    end
    $finish;
  end

endmodule
