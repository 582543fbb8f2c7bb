// Counter bank: read-modify-write pipeline over one 256 x 128 counter SRAM.
module rce_bank
  import rce_pkg::*;
#(
  parameter int BANK_INDEX = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  output logic                   init_done,

  // QUEUE HEAD
  input  logic                   head_valid,
  input  bank_op_t               head,
  output logic                   head_pop,

  // RECLAIM PUSH
  input  logic                   reclaim_room,
  output logic                   reclaim_valid,
  output logic [FRAME_W-1:0]     reclaim_frame,

  // ESCAPE FIFO HEAD
  output logic                   esc_valid,
  output esc_op_t                esc_op,
  input  logic                   esc_pop,

  // RELEASE SLOT
  input  logic                   release_valid,
  input  logic [FRAME_W-1:0]     release_frame,
  input  logic [OVF_ENTRY_W-1:0] release_entry,
  output logic                   release_ready,
  output logic                   release_done,
  output logic [OVF_ENTRY_W-1:0] release_done_entry,

  // INSPECT RESULT
  output logic                   inspect_done,
  output logic [COUNT_W-1:0]     inspect_count,

  // ERROR EVENTS
  output logic [1:0]             ev_inc_zero,
  output logic [1:0]             ev_dec_zero,
  output logic                   ev_share
);

  localparam int ESC_COUNT_W = $clog2(ESC_DEPTH + 1);
  localparam logic [BANK_W-1:0] BANK_ID = BANK_W'(BANK_INDEX);

  // ZEROING AFTER RESET
  logic [ROW_W-1:0] init_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_row <= init_row + 1'b1;
      init_done <= &init_row;
    end
  end

  // RELEASE SLOT
  logic                   release_held;
  logic [ROW_W-1:0]       release_row;
  logic [SLOT_W-1:0]      release_slot;
  logic                   release_busy;
  logic                   release_written;
  logic                   release_load;
  logic                   release_finish;
  logic                   release_busy_next;
  logic                   release_issue;
  logic                   write_due;
  logic                   wb_release;
  logic                   escape_any_dead;

  assign release_load = release_valid && release_ready;
  assign release_finish = release_written && !escape_any_dead;
  assign release_busy_next = release_load || (release_busy && !release_finish);

  // A bank holds one RELEASE at a time, from slot load to release_done.
  // The dead ops that it marks drain at one per cycle, so the wait is bounded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_held <= 1'b0;
      release_busy <= 1'b0;
      release_written <= 1'b0;
      release_ready <= 1'b0;
      release_done <= 1'b0;
    end else begin
      release_held <= release_load || (release_held && !release_issue);
      release_busy <= release_busy_next;
      release_written <= (release_written && !release_finish) || (write_due && wb_release);
      release_ready <= init_done && !release_busy_next;
      release_done <= release_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (release_load) begin
      release_row <= release_frame[SLOT_W+:ROW_W];
      release_slot <= release_frame[SLOT_W-1:0];
      release_done_entry <= release_entry;
    end
  end

  // READ ISSUE
  // Writes take the port first. A read starts only when every later step of the
  // update is sure to find room, so the pipeline behind the read never stalls.
  logic                   data_valid;
  logic                   data_may_escape;
  logic                   modify_valid;
  logic                   modify_may_escape;
  logic                   escape_room;
  logic                   head_may_escape;
  logic                   head_may_reclaim;
  logic                   queue_issue;
  logic                   read_issue;

  assign head_may_escape = !head.inspect && (head.op == OP_INC || head.op == OP_DEC);
  assign head_may_reclaim = !head.inspect && head.op == OP_DEC;
  assign release_issue = init_done && !write_due && release_held && reclaim_room;
  assign queue_issue = init_done && !write_due && !release_held && head_valid
                       && (reclaim_room || !head_may_reclaim)
                       && (escape_room || !head_may_escape);
  assign read_issue = release_issue || queue_issue;
  assign head_pop = queue_issue;

  // SRAM PORT
  logic                wb_pending;
  logic [ROW_W-1:0]    wb_row;
  logic [ROW_BITS-1:0] wb_q;
  logic                sram_enable;
  logic                sram_write;
  logic [ROW_W-1:0]    sram_address;
  logic [ROW_BITS-1:0] rd_out;

  assign write_due = wb_pending;
  assign sram_enable = !init_done || write_due || read_issue;
  assign sram_write = !init_done || write_due;

  always_comb begin
    if (!init_done) begin
      sram_address = init_row;
    end else if (write_due) begin
      sram_address = wb_row;
    end else if (release_held) begin
      sram_address = release_row;
    end else begin
      sram_address = head.row;
    end
  end

  // wb_q is cleared in reset, so the zeroing writes take their data from it.
  rce_sram_bank u_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (wb_q),
    .read_data    (rd_out)
  );

  // STAGE D, SRAM DATA ARRIVING
  logic [1:0]        data_op;
  logic              data_inspect;
  logic              data_release;
  logic [ROW_W-1:0]  data_row;
  logic [SLOT_W-1:0] data_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      data_release <= release_issue;
      data_inspect <= !release_issue && head.inspect;
      data_op <= head.op;
      data_row <= release_issue ? release_row : head.row;
      data_slot <= release_issue ? release_slot : head.slot;
      data_may_escape <= !release_issue && head_may_escape;
    end
  end

  // FORWARDING SELECTS
  // Found one stage early. The update now in stage M loads wb_q at this edge, and
  // the write at this edge is the only one that this update's read missed.
  logic                modify_from_wb;
  logic                modify_from_written;
  logic [ROW_W-1:0]    modify_row;
  logic [ROW_BITS-1:0] written_q;
  logic                forward_wb;
  logic                forward_written;

  assign forward_wb = modify_valid && modify_row == data_row;
  assign forward_written = write_due && wb_row == data_row;

  // STAGE M, MODIFY
  localparam int SLOTS = ROW_BITS / COUNT_W;

  logic [1:0]          modify_op;
  logic                modify_inspect;
  logic                modify_release;
  logic [SLOT_W-1:0]   modify_slot;
  logic [SLOTS-1:0]    modify_slot_select;
  logic [ROW_BITS-1:0] rd_q;
  logic                rd_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      modify_valid <= 1'b0;
    end else begin
      modify_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      modify_op <= data_op;
      modify_inspect <= data_inspect;
      modify_release <= data_release;
      modify_row <= data_row;
      modify_slot <= data_slot;
      modify_slot_select <= SLOTS'(1) << data_slot;
      modify_may_escape <= data_may_escape;
      modify_from_wb <= forward_wb;
      modify_from_written <= forward_written;
    end
  end

  rce_clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gclk        (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_q <= rd_out;
  end

  // COUNTER UPDATE
  logic [ROW_BITS-1:0] source_row;
  logic [ROW_BITS-1:0] new_row;
  logic [COUNT_W-1:0]  count;
  logic [COUNT_W-1:0]  new_count;
  logic                changed;
  logic                escape_push;
  logic [1:0]          escape_kind;
  logic                reclaim_push;
  logic                error_inc;
  logic                error_dec;
  logic                error_share;

  // The counter is taken from each candidate row at once, so that the 128-bit row
  // select runs beside the counter logic instead of in front of it.
  logic [COUNT_W-1:0] count_rd;
  logic [COUNT_W-1:0] count_wb;
  logic [COUNT_W-1:0] count_written;

  always_comb begin
    count_rd = '0;
    count_wb = '0;
    count_written = '0;
    for (int j = 0; j < SLOTS; j++) begin
      count_rd = count_rd | (rd_q[j*COUNT_W+:COUNT_W] & {COUNT_W{modify_slot_select[j]}});
      count_wb = count_wb | (wb_q[j*COUNT_W+:COUNT_W] & {COUNT_W{modify_slot_select[j]}});
      count_written = count_written | (written_q[j*COUNT_W+:COUNT_W] & {COUNT_W{modify_slot_select[j]}});
    end
  end

  always_comb begin
    if (modify_from_wb) begin
      source_row = wb_q;
      count = count_wb;
    end else if (modify_from_written) begin
      source_row = written_q;
      count = count_written;
    end else begin
      source_row = rd_q;
      count = count_rd;
    end
  end

  always_comb begin
    new_count = count;
    changed = 1'b0;
    escape_push = 1'b0;
    escape_kind = ESC_INC;
    reclaim_push = 1'b0;
    error_inc = 1'b0;
    error_dec = 1'b0;
    error_share = 1'b0;
    if (modify_release) begin
      new_count = '0;
      changed = 1'b1;
      reclaim_push = 1'b1;
    end else if (!modify_inspect) begin
      case (modify_op)
        OP_INC: begin
          if (count == 4'd0) begin
            error_inc = 1'b1;
          end else if (count == 4'd15) begin
            escape_push = 1'b1;
            escape_kind = ESC_INC;
          end else begin
            new_count = count + 1'b1;
            changed = 1'b1;
            escape_push = count == 4'd14;
            escape_kind = ESC_INIT;
          end
        end
        OP_DEC: begin
          if (count == 4'd0) begin
            error_dec = 1'b1;
          end else if (count == 4'd15) begin
            escape_push = 1'b1;
            escape_kind = ESC_DEC;
          end else begin
            new_count = count - 1'b1;
            changed = 1'b1;
            reclaim_push = count == 4'd1;
          end
        end
        OP_SHARE: begin
          if (count == 4'd0) begin
            new_count = 4'd2;
            changed = 1'b1;
          end else begin
            error_share = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      new_row[j*COUNT_W+:COUNT_W] = modify_slot_select[j] ? new_count : source_row[j*COUNT_W+:COUNT_W];
    end
  end

  // STAGE W, WRITE-BACK REGISTER
  // wb_q loads on every update, also one that writes nothing, so that it always
  // holds the youngest copy of its row.
  logic wb_clk;

  rce_clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (modify_valid || !rst_n),
    .test_enable (scan_en),
    .gclk        (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    if (!rst_n) begin
      wb_q <= '0;
    end else begin
      wb_q <= new_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_pending <= 1'b0;
      wb_release <= 1'b0;
    end else begin
      wb_pending <= modify_valid && changed;
      wb_release <= modify_valid && modify_release;
    end
  end

  always_ff @(posedge clk) begin
    if (modify_valid) begin
      wb_row <= modify_row;
    end
  end

  // LAST WRITTEN ROW
  // Kept one cycle for the update whose read came just before this write.
  logic written_clk;

  rce_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (write_due),
    .test_enable (scan_en),
    .gclk        (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_q <= wb_q;
  end

  // ESCAPE FIFO
  // Entries shift toward the head. Per cycle a pop removes the head, the bank
  // drops its oldest dead entry wherever it stands, and the op that stage M
  // pushed in the cycle before enters at the tail.
  typedef struct packed {
    esc_op_t [ESC_DEPTH-1:0] entry;
    logic [ESC_DEPTH-1:0]    valid;
    logic [ESC_DEPTH-1:0]    dead;
  } escape_fifo_t;

  escape_fifo_t           escape;
  logic [ESC_DEPTH-1:0]   escape_dead_marked;
  logic [ESC_COUNT_W-1:0] escape_count;
  logic [ESC_DEPTH-1:0]   escape_drop;
  logic                   escape_any_drop;
  logic [FRAME_W-1:0]     modify_frame;
  logic                   modify_marks;
  logic                   pop_taken;
  logic                   pending_valid;
  esc_op_t                pending_op;
  logic                   pending_dead;
  logic                   drop_inc;
  logic                   drop_dec;

  assign modify_frame = {BANK_ID, modify_row, modify_slot};
  assign modify_marks = modify_valid && modify_release;

  // Stage M pushes into a register first, which keeps the counter logic out of the FIFO.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= modify_valid && escape_push;
    end
  end

  always_ff @(posedge clk) begin
    if (modify_valid && escape_push) begin
      pending_op <= '{kind: escape_kind, frame: modify_frame};
    end
  end

  // An ESC_INIT never shares its frame with a RELEASE in the FIFO, so only
  // ESC_INC and ESC_DEC are marked.
  function automatic logic marks(input esc_op_t op, input logic [FRAME_W-1:0] frame);
    return op.frame == frame && op.kind != ESC_INIT;
  endfunction

  always_comb begin
    for (int j = 0; j < ESC_DEPTH; j++) begin
      escape_dead_marked[j] = escape.dead[j] || (modify_marks && marks(escape.entry[j], modify_frame));
    end
  end

  assign pending_dead = modify_marks && marks(pending_op, modify_frame);

  // A head that was popped and then marked leaves by the pop, since the overflow
  // unit already holds it.
  logic [ESC_DEPTH-1:0] escape_droppable;

  assign escape_droppable = escape.valid & escape.dead & ~{{(ESC_DEPTH-1){1'b0}}, pop_taken};

  always_comb begin
    escape_drop = '0;
    for (int j = ESC_DEPTH - 1; j >= 0; j--) begin
      if (escape_droppable[j]) begin
        escape_drop = '0;
        escape_drop[j] = 1'b1;
      end
    end
  end

  assign escape_any_drop = |escape_droppable;
  assign escape_any_dead = escape_any_drop;

  always_comb begin
    drop_inc = 1'b0;
    drop_dec = 1'b0;
    for (int j = 0; j < ESC_DEPTH; j++) begin
      drop_inc = drop_inc | (escape_drop[j] && escape.entry[j].kind == ESC_INC);
      drop_dec = drop_dec | (escape_drop[j] && escape.entry[j].kind == ESC_DEC);
    end
  end

  // COMPACTION
  // The pop is registered first and removes the head one cycle later, so esc_pop
  // reaches a single flop. The head is hidden in that cycle.
  // Entry j moves down by the number of removed entries up to it, and the
  // pending op lands just above the kept ones.
  logic [ESC_DEPTH-1:0]      escape_remove;
  logic [ESC_DEPTH-1:0][1:0] removed_through;
  logic [ESC_COUNT_W-1:0]    escape_kept;
  escape_fifo_t              escape_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_taken <= 1'b0;
    end else begin
      pop_taken <= esc_pop;
    end
  end

  assign escape_remove = escape_drop | {{(ESC_DEPTH-1){1'b0}}, pop_taken};
  assign escape_kept = escape_count - ESC_COUNT_W'(escape_any_drop) - ESC_COUNT_W'(pop_taken);

  always_comb begin
    for (int j = 0; j < ESC_DEPTH; j++) begin
      if (j == 0) begin
        removed_through[j] = {1'b0, escape_remove[0]};
      end else begin
        removed_through[j] = removed_through[j-1] + {1'b0, escape_remove[j]};
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ESC_DEPTH; i++) begin
      escape_next.entry[i] = pending_op;
      escape_next.valid[i] = pending_valid && escape_kept == ESC_COUNT_W'(i);
      escape_next.dead[i] = pending_dead;
      for (int j = i; j < ESC_DEPTH && j <= i + 2; j++) begin
        if (escape.valid[j] && !escape_remove[j] && j - int'(removed_through[j]) == i) begin
          escape_next.entry[i] = escape.entry[j];
          escape_next.valid[i] = 1'b1;
          escape_next.dead[i] = escape_dead_marked[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      escape.valid <= '0;
      escape.dead <= '0;
      escape_count <= '0;
    end else begin
      escape.valid <= escape_next.valid;
      escape.dead <= escape_next.dead;
      escape_count <= escape_kept + ESC_COUNT_W'(pending_valid);
    end
  end

  always_ff @(posedge clk) begin
    escape.entry <= escape_next.entry;
  end

  assign esc_valid = escape.valid[0] && !escape.dead[0] && !pop_taken;
  assign esc_op = escape.entry[0];

  // ESCAPE RESERVATION
  // Every INC or DEC holds a FIFO place from its read until it leaves the FIFO,
  // or until the cycle after stage M when it pushed nothing.
  logic [ESC_COUNT_W-1:0] escape_reserved;
  logic [ESC_COUNT_W-1:0] escape_reserved_next;
  logic                   escape_unreserve;

  always_comb begin
    escape_reserved_next = escape_reserved + ESC_COUNT_W'(queue_issue && head_may_escape);
    escape_reserved_next = escape_reserved_next - ESC_COUNT_W'(escape_unreserve);
    escape_reserved_next = escape_reserved_next - ESC_COUNT_W'(escape_any_drop);
    escape_reserved_next = escape_reserved_next - ESC_COUNT_W'(pop_taken);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      escape_reserved <= '0;
      escape_unreserve <= 1'b0;
      escape_room <= 1'b0;
    end else begin
      escape_reserved <= escape_reserved_next;
      escape_unreserve <= modify_valid && modify_may_escape && !escape_push;
      escape_room <= escape_reserved_next < ESC_COUNT_W'(ESC_DEPTH);
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reclaim_valid <= 1'b0;
      inspect_done <= 1'b0;
      inspect_count <= '0;
      ev_inc_zero <= '0;
      ev_dec_zero <= '0;
      ev_share <= 1'b0;
    end else begin
      reclaim_valid <= modify_valid && reclaim_push;
      inspect_done <= modify_valid && modify_inspect;
      inspect_count <= modify_valid && modify_inspect ? count : '0;
      ev_inc_zero <= {1'b0, modify_valid && error_inc} + {1'b0, drop_inc};
      ev_dec_zero <= {1'b0, modify_valid && error_dec} + {1'b0, drop_dec};
      ev_share <= modify_valid && error_share;
    end
  end

  always_ff @(posedge clk) begin
    if (modify_valid && reclaim_push) begin
      reclaim_frame <= modify_frame;
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  // From a random start rst_n can read high before the synchronizer has passed the first reset, so the
  // checks wait until the bank has seen that reset. disable iff reads the values after the edge, so the
  // checks are armed one edge after the reset has acted.
  logic checks_reset = 1'b0;
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_reset <= 1'b1;
    end
    checks_armed <= checks_reset;
  end

  logic                   escape_init_match;
  logic [ESC_COUNT_W-1:0] escape_valid_count;

  always_comb begin
    escape_valid_count = '0;
    for (int j = 0; j < ESC_DEPTH; j++) begin
      escape_valid_count = escape_valid_count + ESC_COUNT_W'(escape.valid[j]);
    end
  end

  always_comb begin
    escape_init_match = pending_valid && pending_op.kind == ESC_INIT && pending_op.frame == modify_frame;
    for (int j = 0; j < ESC_DEPTH; j++) begin
      escape_init_match = escape_init_match | (escape.valid[j] && escape.entry[j].kind == ESC_INIT
                                               && escape.entry[j].frame == modify_frame);
    end
  end

  a_port_single : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(read_issue && sram_write));
  a_pop_head : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) head_pop |-> head_valid);
  a_pop_escape : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) esc_pop |-> esc_valid);
  a_escape_room : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    pending_valid |-> escape_kept < ESC_COUNT_W'(ESC_DEPTH));
  a_escape_count : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    escape_count == escape_valid_count && escape.valid == ESC_DEPTH'((1 << escape_count) - 1));
  a_escape_reserved : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    escape_reserved == escape_count + ESC_COUNT_W'(pending_valid) + ESC_COUNT_W'(escape_unreserve)
                       + ESC_COUNT_W'(data_valid && data_may_escape) + ESC_COUNT_W'(modify_valid && modify_may_escape));
  a_release_bank : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    release_load |-> release_frame[FRAME_W-1-:BANK_W] == BANK_ID);
  a_release_init : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    modify_marks |-> !escape_init_match);

  // A read at edge R modifies at R + 2 and writes at R + 3, with no wait.
  a_read_to_data : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) read_issue |=> data_valid);
  a_data_to_modify : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) data_valid |=> modify_valid);
  a_modify_to_write : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    modify_valid && changed |=> write_due && sram_enable && sram_write);

  // Row hazards never hold the head back, because stage M forwards.
  a_no_bubble : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    init_done && head_valid && !write_due && !release_held && reclaim_room && escape_room |-> head_pop);
`endif

endmodule
