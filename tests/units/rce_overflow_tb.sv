// Unit bench of the overflow unit between bank models and a DRAM model of the overflow table.
`timescale 1ns/1ps
module rce_overflow_tb;
  import rce_pkg::*;

  localparam int NUM_BANKS = 8;
  localparam int FRAMES_PER_BANK = 3;
  localparam int FLIGHT_LIMIT = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // DUT PORTS
  logic [ADDR_W-1:0]                     ovf_base = 40'h3a_5000_0000;
  logic [NUM_BANKS-1:0]                  esc_valid = '0;
  esc_op_t [NUM_BANKS-1:0]               esc_op = '0;
  logic [NUM_BANKS-1:0]                  esc_pop;
  logic [NUM_BANKS-1:0]                  release_valid;
  logic [FRAME_W-1:0]                    release_frame;
  logic [OVF_ENTRY_W-1:0]                release_entry;
  logic [NUM_BANKS-1:0]                  release_ready = '0;
  logic [NUM_BANKS-1:0]                  release_done = '0;
  logic [NUM_BANKS-1:0][OVF_ENTRY_W-1:0] release_done_entry = '0;
  logic                                  ovf_req_valid;
  logic                                  ovf_req_ready = 1'b0;
  logic [63:0]                           ovf_req_data;
  logic                                  ovf_rsp_valid = 1'b0;
  logic                                  ovf_rsp_ready;
  logic [39:0]                           ovf_rsp_data = '0;
  logic                                  ev_request;
  logic                                  ev_response;
  logic                                  ev_rsp_dropped;
  logic [STAT_ADD_W-1:0]                 ev_inc_zero;
  logic [STAT_ADD_W-1:0]                 ev_dec_zero;

  rce_overflow #(.NUM_BANKS(NUM_BANKS)) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .ovf_base           (ovf_base),
    .esc_valid          (esc_valid),
    .esc_op             (esc_op),
    .esc_pop            (esc_pop),
    .release_valid      (release_valid),
    .release_frame      (release_frame),
    .release_entry      (release_entry),
    .release_ready      (release_ready),
    .release_done       (release_done),
    .release_done_entry (release_done_entry),
    .ovf_req_valid      (ovf_req_valid),
    .ovf_req_ready      (ovf_req_ready),
    .ovf_req_data       (ovf_req_data),
    .ovf_rsp_valid      (ovf_rsp_valid),
    .ovf_rsp_ready      (ovf_rsp_ready),
    .ovf_rsp_data       (ovf_rsp_data),
    .ev_request         (ev_request),
    .ev_response        (ev_response),
    .ev_rsp_dropped     (ev_rsp_dropped),
    .ev_inc_zero        (ev_inc_zero),
    .ev_dec_zero        (ev_dec_zero)
  );

  // KNOBS (percentages and cycle ranges)
  int update_percent = 0;
  int present_percent = 100;
  int req_ready_percent = 100;
  int rsp_valid_percent = 100;
  int latency_min = 1;
  int latency_max = 1;
  int release_delay_max = 0;
  int done_delay_min = 0;
  int done_delay_max = 0;
  int bogus_percent = 0;

  // CHECKING
  int  errors = 0;
  longint cycle = 0;

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $error("cycle %0d: %s", cycle, message);
    end
  endfunction

  // BANK MODEL
  typedef struct packed {
    logic [1:0]  kind;
    logic [15:0] frame;
    logic        dead;
  } queued_t;

  typedef struct packed {
    logic [15:0] frame;
    logic [1:0]  op;
  } command_t;

  queued_t  fifo [NUM_BANKS][$];
  command_t commands [NUM_BANKS][$];
  int       bank_frames [NUM_BANKS][$];
  int       counter [int];      // bank counter of each frame
  int       truth [int];        // reference count in acceptance order
  bit       awaiting [int];     // count reached zero while escaped, RELEASE owed
  bit       slot_full [NUM_BANKS];
  int       slot_frame [NUM_BANKS];
  int       slot_entry [NUM_BANKS];
  int       slot_delay [NUM_BANKS];
  int       done_entry [NUM_BANKS][$];
  int       done_delay [NUM_BANKS][$];

  // Expected and observed totals of one epoch between resets
  longint expect_inc_zero;
  longint expect_dec_zero;
  longint seen_inc_zero;
  longint seen_dec_zero;
  longint dead_inc;
  longint dead_dec;
  longint expect_releases;
  longint releases;
  longint expect_drops;
  longint expect_responses;
  longint seen_requests;
  longint seen_responses;
  longint seen_drops;
  longint port_requests;

  // Totals over the run, for the summary
  longint total_requests = 0;
  longint total_releases = 0;
  longint total_dead = 0;
  longint total_errors = 0;
  longint total_drops = 0;
  longint total_parks = 0;
  longint total_join_parks = 0;
  longint total_full_parks = 0;
  longint total_collisions = 0;
  longint total_surplus = 0;
  longint total_due = 0;

  function automatic int make_frame(int bank, int index);
    return (bank << 13) | ((index * 37 + 5) % 256) << 5 | (index * 11) % 32;
  endfunction

  function automatic void push_escape(int frame, logic [1:0] kind);
    queued_t entry;
    entry.kind = kind;
    entry.frame = 16'(frame);
    entry.dead = 1'b0;
    fifo[frame >> 13].push_back(entry);
  endfunction

  // Bank rules of the opcode table, with the reference count kept beside the bank counter.
  function automatic void bank_update(int frame, logic [1:0] op);
    int count;
    count = counter[frame];
    if (op == OP_INC) begin
      if (count == 15) begin
        push_escape(frame, ESC_INC);
        if (truth[frame] == 0) begin
          expect_inc_zero++;
        end else begin
          truth[frame] = truth[frame] + 1;
        end
      end else if (count == 14) begin
        counter[frame] = 15;
        truth[frame] = 15;
        push_escape(frame, ESC_INIT);
      end else if (count != 0) begin
        counter[frame] = count + 1;
        truth[frame] = count + 1;
      end
    end else if (op == OP_DEC) begin
      if (count == 15) begin
        push_escape(frame, ESC_DEC);
        if (truth[frame] == 0) begin
          expect_dec_zero++;
        end else begin
          truth[frame] = truth[frame] - 1;
          if (truth[frame] == 0) begin
            awaiting[frame] = 1'b1;
            expect_releases++;
          end
        end
      end else if (count != 0) begin
        counter[frame] = count - 1;
        truth[frame] = count - 1;
      end
    end else if (op == OP_SHARE) begin
      if (count == 0) begin
        counter[frame] = 2;
        truth[frame] = 2;
      end
    end
  endfunction

  function automatic void bank_release(int bank);
    int frame;
    frame = slot_frame[bank];
    check(counter[frame] == 15, $sformatf("RELEASE of frame %h whose counter is %0d", frame, counter[frame]));
    check(awaiting[frame], $sformatf("RELEASE of frame %h with %0d references, or released twice", frame, truth[frame]));
    check(truth[frame] == 0, $sformatf("RELEASE of frame %h with reference count %0d", frame, truth[frame]));
    awaiting[frame] = 1'b0;
    counter[frame] = 0;
    truth[frame] = 0;
    releases++;
    for (int i = 0; i < fifo[bank].size(); i++) begin
      if (int'(fifo[bank][i].frame) == frame) begin
        check(fifo[bank][i].kind != ESC_INIT, "ESC_INIT marked dead");
        fifo[bank][i].dead = 1'b1;
      end
    end
    done_entry[bank].push_back(slot_entry[bank]);
    done_delay[bank].push_back($urandom_range(done_delay_max, done_delay_min));
    slot_full[bank] = 1'b0;
  endfunction

  function automatic bit has_dead(int bank);
    for (int i = 0; i < fifo[bank].size(); i++) begin
      if (fifo[bank][i].dead) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // DRAM MODEL
  typedef struct packed {
    logic [7:0]  tag;
    logic [31:0] count;
    longint      due;
    logic [15:0] frame;
    logic        held;
  } response_t;

  longint    dram [int];
  response_t flight [$];
  bit        frame_busy [int];
  bit        tag_busy [OVF_ENTRIES];
  int        generation = -1;
  int        last_generation = -1;
  bit        hold_responses = 1'b0;
  bit        held_frame [int];
  bit        response_up = 1'b0;
  response_t response_now;
  logic [63:0] last_request;
  bit        request_stalled = 1'b0;
  int        last_release_frame;
  logic [NUM_BANKS-1:0] last_release_valid = '0;
  longint    first_present [int];
  longint    request_latency = -1;
  longint    release_latency = -1;
  longint    zero_response_cycle = -1;
  int        request_order [$];

  function automatic void dram_request(logic [63:0] request);
    int          frame;
    int          entry;
    int          request_generation;
    longint      delta;
    longint      address;
    response_t   response;

    address = longint'(request[39:0]) - longint'(ovf_base);
    check(address >= 0 && address % 4 == 0 && address / 4 < 65536, $sformatf("request address %h outside the table", request[39:0]));
    frame = int'(address / 4);
    entry = int'(request[58:54]);
    request_generation = int'(request[61:59]);
    delta = longint'(signed'(request[53:40]));

    if (generation < 0) begin
      if (last_generation >= 0) begin
        check(request_generation == (last_generation + 1) % 8, $sformatf("generation %0d after reset follows %0d", request_generation, last_generation));
      end
      generation = request_generation;
    end
    check(request_generation == generation, $sformatf("request generation %0d, expected %0d", request_generation, generation));
    check(!tag_busy[entry], $sformatf("second request for entry %0d", entry));
    check(!frame_busy.exists(frame) || !frame_busy[frame], $sformatf("second request in flight for frame %h", frame));
    check(frame >> 13 < NUM_BANKS, "request for a frame out of range");
    tag_busy[entry] = 1'b1;
    frame_busy[frame] = 1'b1;

    if (request[63:62] == REQ_INIT) begin
      check(request[53:40] == '0, "INIT with a delta");
      dram[frame] = 15;
    end else begin
      check(request[63:62] == REQ_ADD, "unknown request op");
      check(delta != 0, "ADD of zero");
      check(dram.exists(frame), $sformatf("ADD to frame %h that was never initialized", frame));
      if (dram.exists(frame)) begin
        check(dram[frame] + delta >= 0, $sformatf("DEC past zero on frame %h (%0d %0d)", frame, dram[frame], delta));
        dram[frame] = dram[frame] + delta;
      end
    end

    response.tag = request[61:54];
    response.count = dram.exists(frame) ? 32'(dram[frame]) : '0;
    response.due = cycle + longint'($urandom_range(latency_max - latency_min) + latency_min);
    response.frame = 16'(frame);
    response.held = hold_responses;
    flight.push_back(response);
    request_order.push_back(frame);
    port_requests++;
    total_requests++;
  endfunction

  // A delivered response is expected to be used only if it is of this generation and answers an outstanding tag.
  function automatic void dram_delivered(response_t response);
    int entry;
    entry = int'(response.tag[4:0]);
    if (!rst_n) begin
      return;
    end
    if (generation >= 0 && int'(response.tag[7:5]) == generation && tag_busy[entry]) begin
      tag_busy[entry] = 1'b0;
      frame_busy[int'(response.frame)] = 1'b0;
      expect_responses++;
      if (response.count == 0) begin
        zero_response_cycle = cycle;
      end
    end else begin
      expect_drops++;
    end
  endfunction

  function automatic bit response_ready_now(response_t response);
    return response.due <= cycle && !response.held && !(held_frame.exists(int'(response.frame)) && held_frame[int'(response.frame)]);
  endfunction

  // EPOCH
  function automatic void clear_epoch();
    expect_inc_zero = 0;
    expect_dec_zero = 0;
    seen_inc_zero = 0;
    seen_dec_zero = 0;
    dead_inc = 0;
    dead_dec = 0;
    expect_releases = 0;
    releases = 0;
    expect_drops = 0;
    expect_responses = 0;
    seen_requests = 0;
    seen_responses = 0;
    seen_drops = 0;
    port_requests = 0;
  endfunction

  // The banks restart with their counters written to zero, and the DRAM keeps its contents.
  function automatic void clear_banks();
    for (int b = 0; b < NUM_BANKS; b++) begin
      fifo[b].delete();
      commands[b].delete();
      bank_frames[b].delete();
      done_entry[b].delete();
      done_delay[b].delete();
      slot_full[b] = 1'b0;
    end
    counter.delete();
    truth.delete();
    awaiting.delete();
    frame_busy.delete();
    held_frame.delete();
    first_present.delete();
    for (int e = 0; e < OVF_ENTRIES; e++) begin
      tag_busy[e] = 1'b0;
    end
  endfunction

  // Escaped frames get their DRAM count directly, standing for the history that put them there.
  function automatic void set_frame(int frame, int count);
    bank_frames[frame >> 13].push_back(frame);
    if (count >= 15 || count < 0) begin
      counter[frame] = 15;
      truth[frame] = count < 0 ? -count : count;
      dram[frame] = truth[frame];
    end else begin
      counter[frame] = count;
      truth[frame] = count;
    end
    awaiting[frame] = 1'b0;
  endfunction

  // CYCLE
  always @(posedge clk) begin
    bit delivered;
    int candidates [$];

    cycle++;

    // EVENTS
    if (rst_n) begin
      seen_requests += longint'(ev_request);
      seen_responses += longint'(ev_response);
      seen_drops += longint'(ev_rsp_dropped);
      seen_inc_zero += longint'(ev_inc_zero);
      seen_dec_zero += longint'(ev_dec_zero);
    end

    // DUT OBSERVATION
    if (rst_n) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (dut.park && dut.decide_bank[b]) begin
          total_parks++;
          if (dut.normal_match && !dut.is_init) begin
            total_join_parks++;
          end else begin
            total_full_parks++;
          end
          if ((dut.normal_tags & dut.collision) != '0) begin
            total_collisions++;
          end
        end
      end
      if (dut.resolve_valid && dut.surplus_decs != '0 && !dut.resolve_count_zero) begin
        total_surplus++;
      end
      if (dut.resolve_due) begin
        total_due++;
      end
    end

    // REQUEST PORT
    if (request_stalled) begin
      check(ovf_req_valid && ovf_req_data == last_request, "request changed while stalled");
    end
    request_stalled = rst_n && ovf_req_valid && !ovf_req_ready;
    last_request = ovf_req_data;
    if (rst_n && ovf_req_valid && ovf_req_ready) begin
      if (request_latency < 0 && first_present.exists(-1)) begin
        request_latency = cycle - first_present[-1];
      end
      dram_request(ovf_req_data);
    end

    // RESPONSE PORT
    delivered = response_up && ovf_rsp_ready;
    if (delivered) begin
      dram_delivered(response_now);
      response_up = 1'b0;
    end
    if (!response_up && ($urandom_range(99) < rsp_valid_percent)) begin
      if (rst_n && generation >= 0 && $urandom_range(99) < bogus_percent) begin
        int entry;
        entry = $urandom_range(OVF_ENTRIES - 1);
        response_now.tag = $urandom_range(1) == 0 ? {3'(generation + 1 + $urandom_range(6)), 5'(entry)} : {3'(generation), 5'(entry)};
        response_now.count = $urandom;
        response_now.frame = '1;
        // An entry allocated at this edge could be outstanding by the time the response is checked.
        if (response_now.tag[7:5] != 3'(generation)
            || (!dut.entry_active[entry] && !(dut.allocate && dut.free_select[entry]))) begin
          response_up = 1'b1;
          total_drops++;
        end
      end else begin
        candidates.delete();
        for (int i = 0; i < flight.size(); i++) begin
          if (response_ready_now(flight[i])) begin
            candidates.push_back(i);
          end
        end
        if (candidates.size() != 0) begin
          int pick;
          pick = candidates[$urandom_range(candidates.size() - 1)];
          response_now = flight[pick];
          flight.delete(pick);
          response_up = 1'b1;
        end
      end
    end
    ovf_rsp_valid <= response_up;
    ovf_rsp_data <= {response_now.tag, response_now.count};
    ovf_req_ready <= $urandom_range(99) < req_ready_percent;

    // RELEASE OFFERS
    if (rst_n) begin
      check((release_valid & (release_valid - 1'b1)) == '0, "RELEASE offered to two banks");
      if (last_release_valid != '0 && (last_release_valid & release_ready) == '0) begin
        check(release_valid == last_release_valid && int'(release_frame) == last_release_frame, "RELEASE offer withdrawn or changed");
      end
      if (release_valid != '0 && release_latency < 0 && zero_response_cycle >= 0) begin
        release_latency = cycle - zero_response_cycle;
      end
    end
    last_release_valid = (release_valid & release_ready) != '0 ? '0 : release_valid;
    last_release_frame = int'(release_frame);

    if (rst_n) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        // POP
        if (esc_pop[b]) begin
          check(esc_valid[b] && fifo[b].size() != 0 && !fifo[b][0].dead, $sformatf("bank %0d popped without a live head", b));
          if (fifo[b].size() != 0) begin
            void'(fifo[b].pop_front());
          end
        end

        // RELEASE SLOT
        if (release_valid[b] && release_ready[b]) begin
          check(!slot_full[b], "RELEASE into a full slot");
          check(int'(release_frame) >> 13 == b, $sformatf("RELEASE of frame %h offered to bank %0d", release_frame, b));
          slot_full[b] = 1'b1;
          slot_frame[b] = int'(release_frame);
          slot_entry[b] = int'(release_entry);
          slot_delay[b] = $urandom_range(release_delay_max);
          total_releases++;
        end else if (slot_full[b]) begin
          if (slot_delay[b] == 0) begin
            bank_release(b);
          end else begin
            slot_delay[b]--;
          end
        end

        // DEAD HEADS
        if (fifo[b].size() != 0 && fifo[b][0].dead) begin
          if (fifo[b][0].kind == ESC_INC) begin
            dead_inc++;
          end else begin
            dead_dec++;
          end
          total_dead++;
          void'(fifo[b].pop_front());
        end

        // RELEASE DONE
        release_done[b] <= 1'b0;
        if (done_entry[b].size() != 0) begin
          if (done_delay[b][0] != 0) begin
            done_delay[b][0]--;
          end else if (!has_dead(b)) begin
            release_done[b] <= 1'b1;
            release_done_entry[b] <= OVF_ENTRY_W'(done_entry[b].pop_front());
            void'(done_delay[b].pop_front());
          end
        end

        // UPDATES
        if (fifo[b].size() < ESC_DEPTH) begin
          if (commands[b].size() != 0) begin
            command_t command;
            command = commands[b].pop_front();
            bank_update(int'(command.frame), command.op);
          end else if (bank_frames[b].size() != 0 && $urandom_range(99) < update_percent) begin
            int frame;
            int choice;
            frame = bank_frames[b][$urandom_range(bank_frames[b].size() - 1)];
            choice = $urandom_range(9);
            bank_update(frame, choice < 5 ? OP_INC : (choice < 9 ? OP_DEC : OP_SHARE));
          end
        end
        if (fifo[b].size() != 0 && !first_present.exists(-1)) begin
          first_present[-1] = cycle;
        end

        // PRESENT
        esc_valid[b] <= fifo[b].size() != 0 && !fifo[b][0].dead && $urandom_range(99) < present_percent;
        esc_op[b] <= fifo[b].size() != 0 ? {fifo[b][0].kind, fifo[b][0].frame} : '0;
        release_ready[b] <= !slot_full[b];
      end
    end else begin
      esc_valid <= '0;
      release_ready <= '0;
      release_done <= '0;
    end
  end

  // SCENARIO HELPERS
  task automatic reset_unit(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    clear_banks();
    if (generation >= 0) begin
      last_generation = generation;
    end else if (last_generation >= 0) begin
      last_generation = (last_generation + 1) % 8;
    end
    generation = -1;
    repeat (length) @(negedge clk);
    clear_epoch();
    rst_n = 1'b1;
  endtask

  task automatic command(input int frame, input logic [1:0] op);
    command_t entry;
    entry.frame = 16'(frame);
    entry.op = op;
    commands[frame >> 13].push_back(entry);
  endtask

  function automatic bit quiet();
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (fifo[b].size() != 0 || commands[b].size() != 0 || slot_full[b] || done_entry[b].size() != 0) begin
        return 1'b0;
      end
    end
    return flight.size() == 0 && !response_up && !ovf_req_valid && dut.entry_active == '0
           && dut.park_valid == '0 && !dut.compare_valid && !dut.decide_valid && !dut.pick_valid;
  endfunction

  // Wait for the unit and the models to drain, then compare every frame and every total.
  task automatic drain_and_check(input string name);
    int waited;
    waited = 0;
    update_percent = 0;
    while (!quiet() && waited < FLIGHT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    repeat (8) @(negedge clk);
    check(quiet(), $sformatf("%s: unit did not drain (table %h, parked %h)", name, dut.entry_active, dut.park_valid));
    for (int b = 0; b < NUM_BANKS; b++) begin
      foreach (bank_frames[b][i]) begin
        int frame;
        frame = bank_frames[b][i];
        check(!awaiting[frame], $sformatf("%s: frame %h reached zero but was never released", name, frame));
        if (counter[frame] == 15) begin
          check(dram.exists(frame) && dram[frame] == truth[frame], $sformatf("%s: frame %h DRAM count %0d, reference %0d", name, frame, dram.exists(frame) ? dram[frame] : -1, truth[frame]));
        end
      end
    end
    check(seen_inc_zero + dead_inc == expect_inc_zero, $sformatf("%s: INC-on-zero %0d + %0d dead, expected %0d", name, seen_inc_zero, dead_inc, expect_inc_zero));
    check(seen_dec_zero + dead_dec == expect_dec_zero, $sformatf("%s: DEC-on-zero %0d + %0d dead, expected %0d", name, seen_dec_zero, dead_dec, expect_dec_zero));
    check(releases == expect_releases, $sformatf("%s: %0d releases, expected %0d", name, releases, expect_releases));
    check(seen_requests == port_requests, $sformatf("%s: ev_request %0d, port %0d", name, seen_requests, port_requests));
    check(seen_responses == expect_responses, $sformatf("%s: ev_response %0d, expected %0d", name, seen_responses, expect_responses));
    check(seen_drops == expect_drops, $sformatf("%s: ev_rsp_dropped %0d, expected %0d", name, seen_drops, expect_drops));
    total_errors += expect_inc_zero + expect_dec_zero;
    $display("%-28s requests %5d  releases %4d  errors %4d (dead %3d)  drops %3d", name, port_requests, releases,
             expect_inc_zero + expect_dec_zero, dead_inc + dead_dec, seen_drops);
    clear_epoch();
  endtask

  function automatic void knobs(int ready, int valid, int minimum, int maximum);
    req_ready_percent = ready;
    rsp_valid_percent = valid;
    latency_min = minimum;
    latency_max = maximum;
  endfunction

  // DIRECTED CASES
  int frame_a;
  int frame_b;

  // R1: INC, INC at 14 gives INIT then ADD +1 for one frame, served from one entry.
  task automatic case_inc_inc_at_14();
    reset_unit(4);
    knobs(100, 100, 20, 40);
    frame_a = make_frame(2, 0);
    set_frame(frame_a, 14);
    command(frame_a, OP_INC);
    command(frame_a, OP_INC);
    drain_and_check("R1 INC, INC at 14");
    check(dram[frame_a] == 16, "INC, INC at 14 did not reach 16");
  endtask

  // R1: INC, DEC at DRAM count 1 with the responses out of order among other frames.
  task automatic case_inc_dec_at_1();
    reset_unit(4);
    knobs(100, 100, 1, 30);
    for (int b = 0; b < NUM_BANKS; b++) begin
      set_frame(make_frame(b, 0), -1);
      set_frame(make_frame(b, 1), -3);
      command(make_frame(b, 0), OP_INC);
      command(make_frame(b, 1), OP_DEC);
      command(make_frame(b, 0), OP_DEC);
      command(make_frame(b, 1), OP_INC);
    end
    drain_and_check("R1 INC, DEC at count 1");
  endtask

  // R2: an op for the frame arrives in each cycle around the frame's response.
  task automatic case_around_response(input int start, input logic [1:0] first, input logic [1:0] second, input int offset);
    reset_unit(3);
    knobs(100, 100, 1, 1);
    frame_a = make_frame(5, 0);
    set_frame(frame_a, -start);
    held_frame[frame_a] = 1'b1;
    command(frame_a, first);
    repeat (20) @(negedge clk);
    if (offset < 0) begin
      command(frame_a, second);
      repeat (-offset) @(negedge clk);
      held_frame[frame_a] = 1'b0;
    end else begin
      held_frame[frame_a] = 1'b0;
      repeat (offset) @(negedge clk);
      command(frame_a, second);
    end
    drain_and_check($sformatf("R2 %0d %s,%s offset %0d", start, first == OP_INC ? "INC" : "DEC", second == OP_INC ? "INC" : "DEC", offset));
  endtask

  // R4: many escaped frames fall to zero together while the request port is throttled.
  task automatic case_many_to_zero();
    reset_unit(4);
    knobs(8, 100, 1, 12);
    release_delay_max = 6;
    done_delay_max = 4;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i < 5; i++) begin
        set_frame(make_frame(b, i), -1);
        command(make_frame(b, i), OP_DEC);
      end
      command(make_frame(b, 0), OP_INC);
      command(make_frame(b, 1), OP_DEC);
    end
    drain_and_check("R4 40 frames to zero");
    release_delay_max = 0;
    done_delay_max = 0;
  endtask

  // R7: a response held across a core reset must not answer the request that reuses its tag.
  task automatic case_response_across_reset();
    int old_generation;
    reset_unit(4);
    knobs(100, 100, 1, 1);
    frame_a = make_frame(0, 0);
    set_frame(frame_a, -3);
    hold_responses = 1'b1;
    command(frame_a, OP_INC);
    repeat (20) @(negedge clk);
    check(flight.size() == 1 && flight[0].tag[4:0] == 5'd0, "held request did not take entry 0");
    old_generation = generation;
    reset_unit(6);
    frame_b = make_frame(0, 1);
    set_frame(frame_b, -7);
    command(frame_b, OP_INC);
    repeat (20) @(negedge clk);
    check(flight.size() == 2 && flight[1].tag[4:0] == 5'd0, "new request did not reuse entry 0");
    check(int'(flight[1].tag[7:5]) == (old_generation + 1) % 8, "generation did not advance at the reset");
    flight[0].held = 1'b0;
    repeat (6) @(negedge clk);
    check(dut.entry_active[0], "old response freed the new entry");
    hold_responses = 1'b0;
    flight[0].held = 1'b0;
    drain_and_check("R7 response across reset");
    check(dram[frame_b] == 8, "new frame count wrong after the old response");
  endtask

  // R9 and the pending-count rules.
  task automatic case_pending_rules();
    // DEC, DEC, INC at count 2: the INC waits behind the DECs and then meets zero.
    reset_unit(4);
    knobs(100, 100, 10, 10);
    frame_a = make_frame(3, 0);
    set_frame(frame_a, -2);
    command(frame_a, OP_DEC);
    command(frame_a, OP_DEC);
    command(frame_a, OP_INC);
    drain_and_check("R9 DEC, DEC, INC at 2");

    // Three DECs against an outstanding ADD that returns 2, one of them surplus.
    reset_unit(4);
    knobs(100, 100, 1, 1);
    frame_a = make_frame(4, 0);
    set_frame(frame_a, -1);
    held_frame[frame_a] = 1'b1;
    command(frame_a, OP_INC);
    command(frame_a, OP_DEC);
    command(frame_a, OP_DEC);
    command(frame_a, OP_DEC);
    repeat (30) @(negedge clk);
    check(dut.dec_pending[0] == 6'd3, "three DECs are not pending on the entry");
    held_frame[frame_a] = 1'b0;
    drain_and_check("R9 three DECs, one surplus");

    // Ops left in the escape FIFO after the RELEASE, then the frame escapes again while its
    // old entry still waits for release_done, so the ESC_INIT must take a second entry.
    reset_unit(4);
    knobs(100, 100, 1, 2);
    release_delay_max = 0;
    done_delay_min = 200;
    done_delay_max = 200;
    frame_a = make_frame(6, 0);
    set_frame(frame_a, -1);
    present_percent = 30;
    command(frame_a, OP_DEC);
    for (int i = 0; i < 7; i++) begin
      command(frame_a, i % 2 == 0 ? OP_INC : OP_DEC);
    end
    repeat (80) @(negedge clk);
    present_percent = 100;
    command(frame_a, OP_SHARE);
    for (int i = 0; i < 13; i++) begin
      command(frame_a, OP_INC);
    end
    for (int i = 0; i < 3; i++) begin
      command(frame_a, OP_DEC);
    end
    drain_and_check("ops dead after RELEASE");
    done_delay_min = 0;
    done_delay_max = 0;

    // A pending count at its limit holds the op until the response.
    reset_unit(4);
    knobs(100, 100, 1, 1);
    frame_a = make_frame(1, 0);
    set_frame(frame_a, -100);
    held_frame[frame_a] = 1'b1;
    for (int i = 0; i < 70; i++) begin
      command(frame_a, OP_INC);
    end
    repeat (300) @(negedge clk);
    check(dut.inc_pending[0] == '1, "pending INC count did not reach its limit");
    held_frame[frame_a] = 1'b0;
    drain_and_check("pending INC limit");

    reset_unit(4);
    knobs(100, 100, 1, 1);
    frame_a = make_frame(7, 0);
    set_frame(frame_a, -200);
    held_frame[frame_a] = 1'b1;
    for (int i = 0; i < 70; i++) begin
      command(frame_a, OP_DEC);
    end
    repeat (300) @(negedge clk);
    check(dut.dec_pending[0] == '1, "pending DEC count did not reach its limit");
    held_frame[frame_a] = 1'b0;
    drain_and_check("pending DEC limit");
  endtask

  // An op parked on an entry that falls to zero must still find the entry while the other banks
  // keep the arbiter busy and the RELEASE completes at once.
  task automatic case_parked_on_release(input int offset);
    reset_unit(3);
    knobs(100, 100, 1, 1);
    release_delay_max = 0;
    done_delay_max = 0;
    frame_a = make_frame(0, 0);
    set_frame(frame_a, -1);
    held_frame[frame_a] = 1'b1;
    for (int b = 1; b < NUM_BANKS; b++) begin
      set_frame(make_frame(b, 0), -1000);
      held_frame[make_frame(b, 0)] = 1'b1;
    end
    command(frame_a, OP_DEC);
    command(frame_a, OP_DEC);
    command(frame_a, OP_INC);
    repeat (12 + offset) @(negedge clk);
    for (int b = 1; b < NUM_BANKS; b++) begin
      for (int i = 0; i < 40; i++) begin
        command(make_frame(b, 0), OP_INC);
      end
    end
    repeat (10) @(negedge clk);
    check(dut.park_valid[0], "INC did not park behind the pending DEC");
    held_frame[frame_a] = 1'b0;
    repeat (40) @(negedge clk);
    for (int b = 1; b < NUM_BANKS; b++) begin
      held_frame[make_frame(b, 0)] = 1'b0;
    end
    drain_and_check($sformatf("parked op on release %0d", offset));
  endtask

  // A due ADD leaves ahead of a new entry's first request when both wait for the port.
  task automatic case_due_first();
    reset_unit(4);
    knobs(100, 100, 1, 1);
    frame_a = make_frame(1, 0);
    set_frame(frame_a, -5);
    held_frame[frame_a] = 1'b1;
    for (int b = 2; b < 6; b++) begin
      set_frame(make_frame(b, 0), -5);
    end
    command(frame_a, OP_INC);
    command(frame_a, OP_INC);
    repeat (20) @(negedge clk);
    knobs(0, 100, 1, 1);
    repeat (2) @(negedge clk);
    for (int b = 2; b < 5; b++) begin
      command(make_frame(b, 0), OP_INC);
    end
    repeat (20) @(negedge clk);
    command(make_frame(5, 0), OP_INC);
    held_frame[frame_a] = 1'b0;
    repeat (20) @(negedge clk);
    request_order.delete();
    knobs(100, 100, 1, 1);
    drain_and_check("due ADD ahead of new");
    check(request_order.size() >= 5 && request_order[3] == frame_a && request_order[4] == make_frame(5, 0),
          "due ADD did not leave ahead of the new request");
  endtask

  // RANDOM TRAFFIC
  task automatic random_phase(input string name, input int cycles, input int frames, input int reset_at);
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i < frames; i++) begin
        int choice;
        choice = $urandom_range(5);
        set_frame(make_frame(b, i), choice == 0 ? 13 : (choice == 1 ? 14 : -int'($urandom_range(4) + 1)));
      end
    end
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      if (i == reset_at) begin
        reset_unit($urandom_range(6) + 1);
        for (int b = 0; b < NUM_BANKS; b++) begin
          for (int j = 0; j < frames; j++) begin
            set_frame(make_frame(b, j), j == 0 ? 14 : -int'($urandom_range(3) + 1));
          end
        end
      end
    end
    drain_and_check(name);
  endtask

  initial begin
    clear_banks();
    clear_epoch();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    case_inc_inc_at_14();
    $display("latency from escape op to request: %0d cycles", request_latency);
    case_inc_dec_at_1();
    for (int offset = -8; offset <= 8; offset++) begin
      case_around_response(4, OP_INC, OP_DEC, offset);
      case_around_response(4, OP_DEC, OP_INC, offset);
      case_around_response(1, OP_DEC, OP_INC, offset);
      case_around_response(2, OP_DEC, OP_DEC, offset);
    end
    $display("latency from zero response to RELEASE offer: %0d cycles", release_latency);
    case_many_to_zero();
    case_response_across_reset();
    case_pending_rules();
    for (int offset = 0; offset < 8; offset++) begin
      case_parked_on_release(offset);
    end
    case_due_first();

    reset_unit(4);
    update_percent = 40;
    knobs(70, 70, 1, 40);
    release_delay_max = 5;
    done_delay_max = 5;
    present_percent = 90;
    random_phase("random, moderate", 30000, FRAMES_PER_BANK, -1);

    reset_unit(4);
    update_percent = 50;
    knobs(15, 50, 5, 120);
    release_delay_max = 12;
    done_delay_max = 12;
    bogus_percent = 2;
    random_phase("random, throttled", 30000, 5, -1);

    reset_unit(4);
    update_percent = 45;
    knobs(60, 80, 1, 80);
    bogus_percent = 1;
    random_phase("random, core reset", 30000, FRAMES_PER_BANK, 12000);

    $display("totals: %0d requests, %0d releases, %0d error ops (%0d dead in a FIFO), %0d bogus responses",
             total_requests, total_releases, total_errors, total_dead, total_drops);
    $display("parks: %0d (%0d on an entry, %0d on a full table, %0d on a response), %0d surplus DEC cases, %0d due ADDs",
             total_parks, total_join_parks, total_full_parks, total_collisions, total_surplus, total_due);
    check(total_collisions > 0, "no op ever met a response in progress");
    check(total_full_parks > 0, "the table never filled");
    check(total_surplus > 0, "no surplus DEC was seen");
    check(total_dead > 0, "no op was dropped dead from a FIFO");
    if (errors != 0) begin
      $fatal(1, "rce_overflow_tb FAILED with %0d errors", errors);
    end
    $display("rce_overflow_tb PASSED");
    $finish;
  end

endmodule
