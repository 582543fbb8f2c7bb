// Sweeper: pops reclaimed frames, searches the in-flight table, then requeues or frees each one.
module rce_sweeper
  import rce_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        enable,

  // RECLAIM QUEUES
  input  logic [RECLAIM_QUEUES-1:0][1:0]              queue_out_valid,
  input  logic [RECLAIM_QUEUES-1:0][1:0][FRAME_W-1:0] queue_out_frame,
  output logic [RECLAIM_QUEUES-1:0][1:0]              queue_pop_count,
  output logic [RECLAIM_QUEUES-1:0][1:0]              requeue_valid,
  output logic [RECLAIM_QUEUES-1:0][1:0][FRAME_W-1:0] requeue_frame,
  output logic [RECLAIM_QUEUES-1:0][1:0]              freed_count,

  // IN-FLIGHT SEARCH
  output logic [1:0]                                  search_valid,
  output logic [1:0][FRAME_W-1:0]                     search_key,
  input  logic [1:0]                                  search_hit,

  // FREE FRAME PORT
  output logic                                        free_valid,
  input  logic                                        free_ready,
  output logic [31:0]                                 free_frame,
  output logic [1:0]                                  free_lanes,

  // EVENTS
  output logic [1:0]                                  ev_freed,
  output logic [1:0]                                  ev_requeues
);

  // Popped frames stay counted until they are requeued, or one cycle after they leave the free port.
  // Twelve cover the pipeline at two frames a cycle, and the FIFO takes all that is counted.
  localparam int HOLD_LIMIT = 16;
  localparam int HOLD_W = 5;
  localparam int FIFO_DEPTH = 16;
  localparam int FIFO_POINTER_W = 5;
  localparam int QUEUE_W = $clog2(RECLAIM_QUEUES);

  // POP SELECT
  // A queue whose last pop came back entirely in flight is passed over for BACKOFF cycles while
  // another queue has frames. Otherwise a queue holding only frames in flight takes its round-robin
  // share of the pops from a queue with frames to free. Only the queues' valid flags arrive through
  // logic here, since the round-robin mask, the rested flags and the hold allowances are flops.
  localparam int BACKOFF = 31;
  localparam int BACKOFF_W = 5;

  logic [RECLAIM_QUEUES-1:0]                 ahead;       // queues after the last one popped
  logic [RECLAIM_QUEUES-1:0]                 rested;      // backoff over
  logic [RECLAIM_QUEUES-1:0][BACKOFF_W-1:0]  backoff;
  logic                                      allow_one;
  logic                                      allow_two;
  logic [HOLD_W-1:0]                         hold_count;
  logic [RECLAIM_QUEUES-1:0]                 waiting;
  logic [RECLAIM_QUEUES-1:0]                 eligible;
  logic [RECLAIM_QUEUES-1:0]                 candidates;
  logic [RECLAIM_QUEUES-1:0]                 upper;
  logic [RECLAIM_QUEUES-1:0]                 pick;
  logic [RECLAIM_QUEUES-1:0]                 pick_two;
  logic [1:0]                                take;
  logic [QUEUE_W-1:0]                        select;

  function automatic logic [RECLAIM_QUEUES-1:0] first_one(input logic [RECLAIM_QUEUES-1:0] bits);
    logic [RECLAIM_QUEUES-1:0] below;
    below = '0;
    for (int q = 1; q < RECLAIM_QUEUES; q++) begin
      below[q] = below[q-1] | bits[q-1];
    end
    return bits & ~below;
  endfunction

  always_comb begin
    for (int q = 0; q < RECLAIM_QUEUES; q++) begin
      waiting[q] = queue_out_valid[q][0] && enable && allow_one;
      eligible[q] = waiting[q] && rested[q];
    end
    candidates = (eligible != '0) ? eligible : waiting;
    upper = candidates & ahead;
    pick = first_one((upper != '0) ? upper : candidates);
    for (int q = 0; q < RECLAIM_QUEUES; q++) begin
      pick_two[q] = pick[q] && queue_out_valid[q][1] && allow_two;
      queue_pop_count[q] = {pick_two[q], pick[q] && !pick_two[q]};
    end
    take = {pick_two != '0, pick != '0 && pick_two == '0};
    select = '0;
    for (int q = 0; q < RECLAIM_QUEUES; q++) begin
      select = select | (pick[q] ? QUEUE_W'(q) : '0);
    end
  end

  // The queues after the one popped come first next time.
  logic [RECLAIM_QUEUES-1:0] passed;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int q = 0; q < RECLAIM_QUEUES; q++) begin
      passed[q] = seen;
      seen = seen | pick[q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead <= '0;
    end else if (pick != '0) begin
      ahead <= passed;
    end
  end

  // SEARCH PIPELINE
  // search_hit returns two cycles after the key, when the frames have reached the decide stage.
  logic [1:0]               stage1_valid;
  logic [1:0][FRAME_W-1:0]  stage1_frame;
  logic [QUEUE_W-1:0]       stage1_queue;
  logic [1:0]               stage2_valid;
  logic [1:0][FRAME_W-1:0]  stage2_frame;
  logic [QUEUE_W-1:0]       stage2_queue;
  logic [1:0]               decide_valid;
  logic [1:0][FRAME_W-1:0]  decide_frame;
  logic [QUEUE_W-1:0]       decide_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= '0;
      stage2_valid <= '0;
      decide_valid <= '0;
    end else begin
      stage1_valid <= {take[1], take != 2'd0};
      stage2_valid <= stage1_valid;
      decide_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      logic [FRAME_W-1:0] frame;
      frame = '0;
      for (int q = 0; q < RECLAIM_QUEUES; q++) begin
        frame = frame | (pick[q] ? queue_out_frame[q][k] : '0);
      end
      stage1_frame[k] <= frame;
    end
    stage1_queue <= select;
    stage2_frame <= stage1_frame;
    stage2_queue <= stage1_queue;
    decide_frame <= stage2_frame;
    decide_queue <= stage2_queue;
  end

  assign search_valid = stage1_valid;
  assign search_key = stage1_frame;

  // DECIDE
  logic [1:0]              requeue_lane;
  logic [1:0]              free_lane;
  logic [1:0][FRAME_W-1:0] requeue_frame_q;

  assign requeue_lane = decide_valid & search_hit;
  assign free_lane = decide_valid & ~search_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requeue_valid <= '0;
      ev_requeues <= '0;
    end else begin
      for (int q = 0; q < RECLAIM_QUEUES; q++) begin
        requeue_valid[q] <= (decide_queue == QUEUE_W'(q)) ? requeue_lane : 2'b00;
      end
      ev_requeues <= requeue_lane;
    end
  end

  always_ff @(posedge clk) begin
    requeue_frame_q <= decide_frame;
  end

  always_comb begin
    for (int q = 0; q < RECLAIM_QUEUES; q++) begin
      requeue_frame[q] = requeue_frame_q;
    end
  end

  // BACKOFF
  // Set when every frame of a pop was found in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backoff <= '0;
      rested <= '1;
    end else begin
      for (int q = 0; q < RECLAIM_QUEUES; q++) begin
        if (decide_valid != 2'b00 && requeue_lane == decide_valid && decide_queue == QUEUE_W'(q)) begin
          backoff[q] <= BACKOFF_W'(BACKOFF);
          rested[q] <= 1'b0;
        end else if (backoff[q] != '0) begin
          backoff[q] <= backoff[q] - 1'b1;
          rested[q] <= backoff[q] == BACKOFF_W'(1);
        end
      end
    end
  end

  // FREE FIFO
  logic [FRAME_W-1:0]        fifo_frame [FIFO_DEPTH];
  logic [QUEUE_W-1:0]        fifo_queue [FIFO_DEPTH];
  logic [FIFO_POINTER_W-1:0] write_pointer;
  logic [FIFO_POINTER_W-1:0] read_pointer;
  logic [FIFO_POINTER_W-1:0] fifo_count;
  logic [FIFO_POINTER_W-2:0] second_write;
  logic [FIFO_POINTER_W-2:0] second_read;

  assign second_write = write_pointer[FIFO_POINTER_W-2:0] + (FIFO_POINTER_W-1)'(free_lane[0]);

  always_ff @(posedge clk) begin
    if (free_lane[0]) begin
      fifo_frame[write_pointer[FIFO_POINTER_W-2:0]] <= decide_frame[0];
      fifo_queue[write_pointer[FIFO_POINTER_W-2:0]] <= decide_queue;
    end
    if (free_lane[1]) begin
      fifo_frame[second_write] <= decide_frame[1];
      fifo_queue[second_write] <= decide_queue;
    end
  end

  // FREE PORT
  logic [1:0]         out_take;
  logic [QUEUE_W-1:0] free_queue [2];

  assign fifo_count = write_pointer - read_pointer;
  assign out_take = (fifo_count > FIFO_POINTER_W'(1)) ? 2'd2 : 2'(fifo_count);
  assign second_read = read_pointer[FIFO_POINTER_W-2:0] + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + FIFO_POINTER_W'(free_lane[0]) + FIFO_POINTER_W'(free_lane[1]);
    end
  end

  // free_ready only selects the load of the port register and of the read pointer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      free_valid <= 1'b0;
      free_lanes <= 2'b00;
      free_frame <= '0;
      free_queue[0] <= '0;
      free_queue[1] <= '0;
    end else if (free_ready || !free_valid) begin
      read_pointer <= read_pointer + FIFO_POINTER_W'(out_take);
      free_valid <= out_take != 2'd0;
      free_lanes <= {out_take == 2'd2, out_take != 2'd0};
      free_frame[15:0] <= (out_take != 2'd0) ? fifo_frame[read_pointer[FIFO_POINTER_W-2:0]] : '0;
      free_frame[31:16] <= (out_take == 2'd2) ? fifo_frame[second_read] : '0;
      free_queue[0] <= fifo_queue[read_pointer[FIFO_POINTER_W-2:0]];
      free_queue[1] <= fifo_queue[second_read];
    end
  end

  // FREED FRAMES
  logic [RECLAIM_QUEUES-1:0][1:0] transfer_count;

  always_comb begin
    for (int q = 0; q < RECLAIM_QUEUES; q++) begin
      transfer_count[q] = 2'(free_lanes[0] && free_queue[0] == QUEUE_W'(q))
                        + 2'(free_lanes[1] && free_queue[1] == QUEUE_W'(q));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_count <= '0;
      ev_freed <= '0;
    end else begin
      freed_count <= free_ready ? transfer_count : '0;
      ev_freed <= free_ready ? free_lanes : 2'b00;
    end
  end

  // HOLD COUNT
  logic [HOLD_W-1:0] hold_next;

  assign hold_next = hold_count + HOLD_W'(take)
                   - HOLD_W'(requeue_lane[0]) - HOLD_W'(requeue_lane[1])
                   - HOLD_W'(ev_freed[0]) - HOLD_W'(ev_freed[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
      allow_one <= 1'b0;
      allow_two <= 1'b0;
    end else begin
      hold_count <= hold_next;
      allow_one <= hold_next <= HOLD_W'(HOLD_LIMIT - 1);
      allow_two <= hold_next <= HOLD_W'(HOLD_LIMIT - 2);
    end
  end

  // CHECKS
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
      assert (hold_count <= HOLD_W'(HOLD_LIMIT))
        else $error("sweeper: hold count over its limit");
      assert (fifo_count <= FIFO_POINTER_W'(FIFO_DEPTH))
        else $error("sweeper: free FIFO overrun");
      assert (free_valid == (free_lanes != 2'b00) && free_lanes != 2'b10)
        else $error("sweeper: free lanes out of order");
    end
  end
`endif

endmodule
