// Update ingress: port register, lane decode and the crossbar into the bank queues.
module rce_ingress
  import rce_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                                             clk,
  input  logic                                             rst_n,

  // UPDATE PORT
  input  logic                                             upd_valid,
  output logic                                             upd_ready,
  input  logic [LANES*FRAME_W-1:0]                         upd_frame,
  input  logic [LANES*2-1:0]                               upd_op,
  input  logic                                             accept_enable,

  // CROSSBAR
  input  logic [NUM_BANKS-1:0][$clog2(QUEUE_DEPTH+1)-1:0]  queue_level,
  output bank_op_t [LANES:0]                               lane_op,
  output logic [NUM_BANKS-1:0][LANES:0]                    lane_write,

  // INSPECT
  input  logic                                             inspect_valid,
  input  logic [FRAME_W-1:0]                               inspect_frame,
  output logic                                             inspect_taken,

  // EVENTS
  output logic [2:0]                                       ev_updates,
  output logic [2:0]                                       ev_range
);

  localparam int LEVEL_W = $clog2(QUEUE_DEPTH + 1);
  localparam int ROOM_W = LEVEL_W + 2;

  // PORT REGISTER
  logic                     beat_valid;
  logic [LANES*FRAME_W-1:0] beat_frame;
  logic [LANES*2-1:0]       beat_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= upd_valid && upd_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (upd_valid && upd_ready) begin
      beat_frame <= upd_frame;
      beat_op <= upd_op;
    end
  end

  // LANE DECODE
  // Lane LANES carries the INSPECT.
  logic [LANES-1:0]             lane_live;
  logic [LANES-1:0]             lane_in_range;
  logic [LANES-1:0][BANK_W-1:0] lane_bank;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_bank[k] = beat_frame[k*FRAME_W+ROW_W+SLOT_W+:BANK_W];
      lane_live[k] = beat_valid && beat_op[k*2+:2] != OP_NOP;
      lane_in_range[k] = 32'(lane_bank[k]) < NUM_BANKS;
      lane_op[k].inspect = 1'b0;
      lane_op[k].op = beat_op[k*2+:2];
      lane_op[k].row = beat_frame[k*FRAME_W+SLOT_W+:ROW_W];
      lane_op[k].slot = beat_frame[k*FRAME_W+:SLOT_W];
    end
    lane_op[LANES].inspect = 1'b1;
    lane_op[LANES].op = OP_NOP;
    lane_op[LANES].row = inspect_frame[SLOT_W+:ROW_W];
    lane_op[LANES].slot = inspect_frame[SLOT_W-1:0];
  end

  always_comb begin
    ev_updates = '0;
    ev_range = '0;
    for (int k = 0; k < LANES; k++) begin
      ev_updates = ev_updates + 3'(lane_live[k] && lane_in_range[k]);
      ev_range = ev_range + 3'(lane_live[k] && !lane_in_range[k]);
    end
  end

  // ROOM
  // Ready for the next edge needs room in every queue for the register's lanes,
  // a beat taken at this edge, a beat taken at the next one and one INSPECT.
  logic [NUM_BANKS-1:0]   bank_fits;
  logic [BANK_W-1:0]      inspect_bank;
  logic                   inspect_in_range;
  logic                   take_inspect;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [ROOM_W-1:0] need;
      need = ROOM_W'(queue_level[b]) + ROOM_W'(LANES + 1);
      if (upd_ready) begin
        need = need + ROOM_W'(LANES);
      end
      for (int k = 0; k < LANES; k++) begin
        need = need + ROOM_W'(lane_live[k] && lane_bank[k] == BANK_W'(b));
      end
      bank_fits[b] = need <= ROOM_W'(QUEUE_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_ready <= 1'b0;
    end else begin
      upd_ready <= accept_enable && &bank_fits;
    end
  end

  // INSPECT LANE
  // The INSPECT is taken one cycle after its queue passes the room test, from a
  // flop, and never within three edges of the last one. Each room test then
  // covers at most one INSPECT among the three writes it reserves for.
  logic inspect_go;
  logic inspect_recent;

  assign inspect_bank = inspect_frame[ROW_W+SLOT_W+:BANK_W];
  assign inspect_in_range = 32'(inspect_bank) < NUM_BANKS;
  assign take_inspect = inspect_valid && inspect_in_range && bank_fits[inspect_bank] && !inspect_go && !inspect_recent;
  assign inspect_taken = inspect_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inspect_go <= 1'b0;
      inspect_recent <= 1'b0;
    end else begin
      inspect_go <= take_inspect;
      inspect_recent <= inspect_go;
    end
  end

  // LANE WRITES
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int k = 0; k < LANES; k++) begin
        lane_write[b][k] = lane_live[k] && lane_in_range[k] && lane_bank[k] == BANK_W'(b);
      end
      lane_write[b][LANES] = inspect_go && inspect_bank == BANK_W'(b);
    end
  end

endmodule
