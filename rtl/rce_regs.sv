// APB register slave and its request/acknowledge crossing into the core clock domain.
module rce_regs
  import rce_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  // APB DOMAIN
  input  logic               pclk,
  input  logic               apb_rst_n,
  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [11:0]        apb_paddr,
  input  logic [31:0]        apb_pwdata,
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,

  // CORE DOMAIN
  input  logic               clk,
  input  logic               core_rst_n,
  output logic [ADDR_W-1:0]  ovf_base,
  output logic               base_valid,
  output logic               sweep_enable,
  output logic               stats_clear,
  input  logic               init_done,
  output logic               inspect_valid,
  output logic [FRAME_W-1:0] inspect_frame,
  input  logic               inspect_taken,
  input  logic               inspect_done,
  input  logic [COUNT_W-1:0] inspect_count,
  output logic [3:0]         stat_select,
  input  logic [STAT_W-1:0]  stat_value
);

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_BASE_LO = 12'h010;
  localparam logic [11:0] ADDRESS_BASE_HI = 12'h014;
  localparam logic [11:0] ADDRESS_INSPECT = 12'h020;
  localparam logic [11:0] ADDRESS_STATS = 12'h100;

  localparam logic [31:0] ID_VALUE = {16'h5243, 8'h01, 8'(NUM_BANKS)};

  // CORE COMMANDS
  localparam logic [2:0] COMMAND_READ_CTRL = 3'd0;
  localparam logic [2:0] COMMAND_READ_STATUS = 3'd1;
  localparam logic [2:0] COMMAND_READ_BASE_LO = 3'd2;
  localparam logic [2:0] COMMAND_READ_BASE_HI = 3'd3;
  localparam logic [2:0] COMMAND_READ_STAT = 3'd4;
  localparam logic [2:0] COMMAND_WRITE_CTRL = 3'd5;
  localparam logic [2:0] COMMAND_WRITE_BASE = 3'd6;
  localparam logic [2:0] COMMAND_INSPECT = 3'd7;

  // CROSSING SIGNALS
  logic               request;
  logic               request_seen;
  logic               request_write;
  logic [2:0]         request_command;
  logic [ADDR_W-1:0]  request_data;
  logic               acknowledge;
  logic               acknowledge_seen;
  logic [31:0]        result;
  logic               core_running;

  // SYNCHRONIZERS INTO PCLK
  rce_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Not cleared by the APB reset, so the first access after it already sees the core's state.
  rce_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // ADDRESS DECODE
  // The APB inputs feed the decode before any register, since a local access is answered
  // from the setup phase. The 4 ns input budget leaves 6 ns of the pclk period for it.
  logic hit_id;
  logic hit_ctrl;
  logic hit_status;
  logic hit_base_lo;
  logic hit_base_hi;
  logic hit_inspect;
  logic hit_stat;
  logic inspect_in_range;

  // An address that is not word-aligned is unmapped.
  assign hit_id = apb_paddr == ADDRESS_ID;
  assign hit_ctrl = apb_paddr == ADDRESS_CTRL;
  assign hit_status = apb_paddr == ADDRESS_STATUS;
  assign hit_base_lo = apb_paddr == ADDRESS_BASE_LO;
  assign hit_base_hi = apb_paddr == ADDRESS_BASE_HI;
  assign hit_inspect = apb_paddr == ADDRESS_INSPECT;
  assign hit_stat = apb_paddr[11:8] == ADDRESS_STATS[11:8] && int'(apb_paddr[7:2]) < NUM_STATS && apb_paddr[1:0] == 2'b00;
  assign inspect_in_range = int'(apb_pwdata[FRAME_W-1:FRAME_W-BANK_W]) < NUM_BANKS;

  // LOCAL REGISTERS
  logic [31:2]        base_low_shadow;
  logic               inspect_result_valid;
  logic [COUNT_W-1:0] inspect_result_count;
  logic [FRAME_W-1:0] inspect_result_frame;

  // TRANSFER DECODE
  logic               core_access;
  logic [2:0]         core_command;
  logic [ADDR_W-1:0]  core_data;
  logic               local_error;
  logic [31:0]        local_read_data;

  always_comb begin
    core_access = 1'b0;
    core_command = COMMAND_READ_CTRL;
    core_data = '0;
    local_error = 1'b0;
    local_read_data = '0;

    if (apb_pwrite) begin
      if (hit_ctrl) begin
        core_access = 1'b1;
        core_command = COMMAND_WRITE_CTRL;
        core_data = ADDR_W'(apb_pwdata[1:0]);
      end else if (hit_base_hi) begin
        core_access = 1'b1;
        core_command = COMMAND_WRITE_BASE;
        core_data = {apb_pwdata[ADDR_W-33:0], base_low_shadow, 2'b00};
      end else if (hit_inspect && inspect_in_range) begin
        core_access = 1'b1;
        core_command = COMMAND_INSPECT;
        core_data = ADDR_W'(apb_pwdata[FRAME_W-1:0]);
      end else if (!(hit_id || hit_status || hit_base_lo || hit_stat)) begin
        local_error = 1'b1;
      end
    end else begin
      if (hit_id) begin
        local_read_data = ID_VALUE;
      end else if (hit_inspect) begin
        local_read_data = {inspect_result_valid, 11'b0, inspect_result_count, inspect_result_frame};
      end else if (hit_ctrl) begin
        core_access = 1'b1;
        core_command = COMMAND_READ_CTRL;
      end else if (hit_status) begin
        core_access = 1'b1;
        core_command = COMMAND_READ_STATUS;
      end else if (hit_base_lo) begin
        core_access = 1'b1;
        core_command = COMMAND_READ_BASE_LO;
      end else if (hit_base_hi) begin
        core_access = 1'b1;
        core_command = COMMAND_READ_BASE_HI;
      end else if (hit_stat) begin
        core_access = 1'b1;
        core_command = COMMAND_READ_STAT;
        core_data = ADDR_W'(apb_paddr[5:2]);
      end else begin
        local_error = 1'b1;
      end
    end

    // A core in reset answers nothing, so its accesses end here with an error.
    if (core_access && !core_running) begin
      core_access = 1'b0;
      local_error = 1'b1;
    end
  end

  // TRANSFER CONTROL
  // PSEL alone starts a transfer, so one whose setup phase fell inside the APB reset is
  // still answered in its access phase. PREADY is held until that phase comes.
  logic core_pending;
  logic transfer_start;
  logic response_hold;

  assign transfer_start = apb_psel && !apb_pready && !core_pending;
  assign response_hold = apb_pready && apb_psel && !apb_penable;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      core_pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (!response_hold) begin
        apb_pready <= 1'b0;
        apb_pslverr <= 1'b0;
        apb_prdata <= '0;
      end

      if (transfer_start && !core_access) begin
        apb_pready <= 1'b1;
        apb_pslverr <= local_error;
        apb_prdata <= local_read_data;
      end

      if (transfer_start && core_access) begin
        core_pending <= 1'b1;
        request <= !acknowledge_seen;
      end

      if (core_pending) begin
        if (request && acknowledge_seen) begin
          apb_pready <= 1'b1;
          apb_prdata <= request_write ? '0 : result;
          core_pending <= 1'b0;
          request <= 1'b0;
        end else if (!core_running) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          core_pending <= 1'b0;
          request <= 1'b0;
        end else if (!acknowledge_seen) begin
          request <= 1'b1;
        end
      end
    end
  end

  // REQUEST HOLDING REGISTERS
  // Not reset: an APB reset must not change them while the core may still be capturing them.
  always_ff @(posedge pclk) begin
    if (transfer_start && core_access) begin
      request_write <= apb_pwrite;
      request_command <= core_command;
      request_data <= core_data;
    end
  end

  // LOCAL REGISTER WRITES
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      base_low_shadow <= '0;
      inspect_result_valid <= 1'b0;
      inspect_result_count <= '0;
      inspect_result_frame <= '0;
    end else begin
      if (transfer_start && apb_pwrite && hit_base_lo) begin
        base_low_shadow <= apb_pwdata[31:2];
      end

      if (core_pending && request && acknowledge_seen && request_command == COMMAND_INSPECT) begin
        inspect_result_valid <= 1'b1;
        inspect_result_count <= result[COUNT_W-1:0];
        inspect_result_frame <= request_data[FRAME_W-1:0];
      end
    end
  end

  // SYNCHRONIZER INTO CLK
  rce_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // CORE STATE
  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_EXECUTE,
    CORE_RESULT,
    CORE_INSPECT,
    CORE_ACKNOWLEDGE
  } core_state_t;

  core_state_t       core_state;
  logic [2:0]        command;
  logic [ADDR_W-1:0] command_data;
  logic              abandoned;
  logic              inspect_finish;

  assign inspect_frame = command_data[FRAME_W-1:0];
  assign stat_select = command_data[3:0];
  assign inspect_finish = core_state == CORE_INSPECT && inspect_done;

  // COMMAND SEQUENCE
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      command <= COMMAND_READ_CTRL;
      command_data <= '0;
      abandoned <= 1'b0;
      acknowledge <= 1'b0;
      inspect_valid <= 1'b0;
      ovf_base <= '0;
      base_valid <= 1'b0;
      sweep_enable <= 1'b1;
      stats_clear <= 1'b0;
    end else begin
      stats_clear <= 1'b0;

      // A request that falls while its INSPECT is in a bank was abandoned by an APB reset.
      if (core_state == CORE_INSPECT && !request_seen) begin
        abandoned <= 1'b1;
      end

      case (core_state)
        CORE_IDLE: begin
          abandoned <= 1'b0;
          if (request_seen) begin
            command <= request_command;
            command_data <= request_data;
            if (request_command == COMMAND_INSPECT) begin
              inspect_valid <= 1'b1;
              core_state <= CORE_INSPECT;
            end else begin
              core_state <= CORE_EXECUTE;
            end
          end
        end

        CORE_EXECUTE: begin
          if (command == COMMAND_WRITE_CTRL) begin
            sweep_enable <= command_data[0];
            stats_clear <= command_data[1];
          end
          if (command == COMMAND_WRITE_BASE) begin
            ovf_base <= command_data;
            base_valid <= 1'b1;
          end
          core_state <= CORE_RESULT;
        end

        // An acknowledge for a request that has just fallen is dropped again long before
        // the APB side leaves its reset, so it is not held back here.
        CORE_RESULT: begin
          acknowledge <= 1'b1;
          core_state <= CORE_ACKNOWLEDGE;
        end

        // An abandoned INSPECT still waits for its bank, so its result can never answer a later request.
        CORE_INSPECT: begin
          if (inspect_taken) begin
            inspect_valid <= 1'b0;
          end
          if (inspect_finish) begin
            if (!abandoned) begin
              acknowledge <= 1'b1;
              core_state <= CORE_ACKNOWLEDGE;
            end else begin
              core_state <= CORE_IDLE;
            end
          end
        end

        CORE_ACKNOWLEDGE: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (command)
      COMMAND_READ_CTRL: read_value = {31'b0, sweep_enable};
      COMMAND_READ_STATUS: read_value = {30'b0, base_valid, init_done};
      COMMAND_READ_BASE_LO: read_value = ovf_base[31:0];
      COMMAND_READ_BASE_HI: read_value = 32'(ovf_base[ADDR_W-1:32]);
      COMMAND_READ_STAT: read_value = stat_value;
      default: read_value = '0;
    endcase
  end

  // Not reset: the APB side may still be sampling it when a core reset comes.
  always_ff @(posedge clk) begin
    if (core_state == CORE_RESULT) begin
      result <= read_value;
    end else if (inspect_finish) begin
      result <= 32'(inspect_count);
    end
  end

endmodule
