// Sizes, encodings and statistics indices shared by the Snipe-RCE units.
package rce_pkg;

  // FRAME INDEX: bank [15:13], row [12:5], counter within the row [4:0]
  localparam int FRAME_W = 16;
  localparam int BANK_W = 3;
  localparam int ROW_W = 8;
  localparam int SLOT_W = 5;
  localparam int COUNT_W = 4;
  localparam int ROW_BITS = 128;
  localparam int LANES = 4;

  // SIZES
  localparam int QUEUE_DEPTH = 16;
  localparam int ESC_DEPTH = 8;
  localparam int OVF_ENTRIES = 32;
  localparam int OVF_ENTRY_W = 5;
  localparam int GEN_W = 3;
  localparam int INFLT_ENTRIES = 64;
  localparam int RECLAIM_QUEUES = 4;
  localparam int ADDR_W = 40;
  localparam int STAT_W = 32;
  localparam int STAT_ADD_W = 8;

  // UPDATE OPCODES (upd_op)
  localparam logic [1:0] OP_NOP = 2'd0;
  localparam logic [1:0] OP_INC = 2'd1;
  localparam logic [1:0] OP_DEC = 2'd2;
  localparam logic [1:0] OP_SHARE = 2'd3;

  // Bank queue entry. With inspect set, op is ignored and the counter is read back.
  typedef struct packed {
    logic inspect;
    logic [1:0] op;
    logic [ROW_W-1:0] row;
    logic [SLOT_W-1:0] slot;
  } bank_op_t;

  // ESCAPE OPS (bank to overflow unit)
  localparam logic [1:0] ESC_INC = 2'd1;
  localparam logic [1:0] ESC_DEC = 2'd2;
  localparam logic [1:0] ESC_INIT = 2'd3;

  typedef struct packed {
    logic [1:0] kind;
    logic [FRAME_W-1:0] frame;
  } esc_op_t;

  // OVERFLOW REQUEST OPS (ovf_req_data[63:62])
  localparam logic [1:0] REQ_ADD = 2'd0;
  localparam logic [1:0] REQ_INIT = 2'd1;

  // STATISTICS
  localparam int STAT_UPDATES = 0;
  localparam int STAT_RECLAIMS = 1;
  localparam int STAT_FREED = 2;
  localparam int STAT_REQUEUES = 3;
  localparam int STAT_OVF_REQUESTS = 4;
  localparam int STAT_OVF_RESPONSES = 5;
  localparam int STAT_ALLOCATES = 6;
  localparam int STAT_RETIRES = 7;
  localparam int STAT_ERR_RANGE = 8;
  localparam int STAT_ERR_INC_ZERO = 9;
  localparam int STAT_ERR_DEC_ZERO = 10;
  localparam int STAT_ERR_SHARE = 11;
  localparam int STAT_ERR_RSP_DROPPED = 12;
  localparam int STAT_ERR_RETIRE = 13;
  localparam int NUM_STATS = 14;

endpackage
