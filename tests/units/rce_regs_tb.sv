// Unit bench of the register slave, its clock crossing and its resets.
`timescale 1ns / 1ps

module rce_regs_tb;
  import rce_pkg::*;

  parameter int NUM_BANKS = 8;

  // TIMING
  localparam real CLK_HIGH_NS = 0.555;
  localparam real CLK_LOW_NS = 0.556;
  localparam real CLK_PERIOD_NS = CLK_HIGH_NS + CLK_LOW_NS;
  localparam real PCLK_PERIOD_NS = 10.0;

  // Minimum reset lengths of the specification
  parameter int CORE_RESET_CYCLES = 40;
  parameter int APB_RESET_CYCLES = 2;
  localparam real CORE_RESET_NS = CORE_RESET_CYCLES * CLK_PERIOD_NS;
  localparam real APB_RESET_NS = APB_RESET_CYCLES * PCLK_PERIOD_NS;

  // Inputs change this long after the edge, so that no simulator can race them with the design.
  localparam real APB_DRIVE_NS = 1.0;
  localparam real CORE_DRIVE_NS = 0.1;

  // The APB side sees the core leave reset this long after core_rst_n rises.
  localparam real CORE_VISIBLE_NS = 3 * PCLK_PERIOD_NS + 1.0;

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_BASE_LO = 12'h010;
  localparam logic [11:0] ADDRESS_BASE_HI = 12'h014;
  localparam logic [11:0] ADDRESS_INSPECT = 12'h020;
  localparam logic [11:0] ADDRESS_STATS = 12'h100;

  localparam logic [31:0] ID_VALUE = {16'h5243, 8'h01, 8'(NUM_BANKS)};

  // RANDOM NUMBERS AND CHECKS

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

  // Wait states seen in ordinary traffic: register reads and writes, then INSPECT writes
  int core_waits_min = 1000;
  int core_waits_max = 0;
  int inspect_waits_min = 1000;
  int inspect_waits_max = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // CLOCKS AND RESETS

  logic clk = 1'b0;
  logic pclk = 1'b0;
  real  pclk_phase_ns;
  int   seed;

  initial begin
    forever begin
      #(CLK_HIGH_NS) clk = 1'b1;
      #(CLK_LOW_NS) clk = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = random_state ^ (64'(seed) * 64'h2545F4914F6CDD1D);
    void'(random_word());
    pclk_phase_ns = real'(random_range(0, 9999)) / 1000.0;
    #(pclk_phase_ns);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic core_rst_n;
  logic apb_rst_n;

  rce_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_rst_n)
  );

  rce_sync #(.WIDTH(1)) u_apb_reset_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (apb_rst_n)
  );

  realtime core_reset_fall_ns = 0.0;
  realtime core_reset_rise_ns = 0.0;

  always @(negedge core_rst_n) begin
    core_reset_fall_ns = $realtime;
  end

  always @(posedge core_rst_n) begin
    core_reset_rise_ns = $realtime;
  end

  // DESIGN

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic [ADDR_W-1:0]                    ovf_base;
  logic                                 base_valid;
  logic                                 sweep_enable;
  logic                                 stats_clear;
  logic                                 init_done = 1'b0;
  logic                                 inspect_valid;
  logic [FRAME_W-1:0]                   inspect_frame;
  logic                                 inspect_taken;
  logic                                 inspect_done = 1'b0;
  logic [COUNT_W-1:0]                   inspect_count = '0;
  logic [3:0]                           stat_select;
  logic [STAT_W-1:0]                    stat_value;
  logic [NUM_STATS-1:0][STAT_ADD_W-1:0] stat_add = '0;

  rce_regs #(.NUM_BANKS(NUM_BANKS)) dut (
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (psel),
    .apb_penable   (penable),
    .apb_pwrite    (pwrite),
    .apb_paddr     (paddr),
    .apb_pwdata    (pwdata),
    .apb_prdata    (prdata),
    .apb_pready    (pready),
    .apb_pslverr   (pslverr),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .ovf_base      (ovf_base),
    .base_valid    (base_valid),
    .sweep_enable  (sweep_enable),
    .stats_clear   (stats_clear),
    .init_done     (init_done),
    .inspect_valid (inspect_valid),
    .inspect_frame (inspect_frame),
    .inspect_taken (inspect_taken),
    .inspect_done  (inspect_done),
    .inspect_count (inspect_count),
    .stat_select   (stat_select),
    .stat_value    (stat_value)
  );

  rce_stats u_stats (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (1'b0),
    .clear    (stats_clear),
    .stat_add (stat_add),
    .select   (stat_select),
    .value    (stat_value)
  );

  // BANK MODEL (INGRESS AND BANK PIPELINE AS SEEN BY THE INSPECT)
  // As in the ingress, an INSPECT is taken in any cycle in which its bank queue has room.
  logic [COUNT_W-1:0] bank_counts [65536];

  typedef enum {BANK_IDLE, BANK_WAIT, BANK_FLIGHT} bank_state_t;

  bank_state_t        bank_state = BANK_IDLE;
  logic               bank_room = 1'b0;
  int                 bank_wait = 0;
  logic [FRAME_W-1:0] bank_frame = '0;
  int                 bank_room_rate = 50;
  int                 bank_done_min = 3;
  int                 bank_done_max = 8;
  bit                 bank_take_hold = 1'b0;
  bit                 bank_done_hold = 1'b0;
  int                 bank_served = 0;
  int                 bank_flight_cycles = 0;
  logic [FRAME_W-1:0] bank_served_frame [$];
  bit                 monitors_on = 1'b0;

  assign inspect_taken = inspect_valid && bank_room;

  always @(posedge clk) begin
    logic               next_room;
    logic               next_done;
    logic [COUNT_W-1:0] next_count;

    next_room = !bank_take_hold && random_range(0, 99) < bank_room_rate;
    next_done = 1'b0;
    next_count = '0;
    if (!core_rst_n) begin
      bank_state = BANK_IDLE;
    end else begin
      case (bank_state)
        BANK_IDLE, BANK_WAIT: begin
          if (bank_state == BANK_WAIT && monitors_on) begin
            check(inspect_valid === 1'b1 && inspect_frame === bank_frame, "INSPECT withdrawn or changed before it was taken");
          end
          if (inspect_valid === 1'b1 && bank_room) begin
            bank_frame = inspect_frame;
            bank_wait = random_range(bank_done_min, bank_done_max);
            bank_flight_cycles = 0;
            bank_state = BANK_FLIGHT;
            next_room = 1'b0;
          end else if (inspect_valid === 1'b1) begin
            bank_frame = inspect_frame;
            bank_state = BANK_WAIT;
          end
        end

        BANK_FLIGHT: begin
          next_room = 1'b0;
          bank_flight_cycles++;
          if (monitors_on && bank_flight_cycles > 1) begin
            check(inspect_valid === 1'b0, "a second INSPECT was issued while one is in the bank");
          end
          if (bank_wait > 0) begin
            bank_wait--;
          end else if (!bank_done_hold) begin
            next_done = 1'b1;
            next_count = bank_counts[bank_frame];
            bank_served++;
            bank_served_frame.push_back(bank_frame);
            bank_state = BANK_IDLE;
          end
        end

        default: begin
          bank_state = BANK_IDLE;
        end
      endcase
    end
    #(CORE_DRIVE_NS);
    bank_room = next_room;
    inspect_done = next_done;
    inspect_count = next_count;
  end

  // EVENT SOURCE FOR THE STATISTICS

  bit              stats_running = 1'b0;
  int              stat_rate [NUM_STATS];
  longint unsigned stat_total [NUM_STATS];
  longint unsigned stat_floor_low [NUM_STATS];
  longint unsigned stat_floor_high [NUM_STATS];

  initial begin
    for (int i = 0; i < NUM_STATS; i++) begin
      stat_total[i] = 0;
      stat_floor_low[i] = 0;
      stat_floor_high[i] = 0;
      stat_rate[i] = 0;
    end
  end

  always @(posedge clk) begin
    logic [NUM_STATS-1:0][STAT_ADD_W-1:0] next_add;

    for (int i = 0; i < NUM_STATS; i++) begin
      next_add[i] = '0;
      if (stats_running && core_rst_n && random_range(0, 99) < stat_rate[i]) begin
        next_add[i] = STAT_ADD_W'(random_range(1, 255));
        stat_total[i] += longint'(next_add[i]);
      end
    end
    #(CORE_DRIVE_NS);
    stat_add = next_add;
  end

  // Counting restarts at a clear or a reset, at a time between the two floors.
  function automatic void restart_stats_counting(bit at_high);
    for (int i = 0; i < NUM_STATS; i++) begin
      if (at_high) begin
        stat_floor_high[i] = stat_total[i];
      end else begin
        stat_floor_low[i] = stat_total[i];
      end
    end
  endfunction

  // CROSSING MONITORS

  logic              request_before = 1'b0;
  logic              acknowledge_seen_before = 1'b0;
  logic              write_before;
  logic [2:0]        command_before;
  logic [ADDR_W-1:0] data_before;

  always @(posedge pclk) begin
    if (monitors_on && apb_rst_n) begin
      if (dut.request && !request_before) begin
        check(!acknowledge_seen_before, "request raised while the last acknowledge was still seen");
      end
      if (dut.request && request_before) begin
        check(dut.request_command == command_before && dut.request_data == data_before && dut.request_write == write_before,
              "request fields changed while the request was up");
      end
      if (!pready) begin
        check(prdata == '0 && !pslverr, "PRDATA or PSLVERR not zero outside a response");
      end
    end
    request_before = dut.request;
    acknowledge_seen_before = dut.acknowledge_seen;
    write_before = dut.request_write;
    command_before = dut.request_command;
    data_before = dut.request_data;
  end

  logic        acknowledge_before = 1'b0;
  logic        request_seen_before = 1'b0;
  logic [31:0] result_before;

  always @(posedge clk) begin
    if (monitors_on && core_rst_n) begin
      if (dut.acknowledge && acknowledge_before) begin
        check(dut.result == result_before, "result changed while acknowledged");
      end
      if (!dut.acknowledge && acknowledge_before) begin
        check(!request_seen_before, "acknowledge fell while the request was still seen");
      end
      // Only a request that an APB reset has just dropped may still be acknowledged.
      if (dut.acknowledge && !acknowledge_before) begin
        check(request_seen_before || !apb_rst_n, "acknowledge rose without a request");
      end
    end
    acknowledge_before = core_rst_n ? dut.acknowledge : 1'b0;
    request_seen_before = dut.request_seen;
    result_before = dut.result;
  end

  // APB MASTER

  typedef struct {
    bit          aborted;
    bit          error;
    logic [31:0] data;
    int          waits;
    realtime     start_ns;
    realtime     end_ns;
  } transfer_t;

  realtime last_pclk_edge_ns = 0.0;

  always @(posedge pclk) begin
    last_pclk_edge_ns = $realtime;
  end

  // Bus signals change only a drive delay after an edge of pclk.
  task automatic apb_drive_point();
    if ($realtime - last_pclk_edge_ns < APB_DRIVE_NS) begin
      #(APB_DRIVE_NS - ($realtime - last_pclk_edge_ns));
    end
  endtask

  // Returns a drive delay after the edge that ends the transfer, with the bus idle.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output transfer_t transfer);
    transfer.aborted = 1'b0;
    transfer.error = 1'b0;
    transfer.data = '0;
    transfer.waits = 0;
    transfer.start_ns = $realtime;
    transfer.end_ns = $realtime;
    if (!presetn) begin
      transfer.aborted = 1'b1;
      return;
    end
    apb_drive_point();
    transfer.start_ns = last_pclk_edge_ns;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : random_word();
    @(posedge pclk);
    if (!presetn) begin
      transfer.aborted = 1'b1;
    end else begin
      #(APB_DRIVE_NS);
      penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          transfer.aborted = 1'b1;
          break;
        end
        if (pready) begin
          transfer.data = prdata;
          transfer.error = pslverr;
          break;
        end
        transfer.waits++;
        if (transfer.waits > 3000) begin
          check(1'b0, $sformatf("transfer to 0x%03h never ends", address));
          transfer.aborted = 1'b1;
          break;
        end
      end
    end
    transfer.end_ns = $realtime;
    #(APB_DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Idle cycles with random values on the bus, which the slave must ignore.
  task automatic apb_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(posedge pclk);
      #(APB_DRIVE_NS);
      psel = 1'b0;
      penable = 1'b0;
      pwrite = random_word() % 2 == 1;
      paddr = 12'(random_word());
      pwdata = random_word();
    end
  endtask

  // REFERENCE MODEL

  bit                core_sweep;
  bit                core_base_valid;
  logic [ADDR_W-1:0] core_base;
  bit                sweep_unsure;
  bit                sweep_other;
  bit                base_unsure;
  logic [ADDR_W-1:0] base_other;
  logic [31:2]       shadow;
  logic [31:0]       inspect_register;

  function automatic void model_core_reset();
    core_sweep = 1'b1;
    core_base_valid = 1'b0;
    core_base = '0;
    sweep_unsure = 1'b0;
    base_unsure = 1'b0;
  endfunction

  function automatic void model_apb_reset();
    shadow = '0;
    inspect_register = '0;
  endfunction

  function automatic bit is_stat(logic [11:0] address);
    return address[11:8] == 4'h1 && address[1:0] == 2'b00 && int'(address[7:2]) < NUM_STATS;
  endfunction

  function automatic bit frame_in_range(logic [31:0] data);
    return int'(data[15:13]) < NUM_BANKS;
  endfunction

  typedef enum {KIND_LOCAL, KIND_CORE, KIND_ERROR} kind_t;

  function automatic kind_t access_kind(bit write, logic [11:0] address, logic [31:0] data);
    if (write) begin
      if (address == ADDRESS_ID || address == ADDRESS_STATUS || address == ADDRESS_BASE_LO || is_stat(address)) begin
        return KIND_LOCAL;
      end
      if (address == ADDRESS_CTRL || address == ADDRESS_BASE_HI) begin
        return KIND_CORE;
      end
      if (address == ADDRESS_INSPECT) begin
        return frame_in_range(data) ? KIND_CORE : KIND_ERROR;
      end
      return KIND_ERROR;
    end
    if (address == ADDRESS_ID || address == ADDRESS_INSPECT) begin
      return KIND_LOCAL;
    end
    if (address == ADDRESS_CTRL || address == ADDRESS_STATUS || address == ADDRESS_BASE_LO || address == ADDRESS_BASE_HI
        || is_stat(address)) begin
      return KIND_CORE;
    end
    return KIND_ERROR;
  endfunction

  function automatic logic [31:0] inspect_value(logic [FRAME_W-1:0] frame);
    return {1'b1, 11'b0, bank_counts[frame], frame};
  endfunction

  function automatic logic [31:0] base_field(logic [11:0] address, logic [ADDR_W-1:0] base, bit valid);
    if (address == ADDRESS_STATUS) begin
      return {30'b0, valid, init_done};
    end
    if (address == ADDRESS_BASE_LO) begin
      return base[31:0];
    end
    return 32'(base[ADDR_W-1:32]);
  endfunction

  // Checks a read of a core register against the model; an unsure value is settled by the read.
  function automatic void check_core_read(logic [11:0] address, logic [31:0] value,
                                          longint unsigned low_total [NUM_STATS],
                                          longint unsigned high_total [NUM_STATS]);
    case (address)
      ADDRESS_CTRL: begin
        if (sweep_unsure && value == {31'b0, sweep_other}) begin
          core_sweep = sweep_other;
        end
        sweep_unsure = 1'b0;
        check(value == {31'b0, core_sweep}, $sformatf("CTRL read 0x%08h, expected 0x%08h", value, {31'b0, core_sweep}));
      end

      ADDRESS_STATUS, ADDRESS_BASE_LO, ADDRESS_BASE_HI: begin
        logic [31:0] current;
        logic [31:0] other;
        current = base_field(address, core_base, core_base_valid);
        if (base_unsure) begin
          other = base_field(address, base_other, 1'b1);
          if (value == other && value != current) begin
            core_base = base_other;
            core_base_valid = 1'b1;
            base_unsure = 1'b0;
            current = other;
          end else if (value == current && value != other) begin
            base_unsure = 1'b0;
          end
        end
        check(value == current, $sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", address, value, current));
      end

      default: begin
        int index;
        longint unsigned low;
        longint unsigned high;
        index = int'(address[7:2]);
        low = low_total[index] > stat_floor_high[index] ? low_total[index] - stat_floor_high[index] : 0;
        high = high_total[index] - stat_floor_low[index];
        check(longint'(value) >= low && longint'(value) <= high,
              $sformatf("STATS[%0d] read %0d, expected %0d to %0d", index, value, low, high));
      end
    endcase
  endfunction

  // One access under normal conditions, checked against the model.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data);
    transfer_t       transfer;
    kind_t           kind;
    longint unsigned low_total [NUM_STATS];
    longint unsigned high_total [NUM_STATS];

    kind = access_kind(write, address, data);
    low_total = stat_total;
    apb_transfer(write, address, data, transfer);
    high_total = stat_total;

    check(!transfer.aborted, "transfer aborted");
    if (kind == KIND_ERROR) begin
      check(transfer.error && transfer.waits == 0 && transfer.data == '0,
            $sformatf("%s 0x%03h: expected PSLVERR with no wait state (error %0d, waits %0d)",
                      write ? "write" : "read", address, transfer.error, transfer.waits));
      return;
    end
    check(!transfer.error, $sformatf("%s 0x%03h: unexpected PSLVERR", write ? "write" : "read", address));
    if (kind == KIND_LOCAL) begin
      check(transfer.waits == 0, $sformatf("local access to 0x%03h took %0d wait states", address, transfer.waits));
    end else begin
      check(transfer.waits >= 2 && transfer.waits <= 40,
            $sformatf("core access to 0x%03h took %0d wait states", address, transfer.waits));
      if (address == ADDRESS_INSPECT) begin
        inspect_waits_min = transfer.waits < inspect_waits_min ? transfer.waits : inspect_waits_min;
        inspect_waits_max = transfer.waits > inspect_waits_max ? transfer.waits : inspect_waits_max;
      end else begin
        core_waits_min = transfer.waits < core_waits_min ? transfer.waits : core_waits_min;
        core_waits_max = transfer.waits > core_waits_max ? transfer.waits : core_waits_max;
      end
    end
    if (write) begin
      check(transfer.data == '0, "PRDATA not zero on a write");
    end

    if (write) begin
      if (address == ADDRESS_CTRL) begin
        core_sweep = data[0];
        sweep_unsure = 1'b0;
        if (data[1]) begin
          for (int i = 0; i < NUM_STATS; i++) begin
            stat_floor_low[i] = low_total[i];
            stat_floor_high[i] = high_total[i];
          end
        end
        check(sweep_enable == data[0], "sweep_enable does not follow CTRL");
      end else if (address == ADDRESS_BASE_LO) begin
        shadow = data[31:2];
      end else if (address == ADDRESS_BASE_HI) begin
        core_base = {data[7:0], shadow, 2'b00};
        core_base_valid = 1'b1;
        base_unsure = 1'b0;
        check(ovf_base == core_base && base_valid, $sformatf("ovf_base 0x%010h, expected 0x%010h", ovf_base, core_base));
      end else if (address == ADDRESS_INSPECT) begin
        inspect_register = inspect_value(data[FRAME_W-1:0]);
      end
    end else begin
      if (address == ADDRESS_ID) begin
        check(transfer.data == ID_VALUE, $sformatf("ID read 0x%08h", transfer.data));
      end else if (address == ADDRESS_INSPECT) begin
        check(transfer.data == inspect_register,
              $sformatf("INSPECT read 0x%08h, expected 0x%08h", transfer.data, inspect_register));
      end else begin
        check_core_read(address, transfer.data, low_total, high_total);
      end
    end
  endtask

  // A random access; most go to the register map.
  task automatic random_access();
    int choice;
    logic [11:0] address;
    logic [31:0] data;
    bit write;

    choice = random_range(0, 15);
    write = random_word() % 2 == 1;
    data = random_word();
    case (choice)
      0: address = ADDRESS_ID;
      1, 2: address = ADDRESS_CTRL;
      3: address = ADDRESS_STATUS;
      4: address = ADDRESS_BASE_LO;
      5: address = ADDRESS_BASE_HI;
      6, 7: address = ADDRESS_INSPECT;
      8, 9, 10: address = ADDRESS_STATS + 12'(4 * random_range(0, NUM_STATS - 1));
      11: address = ADDRESS_STATS + 12'(4 * random_range(NUM_STATS, 63));
      12: address = 12'(random_word());
      13: address = 12'(random_word()) & 12'hFFC;
      default: address = 12'(random_range(0, 15) * 4);
    endcase
    // Stats clears are left to their own test, so bounds stay tight here.
    if (address == ADDRESS_CTRL) begin
      data[1] = random_range(0, 7) == 0;
    end
    access(write, address, data);
  endtask

  task automatic settle(input int cycles);
    apb_idle(cycles);
  endtask

  // Quiet statistics, so that reads are exact.
  task automatic stats_quiet();
    stats_running = 1'b0;
    repeat (4) @(posedge clk);
    @(posedge pclk);
  endtask

  // TESTS

  task automatic test_registers();
    logic [31:0] data;

    $display("test: registers");
    access(1'b0, ADDRESS_ID, '0);
    access(1'b0, ADDRESS_CTRL, '0);
    access(1'b0, ADDRESS_STATUS, '0);
    access(1'b0, ADDRESS_BASE_LO, '0);
    access(1'b0, ADDRESS_BASE_HI, '0);
    access(1'b0, ADDRESS_INSPECT, '0);
    check(sweep_enable && !base_valid && ovf_base == '0, "core registers not at their reset values");
    for (int i = 0; i < NUM_STATS; i++) begin
      access(1'b0, ADDRESS_STATS + 12'(4 * i), '0);
    end

    // STATUS follows the banks
    for (int i = 0; i < 4; i++) begin
      init_done = ~init_done;
      settle(1);
      access(1'b0, ADDRESS_STATUS, '0);
    end

    // CTRL
    access(1'b1, ADDRESS_CTRL, 32'h0);
    access(1'b0, ADDRESS_CTRL, '0);
    access(1'b1, ADDRESS_CTRL, 32'hFFFF_FFFD);
    access(1'b0, ADDRESS_CTRL, '0);
    access(1'b1, ADDRESS_CTRL, 32'h2);
    access(1'b0, ADDRESS_CTRL, '0);
    access(1'b1, ADDRESS_CTRL, 32'h3);
    access(1'b0, ADDRESS_CTRL, '0);

    // OVF_BASE: the low word waits in its shadow until the high word is written
    for (int i = 0; i < 6; i++) begin
      data = random_word();
      access(1'b1, ADDRESS_BASE_LO, data);
      access(1'b0, ADDRESS_BASE_LO, '0);
      check(ovf_base == core_base, "OVF_BASE moved on a write of the low word");
      if (i != 3) begin
        access(1'b1, ADDRESS_BASE_HI, random_word());
      end
      access(1'b0, ADDRESS_BASE_LO, '0);
      access(1'b0, ADDRESS_BASE_HI, '0);
      access(1'b0, ADDRESS_STATUS, '0);
    end
    access(1'b1, ADDRESS_BASE_HI, random_word());
    access(1'b0, ADDRESS_BASE_LO, '0);

    // INSPECT
    for (int i = 0; i < 10; i++) begin
      data = random_word();
      data[15:13] = 3'(random_range(0, NUM_BANKS - 1));
      access(1'b1, ADDRESS_INSPECT, data);
      access(1'b0, ADDRESS_INSPECT, '0);
    end
  endtask

  task automatic test_errors();
    logic [11:0] unmapped [$];
    logic [11:0] address;
    logic [31:0] data;
    int          served;

    $display("test: errors and read-only registers");
    unmapped = '{12'h00C, 12'h018, 12'h01C, 12'h024, 12'h0FC, 12'h138, 12'h13C, 12'h140, 12'h1FC, 12'h200, 12'hFFC,
                 12'h001, 12'h006, 12'h013, 12'h016, 12'h022, 12'h102, 12'h103};
    for (int i = 0; i < 40; i++) begin
      address = 12'(random_word());
      if (access_kind(1'b0, address, '0) == KIND_ERROR) begin
        unmapped.push_back(address);
      end
    end
    foreach (unmapped[i]) begin
      access(1'b0, unmapped[i], '0);
      access(1'b1, unmapped[i], random_word());
    end

    // Writes to read-only registers are ignored
    access(1'b1, ADDRESS_ID, random_word());
    access(1'b1, ADDRESS_STATUS, random_word());
    for (int i = 0; i < NUM_STATS; i++) begin
      access(1'b1, ADDRESS_STATS + 12'(4 * i), random_word());
    end
    access(1'b0, ADDRESS_ID, '0);
    access(1'b0, ADDRESS_STATUS, '0);
    access(1'b0, ADDRESS_CTRL, '0);
    access(1'b0, ADDRESS_BASE_LO, '0);
    access(1'b0, ADDRESS_BASE_HI, '0);
    access(1'b0, ADDRESS_INSPECT, '0);
    for (int i = 0; i < NUM_STATS; i++) begin
      access(1'b0, ADDRESS_STATS + 12'(4 * i), '0);
    end

    // An INSPECT of a bank that is not built
    served = bank_served;
    for (int bank = NUM_BANKS; bank < 8; bank++) begin
      data = random_word();
      data[15:13] = 3'(bank);
      access(1'b1, ADDRESS_INSPECT, data);
      access(1'b0, ADDRESS_INSPECT, '0);
    end
    check(bank_served == served, "an INSPECT of a missing bank reached the banks");
  endtask

  task automatic test_traffic(input int count, input bit with_stats);
    $display("test: random traffic, %0d accesses, statistics %s", count, with_stats ? "running" : "quiet");
    for (int i = 0; i < NUM_STATS; i++) begin
      stat_rate[i] = random_range(0, 100);
    end
    stats_running = with_stats;
    for (int i = 0; i < count; i++) begin
      random_access();
      if (random_range(0, 3) == 0) begin
        settle(random_range(0, 3));
      end
    end
    stats_quiet();
  endtask

  task automatic test_stats();
    $display("test: statistics");
    stats_quiet();
    access(1'b1, ADDRESS_CTRL, 32'h3);
    for (int i = 0; i < NUM_STATS; i++) begin
      access(1'b0, ADDRESS_STATS + 12'(4 * i), '0);
    end

    // Counting while read
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < NUM_STATS; i++) begin
        stat_rate[i] = random_range(0, 100);
      end
      stats_running = 1'b1;
      repeat (random_range(10, 300)) @(posedge clk);
      @(posedge pclk);
      for (int i = 0; i < NUM_STATS; i++) begin
        access(1'b0, ADDRESS_STATS + 12'(4 * random_range(0, NUM_STATS - 1)), '0);
      end
      access(1'b1, ADDRESS_CTRL, {30'b0, 1'b1, core_sweep});
      for (int i = 0; i < NUM_STATS; i++) begin
        access(1'b0, ADDRESS_STATS + 12'(4 * i), '0);
      end
      stats_quiet();
      for (int i = 0; i < NUM_STATS; i++) begin
        access(1'b0, ADDRESS_STATS + 12'(4 * i), '0);
      end
    end
  endtask

  task automatic test_core_in_reset();
    transfer_t transfer;
    logic [31:0] data;

    $display("test: accesses while the core is in reset");
    stats_quiet();
    rst_n = 1'b0;
    #(CORE_RESET_NS + CORE_VISIBLE_NS);
    @(posedge pclk);
    model_core_reset();
    restart_stats_counting(1'b0);
    restart_stats_counting(1'b1);

    // Core registers answer with an error at once
    for (int i = 0; i < 12; i++) begin
      bit write;
      logic [11:0] address;
      case (i)
        0: address = ADDRESS_CTRL;
        1: address = ADDRESS_STATUS;
        2: address = ADDRESS_BASE_LO;
        3: address = ADDRESS_BASE_HI;
        4: address = ADDRESS_STATS;
        5: address = ADDRESS_STATS + 12'(4 * (NUM_STATS - 1));
        default: address = ADDRESS_CTRL;
      endcase
      write = i >= 6;
      if (i == 7) begin
        address = ADDRESS_BASE_HI;
      end
      if (i == 8) begin
        address = ADDRESS_INSPECT;
      end
      data = i == 6 ? 32'h2 : random_word();
      data[15:13] = 3'(random_range(0, NUM_BANKS - 1));
      apb_transfer(write, address, data, transfer);
      check(!transfer.aborted && transfer.error && transfer.waits == 0 && transfer.data == '0,
            $sformatf("core access to 0x%03h in core reset: error %0d, waits %0d", address, transfer.error, transfer.waits));
      settle(random_range(0, 2));
    end

    // The APB-local registers still work
    access(1'b0, ADDRESS_ID, '0);
    access(1'b0, ADDRESS_INSPECT, '0);
    access(1'b1, ADDRESS_BASE_LO, random_word());
    access(1'b1, ADDRESS_STATUS, random_word());
    access(1'b1, ADDRESS_STATS, random_word());
    access(1'b0, 12'h00C, '0);

    rst_n = 1'b1;
    #(2 * CLK_PERIOD_NS + CORE_VISIBLE_NS);
    @(posedge pclk);
    access(1'b0, ADDRESS_CTRL, '0);
    access(1'b0, ADDRESS_STATUS, '0);
    access(1'b0, ADDRESS_BASE_LO, '0);
    access(1'b0, ADDRESS_BASE_HI, '0);
    access(1'b0, ADDRESS_STATS, '0);
    check(sweep_enable && !base_valid && ovf_base == '0, "an access in core reset changed a core register");
    access(1'b1, ADDRESS_BASE_HI, random_word());
    access(1'b0, ADDRESS_BASE_LO, '0);
  endtask

  // Operations whose answers differ, for the reset tests.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } operation_t;

  function automatic operation_t make_operation(int kind);
    operation_t operation;
    operation.data = random_word();
    operation.data[15:13] = 3'(random_range(0, NUM_BANKS - 1));
    case (kind)
      0: begin operation.write = 1'b0; operation.address = ADDRESS_CTRL; end
      1: begin operation.write = 1'b1; operation.address = ADDRESS_BASE_HI; end
      2: begin operation.write = 1'b1; operation.address = ADDRESS_INSPECT; end
      3: begin operation.write = 1'b0; operation.address = ADDRESS_STATS + 12'(4 * random_range(0, NUM_STATS - 1)); end
      4: begin operation.write = 1'b1; operation.address = ADDRESS_CTRL; operation.data[1:0] = {1'b0, ~core_sweep}; end
      5: begin operation.write = 1'b0; operation.address = ADDRESS_BASE_LO; end
      6: begin operation.write = 1'b0; operation.address = ADDRESS_ID; end
      default: begin operation.write = 1'b0; operation.address = ADDRESS_INSPECT; end
    endcase
    return operation;
  endfunction

  // Fills the statistics with distinct values and puts the core registers into a state that a reset changes.
  task automatic prepare_for_reset();
    logic [31:0] data;

    stats_quiet();
    for (int i = 0; i < NUM_STATS; i++) begin
      stat_rate[i] = 5 + 6 * i;
    end
    stats_running = 1'b1;
    repeat (random_range(20, 60)) @(posedge clk);
    stats_quiet();
    access(1'b1, ADDRESS_CTRL, 32'h0);
    data = random_word();
    data[1:0] = 2'b11;
    access(1'b1, ADDRESS_BASE_LO, data);
    access(1'b1, ADDRESS_BASE_HI, random_word() | 32'h1);
    bank_room_rate = random_range(0, 1) == 0 ? 100 : random_range(5, 100);
    bank_done_min = random_range(2, 6);
    bank_done_max = bank_done_min + random_range(0, 1) * random_range(0, 60);
  endtask

  // The first access after a reset ends: the answer must belong to it alone.
  task automatic first_access_after_apb_reset(input operation_t old_operation);
    operation_t operation;
    transfer_t  transfer;
    kind_t      kind;
    int         attempts;

    attempts = 0;
    do begin
      operation = make_operation(random_range(0, 7));
      operation.write = operation.address == ADDRESS_INSPECT;
      attempts++;
    end while (attempts < 20 && operation.address == old_operation.address && !old_operation.write);
    if (operation.address == ADDRESS_INSPECT && old_operation.address == ADDRESS_INSPECT) begin
      attempts = 0;
      while (attempts < 50 && bank_counts[operation.data[15:0]] == bank_counts[old_operation.data[15:0]]) begin
        operation.data = random_word();
        operation.data[15:13] = 3'(random_range(0, NUM_BANKS - 1));
        attempts++;
      end
    end
    kind = access_kind(operation.write, operation.address, operation.data);
    apb_transfer(operation.write, operation.address, operation.data, transfer);
    check(!transfer.aborted && !transfer.error, $sformatf("first access after the APB reset to 0x%03h failed", operation.address));
    if (kind == KIND_LOCAL) begin
      check(transfer.waits <= APB_RESET_CYCLES + 1, $sformatf("first local access after the APB reset took %0d wait states", transfer.waits));
    end
    if (operation.write) begin
      inspect_register = inspect_value(operation.data[FRAME_W-1:0]);
    end else if (operation.address == ADDRESS_ID) begin
      check(transfer.data == ID_VALUE, "ID read after the APB reset");
    end else if (operation.address == ADDRESS_INSPECT) begin
      check(transfer.data == inspect_register, $sformatf("INSPECT register 0x%08h after the APB reset", transfer.data));
    end else begin
      check_core_read(operation.address, transfer.data, stat_total, stat_total);
    end
  endtask

  // After a transfer that the APB reset cut short, a write may or may not have reached the core.
  function automatic void model_abandoned(operation_t operation);
    if (!operation.write) begin
      return;
    end
    if (operation.address == ADDRESS_CTRL) begin
      sweep_unsure = 1'b1;
      sweep_other = operation.data[0];
    end
    if (operation.address == ADDRESS_BASE_HI) begin
      base_unsure = 1'b1;
      base_other = {operation.data[7:0], shadow, 2'b00};
    end
  endfunction

  // Checks a transfer that ended normally before the reset came.
  task automatic model_completed(operation_t operation, transfer_t transfer);
    check(!transfer.error, "transfer ended with an error before the reset");
    if (operation.write) begin
      if (operation.address == ADDRESS_CTRL) begin
        core_sweep = operation.data[0];
        sweep_unsure = 1'b0;
      end else if (operation.address == ADDRESS_BASE_HI) begin
        core_base = {operation.data[7:0], shadow, 2'b00};
        core_base_valid = 1'b1;
        base_unsure = 1'b0;
      end else if (operation.address == ADDRESS_INSPECT) begin
        inspect_register = inspect_value(operation.data[FRAME_W-1:0]);
      end
    end else if (operation.address == ADDRESS_ID) begin
      check(transfer.data == ID_VALUE, "ID read");
    end else if (operation.address == ADDRESS_INSPECT) begin
      check(transfer.data == inspect_register, "INSPECT register read");
    end else begin
      check_core_read(operation.address, transfer.data, stat_total, stat_total);
    end
  endtask

  task automatic test_apb_reset_sweep();
    $display("test: APB reset alone, %0d pclk cycles, in each cycle of a transfer", APB_RESET_CYCLES);
    for (int kind = 0; kind < 8; kind++) begin
      for (int offset = 0; offset <= 12; offset++) begin
        operation_t operation;
        transfer_t  transfer;
        real        fraction;

        prepare_for_reset();
        operation = make_operation(kind);
        fraction = real'(random_range(0, 9990)) / 1000.0;
        fork
          begin
            repeat (offset) @(posedge pclk);
            #(fraction);
            presetn = 1'b0;
            #(APB_RESET_NS);
            presetn = 1'b1;
          end
          begin
            apb_transfer(operation.write, operation.address, operation.data, transfer);
          end
        join
        if (transfer.aborted) begin
          model_abandoned(operation);
        end else begin
          model_completed(operation, transfer);
        end
        model_apb_reset();

        // The master starts in the first cycle after presetn rises
        @(posedge pclk);
        first_access_after_apb_reset(operation);
        access(1'b0, ADDRESS_INSPECT, '0);
        access(1'b0, ADDRESS_CTRL, '0);
        access(1'b0, ADDRESS_BASE_LO, '0);
        access(1'b0, ADDRESS_BASE_HI, '0);
        access(1'b0, ADDRESS_STATUS, '0);
        check((ovf_base == core_base || (base_unsure && ovf_base == base_other)) && base_valid == core_base_valid
              && sweep_enable == core_sweep, "core registers moved on an APB reset");
        settle(random_range(0, 3));
      end
    end
  endtask

  // Rules for a transfer that met a core reset, by the time its setup phase was sampled.
  task automatic judge_core_reset_transfer(input operation_t operation, input transfer_t transfer,
                                           input realtime fall_ns, input realtime rise_ns,
                                           input longint unsigned pre_reset_value [NUM_STATS]);
    realtime setup_ns;
    bit      set_up_before;
    bit      set_up_after;

    setup_ns = transfer.start_ns + PCLK_PERIOD_NS;
    set_up_before = setup_ns < fall_ns;
    set_up_after = setup_ns > rise_ns;

    if (transfer.aborted) begin
      return;
    end
    if (!transfer.error) begin
      if (access_kind(operation.write, operation.address, operation.data) == KIND_LOCAL) begin
        return;
      end
      check(set_up_before || set_up_after, $sformatf("transfer set up in core reset ended without an error (setup %0.3f, reset %0.3f to %0.3f)",
                                       setup_ns, fall_ns, rise_ns));
      if (operation.write) begin
        if (operation.address == ADDRESS_INSPECT) begin
          inspect_register = inspect_value(operation.data[FRAME_W-1:0]);
        end else if (set_up_after) begin
          if (operation.address == ADDRESS_CTRL) begin
            core_sweep = operation.data[0];
          end else begin
            core_base = {operation.data[7:0], shadow, 2'b00};
            core_base_valid = 1'b1;
          end
        end
      end else if (operation.address == ADDRESS_CTRL) begin
        check(transfer.data == {31'b0, set_up_after}, $sformatf("CTRL read 0x%08h across a core reset", transfer.data));
      end else if (is_stat(operation.address)) begin
        int index;
        index = int'(operation.address[7:2]);
        check(longint'(transfer.data) == (set_up_after ? 0 : pre_reset_value[index]),
              $sformatf("STATS[%0d] read %0d across a core reset", index, transfer.data));
      end else if (operation.address == ADDRESS_BASE_LO) begin
        if (set_up_after) begin
          check(transfer.data == '0, "OVF_BASE_LO not cleared by the core reset");
        end
      end
    end else begin
      check(setup_ns < rise_ns + 2 * CLK_PERIOD_NS + CORE_VISIBLE_NS,
            $sformatf("PSLVERR for a transfer set up %0.3f ns after the core left reset", setup_ns - rise_ns));
      check(transfer.end_ns > fall_ns, "PSLVERR for a transfer that ended before the core reset");
    end
  endtask

  task automatic core_reset_pulse(input real delay_ns);
    #(delay_ns);
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
  endtask

  task automatic after_core_reset_checks();
    #(2 * CLK_PERIOD_NS + CORE_VISIBLE_NS);
    @(posedge pclk);
    access(1'b0, ADDRESS_CTRL, '0);
    access(1'b0, ADDRESS_STATUS, '0);
    access(1'b0, ADDRESS_BASE_LO, '0);
    access(1'b0, ADDRESS_BASE_HI, '0);
    access(1'b0, ADDRESS_INSPECT, '0);
    access(1'b0, ADDRESS_STATS + 12'(4 * random_range(0, NUM_STATS - 1)), '0);
    check(ovf_base == core_base && base_valid == core_base_valid && sweep_enable == core_sweep,
          "core register ports differ from the model after a core reset");
  endtask

  task automatic test_core_reset_sweep();
    $display("test: core reset alone, %0d clk cycles, in each clk cycle around a transfer", CORE_RESET_CYCLES);
    for (int offset = -45; offset <= 80; offset++) begin
      operation_t      operation;
      transfer_t       transfer;
      longint unsigned pre_reset_value [NUM_STATS];
      real             fraction;

      prepare_for_reset();
      for (int i = 0; i < NUM_STATS; i++) begin
        pre_reset_value[i] = stat_total[i] - stat_floor_low[i];
      end
      operation = make_operation((offset + 45) % 6);
      fraction = real'(random_range(0, 1100)) / 1000.0;
      fork
        core_reset_pulse(50.0 + offset * CLK_PERIOD_NS + fraction);
        begin
          repeat (5) @(posedge pclk);
          apb_transfer(operation.write, operation.address, operation.data, transfer);
        end
      join
      wait (core_rst_n === 1'b1);
      #0.001;
      model_core_reset();
      restart_stats_counting(1'b0);
      restart_stats_counting(1'b1);
      judge_core_reset_transfer(operation, transfer, core_reset_fall_ns, core_reset_rise_ns, pre_reset_value);
      after_core_reset_checks();
    end
  endtask

  // The first access after the core reset ends gets an error until the APB side sees the core.
  task automatic test_core_reset_first_access();
    $display("test: first access after a core reset");
    for (int iteration = 0; iteration < 24; iteration++) begin
      transfer_t transfer;
      realtime   release_ns;
      bit        write;
      bit        seen_okay;

      prepare_for_reset();
      core_reset_pulse(real'(random_range(0, 10000)) / 1000.0);
      release_ns = $realtime;
      model_core_reset();
      restart_stats_counting(1'b0);
      restart_stats_counting(1'b1);
      @(posedge pclk);
      seen_okay = 1'b0;
      for (int attempt = 0; attempt < 8 && !seen_okay; attempt++) begin
        write = iteration % 2 == 1;
        apb_transfer(write, ADDRESS_CTRL, 32'h0, transfer);
        check(!transfer.aborted, "aborted");
        if (transfer.error) begin
          check(transfer.waits == 0, "an error answer to an access in core reset took wait states");
          check(transfer.start_ns < release_ns + 2 * CLK_PERIOD_NS + CORE_VISIBLE_NS,
                $sformatf("PSLVERR %0.3f ns after rst_n rose", transfer.start_ns - release_ns));
        end else begin
          seen_okay = 1'b1;
          if (write) begin
            core_sweep = 1'b0;
          end else begin
            check(transfer.data == 32'h1, "CTRL not at its reset value after a core reset");
          end
        end
      end
      check(seen_okay, "the core never answered after its reset");
      access(1'b0, ADDRESS_CTRL, '0);
      access(1'b0, ADDRESS_STATUS, '0);
    end
  endtask

  task automatic test_both_resets();
    $display("test: both resets together around a transfer");
    for (int iteration = 0; iteration < 80; iteration++) begin
      operation_t      operation;
      transfer_t       transfer;
      longint unsigned pre_reset_value [NUM_STATS];
      real             core_delay_ns;
      real             apb_delay_ns;
      realtime         base_ns;
      realtime         apb_reset_end_ns;

      prepare_for_reset();
      for (int i = 0; i < NUM_STATS; i++) begin
        pre_reset_value[i] = stat_total[i] - stat_floor_low[i];
      end
      operation = make_operation(random_range(0, 7));
      core_delay_ns = 50.0 + real'(random_range(-20000, 70000)) / 1000.0;
      apb_delay_ns = core_delay_ns + real'(random_range(-30000, 30000)) / 1000.0;
      base_ns = $realtime;
      fork
        core_reset_pulse(core_delay_ns);
        begin
          #(apb_delay_ns);
          presetn = 1'b0;
          #(APB_RESET_NS);
          presetn = 1'b1;
        end
        begin
          repeat (5) @(posedge pclk);
          apb_transfer(operation.write, operation.address, operation.data, transfer);
        end
      join
      wait (core_rst_n === 1'b1 && presetn === 1'b1);
      #0.001;
      apb_reset_end_ns = base_ns + apb_delay_ns + APB_RESET_NS;

      // An abandoned write can land only if it was set up after the core reset.
      model_core_reset();
      if (apb_reset_end_ns <= transfer.start_ns) begin
        model_apb_reset();
      end
      if (transfer.aborted) begin
        if (transfer.start_ns + PCLK_PERIOD_NS > core_reset_rise_ns) begin
          model_abandoned(operation);
        end
      end else begin
        judge_core_reset_transfer(operation, transfer, core_reset_fall_ns, core_reset_rise_ns, pre_reset_value);
      end
      if (apb_reset_end_ns > transfer.start_ns) begin
        model_apb_reset();
      end
      restart_stats_counting(1'b0);
      restart_stats_counting(1'b1);

      // First access after the later of the two resets
      @(posedge pclk);
      begin
        transfer_t first;
        apb_transfer(1'b0, ADDRESS_ID, '0, first);
        check(!first.aborted && !first.error && first.data == ID_VALUE && first.waits <= APB_RESET_CYCLES + 1,
              "first ID read after both resets");
        apb_transfer(1'b0, ADDRESS_CTRL, '0, first);
        check(!first.aborted, "first CTRL read after both resets aborted");
        if (!first.error) begin
          check_core_read(ADDRESS_CTRL, first.data, stat_total, stat_total);
        end
      end
      after_core_reset_checks();
    end
  endtask

  // An INSPECT cut short by an APB reset is finished by the core, and its answer is thrown away.
  task automatic test_abandoned_inspect();
    $display("test: abandoned INSPECT");
    for (int variant = 0; variant < 12; variant++) begin
      operation_t         old_operation;
      transfer_t          old_transfer;
      transfer_t          new_transfer;
      logic [FRAME_W-1:0] old_frame;
      logic [FRAME_W-1:0] new_frame;
      bit                 taken_first;
      bit                 new_is_inspect;
      int                 served;
      bit                 finished;

      prepare_for_reset();
      taken_first = variant % 2 == 0;
      new_is_inspect = variant % 4 < 2;
      do begin
        old_frame = 16'(random_word());
        old_frame[15:13] = 3'(random_range(0, NUM_BANKS - 1));
      end while (bank_counts[old_frame] < 2);
      do begin
        new_frame = 16'(random_word());
        new_frame[15:13] = 3'(random_range(0, NUM_BANKS - 1));
      end while (bank_counts[new_frame] == bank_counts[old_frame]);

      bank_take_hold = !taken_first;
      bank_done_hold = 1'b1;
      served = bank_served;
      bank_served_frame.delete();
      fork
        apb_transfer(1'b1, ADDRESS_INSPECT, {16'(random_word()), old_frame}, old_transfer);
        begin
          if (taken_first) begin
            wait (bank_state == BANK_FLIGHT);
          end else begin
            wait (bank_state == BANK_WAIT);
          end
          repeat (random_range(0, 3)) @(posedge pclk);
          #(real'(random_range(0, 9990)) / 1000.0);
          presetn = 1'b0;
          #(APB_RESET_NS);
          presetn = 1'b1;
        end
      join
      check(old_transfer.aborted, "the held INSPECT ended before the APB reset");
      model_apb_reset();

      // New request in the first cycle after the reset ends
      @(posedge pclk);
      finished = 1'b0;
      fork
        begin
          if (new_is_inspect) begin
            apb_transfer(1'b1, ADDRESS_INSPECT, {16'(random_word()), new_frame}, new_transfer);
          end else begin
            apb_transfer(1'b0, ADDRESS_CTRL, '0, new_transfer);
          end
          finished = 1'b1;
        end
        begin
          repeat (random_range(10, 30)) @(posedge pclk);
          check(!finished, "a new request was answered while the old INSPECT was still in the bank");
          if (!taken_first) begin
            check(inspect_valid && inspect_frame == old_frame, "the abandoned INSPECT was withdrawn before it was taken");
          end
          bank_take_hold = 1'b0;
          bank_done_hold = 1'b0;
        end
      join
      check(!new_transfer.aborted && !new_transfer.error, "request after the abandoned INSPECT failed");
      if (new_is_inspect) begin
        inspect_register = inspect_value(new_frame);
        check(bank_served == served + 2, $sformatf("%0d INSPECTs served, expected 2", bank_served - served));
        if (bank_served_frame.size() == 2) begin
          check(bank_served_frame[0] == old_frame && bank_served_frame[1] == new_frame, "INSPECTs served out of order");
        end
      end else begin
        check(new_transfer.data == {31'b0, core_sweep}, $sformatf("CTRL read 0x%08h after an abandoned INSPECT", new_transfer.data));
        check(bank_served == served + 1, "the abandoned INSPECT was not finished");
      end
      access(1'b0, ADDRESS_INSPECT, '0);
      access(1'b0, ADDRESS_CTRL, '0);
      access(1'b1, ADDRESS_INSPECT, {16'(random_word()), old_frame});
      access(1'b0, ADDRESS_INSPECT, '0);
    end
  endtask

  // SEQUENCE

  initial begin
    #0.001;
    for (int i = 0; i < 65536; i++) begin
      bank_counts[i] = COUNT_W'(random_word());
    end
    $display("seed %0d, pclk phase %0.3f ns, NUM_BANKS %0d", seed, pclk_phase_ns, NUM_BANKS);

    // From a random start state: both resets from time zero, each at its minimum length
    fork
      begin
        rst_n = 1'b0;
        #(CORE_RESET_NS);
        rst_n = 1'b1;
      end
      begin
        presetn = 1'b0;
        #(APB_RESET_NS);
        presetn = 1'b1;
      end
    join
    model_core_reset();
    model_apb_reset();
    #(2 * CLK_PERIOD_NS + CORE_VISIBLE_NS);
    @(posedge pclk);
    monitors_on = 1'b1;

    test_registers();
    test_errors();
    test_stats();
    test_traffic(300, 1'b0);
    test_traffic(600, 1'b1);
    test_core_in_reset();
    test_apb_reset_sweep();
    test_core_reset_sweep();
    test_core_reset_first_access();
    test_both_resets();
    test_abandoned_inspect();
    test_traffic(200, 1'b1);

    $display("wait states: core registers %0d to %0d, INSPECT %0d to %0d", core_waits_min, core_waits_max,
             inspect_waits_min, inspect_waits_max);
    $display("checks %0d, failures %0d, INSPECTs served %0d", checks, failures, bank_served);
    if (failures == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
