// Simulation model of the 128 x 64 register file macro with one read and one write port.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // WRITE PORT
  // A bit is written where its wmask_in bit is high and keeps its value elsewhere.
  always_ff @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if (wen_in !== 1'b1 || ^waddr_in === 1'bx) begin
        for (int row = 0; row < 128; row++) begin
          memory[row] <= 'x;
        end
      end else begin
        memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
      end
    end
  end

  // READ PORT
  // Reading the row that is written at the same edge gives unknown data in the bits being written.
  always_ff @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      if (ren_in !== 1'b1 || ^raddr_in === 1'bx) begin
        rdata_out <= 'x;
      end else if (wen_in === 1'b1 && waddr_in == raddr_in) begin
        rdata_out <= (memory[raddr_in] & ~wmask_in) | (64'bx & wmask_in);
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
