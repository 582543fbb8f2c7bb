// Snipe-RCE top: reference counts and frame reclaim for one expander slice.
module snipe_rce
  import rce_pkg::*;
#(
  parameter int NUM_BANKS = 6
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // SCAN
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // OVERFLOW REQUEST
  output logic        ovf_req_valid,
  input  logic        ovf_req_ready,
  output logic [63:0] ovf_req_data,

  // OVERFLOW RESPONSE
  input  logic        ovf_rsp_valid,
  output logic        ovf_rsp_ready,
  input  logic [39:0] ovf_rsp_data,

  // UPDATE
  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [63:0] upd_frame,
  input  logic [7:0]  upd_op,

  // IN-FLIGHT
  input  logic        inflt_alloc_valid,
  output logic        inflt_alloc_ready,
  input  logic [15:0] inflt_alloc_frame,
  input  logic        inflt_retire_valid,
  output logic        inflt_retire_ready,
  input  logic [15:0] inflt_retire_frame,

  // FREE FRAME
  output logic        free_valid,
  input  logic        free_ready,
  output logic [31:0] free_frame,
  output logic [1:0]  free_lanes
);

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // RESET SYNCHRONIZERS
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

  // REGISTERS AND CROSSING
  logic [ADDR_W-1:0]   ovf_base;
  logic                base_valid;
  logic                sweep_enable;
  logic                stats_clear;
  logic                inspect_valid;
  logic [FRAME_W-1:0]  inspect_frame;
  logic                inspect_taken;
  logic                inspect_done;
  logic [COUNT_W-1:0]  inspect_count;
  logic [3:0]          stat_select;
  logic [STAT_W-1:0]   stat_value;
  logic                init_done;

  rce_regs #(.NUM_BANKS(NUM_BANKS)) u_regs (
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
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

  // INGRESS AND CROSSBAR
  logic [NUM_BANKS-1:0][$clog2(QUEUE_DEPTH+1)-1:0] queue_level;
  bank_op_t [LANES:0]                              lane_op;
  logic [NUM_BANKS-1:0][LANES:0]                   lane_write;
  logic [2:0]                                      ev_updates;
  logic [2:0]                                      ev_range;

  rce_ingress #(.NUM_BANKS(NUM_BANKS)) u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_frame     (upd_frame),
    .upd_op        (upd_op),
    .accept_enable (init_done && base_valid),
    .queue_level   (queue_level),
    .lane_op       (lane_op),
    .lane_write    (lane_write),
    .inspect_valid (inspect_valid),
    .inspect_frame (inspect_frame),
    .inspect_taken (inspect_taken),
    .ev_updates    (ev_updates),
    .ev_range      (ev_range)
  );

  // BANKS
  localparam int QUEUE_BANKS = 2;

  logic [NUM_BANKS-1:0]                  bank_init_done;
  logic [NUM_BANKS-1:0]                  esc_valid;
  esc_op_t [NUM_BANKS-1:0]               esc_op;
  logic [NUM_BANKS-1:0]                  esc_pop;
  logic [NUM_BANKS-1:0]                  release_valid;
  logic [FRAME_W-1:0]                    release_frame;
  logic [OVF_ENTRY_W-1:0]                release_entry;
  logic [NUM_BANKS-1:0]                  release_ready;
  logic [NUM_BANKS-1:0]                  release_done;
  logic [NUM_BANKS-1:0][OVF_ENTRY_W-1:0] release_done_entry;
  logic [NUM_BANKS-1:0]                  reclaim_valid;
  logic [NUM_BANKS-1:0][FRAME_W-1:0]     reclaim_frame;
  logic [RECLAIM_QUEUES-1:0]             reclaim_room;
  logic [NUM_BANKS-1:0]                  bank_inspect_done;
  logic [NUM_BANKS-1:0][COUNT_W-1:0]     bank_inspect_count;
  logic [NUM_BANKS-1:0][1:0]             bank_ev_inc_zero;
  logic [NUM_BANKS-1:0][1:0]             bank_ev_dec_zero;
  logic [NUM_BANKS-1:0]                  bank_ev_share;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic     head_valid;
    bank_op_t head;
    logic     head_pop;

    rce_bank_queue u_queue (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .lane_op    (lane_op),
      .lane_write (lane_write[b]),
      .level      (queue_level[b]),
      .head_valid (head_valid),
      .head       (head),
      .pop        (head_pop)
    );

    rce_bank #(.BANK_INDEX(b)) u_bank (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .init_done          (bank_init_done[b]),
      .head_valid         (head_valid),
      .head               (head),
      .head_pop           (head_pop),
      .reclaim_room       (reclaim_room[b % RECLAIM_QUEUES]),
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
      .inspect_done       (bank_inspect_done[b]),
      .inspect_count      (bank_inspect_count[b]),
      .ev_inc_zero        (bank_ev_inc_zero[b]),
      .ev_dec_zero        (bank_ev_dec_zero[b]),
      .ev_share           (bank_ev_share[b])
    );
  end

  assign init_done = &bank_init_done;

  // Only one INSPECT is outstanding at a time, so the banks' results are merged by OR.
  always_comb begin
    inspect_done = 1'b0;
    inspect_count = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      inspect_done = inspect_done | bank_inspect_done[b];
      inspect_count = inspect_count | bank_inspect_count[b];
    end
  end

  // OVERFLOW UNIT
  logic                  ev_ovf_request;
  logic                  ev_ovf_response;
  logic                  ev_rsp_dropped;
  logic [STAT_ADD_W-1:0] ovf_ev_inc_zero;
  logic [STAT_ADD_W-1:0] ovf_ev_dec_zero;

  rce_overflow #(.NUM_BANKS(NUM_BANKS)) u_overflow (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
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
    .ev_request         (ev_ovf_request),
    .ev_response        (ev_ovf_response),
    .ev_rsp_dropped     (ev_rsp_dropped),
    .ev_inc_zero        (ovf_ev_inc_zero),
    .ev_dec_zero        (ovf_ev_dec_zero)
  );

  // RECLAIM QUEUES
  logic [RECLAIM_QUEUES-1:0][1:0]              queue_out_valid;
  logic [RECLAIM_QUEUES-1:0][1:0][FRAME_W-1:0] queue_out_frame;
  logic [RECLAIM_QUEUES-1:0][1:0]              queue_pop_count;
  logic [RECLAIM_QUEUES-1:0][1:0]              requeue_valid;
  logic [RECLAIM_QUEUES-1:0][1:0][FRAME_W-1:0] requeue_frame;
  logic [RECLAIM_QUEUES-1:0][1:0]              freed_count;

  for (genvar q = 0; q < RECLAIM_QUEUES; q++) begin : g_reclaim
    logic [QUEUE_BANKS-1:0]              push_valid;
    logic [QUEUE_BANKS-1:0][FRAME_W-1:0] push_frame;

    // Bank b feeds queue b mod 4, so every queue has a bank at 6 to 8 banks.
    for (genvar k = 0; k < QUEUE_BANKS; k++) begin : g_push
      if (q + k * RECLAIM_QUEUES < NUM_BANKS) begin : g_bank_present
        assign push_valid[k] = reclaim_valid[q + k * RECLAIM_QUEUES];
        assign push_frame[k] = reclaim_frame[q + k * RECLAIM_QUEUES];
      end else begin : g_bank_absent
        assign push_valid[k] = 1'b0;
        assign push_frame[k] = '0;
      end
    end

    rce_reclaim_queue u_queue (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .push_valid    (push_valid),
      .push_frame    (push_frame),
      .room          (reclaim_room[q]),
      .requeue_valid (requeue_valid[q]),
      .requeue_frame (requeue_frame[q]),
      .out_valid     (queue_out_valid[q]),
      .out_frame     (queue_out_frame[q]),
      .pop_count     (queue_pop_count[q]),
      .freed_count   (freed_count[q])
    );
  end

  // SWEEPER AND IN-FLIGHT TABLE
  logic [1:0]              search_valid;
  logic [1:0][FRAME_W-1:0] search_key;
  logic [1:0]              search_hit;
  logic [1:0]              ev_freed;
  logic [1:0]              ev_requeues;
  logic                    ev_allocate;
  logic                    ev_retire;
  logic                    ev_retire_miss;

  rce_sweeper u_sweeper (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .enable          (sweep_enable),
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

  rce_inflight u_inflight (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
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

  // STATISTICS
  logic [NUM_STATS-1:0][STAT_ADD_W-1:0] stat_add;

  always_comb begin
    stat_add = '0;
    stat_add[STAT_UPDATES] = STAT_ADD_W'(ev_updates);
    stat_add[STAT_ERR_RANGE] = STAT_ADD_W'(ev_range);
    stat_add[STAT_OVF_REQUESTS] = STAT_ADD_W'(ev_ovf_request);
    stat_add[STAT_OVF_RESPONSES] = STAT_ADD_W'(ev_ovf_response);
    stat_add[STAT_ERR_RSP_DROPPED] = STAT_ADD_W'(ev_rsp_dropped);
    stat_add[STAT_ERR_INC_ZERO] = ovf_ev_inc_zero;
    stat_add[STAT_ERR_DEC_ZERO] = ovf_ev_dec_zero;
    stat_add[STAT_FREED] = STAT_ADD_W'(ev_freed[0]) + STAT_ADD_W'(ev_freed[1]);
    stat_add[STAT_REQUEUES] = STAT_ADD_W'(ev_requeues[0]) + STAT_ADD_W'(ev_requeues[1]);
    stat_add[STAT_ALLOCATES] = STAT_ADD_W'(ev_allocate);
    stat_add[STAT_RETIRES] = STAT_ADD_W'(ev_retire);
    stat_add[STAT_ERR_RETIRE] = STAT_ADD_W'(ev_retire_miss);
    for (int b = 0; b < NUM_BANKS; b++) begin
      stat_add[STAT_RECLAIMS] = stat_add[STAT_RECLAIMS] + STAT_ADD_W'(reclaim_valid[b]);
      stat_add[STAT_ERR_INC_ZERO] = stat_add[STAT_ERR_INC_ZERO] + STAT_ADD_W'(bank_ev_inc_zero[b]);
      stat_add[STAT_ERR_DEC_ZERO] = stat_add[STAT_ERR_DEC_ZERO] + STAT_ADD_W'(bank_ev_dec_zero[b]);
      stat_add[STAT_ERR_SHARE] = stat_add[STAT_ERR_SHARE] + STAT_ADD_W'(bank_ev_share[b]);
    end
  end

  rce_stats u_stats (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .clear    (stats_clear),
    .stat_add (stat_add),
    .select   (stat_select),
    .value    (stat_value)
  );

endmodule
