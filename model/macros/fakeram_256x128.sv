// Simulation model of the 256 x 128 single-port SRAM macro.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // ACCESS
  // A write leaves rd_out unknown, since the port returns no data on a write cycle.
  // Unknown controls with ce_in high corrupt the whole array, as the real macro may.
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || ^{we_in, addr_in} === 1'bx) begin
        for (int row = 0; row < 256; row++) begin
          memory[row] <= 'x;
        end
        rd_out <= 'x;
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
