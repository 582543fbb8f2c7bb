// Unit bench of the associative table against a model of its entries and tags.
`timescale 1ns/1ps
module rce_assoc_table_tb;

  localparam int ENTRIES = 64;
  localparam int WIDTH = 16;
  localparam int KEYS = 3;
  localparam int INDEX_W = $clog2(ENTRIES);
  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // DUT PORTS
  logic                               write_valid = 1'b0;
  logic [INDEX_W-1:0]                 write_index = '0;
  logic [WIDTH-1:0]                   write_data = '0;
  logic                               write_active = 1'b0;
  logic [ENTRIES-1:0]                 clear = '0;
  logic [KEYS-1:0]                    key_valid = '0;
  logic [KEYS-1:0][WIDTH-1:0]         key = '0;
  logic [KEYS-1:0][WIDTH-1:0]         key_mask = '0;
  logic [KEYS-1:0][ENTRIES-1:0]       exclude = '0;
  logic [KEYS-1:0][ENTRIES-1:0]       tags;
  logic [KEYS-1:0]                    some_match;
  logic [KEYS-1:0][INDEX_W-1:0]       first_index;
  logic [KEYS-1:0][ENTRIES-1:0]       first_select;
  logic [ENTRIES-1:0]                 active;
  logic [ENTRIES-1:0][WIDTH-1:0]      data;

  rce_assoc_table #(
    .ENTRIES (ENTRIES),
    .WIDTH   (WIDTH),
    .KEYS    (KEYS)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .write_valid  (write_valid),
    .write_index  (write_index),
    .write_data   (write_data),
    .write_active (write_active),
    .clear        (clear),
    .key_valid    (key_valid),
    .key          (key),
    .key_mask     (key_mask),
    .exclude      (exclude),
    .tags         (tags),
    .some_match   (some_match),
    .first_index  (first_index),
    .first_select (first_select),
    .active       (active),
    .data         (data)
  );

  // MODEL
  logic [ENTRIES-1:0]            model_active;
  logic [ENTRIES-1:0][WIDTH-1:0] model_data;
  logic [KEYS-1:0][ENTRIES-1:0]  model_tags;
  int                            errors = 0;
  int                            matches_seen = 0;
  int                            excluded_seen = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $error("%s", message);
      end
    end
  endtask

  // Keys are drawn mostly from stored words, so that most searches hit.
  function automatic logic [WIDTH-1:0] pick_key();
    int index;
    index = $urandom_range(ENTRIES - 1);
    if ($urandom_range(3) == 0) begin
      return WIDTH'($urandom);
    end
    return model_data[index];
  endfunction

  always @(posedge clk) begin
    logic [ENTRIES-1:0] candidate;
    int                 expected_first;

    if (rst_n) begin
      // REDUCTION OF THE SEARCH STARTED LAST CYCLE
      for (int k = 0; k < KEYS; k++) begin
        candidate = model_tags[k] & model_active & ~exclude[k];
        expected_first = -1;
        for (int i = ENTRIES - 1; i >= 0; i--) begin
          if (candidate[i]) begin
            expected_first = i;
          end
        end
        check(tags[k] == model_tags[k], $sformatf("key %0d tags %h, expected %h", k, tags[k], model_tags[k]));
        check(some_match[k] == (expected_first >= 0), $sformatf("key %0d some_match %0d", k, some_match[k]));
        if (expected_first >= 0) begin
          matches_seen++;
          check(int'(first_index[k]) == expected_first, $sformatf("key %0d first_index %0d, expected %0d", k, first_index[k], expected_first));
          check(first_select[k] == ENTRIES'(1) << expected_first, $sformatf("key %0d first_select %h", k, first_select[k]));
        end else begin
          check(first_select[k] == '0, $sformatf("key %0d first_select %h without a match", k, first_select[k]));
        end
        if ((model_tags[k] & model_active & exclude[k]) != '0) begin
          excluded_seen++;
        end
      end
      check(active == model_active, "activity bits differ");
      for (int i = 0; i < ENTRIES; i++) begin
        if (model_active[i]) begin
          check(data[i] == model_data[i], $sformatf("entry %0d data %h, expected %h", i, data[i], model_data[i]));
        end
      end

      // COMPARE AGAINST THE ENTRIES BEFORE THIS EDGE
      for (int k = 0; k < KEYS; k++) begin
        for (int i = 0; i < ENTRIES; i++) begin
          model_tags[k][i] = key_valid[k] && model_active[i] && ((model_data[i] ^ key[k]) & key_mask[k]) == '0;
        end
      end

      // WRITE AND CLEAR
      for (int i = 0; i < ENTRIES; i++) begin
        if (clear[i]) begin
          model_active[i] = 1'b0;
        end
      end
      if (write_valid) begin
        model_active[write_index] = write_active;
        model_data[write_index] = write_data;
      end
    end else begin
      model_active = '0;
      model_tags = '0;
      model_data = '0;
    end

    // NEXT STIMULUS
    write_valid <= $urandom_range(1) == 1;
    write_index <= INDEX_W'($urandom);
    write_data <= $urandom_range(3) == 0 ? model_data[$urandom_range(ENTRIES - 1)] : WIDTH'($urandom_range(15));
    write_active <= $urandom_range(7) != 0;
    clear <= ENTRIES'(1) << $urandom_range(ENTRIES - 1) | ($urandom_range(3) == 0 ? ENTRIES'(1) << $urandom_range(ENTRIES - 1) : '0);
    for (int k = 0; k < KEYS; k++) begin
      key_valid[k] <= $urandom_range(7) != 0;
      key[k] <= pick_key();
      key_mask[k] <= $urandom_range(3) == 0 ? WIDTH'($urandom) : '1;
      exclude[k] <= $urandom_range(1) == 0 ? '0 : {$urandom, $urandom};
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (CYCLES) @(posedge clk);
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    check(active == '0, "activity bits survive reset");
    check(tags == '0, "tags survive reset");
    rst_n <= 1'b1;
    repeat (2000) @(posedge clk);
    $display("assoc table: %0d reductions with a match, %0d with an excluded tag, %0d errors", matches_seen, excluded_seen, errors);
    check(matches_seen > 1000, "too few matching searches");
    check(excluded_seen > 1000, "too few excluded tags");
    if (errors != 0) begin
      $fatal(1, "rce_assoc_table_tb FAILED");
    end
    $display("rce_assoc_table_tb PASSED");
    $finish;
  end

endmodule
