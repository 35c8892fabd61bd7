// Register port

module bd_regs (
  // Control side
  input  logic        clk_ctl,
  input  logic        ctl_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  output logic [2:0]  clock_stop,
  input  logic [2:0]  clock_stopped,
  input  logic [2:0]  domain_in_reset,

  // Core side
  input  logic        clk_core,
  input  logic        rst_n,

  output logic        core_run,
  output logic [15:0] threshold,
  output logic [23:0] noise,
  output logic        slot_load,
  output logic [7:0]  slot_load_value,
  input  logic        aligned,
  input  logic        slot_load_armed,

  input  logic        burst_done,
  input  logic [3:0]  bursts_lost,
  input  logic        burst_dropped,
  input  logic [2:0]  bursts_missed,
  input  logic        slot_skipped,
  input  logic        gap_word,

  output logic        plan_en,
  output logic        plan_we,
  output logic [7:0]  plan_addr,
  output logic [31:0] plan_wdata,
  input  logic [31:0] plan_rdata,
  output logic        plan_wr_req,
  input  logic        plan_wr_grant,

  output logic        est_rd_req,
  output logic [7:0]  est_rd_addr,
  input  logic        est_rd_grant,
  input  logic [31:0] est_rdata,

  output logic        wgt_rd_req,
  output logic [7:0]  wgt_rd_addr,
  input  logic        wgt_rd_grant,
  input  logic [31:0] wgt_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4244_0001;
  // Give up at count 62. The count starts at edge 3, so reg_ack with reg_err follows edge 65 at the pins.
  localparam logic [5:0]  TIME_OUT = 6'd62;

  // Address spaces, taken from bits 10:8 of a core address
  localparam logic [2:0] SPACE_CORE = 3'd1;
  localparam logic [2:0] SPACE_PLAN = 3'd2;
  localparam logic [2:0] SPACE_EST = 3'd3;
  localparam logic [2:0] SPACE_WGT = 3'd4;

  localparam logic [7:0] CORE_CONTROL = 8'h00;
  localparam logic [7:0] THRESHOLD = 8'h01;
  localparam logic [7:0] NOISE = 8'h02;
  localparam logic [7:0] SLOT_LOAD = 8'h03;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] BURSTS_DONE = 8'h08;
  localparam logic [7:0] BURSTS_LOST = 8'h09;
  localparam logic [7:0] BURSTS_MISSED = 8'h0A;
  localparam logic [7:0] SLOTS_SKIPPED = 8'h0B;
  localparam logic [7:0] GAPS = 8'h0C;

  // Pin registers

  logic        pin_req_q;
  logic        pin_we_q;
  logic [15:0] pin_addr_q;
  logic [31:0] pin_wdata_q;

  always_ff @(posedge clk_ctl or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      pin_req_q <= 1'b0;
      pin_we_q <= 1'b0;
      pin_addr_q <= '0;
      pin_wdata_q <= '0;
    end else begin
      pin_req_q <= reg_req;
      pin_we_q <= reg_we;
      pin_addr_q <= reg_addr;
      pin_wdata_q <= reg_wdata;
    end
  end

  // Decode in the control domain

  logic       ctl_space;
  logic       ctl_valid;
  logic       core_register;
  logic       core_readonly;
  logic       core_space;
  logic       core_valid;
  logic       core_unavailable;
  logic [7:0] offset;

  assign offset = pin_addr_q[7:0];
  assign ctl_space = (pin_addr_q[15:8] == 8'h00);
  assign ctl_valid = ctl_space & ((offset == 8'h01) | (~pin_we_q & ((offset == 8'h00) | (offset == 8'h02))));

  assign core_register = (pin_addr_q[15:8] == 8'h01) & ((offset <= STATUS) | ((offset >= BURSTS_DONE) & (offset <= GAPS)));
  assign core_readonly = (pin_addr_q[15:8] == 8'h01) & (offset == STATUS);
  assign core_space = core_register | (pin_addr_q[15:8] == 8'h02) | (pin_addr_q[15:8] == 8'h03) | (pin_addr_q[15:8] == 8'h04);
  assign core_valid = core_space & ~(pin_we_q & (core_readonly | (pin_addr_q[15:8] == 8'h03) | (pin_addr_q[15:8] == 8'h04)));
  assign core_unavailable = clock_stop[1] | clock_stopped[1] | domain_in_reset[1];

  // Control domain sequencer

  typedef enum logic [1:0] {
    CTL_IDLE,
    CTL_REQUEST,
    CTL_WAIT,
    CTL_RESPOND
  } ctl_state_t;

  ctl_state_t  ctl_state_q;
  logic [5:0]  wait_count_q;
  logic        core_req_q;
  logic        access_seq_q;
  logic        access_we_q;
  logic [10:0] access_addr_q;
  logic [31:0] access_wdata_q;
  logic        core_ack_q;
  logic        core_ack_sync;
  logic        answer_seq_q;
  logic        answer_seq_sync;
  logic [31:0] answer_rdata_q;
  logic        answer_match;
  logic        pass_access;

  // The sequence bit changes a cycle before the acknowledge rises
  bd_sync #(.WIDTH(2)) u_ack_sync (
    .clk   (clk_ctl),
    .rst_n (ctl_rst_n),
    .d     ({core_ack_q, answer_seq_q}),
    .q     ({core_ack_sync, answer_seq_sync})
  );

  // Accept only the answer to the access now waiting, so that a late answer is dropped
  assign answer_match = core_ack_sync & (answer_seq_sync == access_seq_q);

  assign pass_access = (ctl_state_q == CTL_IDLE) & pin_req_q & ~ctl_valid & core_valid & ~core_unavailable;

  // Hold the access for the core. It has no reset, because a clk_ctl reset can fall while the request is still in
  // the core's synchronizer, and the core decodes these flops in the cycle in which it takes the request.
  always_ff @(posedge clk_ctl) begin
    if (pass_access) begin
      access_we_q <= pin_we_q;
      access_addr_q <= pin_addr_q[10:0];
      access_wdata_q <= pin_wdata_q;
    end
  end

  always_ff @(posedge clk_ctl or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      ctl_state_q <= CTL_IDLE;
      wait_count_q <= '0;
      core_req_q <= 1'b0;
      access_seq_q <= 1'b0;
      clock_stop <= '0;
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (ctl_state_q)
        CTL_IDLE: begin
          if (pin_req_q) begin
            reg_rdata <= '0;
            reg_err <= 1'b0;
            ctl_state_q <= CTL_RESPOND;

            // Answer control registers at once
            if (ctl_valid) begin
              reg_ack <= 1'b1;
              if (pin_we_q) begin
                clock_stop <= pin_wdata_q[2:0];
              end else if (offset == 8'h00) begin
                reg_rdata <= BLOCK_ID;
              end else if (offset == 8'h01) begin
                reg_rdata <= {29'd0, clock_stop};
              end else begin
                reg_rdata <= {25'd0, domain_in_reset, 1'b0, clock_stopped};
              end

            // Pass core accesses on while the core runs
            end else if (pass_access) begin
              access_seq_q <= ~access_seq_q;
              wait_count_q <= '0;
              ctl_state_q <= CTL_REQUEST;

            // Refuse everything else
            end else begin
              reg_ack <= 1'b1;
              reg_err <= 1'b1;
            end
          end
        end

        CTL_REQUEST: begin
          core_req_q <= 1'b1;
          ctl_state_q <= CTL_WAIT;
        end

        CTL_WAIT: begin
          wait_count_q <= wait_count_q + 6'd1;
          if (answer_match) begin
            core_req_q <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= answer_rdata_q;
            ctl_state_q <= CTL_RESPOND;
          end else if (wait_count_q == TIME_OUT) begin
            core_req_q <= 1'b0;
            reg_ack <= 1'b1;
            reg_err <= 1'b1;
            ctl_state_q <= CTL_RESPOND;
          end
        end

        default: begin
          if (!pin_req_q) begin
            reg_ack <= 1'b0;
            ctl_state_q <= CTL_IDLE;
          end
        end
      endcase
    end
  end

  // Core side sequencer

  typedef enum logic [3:0] {
    CORE_IDLE,
    CORE_PLAN_GRANT,
    CORE_PLAN_WORD1,
    CORE_PLAN_READ,
    CORE_RAM_GRANT,
    CORE_CAPTURE,
    CORE_SELECT,
    CORE_ANSWER,
    CORE_DONE
  } core_state_t;

  core_state_t core_state_q;
  logic        core_req_sync;
  logic        request_seq_sync;
  logic        serving_seq_q;
  logic [7:0]  serving_offset_q;
  logic [31:0] serving_wdata_q;
  logic [31:0] staged_word_q;
  logic [7:0]  loaded_value_q;
  logic        capture_wgt_q;
  logic        capture_plan_q;
  logic        capture_register_q;
  logic [31:0] core_rdata;
  logic [31:0] plan_word_q;
  logic [31:0] estimate_word_q;
  logic [31:0] weight_word_q;
  logic [2:0]  request_space;
  logic [7:0]  request_offset;
  logic        selected_read;

  logic [15:0] bursts_done_q;
  logic [15:0] bursts_lost_q;
  logic [15:0] bursts_missed_q;
  logic [15:0] slots_skipped_q;
  logic [15:0] gaps_q;

  // The sequence bit changes a cycle before the request rises
  bd_sync #(.WIDTH(2)) u_req_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     ({core_req_q, access_seq_q}),
    .q     ({core_req_sync, request_seq_sync})
  );

  assign request_space = access_addr_q[10:8];
  assign request_offset = access_addr_q[7:0];

  // Read core registers
  always_comb begin
    case (request_offset)
      CORE_CONTROL: core_rdata = {31'd0, core_run};
      THRESHOLD: core_rdata = {16'd0, threshold};
      NOISE: core_rdata = {8'd0, noise};
      SLOT_LOAD: core_rdata = {aligned, 23'd0, loaded_value_q};
      STATUS: core_rdata = {30'd0, slot_load_armed, aligned};
      BURSTS_DONE: core_rdata = {16'd0, bursts_done_q};
      BURSTS_LOST: core_rdata = {16'd0, bursts_lost_q};
      BURSTS_MISSED: core_rdata = {16'd0, bursts_missed_q};
      SLOTS_SKIPPED: core_rdata = {16'd0, slots_skipped_q};
      GAPS: core_rdata = {16'd0, gaps_q};
      default: core_rdata = '0;
    endcase
  end

  // Capture the three read buses with no logic in front, to keep the select off the RAM paths
  always_ff @(posedge clk_core) begin
    plan_word_q <= plan_rdata;
    estimate_word_q <= est_rdata;
    weight_word_q <= wgt_rdata;
  end

  assign selected_read = (request_space == SPACE_EST) | (request_space == SPACE_WGT)
                         | (~access_we_q & ((request_space == SPACE_CORE) | (request_space == SPACE_PLAN)));

  // Load the answer, with no reset, and load a read's word only in CORE_SELECT. A core reset can fall while the
  // acknowledge of the last answer is still in the clk_ctl synchronizer, and the control side can then take the word
  // up to two clk_ctl cycles later (80 ns). An access served again after a two-cycle reset reaches CORE_SELECT no
  // earlier than 91 ns after the reset fell.
  always_ff @(posedge clk_core) begin
    if (core_state_q == CORE_IDLE && core_req_sync && !selected_read) begin
      answer_rdata_q <= '0;
    end else if (core_state_q == CORE_SELECT) begin
      if (capture_register_q) begin
        answer_rdata_q <= core_rdata;
      end else if (capture_plan_q) begin
        answer_rdata_q <= plan_word_q;
      end else if (capture_wgt_q) begin
        answer_rdata_q <= weight_word_q;
      end else begin
        answer_rdata_q <= estimate_word_q;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      core_state_q <= CORE_IDLE;
      core_ack_q <= 1'b0;
      serving_seq_q <= 1'b0;
      serving_offset_q <= '0;
      serving_wdata_q <= '0;
      answer_seq_q <= 1'b0;
      staged_word_q <= '0;
      loaded_value_q <= '0;
      capture_wgt_q <= 1'b0;
      capture_plan_q <= 1'b0;
      capture_register_q <= 1'b0;
      core_run <= 1'b0;
      threshold <= '0;
      noise <= '0;
      slot_load <= 1'b0;
      slot_load_value <= '0;
      plan_en <= 1'b0;
      plan_we <= 1'b0;
      plan_addr <= '0;
      plan_wdata <= '0;
      plan_wr_req <= 1'b0;
      est_rd_req <= 1'b0;
      est_rd_addr <= '0;
      wgt_rd_req <= 1'b0;
      wgt_rd_addr <= '0;
    end else begin
      slot_load <= 1'b0;
      plan_en <= 1'b0;
      plan_we <= 1'b0;

      case (core_state_q)
        CORE_IDLE: begin
          if (core_req_sync) begin
            serving_seq_q <= request_seq_sync;
            serving_offset_q <= request_offset;
            serving_wdata_q <= access_wdata_q;
            core_state_q <= CORE_ANSWER;

            // Core registers, read in CORE_SELECT
            if (request_space == SPACE_CORE) begin
              capture_register_q <= ~access_we_q;
              if (!access_we_q) begin
                core_state_q <= CORE_SELECT;
              end else begin
                case (request_offset)
                  CORE_CONTROL: core_run <= access_wdata_q[0];
                  THRESHOLD: threshold <= access_wdata_q[15:0];
                  NOISE: noise <= access_wdata_q[23:0];
                  SLOT_LOAD: begin
                    slot_load <= 1'b1;
                    slot_load_value <= access_wdata_q[7:0];
                    loaded_value_q <= access_wdata_q[7:0];
                  end
                  default: ;
                endcase
              end

            // Plan writes, word 0 staged until word 1 arrives
            end else if (request_space == SPACE_PLAN && access_we_q) begin
              if (!request_offset[0]) begin
                staged_word_q <= access_wdata_q;
              end else begin
                plan_wr_req <= 1'b1;
                core_state_q <= CORE_PLAN_GRANT;
              end

            // Plan reads on the own port
            end else if (request_space == SPACE_PLAN) begin
              plan_en <= 1'b1;
              plan_addr <= request_offset;
              capture_register_q <= 1'b0;
              capture_plan_q <= 1'b1;
              core_state_q <= CORE_PLAN_READ;

            // Estimate and weight reads through their port owners
            end else if (request_space == SPACE_EST || request_space == SPACE_WGT) begin
              capture_register_q <= 1'b0;
              capture_plan_q <= 1'b0;
              capture_wgt_q <= (request_space == SPACE_WGT);
              est_rd_req <= (request_space == SPACE_EST);
              est_rd_addr <= request_offset;
              wgt_rd_req <= (request_space == SPACE_WGT);
              wgt_rd_addr <= request_offset;
              core_state_q <= CORE_RAM_GRANT;
            end

            // Any other space answers at once, so that the core never waits for a grant that nobody asked for
          end
        end

        CORE_PLAN_GRANT: begin
          if (!core_req_sync) begin
            plan_wr_req <= 1'b0;
            core_state_q <= CORE_IDLE;
          end else if (plan_wr_grant) begin
            plan_wr_req <= 1'b0;
            plan_en <= 1'b1;
            plan_we <= 1'b1;
            plan_addr <= {serving_offset_q[7:1], 1'b0};
            plan_wdata <= staged_word_q;
            core_state_q <= CORE_PLAN_WORD1;
          end
        end

        CORE_PLAN_WORD1: begin
          plan_en <= 1'b1;
          plan_we <= 1'b1;
          plan_addr <= serving_offset_q;
          plan_wdata <= serving_wdata_q;
          core_state_q <= CORE_ANSWER;
        end

        CORE_PLAN_READ: begin
          core_state_q <= core_req_sync ? CORE_CAPTURE : CORE_IDLE;
        end

        // Drop a read whose request has fallen, from a clk_ctl reset or the control side's time-out, so that a
        // late answer can never be taken for the next access, which may carry the same sequence bit
        CORE_RAM_GRANT: begin
          if (!core_req_sync) begin
            est_rd_req <= 1'b0;
            wgt_rd_req <= 1'b0;
            core_state_q <= CORE_IDLE;
          end else if ((est_rd_req && est_rd_grant) || (wgt_rd_req && wgt_rd_grant)) begin
            est_rd_req <= 1'b0;
            wgt_rd_req <= 1'b0;
            core_state_q <= CORE_CAPTURE;
          end
        end

        // Wait for the read data to reach its capture register
        CORE_CAPTURE: begin
          core_state_q <= core_req_sync ? CORE_SELECT : CORE_IDLE;
        end

        CORE_SELECT: begin
          core_state_q <= core_req_sync ? CORE_ANSWER : CORE_IDLE;
        end

        CORE_ANSWER: begin
          if (core_req_sync) begin
            answer_seq_q <= serving_seq_q;
            core_state_q <= CORE_DONE;
          end else begin
            core_state_q <= CORE_IDLE;
          end
        end

        // Hold the answer until the request falls or a newer request arrives
        default: begin
          core_ack_q <= 1'b1;
          if (core_ack_q && (!core_req_sync || (request_seq_sync != answer_seq_q))) begin
            core_ack_q <= 1'b0;
            core_state_q <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Counters, saturating, cleared by any write

  logic clear_done;
  logic clear_lost;
  logic clear_missed;
  logic clear_skipped;
  logic clear_gaps;
  logic counter_write;

  assign counter_write = (core_state_q == CORE_IDLE) & core_req_sync & access_we_q & (request_space == SPACE_CORE);
  assign clear_done = counter_write & (request_offset == BURSTS_DONE);
  assign clear_lost = counter_write & (request_offset == BURSTS_LOST);
  assign clear_missed = counter_write & (request_offset == BURSTS_MISSED);
  assign clear_skipped = counter_write & (request_offset == SLOTS_SKIPPED);
  assign clear_gaps = counter_write & (request_offset == GAPS);

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [4:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + {12'd0, step};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bursts_done_q <= '0;
      bursts_lost_q <= '0;
      bursts_missed_q <= '0;
      slots_skipped_q <= '0;
      gaps_q <= '0;
    end else begin
      bursts_done_q <= clear_done ? '0 : saturating_add(bursts_done_q, {4'd0, burst_done});
      bursts_lost_q <= clear_lost ? '0 : saturating_add(bursts_lost_q, {1'b0, bursts_lost} + {4'd0, burst_dropped});
      bursts_missed_q <= clear_missed ? '0 : saturating_add(bursts_missed_q, {2'd0, bursts_missed});
      slots_skipped_q <= clear_skipped ? '0 : saturating_add(slots_skipped_q, {4'd0, slot_skipped});
      gaps_q <= clear_gaps ? '0 : saturating_add(gaps_q, {4'd0, gap_word});
    end
  end

endmodule
