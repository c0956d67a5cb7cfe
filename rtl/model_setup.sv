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
  output logic [26:0]   bank_prev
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
  logic [26:0] window_centre;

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

  // Centre the step window
  // With a frame ready at the update's start, this update's frame can only
  // follow that frame, so its window is centred there. The command comes
  // from the sender's registers far across the core and is registered in
  // step 5, a cycle before the bank load.
  always_comb begin
    prev_taken = '0;
    for (int m = 0; m < 16; m++) begin
      if (target_module == 4'(m)) begin
        prev_taken = prev_cmd[27*m +: 27];
      end
    end
  end

  always_ff @(posedge clk) begin
    window_centre <= ready_noted ? ready_cmd : prev_taken;
  end

  assign bank_prev = window_centre;

endmodule
