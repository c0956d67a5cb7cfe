// Model setup

module model_setup (
  input  logic          clk,
  input  logic          rst_engine_n,
  input  logic          setup_start,
  input  logic [3:0]    setup_module,
  output logic          setup_busy,
  output logic [3:0]    target_module,
  input  logic [15:0]   a_v1,
  input  logic [15:0]   a_v2,
  input  logic [23:0]   q_target,
  input  logic [8:0]    step_limit,
  input  logic [431:0]  prev_cmd,
  input  logic          ready_noted,
  input  logic [26:0]   ready_cmd,
  output logic          model_ren,
  output logic [8:0]    model_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]  model_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          bank_load,
  output logic [1:0]    bank_tag,
  output logic [11:0]   bank_a1,
  output logic [11:0]   bank_a2,
  output logic [47:0]   bank_thr,
  output logic [15:0]   bank_w,
  output logic [23:0]   bank_q_target,
  output logic [26:0]   bank_low,
  output logic [26:0]   bank_high,
  output logic [26:0]   bank_base
);

  logic [6:0]  step;
  logic [15:0] voltage;
  logic [15:0] gain;
  logic [15:0] product_lo;
  logic [23:0] product_hi;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] product_lo_full;
  logic [24:0] product_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] a1_held;
  logic [26:0] prev_taken;
  logic [26:0] prev_held;
  logic [26:0] base_held;

  // Sequence one module
  // step[0]: record address, step[1]: macro read, step[3]: read data in the
  // read register, operands v1 and g, step[4]: a1 product, operands v2 and
  // ng, step[5]: a2 product, step[6]: bank load.
  always_ff @(posedge clk or negedge rst_engine_n) begin
    if (!rst_engine_n) begin
      step <= '0;
      target_module <= '0;
    end else begin
      step <= {step[5:0], setup_start};
      if (setup_start) begin
        target_module <= setup_module;
      end
    end
  end

  assign setup_busy = |step;
  assign model_ren = step[1];
  assign bank_load = step[6];

  // Address the record of the module's voltage bin
  always_ff @(posedge clk) begin
    model_addr <= {target_module, a_v1[15:11]};
  end

  // Register the multiplier operands
  // The sample store's read mux and the record's wires from the macros end
  // here, so the multiplier starts from local registers.
  always_ff @(posedge clk) begin
    voltage <= step[3] ? a_v1 : a_v2;
    gain <= step[3] ? model_rdata[15:0] : model_rdata[31:16];
  end

  // Slope products, partial products of the gain halves
  // One multiplier forms v1 * g and then v2 * ng. Bits 7:0 of the low
  // product never carry into bit 20, so they are dropped.
  assign product_lo_full = voltage * gain[7:0];

  always_ff @(posedge clk) begin
    product_lo <= product_lo_full[23:8];
    product_hi <= voltage * gain[15:8];
  end

  // Complete a1 = (v1 * g) >> 20 and a2 = (v2 * ng) >> 20
  assign product_sum = {9'd0, product_lo} + {1'b0, product_hi};

  always_ff @(posedge clk) begin
    if (step[5]) begin
      a1_held <= product_sum[23:12];
    end
  end

  assign bank_a1 = a1_held;
  assign bank_a2 = product_sum[23:12];

  // Broadcast the bank contents
  // The record stays in the macro read register until the next read, so
  // thresholds and weight are taken from it directly.
  assign bank_tag = 2'(target_module % 4'd3);
  assign bank_thr = model_rdata[79:32];
  assign bank_w = model_rdata[95:80];
  assign bank_q_target = q_target;

  // Bound the step window
  // A frame that was ready at the update's start can still stream before
  // this update's frame, or be replaced by it, so every candidate must lie
  // within the step limit of both the last command sent and that frame's.
  always_comb begin
    prev_taken = '0;
    for (int m = 0; m < 16; m++) begin
      if (target_module == 4'(m)) begin
        prev_taken = prev_cmd[27*m +: 27];
      end
    end
  end

  // Register the window commands
  // They come from the sender's registers far across the core, so they are
  // taken a cycle before the bank load, in step 5.
  always_ff @(posedge clk) begin
    prev_held <= prev_taken;
    base_held <= ready_noted ? ready_cmd : prev_taken;
  end

  assign bank_base = base_held;

  always_comb begin
    for (int f = 0; f < 3; f++) begin
      logic [8:0]  prev_field;
      logic [8:0]  base_field;
      logic [9:0]  high_sum;
      logic [9:0]  low_difference;
      prev_field = prev_held[9*f +: 9];
      base_field = base_held[9*f +: 9];
      high_sum = {1'b0, (prev_field < base_field) ? prev_field : base_field} + {1'b0, step_limit};
      low_difference = {1'b0, (prev_field > base_field) ? prev_field : base_field} - {1'b0, step_limit};
      bank_high[9*f +: 9] = high_sum[9] ? 9'd511 : high_sum[8:0];
      bank_low[9*f +: 9] = low_difference[9] ? 9'd0 : low_difference[8:0];
    end
  end

endmodule
