// Reclaim queue: frames packed four to a register-file row, behind a partial tail row and a head buffer.
module rce_reclaim_queue
  import rce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // BANK PUSHES
  input  logic [1:0]              push_valid,
  input  logic [1:0][FRAME_W-1:0] push_frame,
  output logic                    room,

  // SWEEPER
  input  logic [1:0]              requeue_valid,
  input  logic [1:0][FRAME_W-1:0] requeue_frame,
  output logic [1:0]              out_valid,
  output logic [1:0][FRAME_W-1:0] out_frame,
  input  logic [1:0]              pop_count,
  input  logic [1:0]              freed_count
);

  // The queue and the sweeper together hold at most 127 full rows of frames. With one macro row
  // to spare, the tail row never shares a macro row with the row being fetched.
  localparam int CAPACITY = 508;
  localparam int PUSH_MARGIN = 8;
  localparam int POINTER_W = 9;               // frame pointers wrap with the macro's 512 frames
  localparam int TOTAL_W = 10;
  localparam int SLOTS = 4;
  localparam int BUFFER_SLOTS = 8;

  // PUSH REGISTERS
  logic [1:0]              push_valid_q;
  logic [1:0][FRAME_W-1:0] push_frame_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid_q <= '0;
    end else begin
      push_valid_q <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_frame_q <= push_frame;
  end

  // ARRIVING FRAMES
  // Arrivals take consecutive slots from the tail, wrapping into the next row. The write mask and
  // each slot's source come from the tail slot and the arrival count alone.
  logic [3:0]              arrive_valid;
  logic [3:0][FRAME_W-1:0] arrive_frame;
  logic [3:0][1:0]         arrive_rank;
  logic [2:0]              arrive_count;

  logic [POINTER_W-1:0]    tail;
  logic [2:0]              backlog;           // tail-row slots spilled last cycle, not yet in the macro
  logic [FRAME_W-1:0]      partial [SLOTS];

  assign arrive_valid = {requeue_valid, push_valid_q};
  assign arrive_frame = {requeue_frame, push_frame_q};

  always_comb begin
    arrive_count = '0;
    for (int m = 0; m < 4; m++) begin
      arrive_rank[m] = arrive_count[1:0];
      arrive_count = arrive_count + 3'(arrive_valid[m]);
    end
  end

  // SLOT PLACEMENT
  logic [SLOTS-1:0]   fill_slot;              // slots of the tail row written by this cycle's arrivals
  logic [SLOTS-1:0]   spill_slot;             // slots of the next row
  logic [FRAME_W-1:0] placed_frame [SLOTS];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      fill_slot[k] = (3'(k) >= 3'(tail[1:0])) && (3'(k) < 3'(tail[1:0]) + arrive_count);
      spill_slot[k] = 4'(k) + 4'd4 < 4'(tail[1:0]) + 4'(arrive_count);
      placed_frame[k] = '0;
      for (int m = 0; m < 4; m++) begin
        if (arrive_valid[m] && arrive_rank[m] == 2'(k) - tail[1:0]) begin
          placed_frame[k] = placed_frame[k] | arrive_frame[m];
        end
      end
    end
  end

  // TAIL ROW WRITE
  // The backlog slots were spilled into this row last cycle. They are written now from the
  // partial row, whose slots this cycle's own spill may already be replacing.
  logic [SLOTS-1:0] write_slot;
  logic [63:0]      write_data;
  logic [63:0]      write_mask;
  logic             write_enable;

  assign write_enable = (backlog != '0) || (arrive_valid != '0);

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      logic spilled;
      spilled = (k < 3) ? backlog[k % 3] : 1'b0;
      write_slot[k] = spilled || fill_slot[k];
      write_data[k*FRAME_W +: FRAME_W] = spilled ? partial[k] : placed_frame[k];
      write_mask[k*FRAME_W +: FRAME_W] = {FRAME_W{write_slot[k]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      backlog <= '0;
    end else begin
      tail <= tail + POINTER_W'(arrive_count);
      backlog <= spill_slot[2:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (fill_slot[k] || spill_slot[k]) begin
        partial[k] <= placed_frame[k];
      end
    end
  end

  // FETCH
  // Buffer slot s holds the frame whose pointer is s mod 8, so a fetched row lands in one half of
  // the buffer without shifting. A half is filled only once the head has left the row two behind.
  // The partial row always holds the last four arrivals, so up to four unfetched frames are copied
  // from it and never wait for a macro read. pending counts the frames behind the fetch pointer and
  // buffered the frames between the head and the fetch pointer, so every choice here is made from
  // small registered counts.
  logic [POINTER_W-1:0]     fetch;
  logic [6:0]               fetch_row;
  logic [TOTAL_W-1:0]       pending;
  logic [3:0]               buffered;
  logic                     near;
  logic                     crossing;
  logic                     half_free;
  logic                     read_issue;
  logic                     bypass;
  logic [2:0]               fetched;

  assign fetch_row = fetch[8:2];
  assign near = pending <= TOTAL_W'(SLOTS);
  assign crossing = near && 3'(fetch[1:0]) + pending[2:0] > 3'd4;
  assign half_free = buffered <= (crossing ? 4'(fetch[1:0]) : 4'd4 + 4'(fetch[1:0]));
  assign read_issue = !near && half_free;
  assign bypass = near && pending != '0 && half_free;
  assign fetched = read_issue ? 3'd4 - 3'(fetch[1:0]) : (bypass ? pending[2:0] : 3'd0);

  logic       read_pending_q;
  logic       read_half_q;
  logic [1:0] read_first_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch <= '0;
      pending <= '0;
      read_pending_q <= 1'b0;
    end else begin
      fetch <= fetch + POINTER_W'(fetched);
      pending <= pending + TOTAL_W'(arrive_count) - TOTAL_W'(fetched);
      read_pending_q <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_half_q <= fetch_row[0];
    read_first_q <= fetch[1:0];
  end

  // MACRO
  logic [63:0] read_data;

  rce_sram_queue u_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_row    (tail[8:2]),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .read_enable  (read_issue),
    .read_row     (fetch_row),
    .read_data    (read_data)
  );

  // HEAD BUFFER
  logic [FRAME_W-1:0] buffer [BUFFER_SLOTS];
  logic [3:0]         landed;

  always_ff @(posedge clk) begin
    for (int s = 0; s < BUFFER_SLOTS; s++) begin
      if (read_pending_q && read_half_q == s[2] && 2'(s) >= read_first_q) begin
        buffer[s] <= read_data[(s % SLOTS)*FRAME_W +: FRAME_W];
      end else if (bypass && 3'(3'(s) - fetch[2:0]) < pending[2:0]) begin
        buffer[s] <= partial[s % SLOTS];
      end
    end
  end

  assign landed = (read_pending_q ? 4'd4 - 4'(read_first_q) : 4'd0) + (bypass ? 4'(pending[2:0]) : 4'd0);

  // HEAD
  // pop_count arrives late from the sweeper, so it only selects among values prepared here.
  logic [2:0] head;
  logic [3:0] ready_count;
  logic [3:0] ready_landed;
  logic [3:0] buffered_fetched;

  assign ready_landed = ready_count + landed;
  assign buffered_fetched = buffered + 4'(fetched);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      ready_count <= '0;
      buffered <= '0;
      out_valid <= '0;
    end else begin
      case (pop_count)
        2'd1: begin
          head <= head + 3'd1;
          ready_count <= ready_landed - 4'd1;
          buffered <= buffered_fetched - 4'd1;
          out_valid <= {ready_landed > 4'd2, ready_landed > 4'd1};
        end
        2'd2: begin
          head <= head + 3'd2;
          ready_count <= ready_landed - 4'd2;
          buffered <= buffered_fetched - 4'd2;
          out_valid <= {ready_landed > 4'd3, ready_landed > 4'd2};
        end
        default: begin
          ready_count <= ready_landed;
          buffered <= buffered_fetched;
          out_valid <= {ready_landed > 4'd1, ready_landed > 4'd0};
        end
      endcase
    end
  end

  assign out_frame[0] = buffer[head];
  assign out_frame[1] = buffer[head + 3'd1];

  // OCCUPANCY AND ROOM
  // The total counts frames here and frames held by the sweeper, which come back only as requeues.
  logic [TOTAL_W-1:0] total;
  logic [TOTAL_W-1:0] total_next;

  assign total_next = total + TOTAL_W'(push_valid[0]) + TOTAL_W'(push_valid[1]) - TOTAL_W'(freed_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total <= '0;
      room <= 1'b0;
    end else begin
      total <= total_next;
      room <= total_next <= TOTAL_W'(CAPACITY - PUSH_MARGIN);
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

  logic [TOTAL_W-1:0] entries;
  logic [TOTAL_W-1:0] held;

  assign entries = pending + TOTAL_W'(buffered) + TOTAL_W'(push_valid_q[0]) + TOTAL_W'(push_valid_q[1]);
  assign held = total - entries;

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (pop_count <= 2'(out_valid[0]) + 2'(out_valid[1]))
        else $error("reclaim queue: pop beyond the frames presented");
      assert (out_valid == {ready_count > 4'd1, ready_count > 4'd0})
        else $error("reclaim queue: presented frames out of step");
      assert (pending == TOTAL_W'(POINTER_W'(tail - fetch)))
        else $error("reclaim queue: pending count lost");
      assert (total_next <= TOTAL_W'(CAPACITY))
        else $error("reclaim queue: push into a full queue");
      assert (entries <= total)
        else $error("reclaim queue: entries exceed the total");
      assert (TOTAL_W'(requeue_valid[0]) + TOTAL_W'(requeue_valid[1]) + TOTAL_W'(freed_count) <= held)
        else $error("reclaim queue: sweeper returns more frames than it holds");
      assert (buffered <= 4'(BUFFER_SLOTS) && ready_count <= buffered)
        else $error("reclaim queue: head buffer overrun");
      assert (ready_landed <= 4'(BUFFER_SLOTS))
        else $error("reclaim queue: fetch and bypass land in one half");
    end
  end
`endif

endmodule
