// Unit bench of the statistics counters, cycle by cycle and through a wrap.
`timescale 1ns / 1ps

module rce_stats_tb;
  import rce_pkg::*;

  localparam real CLK_HIGH_NS = 0.555;
  localparam real CLK_LOW_NS = 0.556;

  // Cycles at the largest add that take every counter past 2^32
  localparam longint WRAP_CYCLES = (64'd1 << STAT_W) / ((64'd1 << STAT_ADD_W) - 1) + 64;

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[39:8];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  int checks = 0;
  int failures = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures < 20) begin
        $display("FAIL at %0.3f ns: %s", $realtime, message);
      end
    end
  endfunction

  // DESIGN
  logic                                 clk = 1'b0;
  logic                                 rst_n = 1'b0;
  logic                                 scan_en = 1'b0;
  logic                                 clear = 1'b0;
  logic [NUM_STATS-1:0][STAT_ADD_W-1:0] stat_add = '0;
  logic [3:0]                           select = '0;
  logic [STAT_W-1:0]                    value;

  initial begin
    forever begin
      #(CLK_HIGH_NS) clk = 1'b1;
      #(CLK_LOW_NS) clk = 1'b0;
    end
  end

  rce_stats dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .clear    (clear),
    .stat_add (stat_add),
    .select   (select),
    .value    (value)
  );

  // REFERENCE MODEL
  // An add is counted one edge after it is sampled, and the selected count is read one edge later.
  logic [NUM_STATS-1:0][STAT_ADD_W-1:0] model_add;
  logic [NUM_STATS-1:0][STAT_W-1:0]     model_count;
  logic [STAT_W-1:0]                    model_value;
  bit                                   compare = 1'b0;

  // While frozen, the model only counts edges, and the counts are brought up to date afterwards.
  bit      frozen = 1'b0;
  longint  frozen_edges = 0;

  always @(posedge clk) begin
    if (frozen) begin
      frozen_edges++;
    end else if (compare) begin
      check(value === model_value, $sformatf("value 0x%08h, expected 0x%08h", value, model_value));
    end
    if (frozen) begin
      // counted above
    end else if (!rst_n) begin
      model_add = '0;
      model_count = '0;
      model_value = '0;
    end else begin
      model_value = int'(select) < NUM_STATS ? model_count[select] : '0;
      for (int i = 0; i < NUM_STATS; i++) begin
        logic [STAT_W-1:0] next;
        next = clear ? '0 : model_count[i] + STAT_W'(model_add[i]);
        model_count[i] = next;
      end
      model_add = stat_add;
    end
  end

  // STIMULUS
  // Inputs change a little after the edge, so that no simulator can race them with the design.
  localparam real DRIVE_NS = 0.1;

  task automatic drive_random(input int cycles, input int clear_rate, input bit toggle_scan);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(DRIVE_NS);
      for (int i = 0; i < NUM_STATS; i++) begin
        stat_add[i] = random_range(0, 3) == 0 ? STAT_ADD_W'(random_word()) : '0;
      end
      clear = random_range(0, 999) < clear_rate;
      select = 4'(random_word());
      if (toggle_scan) begin
        scan_en = random_range(0, 3) == 0;
      end
    end
  endtask

  task automatic drive_reset(input logic value);
    @(posedge clk);
    #(DRIVE_NS);
    rst_n = value;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = random_state ^ (64'(seed) * 64'h2545F4914F6CDD1D);

    // Reset from whatever the counters hold
    repeat (3) @(posedge clk);
    drive_reset(1'b1);
    drive_random(2, 0, 1'b0);
    drive_reset(1'b0);
    compare = 1'b1;
    drive_reset(1'b1);

    $display("test: random events, clears and reads");
    drive_random(20000, 5, 1'b0);

    $display("test: scan enable held on and toggled");
    drive_random(5000, 5, 1'b1);
    scan_en = 1'b0;

    $display("test: reset in mid-count");
    drive_random(100, 0, 1'b0);
    drive_reset(1'b0);
    drive_random(3, 0, 1'b0);
    drive_reset(1'b1);
    drive_random(1000, 0, 1'b0);

    $display("test: every counter through a wrap, %0d cycles in four parts", WRAP_CYCLES);
    @(posedge clk);
    #(DRIVE_NS);
    clear = 1'b1;
    stat_add = '0;
    @(posedge clk);
    #(DRIVE_NS);
    clear = 1'b0;
    for (int part = 0; part < 4; part++) begin
      longint edges;

      stat_add = {NUM_STATS{8'hFF}};
      select = 4'(random_range(0, NUM_STATS - 1));
      repeat (2) @(posedge clk);

      // Every edge adds 255 to every counter, which the model takes in one step.
      #(DRIVE_NS);
      frozen = 1'b1;
      frozen_edges = 0;
      #(real'(WRAP_CYCLES / 4) * (CLK_HIGH_NS + CLK_LOW_NS));
      @(posedge clk);
      #(DRIVE_NS);
      frozen = 1'b0;
      edges = frozen_edges;
      for (int i = 0; i < NUM_STATS; i++) begin
        model_count[i] = STAT_W'(longint'(model_count[i]) + 255 * edges);
      end
      model_value = model_count[select] - STAT_W'(255);
      stat_add = '0;

      // Read back every counter
      for (int i = 0; i < NUM_STATS + 2; i++) begin
        @(posedge clk);
        #(DRIVE_NS);
        select = 4'(i % NUM_STATS);
      end
    end
    drive_random(200, 0, 1'b0);

    $display("checks %0d, failures %0d", checks, failures);
    if (failures == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
