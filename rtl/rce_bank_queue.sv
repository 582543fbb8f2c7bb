// Bank queue: flop FIFO of counter ops, written by up to five crossbar lanes per cycle.
module rce_bank_queue
  import rce_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  bank_op_t [LANES:0]                  lane_op,
  input  logic [LANES:0]                      lane_write,
  output logic [$clog2(QUEUE_DEPTH+1)-1:0]    level,
  output logic                                head_valid,
  output bank_op_t                            head,
  input  logic                                pop
);

  localparam int LEVEL_W = $clog2(QUEUE_DEPTH + 1);
  localparam int LANE_COUNT = LANES + 1;
  localparam int PLACE_W = LEVEL_W + 1;

  bank_op_t [QUEUE_DEPTH-1:0] entry;

  function automatic logic [QUEUE_DEPTH-1:0] rotate(input logic [QUEUE_DEPTH-1:0] value, input int amount);
    return (value << amount) | (value >> (QUEUE_DEPTH - amount));
  endfunction

  // LANE PLACES
  // The buffer is circular with one-hot pointers, so a pop moves only the head
  // pointer, and lane k lands at the tail plus the written lanes before it.
  logic [QUEUE_DEPTH-1:0]                   tail_select;
  logic [QUEUE_DEPTH-1:0]                   head_select;
  logic [LANE_COUNT-1:0][QUEUE_DEPTH-1:0]   place;
  logic [LANE_COUNT-1:0][2:0]               lanes_before;
  logic [2:0]                               write_count;

  always_comb begin
    for (int k = 0; k < LANE_COUNT; k++) begin
      if (k == 0) begin
        lanes_before[k] = '0;
      end else begin
        lanes_before[k] = lanes_before[k-1] + 3'(lane_write[k-1]);
      end
      place[k] = rotate(tail_select, int'(lanes_before[k]));
    end
    write_count = lanes_before[LANE_COUNT-1] + 3'(lane_write[LANE_COUNT-1]);
  end

  // ENTRY WRITES
  logic [QUEUE_DEPTH-1:0] entry_load;
  bank_op_t [QUEUE_DEPTH-1:0] entry_data;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry_load[i] = 1'b0;
      entry_data[i] = lane_op[0];
      for (int k = 0; k < LANE_COUNT; k++) begin
        if (lane_write[k] && place[k][i]) begin
          entry_load[i] = 1'b1;
          entry_data[i] = lane_op[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (entry_load[i]) begin
        entry[i] <= entry_data[i];
      end
    end
  end

  // POINTERS AND OCCUPANCY
  logic [LEVEL_W-1:0] level_next;

  assign level_next = level + LEVEL_W'(write_count) - LEVEL_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_select <= QUEUE_DEPTH'(1);
      head_select <= QUEUE_DEPTH'(1);
      level <= '0;
      head_valid <= 1'b0;
    end else begin
      tail_select <= rotate(tail_select, int'(write_count));
      head_select <= pop ? rotate(head_select, 1) : head_select;
      level <= level_next;
      head_valid <= level_next != '0;
    end
  end

  // HEAD
  always_comb begin
    head = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head = head | (entry[i] & {$bits(bank_op_t){head_select[i]}});
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  // From a random start rst_n can read high before the synchronizer has passed the first reset, so the
  // checks wait until the queue has seen that reset. disable iff reads the values after the edge, so the
  // checks are armed one edge after the reset has acted.
  logic checks_reset = 1'b0;
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_reset <= 1'b1;
    end
    checks_armed <= checks_reset;
  end

  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    PLACE_W'(level) + PLACE_W'(write_count) <= PLACE_W'(QUEUE_DEPTH) + PLACE_W'(pop));
  a_pop_valid : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) pop |-> head_valid);
  a_pointers : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    tail_select == rotate(head_select, int'(level) % QUEUE_DEPTH));
`endif

endmodule
