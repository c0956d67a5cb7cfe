// Memory BIST controller

module mbist_controller #(
  parameter int LANES = 2,
  parameter int MACROS = LANES + 6
) (
  input  logic                clk,
  input  logic                rst_core_n,
  input  logic                bist_start,
  input  logic                start_request,
  input  logic                engine_stopped,
  input  logic                busy,
  input  logic                sender_safe,
  output logic                bist_active,
  output logic                started,
  output logic                refused,
  output logic                done,
  output logic [MACROS-1:0]   macro_pass,
  output logic [MACROS-1:0]   macro_done,
  output logic                bist_cand_en,
  output logic                bist_cand_men,
  output logic                bist_cand_wen,
  output logic                bist_cand_ren,
  output logic [7:0]          bist_cand_addr,
  output logic [31:0]         bist_cand_din,
  input  logic [LANES*32-1:0] cand_rdata,
  output logic                bist_en,
  output logic                bist_men,
  output logic                bist_wen,
  output logic                bist_ren,
  output logic [8:0]          bist_addr,
  output logic [63:0]         bist_din,
  input  logic [127:0]        model_rdata,
  input  logic [255:0]        trace_rdata
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RUN = 2'd1;
  localparam logic [1:0] TAIL = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;

  logic [1:0]        state;
  logic [2:0]        element;
  logic              second_op;
  logic [8:0]        address;
  logic              data_bit;
  logic              pad_start_sync;
  logic              pad_start_seen;
  logic [1:0]        pad_start_settle;
  logic              pad_start_armed;
  logic              start_any;
  logic              accept;
  logic              op_write;
  logic              two_ops;
  logic              down;
  logic              element_end;
  logic              last_op;
  logic              next_down;
  logic              cand_check_1;
  logic              cand_check_2;
  logic              big_check_1;
  logic              big_check_2;
  logic              expect_1;
  logic              expect_2;
  logic [MACROS-1:0] fail;
  logic [MACROS-1:0] mismatch;
  logic              cand_finished;
  logic              big_finished;

  // Synchronize the start pad
  sync_2ff u_start_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (bist_start),
    .q     (pad_start_sync)
  );

  // Arm the edge detector on a low pad
  // The synchronizer leaves reset reading low, so a pad held high through a
  // reset would look like a rising edge. A start counts only after a
  // sampled low level has passed the synchronizer.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pad_start_seen <= 1'b0;
      pad_start_settle <= '0;
      pad_start_armed <= 1'b0;
    end else begin
      pad_start_seen <= pad_start_sync;
      pad_start_settle <= {pad_start_settle[0], 1'b1};
      if (pad_start_settle[1] && !pad_start_sync) begin
        pad_start_armed <= 1'b1;
      end
    end
  end

  // Accept a start only with the engine and sender safe
  assign start_any = start_request || (pad_start_sync && !pad_start_seen && pad_start_armed);
  assign accept = start_any && (state == IDLE) && engine_stopped && !busy && sender_safe;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      started <= 1'b0;
      refused <= 1'b0;
    end else begin
      started <= accept;
      refused <= start_any && !accept;
    end
  end

  // Decode the March C- element
  // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  // Writes of elements 1 and 3 store 1 and reads of elements 2 and 4 expect 1,
  // so one bit serves as write data and expected data.
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign op_write = (element == 3'd0) || second_op;
  assign down = (element == 3'd3) || (element == 3'd4);
  assign next_down = (element == 3'd2) || (element == 3'd3);
  assign element_end = down ? (address == 9'd0) : (address == 9'd511);
  assign last_op = (element == 3'd5) && element_end;

  // Step through the sequence
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= IDLE;
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= RUN;
            element <= '0;
            second_op <= 1'b0;
            address <= '0;
          end
        end
        RUN: begin
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (last_op) begin
              state <= TAIL;
            end else if (element_end) begin
              element <= element + 3'd1;
              address <= next_down ? 9'd511 : 9'd0;
            end else if (down) begin
              address <= address - 9'd1;
            end else begin
              address <= address + 9'd1;
            end
          end
        end
        TAIL: begin
          state <= DRAIN;
        end
        default: begin
          if (big_finished) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign bist_active = (state != IDLE);

  // Drive the BIST ports from flops
  // BIST_EN is raised with the start so that it leads the first operation by
  // one cycle, and dropped one cycle after the last operation.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_en <= 1'b0;
      bist_cand_en <= 1'b0;
      bist_men <= 1'b0;
      bist_cand_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      data_bit <= 1'b0;
    end else begin
      bist_men <= 1'b0;
      bist_cand_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      case (state)
        IDLE: begin
          bist_en <= accept;
          bist_cand_en <= accept;
        end
        RUN: begin
          bist_men <= 1'b1;
          bist_cand_men <= !address[8];
          bist_wen <= op_write;
          bist_ren <= !op_write;
          bist_addr <= address;
          data_bit <= op_write ? element[0] : !element[0];
          if ((element == 3'd5) && (address > 9'd256)) begin
            bist_cand_en <= 1'b0;
          end
        end
        TAIL: begin
          bist_en <= 1'b1;
        end
        default: begin
          bist_en <= 1'b0;
        end
      endcase
    end
  end

  // Serve the candidate tables from the low half
  // A 256x32 runs each element over addresses 0 to 255 and idles while the
  // 512x64 macros cover 256 to 511, so both groups end together.
  assign bist_cand_wen = bist_wen;
  assign bist_cand_ren = bist_ren;
  assign bist_cand_addr = bist_addr[7:0];
  assign bist_cand_din = {32{data_bit}};
  assign bist_din = {64{data_bit}};

  // Delay the expected data to the read register
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cand_check_1 <= 1'b0;
      cand_check_2 <= 1'b0;
      big_check_1 <= 1'b0;
      big_check_2 <= 1'b0;
      expect_1 <= 1'b0;
      expect_2 <= 1'b0;
    end else begin
      cand_check_1 <= bist_cand_men && bist_ren;
      cand_check_2 <= cand_check_1;
      big_check_1 <= bist_men && bist_ren;
      big_check_2 <= big_check_1;
      expect_1 <= data_bit;
      expect_2 <= expect_1;
    end
  end

  // Compare each macro's read register
  for (genvar k = 0; k < LANES; k++) begin : g_cand_compare
    assign mismatch[k] = cand_check_2 && (cand_rdata[k*32 +: 32] != {32{expect_2}});
  end

  for (genvar k = 0; k < 2; k++) begin : g_model_compare
    assign mismatch[LANES+k] = big_check_2 && (model_rdata[k*64 +: 64] != {64{expect_2}});
  end

  for (genvar k = 0; k < 4; k++) begin : g_trace_compare
    assign mismatch[LANES+2+k] = big_check_2 && (trace_rdata[k*64 +: 64] != {64{expect_2}});
  end

  // Decide when each group has compared its last read
  assign cand_finished = (state != IDLE) && !bist_cand_en && !cand_check_1 && !cand_check_2;
  assign big_finished = (state == DRAIN) && !bist_en && !big_check_1 && !big_check_2;

  // Record failures and completion
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fail <= '0;
      macro_done <= '0;
      done <= 1'b0;
    end else if (accept) begin
      fail <= '0;
      macro_done <= '0;
      done <= 1'b0;
    end else begin
      fail <= fail | mismatch;
      if (cand_finished) begin
        macro_done[LANES-1:0] <= '1;
      end
      if (big_finished) begin
        macro_done[MACROS-1:LANES] <= '1;
        done <= 1'b1;
      end
    end
  end

  assign macro_pass = macro_done & ~fail;

endmodule
