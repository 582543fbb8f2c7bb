// Counter SRAM of one bank, held idle during scan shift.
module rce_sram_bank
  import rce_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic                chip_enable,
  input  logic                write_enable,
  input  logic [ROW_W-1:0]    address,
  input  logic [ROW_BITS-1:0] write_data,
  output logic [ROW_BITS-1:0] read_data
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable && !scan_en),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
