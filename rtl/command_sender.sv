// Command sender

module command_sender (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         rst_engine_n,
  input  logic         cmd_clock,
  input  logic         rst_cmd_n,
  input  logic         scan_en,
  input  logic         sync_edge,
  input  logic         trip_latched,
  input  logic         engine_stopped,
  input  logic [26:0]  safe_cmd,
  input  logic         update_start,
  input  logic         queue_we,
  input  logic [3:0]   queue_module,
  input  logic [26:0]  queue_cmd,
  input  logic         update_done,
  output logic [431:0] prev_cmd,
  input  logic [3:0]   ready_module,
  output logic         ready_noted,
  output logic [26:0]  ready_cmd,
  output logic         stream_busy,
  output logic         sender_safe,
  output logic         late_event,
  output logic         cmd_frame,
  output logic [13:0]  cmd_data
);

  logic        fill_index;
  logic        fill_discard;
  logic        ready_valid;
  logic        frame_ready;
  logic        sync_pending;
  logic        decide;
  logic        safe_decide;
  logic        request_launch;
  logic        request_toggle;
  logic        request_safe;
  logic        request_buffer;
  logic        request_pending;
  logic        taken_toggle;
  logic        request_seen;
  logic        request_waiting;
  logic        trip_sampled;
  logic        trip_seen;
  logic        trip_rise;
  logic        streaming;
  logic        stream_safe;
  logic        stream_buffer;
  logic [3:0]  next_module;
  logic        next_beat;
  logic        launch_active;
  logic        launch_safe;
  logic        launch_buffer;
  logic [3:0]  launch_module;
  logic        launch_beat;
  logic [26:0] launch_word;
  logic [26:0] current_cmd;
  logic [26:0] buffer_word [2][16];
  logic [26:0] ready_word [2];
  logic [26:0] launch_choice [2];
  logic [15:0] prev_write;

  // Track the fill and ready frames
  // A safe frame, from a sync edge with the engine stopped or from the trip,
  // drops the ready frame and the frame of the update in progress, because
  // both were judged against commands that the safe frame replaces. An
  // update that started with a frame ready was judged against that frame,
  // so its own frame is dropped if that one is still unsent at its end.
  assign safe_decide = decide && (trip_latched || engine_stopped);
  assign frame_ready = update_done && !fill_discard && !trip_latched && !safe_decide
                       && !(ready_noted && ready_valid && !decide);

  always_ff @(posedge clk or negedge rst_engine_n) begin
    if (!rst_engine_n) begin
      fill_index <= 1'b0;
      fill_discard <= 1'b0;
      ready_valid <= 1'b0;
      ready_noted <= 1'b0;
    end else begin
      if (update_start) begin
        fill_discard <= trip_latched || safe_decide;
        ready_noted <= ready_valid;
      end else if (trip_latched || safe_decide) begin
        fill_discard <= 1'b1;
      end
      if (frame_ready) begin
        fill_index <= !fill_index;
        ready_valid <= 1'b1;
      end else if (trip_latched || decide) begin
        ready_valid <= 1'b0;
      end
    end
  end

  // Read the ready frame for the setup stage
  // The update in progress fills the other buffer, so the frame that was
  // ready at its start stays there until the update ends.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ready_word[b] = '0;
      for (int m = 0; m < 16; m++) begin
        if (ready_module == 4'(m)) begin
          ready_word[b] = buffer_word[b][m];
        end
      end
    end
  end

  assign ready_cmd = fill_index ? ready_word[0] : ready_word[1];

  // Fill the frame buffers
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar m = 0; m < 16; m++) begin : g_module
      logic        write_clock;
      logic [26:0] word;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (queue_we && (fill_index == 1'(b)) && (queue_module == 4'(m))),
        .test_enable (scan_en),
        .gated_clk   (write_clock)
      );

      always_ff @(posedge write_clock or negedge rst_core_n) begin
        if (!rst_core_n) begin
          word <= '0;
        end else begin
          word <= queue_cmd;
        end
      end

      assign buffer_word[b][m] = word;
    end
  end

  // Decide the frame at each sync edge
  // A sync edge that arrives during a stream waits for the stream to end,
  // so a safe frame started by a trip never hides a half-cycle.
  assign request_pending = request_toggle ^ taken_toggle;
  assign stream_busy = request_launch || request_pending || streaming;
  assign decide = sync_pending && !stream_busy;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sync_pending <= 1'b0;
      request_launch <= 1'b0;
      request_safe <= 1'b0;
      request_buffer <= 1'b0;
      late_event <= 1'b0;
    end else begin
      sync_pending <= sync_edge || (sync_pending && !decide);
      late_event <= decide && !trip_latched && !engine_stopped && !ready_valid;
      request_launch <= decide && (trip_latched || engine_stopped || ready_valid);
      if (decide && (trip_latched || engine_stopped)) begin
        request_safe <= 1'b1;
      end else if (decide && ready_valid) begin
        request_safe <= 1'b0;
        request_buffer <= !fill_index;
      end
    end
  end

  // Pass the request to the command clock
  // The toggle moves one cycle after the frame choice, so the choice is
  // stable at whichever command clock edge first sees the toggle.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_toggle <= 1'b0;
    end else if (request_launch) begin
      request_toggle <= !request_toggle;
    end
  end

  assign sender_safe = !((request_launch && !request_safe) || (request_pending && !request_safe) || (streaming && !stream_safe));

  // Sample the core clock requests
  // Edges of the two clocks coincide, so the request toggle and the trip
  // enter through a flop each before any logic of this domain uses them.
  always_ff @(posedge cmd_clock or negedge rst_cmd_n) begin
    if (!rst_cmd_n) begin
      request_seen <= 1'b0;
      trip_sampled <= 1'b0;
      trip_seen <= 1'b0;
    end else begin
      request_seen <= request_toggle;
      trip_sampled <= trip_latched;
      trip_seen <= trip_sampled;
    end
  end

  assign request_waiting = request_seen ^ taken_toggle;

  // Choose the next beat
  // A trip that latches restarts the link at once with a safe frame, so the
  // beat in flight is the last one of the abandoned command. A frame chosen
  // just before the trip latched is sent safe as well.
  assign trip_rise = trip_sampled && !trip_seen;

  always_comb begin
    launch_active = 1'b0;
    launch_safe = 1'b1;
    launch_buffer = 1'b0;
    launch_module = '0;
    launch_beat = 1'b0;
    if (trip_rise) begin
      launch_active = 1'b1;
    end else if (streaming) begin
      launch_active = 1'b1;
      launch_safe = stream_safe;
      launch_buffer = stream_buffer;
      launch_module = next_module;
      launch_beat = next_beat;
    end else if (request_waiting) begin
      launch_active = 1'b1;
      launch_safe = request_safe || trip_sampled;
      launch_buffer = request_buffer;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      launch_choice[b] = '0;
      for (int m = 0; m < 16; m++) begin
        if (launch_module == 4'(m)) begin
          launch_choice[b] = buffer_word[b][m];
        end
      end
    end
  end

  assign launch_word = launch_safe ? safe_cmd : (launch_buffer ? launch_choice[1] : launch_choice[0]);

  // Stream the beats
  always_ff @(posedge cmd_clock or negedge rst_cmd_n) begin
    if (!rst_cmd_n) begin
      taken_toggle <= 1'b0;
      streaming <= 1'b0;
      stream_safe <= 1'b1;
      stream_buffer <= 1'b0;
      next_module <= '0;
      next_beat <= 1'b0;
      current_cmd <= '0;
      cmd_frame <= 1'b0;
      cmd_data <= '0;
    end else begin
      if (trip_rise || !streaming) begin
        taken_toggle <= request_seen;
      end
      if (!launch_active) begin
        streaming <= 1'b0;
        cmd_frame <= 1'b0;
        cmd_data <= '0;
      end else begin
        streaming <= !(launch_beat && (launch_module == 4'd15));
        stream_safe <= launch_safe;
        stream_buffer <= launch_buffer;
        next_module <= launch_beat ? launch_module + 4'd1 : launch_module;
        next_beat <= !launch_beat;
        if (!launch_beat) begin
          current_cmd <= launch_word;
          cmd_frame <= (launch_module == 4'd0);
          cmd_data <= launch_word[13:0];
        end else begin
          cmd_frame <= 1'b0;
          cmd_data <= {^current_cmd, current_cmd[26:14]};
        end
      end
    end
  end

  // Record each command once both beats are out
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      prev_write[m] = launch_active && launch_beat && (launch_module == 4'(m));
    end
  end

  for (genvar m = 0; m < 16; m++) begin : g_prev
    logic        write_clock;
    logic [26:0] word;

    clock_gate u_gate (
      .clk         (cmd_clock),
      .enable      (prev_write[m]),
      .test_enable (scan_en),
      .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock or negedge rst_cmd_n) begin
      if (!rst_cmd_n) begin
        word <= '0;
      end else begin
        word <= current_cmd;
      end
    end

    assign prev_cmd[27*m +: 27] = word;
  end

endmodule
