// Control outputs of the routed netlist after reset, in four-state simulation from an unknown start.
`timescale 1ns / 1ps

module reset_outputs_tb;

  localparam realtime CORE_PERIOD = 1.111ns;
  localparam realtime APB_PERIOD = 10ns;
  localparam realtime RESET_LENGTH = 50ns;
  localparam int CYCLES = 400;

  // DESIGN
  // Every input but the clocks and resets is held at zero: no transfer is offered.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  wire  upd_ready;
  wire  ovf_req_valid;
  wire  ovf_rsp_ready;
  wire  inflt_alloc_ready;
  wire  inflt_retire_ready;
  wire  free_valid;
  wire  apb_pready;
  wire  apb_pslverr;

  snipe_rce dut (
    .clk                (clk),
    .pclk               (pclk),
    .rst_n              (rst_n),
    .presetn            (presetn),
    .scan_en            (1'b0),
    .scan_in            (16'd0),
    .scan_out           (),
    .upd_valid          (1'b0),
    .upd_frame          (64'd0),
    .upd_op             (8'd0),
    .upd_ready          (upd_ready),
    .ovf_req_valid      (ovf_req_valid),
    .ovf_req_ready      (1'b0),
    .ovf_req_data       (),
    .ovf_rsp_valid      (1'b0),
    .ovf_rsp_ready      (ovf_rsp_ready),
    .ovf_rsp_data       (40'd0),
    .inflt_alloc_valid  (1'b0),
    .inflt_alloc_ready  (inflt_alloc_ready),
    .inflt_alloc_frame  (16'd0),
    .inflt_retire_valid (1'b0),
    .inflt_retire_ready (inflt_retire_ready),
    .inflt_retire_frame (16'd0),
    .free_valid         (free_valid),
    .free_ready         (1'b0),
    .free_frame         (),
    .free_lanes         (),
    .apb_psel           (1'b0),
    .apb_penable        (1'b0),
    .apb_pwrite         (1'b0),
    .apb_paddr          (12'd0),
    .apb_pwdata         (32'd0),
    .apb_prdata         (),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) pclk = ~pclk;

  // RESET
  // Both resets are held past the specification's least length (44.4 ns) and released together.
  initial begin
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
  end

  // CHECK
  // From the release on, every valid, ready, pready and pslverr must be 0 or 1 at each clock's sampling edge.
  int failures = 0;

  task automatic check(string name, logic value);
    if ($isunknown(value)) begin
      if (failures < 20) begin
        $display("reset: %s is %b at %0t", name, value, $time);
      end
      failures++;
    end
  endtask

  initial begin
    @(posedge rst_n);
    repeat (CYCLES) begin
      @(negedge clk);
      check("upd_ready", upd_ready);
      check("ovf_req_valid", ovf_req_valid);
      check("ovf_rsp_ready", ovf_rsp_ready);
      check("inflt_alloc_ready", inflt_alloc_ready);
      check("inflt_retire_ready", inflt_retire_ready);
      check("free_valid", free_valid);
    end
    if (failures) begin
      $error("reset: %0d unknown samples of the control outputs after reset", failures);
    end else begin
      $display("reset: PASS, no control output unknown in %0d clk cycles after reset", CYCLES);
    end
    $finish;
  end

  initial begin
    @(posedge presetn);
    forever begin
      @(negedge pclk);
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
    end
  end

endmodule
