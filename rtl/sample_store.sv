// Sample store

module sample_store (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic [15:0] word_data,
  input  logic        engine_running,
  output logic        frame_pending,
  input  logic        frame_take,
  output logic        frame_complete,
  output logic        frame_error,
  input  logic [3:0]  a_module,
  output logic [15:0] a_v1,
  output logic [15:0] a_v2,
  output logic [15:0] a_i,
  input  logic [3:0]  b_module,
  output logic [15:0] b_v1,
  output logic [15:0] b_v2,
  output logic [15:0] b_i
);

  logic        in_frame;
  logic [3:0]  module_index;
  logic [1:0]  part;
  logic        last_word;
  logic        take;
  logic [15:0] write_v1;
  logic [15:0] write_v2;
  logic [15:0] write_i;
  logic [15:0] fill_v1_clock;
  logic [15:0] fill_v2_clock;
  logic [15:0] fill_i_clock;
  logic        engine_v1_clock;
  logic        engine_v2_clock;
  logic        engine_i_clock;
  logic [15:0] fill_v1 [16];
  logic [15:0] fill_v2 [16];
  logic [15:0] fill_i [16];
  logic [15:0] engine_v1 [16];
  logic [15:0] engine_v2 [16];
  logic [15:0] engine_i [16];

  // Track the word position
  // Word 3m is v1 of module m, 3m + 1 its v2 and 3m + 2 its current.
  assign last_word = in_frame && (module_index == 4'd15) && (part == 2'd2);

  always_ff @(posedge clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      in_frame <= 1'b0;
      module_index <= '0;
      part <= '0;
    end else if (word_valid && word_first) begin
      in_frame <= 1'b1;
      module_index <= '0;
      part <= 2'd1;
    end else if (word_valid && in_frame) begin
      in_frame <= !last_word;
      module_index <= (part == 2'd2) ? module_index + 4'd1 : module_index;
      part <= (part == 2'd2) ? 2'd0 : part + 2'd1;
    end
  end

  // Report complete and broken frames
  // A first word while a frame is open means adc_frame came early, so the
  // partial frame is dropped and counted.
  always_ff @(posedge clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      frame_complete <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      frame_complete <= word_valid && !word_first && last_word;
      frame_error <= word_valid && word_first && in_frame;
    end
  end

  // Hold a complete frame until the engine takes it
  // The next frame overwrites the fill buffer, so its first word withdraws
  // a frame that is still waiting. A frame is held only while the engine
  // runs, so a restart waits for a frame that completes after it.
  assign take = frame_take && frame_pending;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_pending <= 1'b0;
    end else if (word_valid && !word_first && last_word && engine_running) begin
      frame_pending <= 1'b1;
    end else if (take || (word_valid && word_first) || !engine_running) begin
      frame_pending <= 1'b0;
    end
  end

  // Decode the fill write
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      write_v1[m] = word_valid && (word_first ? (m == 0) : (in_frame && (module_index == 4'(m)) && (part == 2'd0)));
      write_v2[m] = word_valid && !word_first && in_frame && (module_index == 4'(m)) && (part == 2'd1);
      write_i[m] = word_valid && !word_first && in_frame && (module_index == 4'(m)) && (part == 2'd2);
    end
  end

  // Fill the receive buffer
  for (genvar m = 0; m < 16; m++) begin : g_fill
    logic [15:0] v1_word;
    logic [15:0] v2_word;
    logic [15:0] i_word;

    clock_gate u_v1_gate (
      .clk         (clk),
      .enable      (write_v1[m]),
      .test_enable (scan_en),
      .gated_clk   (fill_v1_clock[m])
    );

    clock_gate u_v2_gate (
      .clk         (clk),
      .enable      (write_v2[m]),
      .test_enable (scan_en),
      .gated_clk   (fill_v2_clock[m])
    );

    clock_gate u_i_gate (
      .clk         (clk),
      .enable      (write_i[m]),
      .test_enable (scan_en),
      .gated_clk   (fill_i_clock[m])
    );

    always_ff @(posedge fill_v1_clock[m] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        v1_word <= '0;
      end else begin
        v1_word <= word_data;
      end
    end

    assign fill_v1[m] = v1_word;

    always_ff @(posedge fill_v2_clock[m] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        v2_word <= '0;
      end else begin
        v2_word <= word_data;
      end
    end

    assign fill_v2[m] = v2_word;

    always_ff @(posedge fill_i_clock[m] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        i_word <= '0;
      end else begin
        i_word <= word_data;
      end
    end

    assign fill_i[m] = i_word;
  end

  // Copy the pending frame to the engine buffer
  clock_gate u_engine_v1_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (engine_v1_clock)
  );

  clock_gate u_engine_v2_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (engine_v2_clock)
  );

  clock_gate u_engine_i_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (engine_i_clock)
  );

  always_ff @(posedge engine_v1_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int m = 0; m < 16; m++) begin
        engine_v1[m] <= '0;
      end
    end else begin
      for (int m = 0; m < 16; m++) begin
        engine_v1[m] <= fill_v1[m];
      end
    end
  end

  always_ff @(posedge engine_v2_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int m = 0; m < 16; m++) begin
        engine_v2[m] <= '0;
      end
    end else begin
      for (int m = 0; m < 16; m++) begin
        engine_v2[m] <= fill_v2[m];
      end
    end
  end

  always_ff @(posedge engine_i_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int m = 0; m < 16; m++) begin
        engine_i[m] <= '0;
      end
    end else begin
      for (int m = 0; m < 16; m++) begin
        engine_i[m] <= fill_i[m];
      end
    end
  end

  // Read the engine buffer
  always_comb begin
    a_v1 = '0;
    a_v2 = '0;
    a_i = '0;
    b_v1 = '0;
    b_v2 = '0;
    b_i = '0;
    for (int m = 0; m < 16; m++) begin
      if (a_module == 4'(m)) begin
        a_v1 = engine_v1[m];
        a_v2 = engine_v2[m];
        a_i = engine_i[m];
      end
      if (b_module == 4'(m)) begin
        b_v1 = engine_v1[m];
        b_v2 = engine_v2[m];
        b_i = engine_i[m];
      end
    end
  end

endmodule
