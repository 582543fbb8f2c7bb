// Overflow unit: holds the escaped frames that have a DRAM overflow request in progress.
module rce_overflow
  import rce_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [ADDR_W-1:0]                     ovf_base,

  // ESCAPE OPS
  input  logic [NUM_BANKS-1:0]                  esc_valid,
  input  esc_op_t [NUM_BANKS-1:0]               esc_op,
  output logic [NUM_BANKS-1:0]                  esc_pop,

  // RELEASE
  output logic [NUM_BANKS-1:0]                  release_valid,
  output logic [FRAME_W-1:0]                    release_frame,
  output logic [OVF_ENTRY_W-1:0]                release_entry,
  input  logic [NUM_BANKS-1:0]                  release_ready,
  input  logic [NUM_BANKS-1:0]                  release_done,
  input  logic [NUM_BANKS-1:0][OVF_ENTRY_W-1:0] release_done_entry,

  // OVERFLOW REQUEST
  output logic                                  ovf_req_valid,
  input  logic                                  ovf_req_ready,
  output logic [63:0]                           ovf_req_data,

  // OVERFLOW RESPONSE
  input  logic                                  ovf_rsp_valid,
  output logic                                  ovf_rsp_ready,
  input  logic [39:0]                           ovf_rsp_data,

  // EVENTS
  output logic                                  ev_request,
  output logic                                  ev_response,
  output logic                                  ev_rsp_dropped,
  output logic [STAT_ADD_W-1:0]                 ev_inc_zero,
  output logic [STAT_ADD_W-1:0]                 ev_dec_zero
);

  localparam int ENTRIES = OVF_ENTRIES;
  localparam int PENDING_W = 6;
  localparam int DELTA_W = PENDING_W + 1;
  localparam int REQ_DELTA_W = 14;

  // Entry states, valid only while the entry is active in the table
  localparam logic [1:0] STATE_NORMAL = 2'd0;
  localparam logic [1:0] STATE_PENDING = 2'd1;
  localparam logic [1:0] STATE_RELEASING = 2'd2;
  localparam logic [1:0] STATE_RELEASED = 2'd3;

  // LOWEST SET BIT
  function automatic logic [NUM_BANKS-1:0] first_bank(input logic [NUM_BANKS-1:0] vector);
    logic [NUM_BANKS-1:0] lower;
    lower = vector << 1;
    for (int span = 1; span < NUM_BANKS; span = span * 2) begin
      lower = lower | (lower << span);
    end
    return vector & ~lower;
  endfunction

  function automatic logic [ENTRIES-1:0] first_entry(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] lower;
    lower = vector << 1;
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      lower = lower | (lower << span);
    end
    return vector & ~lower;
  endfunction

  function automatic logic [OVF_ENTRY_W-1:0] entry_index(input logic [ENTRIES-1:0] select);
    logic [OVF_ENTRY_W-1:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (select[i]) begin
        index = index | OVF_ENTRY_W'(i);
      end
    end
    return index;
  endfunction

  // GENERATION
  // Neither register is reset, because the generation must outlive rst_n to tell a
  // response sent before a core reset from one sent after it.
  logic [GEN_W-1:0] generation;
  logic             reset_seen;

  always_ff @(posedge clk) begin
    reset_seen <= !rst_n;
    if (!rst_n && !reset_seen) begin
      generation <= generation + 1'b1;
    end
  end

  // ENTRY STATE
  logic [ENTRIES-1:0]                entry_active;
  logic [ENTRIES-1:0][FRAME_W-1:0]   entry_frame;
  logic [ENTRIES-1:0][1:0]           entry_state;
  logic [ENTRIES-1:0]                outstanding;      // request sent, response not yet taken
  logic [ENTRIES-1:0]                due_response;     // ADD formed by a response, not yet picked
  logic [ENTRIES-1:0]                due_new;          // first request of a new entry, not yet picked
  logic [ENTRIES-1:0]                request_init;
  logic [ENTRIES-1:0][DELTA_W-1:0]   request_delta;
  logic [ENTRIES-1:0][PENDING_W-1:0] inc_pending;
  logic [ENTRIES-1:0][PENDING_W-1:0] dec_pending;
  logic [ENTRIES-1:0]                state_normal;
  logic [ENTRIES-1:0]                entry_clear;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      state_normal[i] = entry_state[i] == STATE_NORMAL;
    end
  end

  // ESCAPE ARBITER
  // A bank has at most one op in the search or parked at a time. All ops of a frame come
  // from its own bank, so a search never has to look at the ops ahead of it for its frame.
  logic [NUM_BANKS-1:0]                  park_valid;
  logic [NUM_BANKS-1:0]                  park_wait;    // parked until the next response or free
  logic [NUM_BANKS-1:0]                  park_join;    // parked on a matching entry
  logic [NUM_BANKS-1:0][OVF_ENTRY_W-1:0] park_entry;
  esc_op_t [NUM_BANKS-1:0]               park_op;

  logic                 compare_valid;
  esc_op_t              compare_op;
  logic [NUM_BANKS-1:0] compare_bank;
  logic                 decide_valid;
  esc_op_t              decide_op;
  logic [NUM_BANKS-1:0] decide_bank;

  logic [NUM_BANKS-1:0] search_busy;
  logic [NUM_BANKS-1:0] eligible;
  logic [NUM_BANKS-1:0] eligible_high;
  logic [NUM_BANKS-1:0] grant;
  logic [NUM_BANKS-1:0] grant_mask;   // banks above the last grant
  esc_op_t              grant_op;

  assign search_busy = (compare_valid ? compare_bank : '0) | (decide_valid ? decide_bank : '0);

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      eligible[b] = !search_busy[b] && (park_valid[b] ? !park_wait[b] : esc_valid[b]);
    end
  end

  assign eligible_high = eligible & grant_mask;

  assign grant = first_bank(|eligible_high ? eligible_high : eligible);

  assign esc_pop = grant & ~park_valid;

  always_comb begin
    grant_op = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (grant[b]) begin
        grant_op = grant_op | (park_valid[b] ? park_op[b] : esc_op[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_mask <= '0;
    end else if (|grant) begin
      grant_mask <= ~((grant << 1) - NUM_BANKS'(1));
    end
  end

  // COMPARE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_op <= '0;
      compare_bank <= '0;
    end else begin
      compare_valid <= |grant;
      compare_op <= grant_op;
      compare_bank <= grant;
    end
  end

  // ASSOCIATIVE TABLE
  logic                   allocate;
  logic [ENTRIES-1:0]     free_select;
  logic [OVF_ENTRY_W-1:0] free_index;
  logic [ENTRIES-1:0]     match_tags;
  logic                   normal_match;
  logic [OVF_ENTRY_W-1:0] normal_index;
  logic [ENTRIES-1:0]     normal_select;

  rce_assoc_table #(
    .ENTRIES (ENTRIES),
    .WIDTH   (FRAME_W),
    .KEYS    (1)
  ) u_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_valid  (allocate),
    .write_index  (free_index),
    .write_data   (decide_op.frame),
    .write_active (1'b1),
    .clear        (entry_clear),
    .key_valid    (compare_valid),
    .key          (compare_op.frame),
    .key_mask     ({FRAME_W{1'b1}}),
    .exclude      (~state_normal),
    .tags         (match_tags),
    .some_match   (normal_match),
    .first_index  (normal_index),
    .first_select (normal_select),
    .active       (entry_active),
    .data         (entry_frame)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      decide_op <= '0;
      decide_bank <= '0;
    end else begin
      decide_valid <= compare_valid;
      decide_op <= compare_op;
      decide_bank <= compare_bank;
    end
  end

  // DECISION STAGE
  logic                   is_init;
  logic                   is_inc;
  logic                   is_dec;
  logic [ENTRIES-1:0]     normal_tags;
  logic                   release_match;
  logic [ENTRIES-1:0]     collision;
  logic [ENTRIES-1:0]     entry_blocked;
  logic                   join_blocked;
  logic                   table_full;
  logic                   join_inc;
  logic                   join_dec;
  logic                   park;
  logic                   decide_inc_error;
  logic                   decide_dec_error;
  logic                   free_wake;
  logic [NUM_BANKS-1:0]   bank_wake;
  logic                   new_park_wake;

  assign is_init = decide_op.kind == ESC_INIT;
  assign is_inc = decide_op.kind == ESC_INC;
  assign is_dec = decide_op.kind == ESC_DEC;

  assign normal_tags = match_tags & entry_active & state_normal;

  assign release_match = |(match_tags & entry_active & ~state_normal);

  // An INC may not join behind pending DECs, and no entry is joined while a response works on it.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (is_inc) begin
        entry_blocked[i] = collision[i] || dec_pending[i] != '0 || inc_pending[i] == '1;
      end else begin
        entry_blocked[i] = collision[i] || dec_pending[i] == '1;
      end
    end
  end

  assign join_blocked = |(normal_tags & entry_blocked);

  assign table_full = &entry_active;

  assign free_select = first_entry(~entry_active);

  assign free_index = entry_index(free_select);

  // An ESC_INIT never joins: a frame reaches 15 in its bank only after any older entry was released.
  always_comb begin
    allocate = 1'b0;
    join_inc = 1'b0;
    join_dec = 1'b0;
    park = 1'b0;
    decide_inc_error = 1'b0;
    decide_dec_error = 1'b0;
    if (decide_valid) begin
      if (is_init || (!normal_match && !release_match)) begin
        park = table_full;
        allocate = !table_full;
      end else if (normal_match) begin
        park = join_blocked;
        join_inc = !join_blocked && is_inc;
        join_dec = !join_blocked && is_dec;
      end else begin
        decide_inc_error = is_inc;
        decide_dec_error = is_dec;
      end
    end
  end

  // PARKED OPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= '0;
      park_wait <= '0;
      park_join <= '0;
      park_entry <= '0;
      park_op <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (park && decide_bank[b]) begin
          park_valid[b] <= 1'b1;
          park_wait[b] <= !new_park_wake;
          park_join[b] <= normal_match && !is_init;
          park_entry[b] <= normal_index;
          park_op[b] <= decide_op;
        end else begin
          if (grant[b]) begin
            park_valid[b] <= 1'b0;
          end
          if (bank_wake[b]) begin
            park_wait[b] <= 1'b0;
          end
        end
      end
    end
  end

  // RESPONSE INPUT
  logic                   response_valid;
  logic [39:0]            response_data;
  logic [GEN_W-1:0]       response_generation;
  logic [OVF_ENTRY_W-1:0] response_entry;
  logic                   response_accept;
  logic                   response_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ovf_rsp_ready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      ovf_rsp_ready <= 1'b1;
      response_valid <= ovf_rsp_valid && ovf_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_data <= '0;
    end else if (ovf_rsp_valid) begin
      response_data <= ovf_rsp_data;
    end
  end

  // RESPONSE TAG CHECK
  assign response_generation = response_data[39:37];
  assign response_entry = response_data[36:32];

  assign response_accept = response_valid && response_generation == generation && outstanding[response_entry];

  assign response_drop = response_valid && !response_accept;

  // RESPONSE READ
  logic                     read_valid;
  logic [ENTRIES-1:0]       read_select;
  logic                     read_count_zero;
  logic                     read_count_high;   // count of 64 or more covers every pending DEC
  logic [PENDING_W-1:0]     read_count_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_select <= '0;
      read_count_zero <= 1'b0;
      read_count_high <= 1'b0;
      read_count_low <= '0;
    end else begin
      read_valid <= response_accept;
      read_select <= response_accept ? ENTRIES'(1) << response_entry : '0;
      read_count_zero <= response_data[31:0] == '0;
      read_count_high <= response_data[31:PENDING_W] != '0;
      read_count_low <= response_data[PENDING_W-1:0];
    end
  end

  // RESPONSE RESOLVE
  logic                     resolve_valid;
  logic [ENTRIES-1:0]       resolve_select;
  logic                     resolve_count_zero;
  logic                     resolve_count_high;
  logic [PENDING_W-1:0]     resolve_count_low;
  logic [PENDING_W-1:0]     resolve_inc;
  logic [PENDING_W-1:0]     resolve_dec;
  logic [PENDING_W-1:0]     read_inc;
  logic [PENDING_W-1:0]     read_dec;

  always_comb begin
    read_inc = '0;
    read_dec = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_select[i]) begin
        read_inc = read_inc | inc_pending[i];
        read_dec = read_dec | dec_pending[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_valid <= 1'b0;
      resolve_select <= '0;
      resolve_count_zero <= 1'b0;
      resolve_count_high <= 1'b0;
      resolve_count_low <= '0;
      resolve_inc <= '0;
      resolve_dec <= '0;
    end else begin
      resolve_valid <= read_valid;
      resolve_select <= read_select;
      resolve_count_zero <= read_count_zero;
      resolve_count_high <= read_count_high;
      resolve_count_low <= read_count_low;
      resolve_inc <= read_inc;
      resolve_dec <= read_dec;
    end
  end

  assign collision = read_select | resolve_select;

  // With count C, a pending INCs and b pending DECs, min(b, C + a) DECs are sent in one ADD
  // of a - min(b, C + a) and the rest are errors. When b > C + a the ADD is simply -C.
  logic [DELTA_W-1:0]   available;
  logic                 decs_covered;
  logic [DELTA_W-1:0]   resolve_delta;
  logic [PENDING_W-1:0] surplus_decs;
  logic                 resolve_release;
  logic                 resolve_free;
  logic                 resolve_due;
  logic [PENDING_W-1:0] resolve_inc_errors;
  logic [PENDING_W-1:0] resolve_dec_errors;

  assign available = DELTA_W'(resolve_count_low) + DELTA_W'(resolve_inc);

  assign decs_covered = resolve_count_high || DELTA_W'(resolve_dec) <= available;

  assign resolve_delta = decs_covered ? DELTA_W'(resolve_inc) - DELTA_W'(resolve_dec) : -DELTA_W'(resolve_count_low);

  assign surplus_decs = decs_covered ? '0 : PENDING_W'(DELTA_W'(resolve_dec) - available);

  assign resolve_release = resolve_valid && resolve_count_zero;

  assign resolve_free = resolve_valid && !resolve_count_zero && resolve_delta == '0;

  assign resolve_due = resolve_valid && !resolve_count_zero && resolve_delta != '0;

  assign resolve_inc_errors = resolve_release ? resolve_inc : '0;

  assign resolve_dec_errors = resolve_release ? resolve_dec : (resolve_valid ? surplus_decs : '0);

  // RELEASE OFFER
  logic [ENTRIES-1:0]     release_candidates;
  logic [ENTRIES-1:0]     release_pick;
  logic [FRAME_W-1:0]     release_pick_frame;
  logic [BANK_W-1:0]      release_pick_bank;
  logic                   release_taken;
  logic [ENTRIES-1:0]     release_taken_select;
  logic [ENTRIES-1:0]     release_done_select;
  logic [NUM_BANKS-1:0]   done_valid;
  logic [NUM_BANKS-1:0][OVF_ENTRY_W-1:0] done_entry;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      release_candidates[i] = entry_active[i] && entry_state[i] == STATE_PENDING;
    end
  end

  assign release_pick = first_entry(release_candidates);

  always_comb begin
    release_pick_frame = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (release_pick[i]) begin
        release_pick_frame = release_pick_frame | entry_frame[i];
      end
    end
  end

  assign release_pick_bank = release_pick_frame[FRAME_W-1 -: BANK_W];

  assign release_taken = |(release_valid & release_ready);

  assign release_taken_select = release_taken ? ENTRIES'(1) << release_entry : '0;

  // Offers are one at a time and wait for the bank's slot, since every slot empties on its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= '0;
      release_frame <= '0;
      release_entry <= '0;
    end else if (release_valid == '0) begin
      release_valid <= (|release_candidates) ? NUM_BANKS'(1) << release_pick_bank : '0;
      release_frame <= release_pick_frame;
      release_entry <= entry_index(release_pick);
    end else if (release_taken) begin
      release_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= '0;
      done_entry <= '0;
    end else begin
      done_valid <= release_done;
      done_entry <= release_done_entry;
    end
  end

  always_comb begin
    release_done_select = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (done_valid[b]) begin
        release_done_select = release_done_select | (ENTRIES'(1) << done_entry[b]);
      end
    end
  end

  // RELEASED ENTRY FREE
  // A released entry stays while an op is parked on it, so that the op still finds the entry
  // and counts as an error. An op popped before the RELEASE's write has finished its compare
  // by the time the registered release_done has moved the entry to RELEASED.
  logic [ENTRIES-1:0] parked_on;
  logic [ENTRIES-1:0] release_free;

  always_comb begin
    parked_on = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (park_valid[b] && park_join[b]) begin
        parked_on = parked_on | (ENTRIES'(1) << park_entry[b]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      release_free[i] = entry_active[i] && entry_state[i] == STATE_RELEASED && !parked_on[i];
    end
  end

  assign entry_clear = release_free | (resolve_free ? resolve_select : '0);

  // PARK WAKE
  // An op parked on an entry waits for that entry's response, any other for a free entry.
  assign free_wake = |entry_clear;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_wake[b] = park_join[b] ? resolve_select[park_entry[b]] : free_wake;
    end
  end

  assign new_park_wake = (normal_match && !is_init) ? resolve_select[normal_index] : free_wake;

  // REQUEST PICK
  logic                   pick_valid;
  logic [OVF_ENTRY_W-1:0] pick_entry;
  logic                   pick_init;
  logic [DELTA_W-1:0]     pick_delta;
  logic [FRAME_W-1:0]     pick_frame;
  logic                   hold_valid;
  logic [63:0]            hold_data;
  logic                   pick_enable;
  logic [ENTRIES-1:0]     pick_select;
  logic [ENTRIES-1:0]     picked;
  logic [DELTA_W-1:0]     pick_select_delta;
  logic [FRAME_W-1:0]     pick_select_frame;

  // Due ADDs from responses go ahead of the first requests of new entries.
  assign pick_enable = !pick_valid || !hold_valid;

  assign pick_select = first_entry(|due_response ? due_response : due_new);

  assign picked = pick_enable ? pick_select : '0;

  always_comb begin
    pick_select_delta = '0;
    pick_select_frame = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (pick_select[i]) begin
        pick_select_delta = pick_select_delta | request_delta[i];
        pick_select_frame = pick_select_frame | entry_frame[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_entry <= '0;
      pick_init <= 1'b0;
      pick_delta <= '0;
      pick_frame <= '0;
    end else if (pick_enable) begin
      pick_valid <= |pick_select;
      pick_entry <= entry_index(pick_select);
      pick_init <= |(pick_select & request_init);
      pick_delta <= pick_select_delta;
      pick_frame <= pick_select_frame;
    end
  end

  // REQUEST BUILD
  logic [63:0] built_data;
  logic        push;

  assign built_data[63:62] = pick_init ? REQ_INIT : REQ_ADD;
  assign built_data[61:59] = generation;
  assign built_data[58:54] = pick_entry;
  assign built_data[53:40] = pick_init ? '0 : {{(REQ_DELTA_W - DELTA_W){pick_delta[DELTA_W-1]}}, pick_delta};
  assign built_data[39:0] = ovf_base + {22'd0, pick_frame, 2'b00};

  assign push = pick_valid && !hold_valid;

  // REQUEST OUTPUT
  // The hold register takes a request while the port stalls, so ovf_req_ready only
  // enables the output registers and never reaches the pick logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ovf_req_valid <= 1'b0;
      ovf_req_data <= '0;
    end else if (!ovf_req_valid || ovf_req_ready) begin
      ovf_req_valid <= hold_valid || push;
      ovf_req_data <= hold_valid ? hold_data : built_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_data <= '0;
    end else begin
      hold_valid <= !ovf_req_ready && (hold_valid || (push && ovf_req_valid));
      if (!hold_valid) begin
        hold_data <= built_data;
      end
    end
  end

  // ENTRY UPDATE
  logic [ENTRIES-1:0] allocate_select;
  logic [ENTRIES-1:0] join_inc_select;
  logic [ENTRIES-1:0] join_dec_select;
  logic [ENTRIES-1:0] resolve_due_select;
  logic [ENTRIES-1:0] resolve_release_select;
  logic [ENTRIES-1:0] accept_select;

  assign allocate_select = allocate ? free_select : '0;
  assign join_inc_select = join_inc ? normal_select : '0;
  assign join_dec_select = join_dec ? normal_select : '0;
  assign resolve_due_select = resolve_due ? resolve_select : '0;
  assign resolve_release_select = resolve_release ? resolve_select : '0;
  assign accept_select = response_accept ? ENTRIES'(1) << response_entry : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_state <= '0;
      outstanding <= '0;
      due_response <= '0;
      due_new <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate_select[i]) begin
          entry_state[i] <= STATE_NORMAL;
        end else if (resolve_release_select[i]) begin
          entry_state[i] <= STATE_PENDING;
        end else if (release_taken_select[i]) begin
          entry_state[i] <= STATE_RELEASING;
        end else if (release_done_select[i] && entry_state[i] == STATE_RELEASING) begin
          entry_state[i] <= STATE_RELEASED;
        end

        if (picked[i]) begin
          outstanding[i] <= 1'b1;
        end else if (accept_select[i]) begin
          outstanding[i] <= 1'b0;
        end

        if (picked[i]) begin
          due_response[i] <= 1'b0;
        end else if (resolve_due_select[i]) begin
          due_response[i] <= 1'b1;
        end

        if (picked[i]) begin
          due_new[i] <= 1'b0;
        end else if (allocate_select[i]) begin
          due_new[i] <= 1'b1;
        end
      end
    end
  end

  // PENDING COUNTS AND REQUEST FIELDS
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                 load;
    logic                 gated_clk;
    logic                 next_init;
    logic [DELTA_W-1:0]   next_delta;
    logic [PENDING_W-1:0] next_inc;
    logic [PENDING_W-1:0] next_dec;
    logic                 init_q;
    logic [DELTA_W-1:0]   delta_q;
    logic [PENDING_W-1:0] inc_q;
    logic [PENDING_W-1:0] dec_q;

    assign load = !rst_n || allocate_select[i] || join_inc_select[i] || join_dec_select[i] || resolve_select[i];

    rce_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    always_comb begin
      next_init = init_q;
      next_delta = delta_q;
      next_inc = inc_q + PENDING_W'(join_inc_select[i]);
      next_dec = dec_q + PENDING_W'(join_dec_select[i]);
      if (!rst_n) begin
        next_init = 1'b0;
        next_delta = '0;
        next_inc = '0;
        next_dec = '0;
      end else if (allocate_select[i]) begin
        next_init = is_init;
        next_delta = is_dec ? '1 : DELTA_W'(1);
        next_inc = '0;
        next_dec = '0;
      end else if (resolve_select[i]) begin
        next_init = 1'b0;
        next_delta = resolve_delta;
        next_inc = '0;
        next_dec = '0;
      end
    end

    always_ff @(posedge gated_clk) begin
      init_q <= next_init;
      delta_q <= next_delta;
      inc_q <= next_inc;
      dec_q <= next_dec;
    end

    assign request_init[i] = init_q;
    assign request_delta[i] = delta_q;
    assign inc_pending[i] = inc_q;
    assign dec_pending[i] = dec_q;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_request <= 1'b0;
      ev_response <= 1'b0;
      ev_rsp_dropped <= 1'b0;
      ev_inc_zero <= '0;
      ev_dec_zero <= '0;
    end else begin
      ev_request <= ovf_req_valid && ovf_req_ready;
      ev_response <= response_accept;
      ev_rsp_dropped <= response_drop;
      ev_inc_zero <= STAT_ADD_W'(decide_inc_error) + STAT_ADD_W'(resolve_inc_errors);
      ev_dec_zero <= STAT_ADD_W'(decide_dec_error) + STAT_ADD_W'(resolve_dec_errors);
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  // From a random start rst_n can read high before the synchronizer has passed the first reset, so the
  // checks wait until the unit has seen that reset.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(compare_valid && decide_valid && (compare_bank & decide_bank) != '0))
        else $error("two ops of one bank in the search");
      assert ((normal_tags & (normal_tags - 1'b1)) == '0 || !decide_valid || is_init)
        else $error("frame matches two live entries");
      assert (!(decide_valid && is_init && normal_match))
        else $error("ESC_INIT matches a live entry");
      assert (!decide_valid || is_init || is_inc || is_dec)
        else $error("escape op of unknown kind");
      assert ((release_done_select & ~(entry_active & ~state_normal)) == '0)
        else $error("release_done for an entry that is not being released");
      assert ((esc_pop & ~esc_valid) == '0)
        else $error("pop of an empty escape FIFO");
    end
  end
`endif

endmodule
