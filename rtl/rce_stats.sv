// Statistics counters of the core clock domain.
module rce_stats
  import rce_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 clear,
  input  logic [NUM_STATS-1:0][STAT_ADD_W-1:0] stat_add,
  input  logic [3:0]                           select,
  output logic [STAT_W-1:0]                    value
);

  // EVENT REGISTERS
  logic [NUM_STATS-1:0][STAT_ADD_W-1:0] add_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_q <= '0;
    end else begin
      add_q <= stat_add;
    end
  end

  // COUNTERS
  logic [NUM_STATS-1:0][STAT_W-1:0] count;

  localparam int BYTES = STAT_W / 8;

  for (genvar i = 0; i < NUM_STATS; i++) begin : g_counter
    logic                  load;
    logic                  gated_clk;
    logic [STAT_W-1:0]     total;
    logic [8:0]            low_sum;
    logic [BYTES-1:1]      increment;
    logic [BYTES-1:1][7:0] byte_next;
    logic [BYTES-2:1]      byte_full;    // byte j of total is 0xFF
    logic [BYTES-2:1]      full_next;

    // The gate stays open in reset and on a clear, so both reach the counter.
    assign load = !rst_n || clear || add_q[i] != '0;

    rce_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    // The low byte takes the add, and its carry reaches each upper byte through registered
    // all-ones flags instead of rippling through all 32 bits in one cycle.
    assign low_sum = {1'b0, total[7:0]} + {1'b0, add_q[i]};
    assign increment[1] = low_sum[8];

    for (genvar j = 1; j < BYTES; j++) begin : g_byte
      logic [7:0] current;

      assign current = total[8*j +: 8];
      assign byte_next[j] = increment[j] ? current + 8'd1 : current;

      if (j < BYTES - 1) begin : g_full
        assign full_next[j] = increment[j] ? current == 8'hFE : current == 8'hFF;
        assign increment[j+1] = increment[j] && byte_full[j];
      end
    end

    always_ff @(posedge gated_clk) begin
      if (!rst_n || clear) begin
        total <= '0;
      end else begin
        total <= {byte_next, low_sum[7:0]};
      end
    end

    // Not reset: from a zero count the low byte cannot carry before the flags are rewritten.
    always_ff @(posedge gated_clk) begin
      byte_full <= full_next;
    end

    assign count[i] = total;
  end

  // READ SELECT
  logic [STAT_W-1:0] selected;

  always_comb begin
    selected = '0;
    for (int i = 0; i < NUM_STATS; i++) begin
      if (select == 4'(i)) begin
        selected = count[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= selected;
    end
  end

endmodule
