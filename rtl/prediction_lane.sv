// Prediction lane

module prediction_lane (
  input  logic        clk,
  input  logic        rst_engine_n,
  input  logic        scan_en,
  input  logic        lane_enable,
  input  logic        issue_valid,
  input  logic [1:0]  issue_tag,
  input  logic        issue_fine,
  input  logic        issue_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cand_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]  step_limit,
  input  logic        bank_load,
  input  logic [1:0]  bank_tag,
  input  logic [11:0] bank_a1,
  input  logic [11:0] bank_a2,
  input  logic [47:0] bank_thr,
  input  logic [15:0] bank_w,
  input  logic [23:0] bank_q_target,
  input  logic [26:0] bank_prev,
  input  logic        base_load,
  input  logic [1:0]  base_tag,
  input  logic [26:0] base_cmd,
  output logic        key_valid,
  output logic [1:0]  key_tag,
  output logic        key_fine,
  output logic        key_last,
  output logic [25:0] key,
  output logic [26:0] key_cmd
);

  localparam logic [39:0] CHARGE_SIGN_OFFSET = -(40'd2045 << 22);

  logic lane_clk;

  // Candidate control, one entry per stage
  logic        valid_pipe [16];
  logic [1:0]  tag_pipe [16];
  logic        fine_pipe [16];
  logic        last_pipe [16];

  // Command and window flag from stage 3 on
  logic [26:0] cmd_pipe [3:15];
  logic        window_pipe [3:14];

  // Parameter banks
  logic [11:0] a1_bank [3];
  logic [11:0] a2_bank [3];
  logic [47:0] thr_bank [3];
  logic [15:0] w_bank [3];
  logic [23:0] q_target_bank [3];
  logic [26:0] prev_bank [3];
  logic [26:0] base_bank [3];

  // Stage 2
  logic signed [9:0]  step_offset [3];
  logic signed [9:0]  step_offset_s2 [3];

  // Stage 3
  logic [26:0]        base_s3;
  logic [26:0]        prev_s3;
  logic signed [10:0] value [3];
  logic signed [11:0] delta [3];
  logic [2:0]         field_ok;

  // Stage 4
  logic [9:0]  edge_sum;
  logic [8:0]  t3_s4;
  logic        wrap_s4;
  logic        le12_s4;
  logic        le13_s4;
  logic        eq12_s4;
  logic        eq13_s4;
  logic        eq23_s4;
  logic        nz1_s4;
  logic        nz2_s4;
  logic        nz3_s4;

  // Stage 5
  logic [11:0]        a1_s5;
  logic [11:0]        a2_s5;
  logic signed [13:0] slope_pp;
  logic signed [13:0] slope_pn;
  logic signed [13:0] slope_p0;
  logic signed [13:0] slope_0p;
  logic signed [13:0] slope_0n;
  logic [1:0]         rank [1:3];
  logic [1:0]         first [1:3];
  logic [8:0]         sorted [4];
  logic               level_p [4];
  logic               level_s2 [4];
  logic               level_s3 [4];
  logic               vs_pos [4];
  logic               vs_neg [4];
  logic signed [13:0] slope [4];
  logic [9:0]         length_s5 [4];
  logic signed [13:0] slope_s5 [4];
  logic               vs_pos_s5 [4];
  logic               vs_neg_s5 [4];
  logic [1:0]         first_s5 [1:3];
  logic [1:0]         idle_s5;
  logic               wrap_s5;

  // Stages 6 to 9
  logic signed [18:0] slope_lo_s6 [4];
  logic signed [17:0] slope_hi_s6 [4];
  logic signed [22:0] step_change_s7 [4];
  logic signed [22:0] change_s8 [4];
  logic signed [22:0] pair_sum_s8 [2];
  logic signed [22:0] pair_difference_s8 [2];
  logic               parity;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] negated_start;
  logic signed [23:0] negated_first;
  logic signed [23:0] negated_second;
  logic signed [23:0] third;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [22:0] charge_left [1:2];
  logic signed [22:0] charge_right [3];
  logic               charge_active [3];
  logic               charge_negative [3];
  logic signed [21:0] current_s9 [4];
  logic               parity_s9;
  logic signed [22:0] charge_sum_s9 [3];
  logic [9:0]         charge_length_s9 [3];
  logic               charge_negative_s9 [3];
  logic [8:0]         length_a_pipe [6:8];
  logic [8:0]         length_b_pipe [6:8];
  logic [9:0]         length_c_pipe [6:8];
  logic [1:0]         idle_pipe [6:8];
  logic               vs_pos_pipe [6:8][4];
  logic               vs_neg_pipe [6:8][4];
  logic [1:0]         first_pipe [6:9][1:3];
  logic               wrap_pipe [6:9];

  // Stage 10
  logic [47:0]        thr_s10;
  logic [20:0]        magnitude [1:3];
  logic [20:0]        magnitude_04;
  logic signed [21:0] current_at [1:3];
  logic [1:0]         position [1:3];
  logic               want_plus [1:3];
  logic signed [22:0] excess [4];
  logic [39:0]        charge_rows [32];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [79:0]        charge_pair;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [20:0]        peak_a_s10;
  logic [20:0]        peak_b_s10;
  logic signed [22:0] excess_s10 [4];
  logic [34:0]        charge_sum_part_s10;
  logic [34:0]        charge_carry_part_s10;

  // Stages 11 to 15
  logic [3:0]         leg_met;
  logic [21:0]        deficit [4];
  logic [23:0]        q_target_s11;
  logic [24:0]        target_complement;
  logic [24:0]        difference_sum;
  logic [24:0]        difference_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0]        charge_low;
  logic [12:0]        difference_low;
  logic [13:0]        difference_high;
  logic [16:0]        weight_low;
  logic [8:0]         cost_low;
  logic [16:0]        cost_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [20:0]        peak_s11;
  logic [22:0]        shortfall_pair_s11 [2];
  logic [11:0]        difference_low_s11;
  logic               difference_carry_s11;
  logic [12:0]        difference_sum_s11;
  logic [12:0]        difference_carry_part_s11;
  logic [23:0]        metric_s12;
  logic               zvs_ok_pipe [11:14];
  logic [23:0]        error_s12;
  logic               error_negative_s12;
  logic [15:0]        w_s13;
  logic [39:0]        weight_rows [32];
  logic [79:0]        weight_pair;
  logic [39:0]        weight_sum_s13;
  logic [39:0]        weight_carry_s13;
  logic [7:0]         cost_low_s14;
  logic               cost_carry_s14;
  logic [15:0]        weight_sum_s14;
  logic [15:0]        weight_carry_s14;
  logic [23:0]        cost;

  // Read-to-update check
  logic [4:0]         cycle_stamp;
  logic [4:0]         stamp_pipe [16];

  // Gate the lane clock outside updates
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Shift candidate control
  always_ff @(posedge lane_clk or negedge rst_engine_n) begin
    if (!rst_engine_n) begin
      for (int s = 0; s < 16; s++) begin
        valid_pipe[s] <= 1'b0;
        tag_pipe[s] <= '0;
        fine_pipe[s] <= 1'b0;
        last_pipe[s] <= 1'b0;
      end
    end else begin
      valid_pipe[0] <= issue_valid;
      tag_pipe[0] <= issue_tag;
      fine_pipe[0] <= issue_fine;
      last_pipe[0] <= issue_last;
      for (int s = 1; s < 16; s++) begin
        valid_pipe[s] <= valid_pipe[s-1];
        tag_pipe[s] <= tag_pipe[s-1];
        fine_pipe[s] <= fine_pipe[s-1];
        last_pipe[s] <= last_pipe[s-1];
      end
    end
  end

  // Load parameter banks
  // A bank is written only while no candidate with its tag is in the lane,
  // and the pass base only between the coarse and fine pass of its module.
  always_ff @(posedge lane_clk) begin
    for (int b = 0; b < 3; b++) begin
      if (bank_load && (bank_tag == 2'(b))) begin
        a1_bank[b] <= bank_a1;
        a2_bank[b] <= bank_a2;
        thr_bank[b] <= bank_thr;
        w_bank[b] <= bank_w;
        q_target_bank[b] <= bank_q_target;
        prev_bank[b] <= bank_prev;
        base_bank[b] <= bank_prev;
      end else if (base_load && (base_tag == 2'(b))) begin
        base_bank[b] <= base_cmd;
      end
    end
  end

  // Stage 2: scale coarse offsets to the step window
  always_comb begin
    for (int f = 0; f < 3; f++) begin
      logic signed [8:0]  offset;
      /* verilator lint_off UNUSEDSIGNAL */
      logic signed [17:0] product;
      /* verilator lint_on UNUSEDSIGNAL */
      offset = cand_rdata[9*f +: 9];
      product = offset * $signed({1'b0, step_limit});
      step_offset[f] = fine_pipe[1] ? 10'(offset) : product[17:8];
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int f = 0; f < 3; f++) begin
      step_offset_s2[f] <= step_offset[f];
    end
  end

  // Stage 3: add the pass base and check the window
  assign base_s3 = tag_pipe[2][1] ? base_bank[2] : (tag_pipe[2][0] ? base_bank[1] : base_bank[0]);
  assign prev_s3 = tag_pipe[2][1] ? prev_bank[2] : (tag_pipe[2][0] ? prev_bank[1] : prev_bank[0]);

  always_comb begin
    for (int f = 0; f < 3; f++) begin
      value[f] = $signed({2'b00, base_s3[9*f +: 9]}) + 11'(step_offset_s2[f]);
      delta[f] = 12'(value[f]) - $signed({3'b000, prev_s3[9*f +: 9]});
      field_ok[f] = (value[f][10:9] == 2'b00) && (delta[f] <= $signed({3'b000, step_limit})) && (-delta[f] <= $signed({3'b000, step_limit}));
    end
  end

  always_ff @(posedge lane_clk) begin
    cmd_pipe[3] <= {value[2][8:0], value[1][8:0], value[0][8:0]};
    window_pipe[3] <= &field_ok;
    for (int s = 4; s < 16; s++) begin
      cmd_pipe[s] <= cmd_pipe[s-1];
    end
    for (int s = 4; s < 15; s++) begin
      window_pipe[s] <= window_pipe[s-1];
    end
  end

  // Stage 4: place the secondary edges and compare the instants
  // The instants are T1 = d1, T2 = d3 and T3 = (d3 + d2) mod 512; T0 = 0.
  // T2 <= T3 exactly when d3 + d2 does not wrap, so no comparator is needed.
  assign edge_sum = {1'b0, cmd_pipe[3][26:18]} + {1'b0, cmd_pipe[3][17:9]};

  always_ff @(posedge lane_clk) begin
    t3_s4 <= edge_sum[8:0];
    wrap_s4 <= edge_sum[9];
    le12_s4 <= cmd_pipe[3][8:0] <= cmd_pipe[3][26:18];
    le13_s4 <= cmd_pipe[3][8:0] <= edge_sum[8:0];
    eq12_s4 <= cmd_pipe[3][8:0] == cmd_pipe[3][26:18];
    eq13_s4 <= cmd_pipe[3][8:0] == edge_sum[8:0];
    eq23_s4 <= cmd_pipe[3][17:9] == 9'd0;
    nz1_s4 <= cmd_pipe[3][8:0] != 9'd0;
    nz2_s4 <= cmd_pipe[3][26:18] != 9'd0;
    nz3_s4 <= edge_sum[8:0] != 9'd0;
  end

  // Stage 5: sort the instants and form levels and slopes
  // rank orders T1..T3 with ties broken by index and places them after
  // T0 = 0. first counts the instants strictly before each one, so the
  // level after instant k holds from sorted position first[k] on, and
  // coincident instants share that position and its current.
  always_comb begin
    rank[1] = 2'(!le12_s4) + 2'(!le13_s4);
    rank[2] = 2'(le12_s4) + 2'(wrap_s4);
    rank[3] = 2'(le13_s4) + 2'(!wrap_s4);
    first[1] = 2'(nz1_s4) + 2'(!le12_s4) + 2'(!le13_s4);
    first[2] = 2'(nz2_s4) + 2'(le12_s4 && !eq12_s4) + 2'(wrap_s4);
    first[3] = 2'(nz3_s4) + 2'(le13_s4 && !eq13_s4) + 2'(!wrap_s4 && !eq23_s4);
  end

  always_comb begin
    sorted[0] = '0;
    for (int p = 1; p < 4; p++) begin
      sorted[p] = '0;
      if (rank[1] == 2'(p - 1)) begin
        sorted[p] = sorted[p] | cmd_pipe[4][8:0];
      end
      if (rank[2] == 2'(p - 1)) begin
        sorted[p] = sorted[p] | cmd_pipe[4][26:18];
      end
      if (rank[3] == 2'(p - 1)) begin
        sorted[p] = sorted[p] | t3_s4;
      end
    end
  end

  // Form the bridge levels per interval
  // Without wrap vs is -1 before T2, 0 up to T3 and +1 after it. With wrap
  // it is 0 before T3, -1 up to T2 and 0 after it.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      level_p[j] = 2'(j) >= first[1];
      level_s2[j] = 2'(j) >= first[2];
      level_s3[j] = 2'(j) >= first[3];
      vs_pos[j] = !wrap_s4 && level_s2[j] && level_s3[j];
      vs_neg[j] = !level_s2[j] && (wrap_s4 ? level_s3[j] : !level_s3[j]);
    end
  end

  // Select each interval slope
  assign a1_s5 = tag_pipe[4][1] ? a1_bank[2] : (tag_pipe[4][0] ? a1_bank[1] : a1_bank[0]);
  assign a2_s5 = tag_pipe[4][1] ? a2_bank[2] : (tag_pipe[4][0] ? a2_bank[1] : a2_bank[0]);
  assign slope_pp = $signed({2'b00, a1_s5}) - $signed({2'b00, a2_s5});
  assign slope_pn = $signed({2'b00, a1_s5}) + $signed({2'b00, a2_s5});
  assign slope_p0 = $signed({2'b00, a1_s5});
  assign slope_0p = -$signed({2'b00, a2_s5});
  assign slope_0n = $signed({2'b00, a2_s5});

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (level_p[j]) begin
        slope[j] = vs_pos[j] ? slope_pp : (vs_neg[j] ? slope_pn : slope_p0);
      end else begin
        slope[j] = vs_pos[j] ? slope_0p : (vs_neg[j] ? slope_0n : 14'sd0);
      end
    end
  end

  // Register interval lengths, slopes and levels
  // Only the last interval can reach 512, when every instant is 0.
  // The interval that starts at T2 has vs = 0 or zero length, so it never
  // carries charge and idle marks it.
  always_ff @(posedge lane_clk) begin
    for (int j = 0; j < 3; j++) begin
      length_s5[j] <= {1'b0, sorted[j+1] - sorted[j]};
    end
    length_s5[3] <= 10'd512 - {1'b0, sorted[3]};
    for (int j = 0; j < 4; j++) begin
      slope_s5[j] <= slope[j];
      vs_pos_s5[j] <= vs_pos[j];
      vs_neg_s5[j] <= vs_neg[j];
    end
    first_s5 <= first;
    idle_s5 <= rank[2] + 2'd1;
    wrap_s5 <= wrap_s4;
  end

  // Carry the three charge lengths, levels and positions
  always_ff @(posedge lane_clk) begin
    length_a_pipe[6] <= length_s5[0][8:0];
    length_b_pipe[6] <= (idle_s5 == 2'd1) ? length_s5[2][8:0] : length_s5[1][8:0];
    length_c_pipe[6] <= (idle_s5 == 2'd3) ? {1'b0, length_s5[2][8:0]} : length_s5[3];
    idle_pipe[6] <= idle_s5;
    vs_pos_pipe[6] <= vs_pos_s5;
    vs_neg_pipe[6] <= vs_neg_s5;
    first_pipe[6] <= first_s5;
    wrap_pipe[6] <= wrap_s5;
    for (int s = 7; s < 9; s++) begin
      length_a_pipe[s] <= length_a_pipe[s-1];
      length_b_pipe[s] <= length_b_pipe[s-1];
      length_c_pipe[s] <= length_c_pipe[s-1];
      idle_pipe[s] <= idle_pipe[s-1];
      vs_pos_pipe[s] <= vs_pos_pipe[s-1];
      vs_neg_pipe[s] <= vs_neg_pipe[s-1];
    end
    for (int s = 7; s < 10; s++) begin
      first_pipe[s] <= first_pipe[s-1];
      wrap_pipe[s] <= wrap_pipe[s-1];
    end
  end

  // Stage 6: slope products, partial products of the length halves
  // Bit 9 of a length is set only when bits 8:0 are clear, so the high
  // partial product is a shift or a 4-bit product.
  always_ff @(posedge lane_clk) begin
    for (int j = 0; j < 4; j++) begin
      slope_lo_s6[j] <= $signed({1'b0, length_s5[j][4:0]}) * slope_s5[j];
      slope_hi_s6[j] <= length_s5[j][9] ? (18'(slope_s5[j]) <<< 4) : $signed({1'b0, length_s5[j][8:5]}) * slope_s5[j];
    end
  end

  // Stage 7: current change over each interval
  always_ff @(posedge lane_clk) begin
    for (int j = 0; j < 4; j++) begin
      step_change_s7[j] <= 23'(slope_lo_s6[j]) + (23'(slope_hi_s6[j]) <<< 5);
    end
  end

  // Stage 8: pair sums and differences of the changes
  // With a1 and a2 below 2^12 the changes add up to at most 512 * 8190 in
  // magnitude over any run of intervals, so every pair fits 23 bits.
  always_ff @(posedge lane_clk) begin
    pair_sum_s8[0] <= step_change_s7[0] + step_change_s7[1];
    pair_sum_s8[1] <= step_change_s7[2] + step_change_s7[3];
    pair_difference_s8[0] <= step_change_s7[0] - step_change_s7[1];
    pair_difference_s8[1] <= step_change_s7[2] - step_change_s7[3];
    change_s8 <= step_change_s7;
  end

  // Stage 9: currents at the sorted instants and current sums
  // Half-wave symmetry gives 2 * I[k] = (D[0] + .. + D[k-1]) - (D[k] + .. + D[3])
  // + parity, where parity is the low bit of the total. Each current is then
  // a sum of two pair terms, rounded so that a single carry-in suffices. The
  // currents at positions 0, 1 and 2 are kept negated and the one at 3 as it
  // is. I4 = -I0 + parity is left to the peak.
  assign parity = pair_sum_s8[0][0] ^ pair_sum_s8[1][0];
  assign negated_start = (24'(pair_sum_s8[0]) + 24'(pair_sum_s8[1])) >>> 1;
  assign negated_first = (24'(pair_sum_s8[1]) - 24'(pair_difference_s8[0])) >>> 1;
  assign negated_second = (24'(pair_sum_s8[1]) - 24'(pair_sum_s8[0])) >>> 1;
  assign third = (24'(pair_sum_s8[0]) + 24'(pair_difference_s8[1]) + 24'sd1) >>> 1;

  // Form the current sums of the three charge intervals
  // I[j] + I[j+1] = (D[0] + .. + D[j-1]) - (D[j+1] + .. + D[3]) + parity.
  always_comb begin
    charge_right[0] = pair_sum_s8[1] + change_s8[1];
    if (idle_pipe[8] == 2'd1) begin
      charge_left[1] = pair_sum_s8[0];
      charge_right[1] = change_s8[3];
    end else begin
      charge_left[1] = change_s8[0];
      charge_right[1] = pair_sum_s8[1];
    end
    charge_left[2] = pair_sum_s8[0];
    charge_right[2] = (idle_pipe[8] == 2'd3) ? -change_s8[3] : change_s8[2];
    charge_active[0] = vs_pos_pipe[8][0] || vs_neg_pipe[8][0];
    charge_negative[0] = vs_neg_pipe[8][0];
    charge_active[1] = (idle_pipe[8] == 2'd1) ? (vs_pos_pipe[8][2] || vs_neg_pipe[8][2]) : (vs_pos_pipe[8][1] || vs_neg_pipe[8][1]);
    charge_negative[1] = (idle_pipe[8] == 2'd1) ? vs_neg_pipe[8][2] : vs_neg_pipe[8][1];
    charge_active[2] = (idle_pipe[8] == 2'd3) ? (vs_pos_pipe[8][2] || vs_neg_pipe[8][2]) : (vs_pos_pipe[8][3] || vs_neg_pipe[8][3]);
    charge_negative[2] = (idle_pipe[8] == 2'd3) ? vs_neg_pipe[8][2] : vs_neg_pipe[8][3];
  end

  always_ff @(posedge lane_clk) begin
    current_s9[0] <= negated_start[21:0];
    current_s9[1] <= negated_first[21:0];
    current_s9[2] <= negated_second[21:0];
    current_s9[3] <= third[21:0];
    parity_s9 <= parity;
    charge_sum_s9[0] <= 23'(parity) - charge_right[0];
    charge_sum_s9[1] <= charge_left[1] - charge_right[1] + 23'(parity);
    charge_sum_s9[2] <= charge_left[2] + charge_right[2] + 23'(parity);
    for (int x = 0; x < 3; x++) begin
      charge_negative_s9[x] <= charge_negative[x];
    end
    charge_length_s9[0] <= charge_active[0] ? {1'b0, length_a_pipe[8]} : 10'd0;
    charge_length_s9[1] <= charge_active[1] ? {1'b0, length_b_pipe[8]} : 10'd0;
    charge_length_s9[2] <= charge_active[2] ? length_c_pipe[8] : 10'd0;
  end

  // Reduce rows to a sum and carry pair
  // A tree of full-adder rows, so the stage carries no long carry chain.
  function automatic logic [79:0] carry_save(input logic [39:0] rows [32], input int count);
    logic [39:0] level [32];
    logic [39:0] reduced [32];
    int remaining;
    int next;
    level = rows;
    remaining = count;
    while (remaining > 2) begin
      next = 0;
      for (int r = 0; r < 32; r++) begin
        reduced[r] = '0;
      end
      for (int r = 0; r < remaining; r += 3) begin
        if (r + 2 < remaining) begin
          reduced[next] = level[r] ^ level[r+1] ^ level[r+2];
          reduced[next+1] = ((level[r] & level[r+1]) | (level[r] & level[r+2]) | (level[r+1] & level[r+2])) << 1;
          next += 2;
        end else begin
          for (int q = r; q < remaining; q++) begin
            reduced[next] = level[q];
            next += 1;
          end
        end
      end
      level = reduced;
      remaining = next;
    end
    return {level[1], level[0]};
  endfunction

  // Stage 10: peak, ZVS excess and charge rows
  // I0 = -floor(total / 2) and I4 = ceil(total / 2), so the larger magnitude
  // of the two is I4 = floor(total / 2) + parity for a non-negative total and
  // -floor(total / 2) otherwise.
  assign thr_s10 = tag_pipe[9][1] ? thr_bank[2] : (tag_pipe[9][0] ? thr_bank[1] : thr_bank[0]);
  assign magnitude_04 = 21'(current_s9[0] ^ {22{current_s9[0][21]}}) + 21'(current_s9[0][21] || parity_s9);

  always_comb begin
    for (int k = 1; k < 4; k++) begin
      magnitude[k] = 21'(current_s9[k][21] ? -current_s9[k] : current_s9[k]);
      position[k] = first_pipe[9][k];
      current_at[k] = current_s9[position[k]];
    end
  end

  // Form the ZVS excess of each leg
  // Legs at 0 and d1 need i <= -thr, the leg at d3 i >= thr, and the leg at
  // T3 either, depending on the wrap of d3 + d2. A current held negated is
  // added with the opposite sign.
  always_comb begin
    want_plus[1] = 1'b1;
    want_plus[2] = 1'b0;
    want_plus[3] = wrap_pipe[9];
    excess[0] = $signed({11'd0, thr_s10[11:0]}) - 23'(current_s9[0]);
    for (int k = 1; k < 4; k++) begin
      logic negate;
      negate = !(want_plus[k] ^ (position[k] != 2'd3));
      excess[k] = $signed({11'd0, thr_s10[12*k +: 12]}) + (23'(current_at[k]) ^ {23{negate}}) + 23'(negate);
    end
  end

  // Build the charge rows
  // A negative level adds length * ~sum plus the length, which is
  // length * -sum. Only the last length can reach 512, so rows 9 and 19 hold
  // the first two of these corrections. Each row has its sign bit inverted
  // in place of a sign extension, and one constant row subtracts 2^22 per
  // row, so the pair is exact modulo 2^35, enough for q2 - q_target.
  always_comb begin
    for (int r = 0; r < 32; r++) begin
      charge_rows[r] = '0;
    end
    for (int x = 0; x < 3; x++) begin
      for (int i = 0; i < ((x < 2) ? 9 : 10); i++) begin
        logic [22:0] term;
        term = charge_length_s9[x][i] ? (charge_sum_s9[x] ^ {23{charge_negative_s9[x]}}) : 23'd0;
        charge_rows[10*x + i] = 40'({!term[22], term[21:0]}) << i;
      end
    end
    for (int x = 0; x < 3; x++) begin
      charge_rows[(x < 2) ? 10*x + 9 : 30] = {30'd0, charge_negative_s9[x] ? charge_length_s9[x] : 10'd0};
    end
    charge_rows[31] = CHARGE_SIGN_OFFSET;
  end

  assign charge_pair = carry_save(charge_rows, 32);

  always_ff @(posedge lane_clk) begin
    peak_a_s10 <= (magnitude[1] > magnitude[2]) ? magnitude[1] : magnitude[2];
    peak_b_s10 <= (magnitude[3] > magnitude_04) ? magnitude[3] : magnitude_04;
    excess_s10 <= excess;
    charge_sum_part_s10 <= charge_pair[34:0];
    charge_carry_part_s10 <= charge_pair[74:40];
  end

  // Stage 11: peak, deficits and q2 - q_target, low half
  // q2 - q_target = (charge + (~q_target << 10) + 2^10) >> 10 fits 25 bits.
  // The low ten charge bits only give a carry, the 2^10 fills the free low
  // bit of the carry row, and the difference is added in two halves across
  // stages 11 and 12.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      leg_met[k] = excess_s10[k][22] || (excess_s10[k] == 23'sd0);
      deficit[k] = excess_s10[k][22] ? 22'd0 : excess_s10[k][21:0];
    end
  end

  assign q_target_s11 = tag_pipe[10][1] ? q_target_bank[2] : (tag_pipe[10][0] ? q_target_bank[1] : q_target_bank[0]);
  assign target_complement = ~{q_target_s11[23], q_target_s11};
  assign difference_sum = charge_sum_part_s10[34:10] ^ charge_carry_part_s10[34:10] ^ target_complement;
  assign difference_carry = {(charge_sum_part_s10[33:10] & charge_carry_part_s10[33:10]) | (charge_sum_part_s10[33:10] & target_complement[23:0]) | (charge_carry_part_s10[33:10] & target_complement[23:0]), 1'b1};
  assign charge_low = {1'b0, charge_sum_part_s10[9:0]} + {1'b0, charge_carry_part_s10[9:0]};
  assign difference_low = {1'b0, difference_sum[11:0]} + {1'b0, difference_carry[11:0]} + {12'd0, charge_low[10]};

  always_ff @(posedge lane_clk) begin
    peak_s11 <= (peak_a_s10 > peak_b_s10) ? peak_a_s10 : peak_b_s10;
    shortfall_pair_s11[0] <= 23'(deficit[0]) + 23'(deficit[1]);
    shortfall_pair_s11[1] <= 23'(deficit[2]) + 23'(deficit[3]);
    zvs_ok_pipe[11] <= &leg_met;
    difference_low_s11 <= difference_low[11:0];
    difference_carry_s11 <= difference_low[12];
    difference_sum_s11 <= difference_sum[24:12];
    difference_carry_part_s11 <= difference_carry[24:12];
  end

  // Stage 12: charge error and metric
  // Four deficits below 2^22 stay below 2^24, so the shortfall needs no
  // saturation. The error is kept as the difference with its bits flipped
  // when negative, and the missing one is added in the weighted product.
  assign difference_high = {1'b0, difference_sum_s11} + {1'b0, difference_carry_part_s11} + {13'd0, difference_carry_s11};

  always_ff @(posedge lane_clk) begin
    error_s12 <= {difference_high[11:0], difference_low_s11} ^ {24{difference_high[12]}};
    error_negative_s12 <= difference_high[12];
    metric_s12 <= zvs_ok_pipe[11] ? 24'(peak_s11) : 24'(shortfall_pair_s11[0]) + 24'(shortfall_pair_s11[1]);
  end

  // Stage 13: weighted error rows
  // The cost is (w * error + metric * 2^16) >> 16, so the metric is one more
  // row. The cost stays below 2^24, so usat24 never acts. A candidate that
  // fails ZVS takes a zero weight, so the same sum gives its shortfall.
  assign w_s13 = !zvs_ok_pipe[12] ? 16'd0 : (tag_pipe[12][1] ? w_bank[2] : (tag_pipe[12][0] ? w_bank[1] : w_bank[0]));

  always_comb begin
    for (int r = 0; r < 32; r++) begin
      weight_rows[r] = '0;
    end
    for (int i = 0; i < 16; i++) begin
      if (w_s13[i]) begin
        weight_rows[i] = 40'(error_s12) << i;
      end
    end
    weight_rows[16] = error_negative_s12 ? 40'(w_s13) : 40'd0;
    weight_rows[17] = {metric_s12, 16'd0};
  end

  assign weight_pair = carry_save(weight_rows, 18);

  always_ff @(posedge lane_clk) begin
    weight_sum_s13 <= weight_pair[39:0];
    weight_carry_s13 <= weight_pair[79:40];
  end

  // Stage 14: cost, low byte
  assign weight_low = {1'b0, weight_sum_s13[15:0]} + {1'b0, weight_carry_s13[15:0]};
  assign cost_low = {1'b0, weight_sum_s13[23:16]} + {1'b0, weight_carry_s13[23:16]} + {8'd0, weight_low[16]};

  always_ff @(posedge lane_clk) begin
    cost_low_s14 <= cost_low[7:0];
    cost_carry_s14 <= cost_low[8];
    weight_sum_s14 <= weight_sum_s13[39:24];
    weight_carry_s14 <= weight_carry_s13[39:24];
  end

  always_ff @(posedge lane_clk) begin
    for (int s = 12; s < 15; s++) begin
      zvs_ok_pipe[s] <= zvs_ok_pipe[s-1];
    end
  end

  // Stage 15: cost and key
  assign cost_high = {1'b0, weight_sum_s14} + {1'b0, weight_carry_s14} + {16'd0, cost_carry_s14};
  assign cost = {cost_high[15:0], cost_low_s14};

  always_ff @(posedge lane_clk) begin
    if (!window_pipe[14]) begin
      key <= '1;
    end else begin
      key <= {1'b0, !zvs_ok_pipe[14], cost};
    end
  end

  // Check the read-to-update bound
  // A stamp of the read cycle follows each candidate, so a key must reach
  // the selector update exactly 16 cycles after its table read.
  always_ff @(posedge clk or negedge rst_engine_n) begin
    if (!rst_engine_n) begin
      cycle_stamp <= '0;
    end else begin
      cycle_stamp <= cycle_stamp + 5'd1;
    end
  end

  always_ff @(posedge lane_clk) begin
    stamp_pipe[0] <= cycle_stamp;
    for (int s = 1; s < 16; s++) begin
      stamp_pipe[s] <= stamp_pipe[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_engine_n && valid_pipe[15]) begin
      assert (5'(cycle_stamp - stamp_pipe[15]) == 5'd16)
      else $error("lane key reached the selector %0d cycles after its read", 5'(cycle_stamp - stamp_pipe[15]));
    end
  end

  assign key_valid = valid_pipe[15];
  assign key_tag = tag_pipe[15];
  assign key_fine = fine_pipe[15];
  assign key_last = last_pipe[15];
  assign key_cmd = cmd_pipe[15];

endmodule
