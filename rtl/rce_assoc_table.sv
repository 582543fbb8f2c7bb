// Associative table: every entry compared with each key at once, then reduced.
module rce_assoc_table #(
  parameter int ENTRIES = 32,
  parameter int WIDTH = 16,
  parameter int KEYS = 1
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  // WRITE PORT
  input  logic                                         write_valid,
  input  logic [$clog2(ENTRIES)-1:0]                   write_index,
  input  logic [WIDTH-1:0]                             write_data,
  input  logic                                         write_active,

  // CLEAR (activity bits, a write in the same cycle wins)
  input  logic [ENTRIES-1:0]                           clear,

  // COMPARE, cycle t
  input  logic [KEYS-1:0]                              key_valid,
  input  logic [KEYS-1:0][WIDTH-1:0]                   key,
  input  logic [KEYS-1:0][WIDTH-1:0]                   key_mask,

  // REDUCTION, cycle t + 1
  input  logic [KEYS-1:0][ENTRIES-1:0]                 exclude,
  output logic [KEYS-1:0][ENTRIES-1:0]                 tags,
  output logic [KEYS-1:0]                              some_match,
  output logic [KEYS-1:0][$clog2(ENTRIES)-1:0]         first_index,
  output logic [KEYS-1:0][ENTRIES-1:0]                 first_select,

  // ENTRY STATE
  output logic [ENTRIES-1:0]                           active,
  output logic [ENTRIES-1:0][WIDTH-1:0]                data
);

  localparam int INDEX_W = $clog2(ENTRIES);

  // ACTIVITY BITS
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!rst_n) begin
        active[i] <= 1'b0;
      end else if (write_valid && write_index == INDEX_W'(i)) begin
        active[i] <= write_active;
      end else if (clear[i]) begin
        active[i] <= 1'b0;
      end
    end
  end

  // DATA WORDS
  // Every entry loads the same word through its own clock gate, so the reset value is applied once here.
  logic [WIDTH-1:0] load_data;

  assign load_data = rst_n ? write_data : '0;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic             load;
    logic             gated_clk;
    logic [WIDTH-1:0] word;

    assign load = !rst_n || (write_valid && write_index == INDEX_W'(i));

    rce_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= load_data;
    end

    assign data[i] = word;
  end

  // COMPARE INTO TAG REGISTERS
  for (genvar k = 0; k < KEYS; k++) begin : g_key
    logic [ENTRIES-1:0] match;
    logic [ENTRIES-1:0] candidate;
    logic [ENTRIES-1:0] lower;

    always_comb begin
      for (int i = 0; i < ENTRIES; i++) begin
        match[i] = key_valid[k] && active[i] && ((data[i] ^ key[k]) & key_mask[k]) == '0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tags[k] <= '0;
      end else begin
        tags[k] <= match;
      end
    end

    // REDUCTION
    // Entries cleared since the compare drop out through the live activity bits. An entry
    // rewritten since the compare keeps its old tag, so the user must exclude it.
    assign candidate = tags[k] & active & ~exclude[k];

    assign some_match[k] = |candidate;

    // Prefix OR of the lower entries, log depth
    always_comb begin
      lower = candidate << 1;
      for (int span = 1; span < ENTRIES; span = span * 2) begin
        lower = lower | (lower << span);
      end
    end

    assign first_select[k] = candidate & ~lower;

    always_comb begin
      first_index[k] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (first_select[k][i]) begin
          first_index[k] = first_index[k] | INDEX_W'(i);
        end
      end
    end
  end

endmodule
