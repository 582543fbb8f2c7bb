// In-flight table: frames with a remap access outstanding, searched by the sweeper and by retires.
module rce_inflight
  import rce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // ALLOCATE AND RETIRE PORTS
  input  logic                    inflt_alloc_valid,
  output logic                    inflt_alloc_ready,
  input  logic [FRAME_W-1:0]      inflt_alloc_frame,
  input  logic                    inflt_retire_valid,
  output logic                    inflt_retire_ready,
  input  logic [FRAME_W-1:0]      inflt_retire_frame,

  // SWEEPER SEARCH (hit two cycles after the key)
  input  logic [1:0]              search_valid,
  input  logic [1:0][FRAME_W-1:0] search_key,
  output logic [1:0]              search_hit,

  // EVENTS
  output logic                    ev_allocate,
  output logic                    ev_retire,
  output logic                    ev_retire_miss
);

  localparam int ENTRIES = INFLT_ENTRIES;
  localparam int INDEX_W = $clog2(ENTRIES);
  localparam int KEYS = 3;
  localparam int RETIRE_KEY = 2;

  // PORT REGISTERS
  logic                alloc_valid_q;
  logic [FRAME_W-1:0]  alloc_frame_q;
  logic                alloc_ready_q;     // inflt_alloc_ready as sampled with the port
  logic                retire_valid_q;
  logic [FRAME_W-1:0]  retire_frame_q;
  logic                retire_ready_q;
  logic                alloc_accept;
  logic                retire_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid_q <= 1'b0;
      alloc_ready_q <= 1'b0;
      retire_valid_q <= 1'b0;
      retire_ready_q <= 1'b0;
    end else begin
      alloc_valid_q <= inflt_alloc_valid;
      alloc_ready_q <= inflt_alloc_ready;
      retire_valid_q <= inflt_retire_valid;
      retire_ready_q <= inflt_retire_ready;
    end
  end

  always_ff @(posedge clk) begin
    alloc_frame_q <= inflt_alloc_frame;
    retire_frame_q <= inflt_retire_frame;
  end

  assign alloc_accept = alloc_valid_q && alloc_ready_q;
  assign retire_accept = retire_valid_q && retire_ready_q;
  assign ev_allocate = alloc_accept;

  // FREE ENTRY (lowest)
  logic [ENTRIES-1:0] active;
  logic [INDEX_W-1:0] free_index;

  always_comb begin
    free_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!active[i]) begin
        free_index = INDEX_W'(i);
      end
    end
  end

  // TABLE
  logic               clear_valid_q;     // chosen by a retire last cycle, cleared at the next edge
  logic [INDEX_W-1:0] clear_index_q;
  logic [ENTRIES-1:0] clear_mask;

  logic [KEYS-1:0]                    key_valid;
  logic [KEYS-1:0][FRAME_W-1:0]       key;
  logic [KEYS-1:0][FRAME_W-1:0]       key_mask;
  logic [KEYS-1:0][ENTRIES-1:0]       exclude;
  logic [KEYS-1:0]                    some_match;
  logic [KEYS-1:0][INDEX_W-1:0]       first_index;

  always_comb begin
    clear_mask = '0;
    clear_mask[clear_index_q] = clear_valid_q;
  end

  assign key_valid = {retire_accept, search_valid};
  assign key = {retire_frame_q, search_key};
  assign key_mask = '1;

  // The entry being cleared in the cycle of a reduction is left out of it, so a second retire of
  // the same frame in the next cycle takes the frame's other entry.
  assign exclude = {KEYS{clear_mask}};

  /* verilator lint_off PINCONNECTEMPTY */
  rce_assoc_table #(
    .ENTRIES (ENTRIES),
    .WIDTH   (FRAME_W),
    .KEYS    (KEYS)
  ) u_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_valid  (alloc_accept),
    .write_index  (free_index),
    .write_data   (alloc_frame_q),
    .write_active (1'b1),
    .clear        (clear_mask),
    .key_valid    (key_valid),
    .key          (key),
    .key_mask     (key_mask),
    .exclude      (exclude),
    .tags         (),
    .some_match   (some_match),
    .first_index  (first_index),
    .first_select (),
    .active       (active),
    .data         ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // SWEEPER HITS
  // The table misses an allocate that reaches the port register in the key's cycle or in the next.
  // Both are compared with the port register, which covers every allocate presented no later than
  // the key, accepted or still held there.
  logic [1:0]              early_hit_q;
  logic [1:0]              key_valid_q;
  logic [1:0][FRAME_W-1:0] key_q;
  logic [1:0]              late_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_hit_q <= '0;
      key_valid_q <= '0;
      search_hit <= '0;
    end else begin
      key_valid_q <= search_valid;
      for (int k = 0; k < 2; k++) begin
        early_hit_q[k] <= search_valid[k] && alloc_valid_q && alloc_frame_q == search_key[k];
        search_hit[k] <= some_match[k] || early_hit_q[k] || late_hit[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    key_q <= search_key;
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      late_hit[k] = key_valid_q[k] && alloc_valid_q && alloc_frame_q == key_q[k];
    end
  end

  // RETIRE
  logic retire_reduce_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_reduce_q <= 1'b0;
      clear_valid_q <= 1'b0;
      ev_retire_miss <= 1'b0;
    end else begin
      retire_reduce_q <= retire_accept;
      clear_valid_q <= retire_reduce_q && some_match[RETIRE_KEY];
      ev_retire_miss <= retire_reduce_q && !some_match[RETIRE_KEY];
    end
  end

  always_ff @(posedge clk) begin
    clear_index_q <= first_index[RETIRE_KEY];
  end

  assign ev_retire = clear_valid_q;

  // READY
  // An allocate taken two edges from now must still find a free entry after the one in the port
  // register and the one that the current ready may admit.
  logic [INDEX_W:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      inflt_alloc_ready <= 1'b0;
      inflt_retire_ready <= 1'b0;
    end else begin
      count <= count + (INDEX_W+1)'(alloc_accept) - (INDEX_W+1)'(clear_valid_q);
      inflt_alloc_ready <= count + (INDEX_W+1)'(alloc_accept) + (INDEX_W+1)'(inflt_alloc_ready)
                         < (INDEX_W+1)'(ENTRIES);
      inflt_retire_ready <= 1'b1;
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

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (count == ($countones(active)))
        else $error("in-flight table: entry count lost");
      assert (!(alloc_accept && active[free_index]))
        else $error("in-flight table: allocate with no free entry");
      assert (!(clear_valid_q && !active[clear_index_q]))
        else $error("in-flight table: retire clears an idle entry");
    end
  end
`endif

endmodule
