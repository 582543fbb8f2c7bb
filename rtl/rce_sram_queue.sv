// Reclaim queue storage: one 128 x 64 register-file macro with its enables held off in scan shift.
module rce_sram_queue (
  input  logic        clk,
  input  logic        scan_en,

  // WRITE PORT
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,  // 1 writes the bit

  // READ PORT
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data    // valid in the cycle after the read edge
);

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable && !scan_en),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (clk),
    .ren_in    (read_enable && !scan_en),
    .raddr_in  (read_row),
    .rdata_out (read_data)
  );

endmodule
