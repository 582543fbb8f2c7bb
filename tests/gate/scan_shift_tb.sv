// Scan shift through every chain of the routed netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int LONGEST = 4096;
  localparam realtime PERIOD = 10ns;

  // DESIGN
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  snipe_rce dut (
    .clk                (clk),
    .pclk               (pclk),
    .rst_n              (1'b0),
    .presetn            (1'b0),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .upd_valid          (1'b0),
    .upd_frame          (64'd0),
    .upd_op             (8'd0),
    .upd_ready          (),
    .ovf_req_valid      (),
    .ovf_req_ready      (1'b0),
    .ovf_req_data       (),
    .ovf_rsp_valid      (1'b0),
    .ovf_rsp_ready      (),
    .ovf_rsp_data       (40'd0),
    .inflt_alloc_valid  (1'b0),
    .inflt_alloc_ready  (),
    .inflt_alloc_frame  (16'd0),
    .inflt_retire_valid (1'b0),
    .inflt_retire_ready (),
    .inflt_retire_frame (16'd0),
    .free_valid         (),
    .free_ready         (1'b0),
    .free_frame         (),
    .free_lanes         (),
    .apb_psel           (1'b0),
    .apb_penable        (1'b0),
    .apb_pwrite         (1'b0),
    .apb_paddr          (12'd0),
    .apb_pwdata         (32'd0),
    .apb_prdata         (),
    .apb_pready         (),
    .apb_pslverr        ()
  );

  // CLOCKS
  // Both clocks shift at 100 MHz. Chain 15 holds the pclk registers and the others the clk registers.
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  // CHAIN LENGTHS
  // The flow writes one line a chain, its number and its flop count, when it stitches the chains.
  int lengths [CHAINS];
  int longest;

  initial begin
    string file;
    int handle;
    int chain;
    int length;
    if (!$value$plusargs("chains=%s", file)) begin
      $fatal(1, "scan: no +chains=FILE with the chain lengths");
    end
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $fatal(1, "scan: cannot read %s", file);
    end
    foreach (lengths[index]) begin
      lengths[index] = -1;
    end
    while ($fscanf(handle, "%d %d", chain, length) == 2) begin
      lengths[chain] = length;
    end
    $fclose(handle);
    longest = 0;
    foreach (lengths[index]) begin
      if (lengths[index] < 1 || lengths[index] > LONGEST) begin
        $fatal(1, "scan: chain %0d has no length in %s", index, file);
      end
      longest = lengths[index] > longest ? lengths[index] : longest;
    end
  end

  // SHIFT
  // A random stream goes into every chain for twice the longest chain. The bit sampled at each output is
  // kept for each cycle, and is compared afterwards with the bit put in a chain's length earlier.
  logic [15:0] sent [2 * LONGEST + 64];
  logic [15:0] seen [2 * LONGEST + 64];
  int cycles;

  initial begin
    int seed;
    int failures;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    #1;
    cycles = 2 * longest + 16;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      sent[cycle] = $random(seed);
      scan_in = sent[cycle];
    end
    @(negedge clk);
    seen[cycles] = scan_out;

    // The bit put in before edge t reaches the output after edge t + length - 1, and is seen at the negative
    // edge after it. Each flop passes its inverted output on, so a chain may invert the whole stream.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = lengths[chain];
      automatic int same = 0;
      automatic int inverted = 0;
      automatic int unknown = 0;
      for (int cycle = length; cycle <= cycles; cycle++) begin
        automatic logic bit_in = sent[cycle - length][chain];
        automatic logic bit_out = seen[cycle][chain];
        if (bit_out === bit_in) begin
          same++;
        end else if (bit_out === ~bit_in) begin
          inverted++;
        end else begin
          unknown++;
        end
      end
      if (unknown == 0 && (same == 0 || inverted == 0)) begin
        $display("scan: PASS chain %0d: %0d flops, %0d bits out as they went in%s", chain, length,
                 same + inverted, inverted ? ", inverted" : "");
      end else begin
        $display("scan: FAIL chain %0d: %0d flops, %0d bits out as sent, %0d inverted, %0d unknown", chain,
                 length, same, inverted, unknown);
        failures++;
      end
    end
    if (failures) begin
      $error("scan: %0d of %0d chains do not shift", failures, CHAINS);
    end else begin
      $display("scan: PASS, %0d chains shift %0d cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
