// Host register bridge

module host_bridge #(
  parameter int LANES = 2,
  parameter int MACROS = LANES + 6
) (
  input  logic                clk,
  input  logic                rst_core_n,
  input  logic                test_mode,

  input  logic                spi_request_toggle,
  input  logic                spi_request_read,
  input  logic [14:0]         spi_request_address,
  input  logic [31:0]         spi_request_write_data,
  output logic [31:0]         spi_read_data,

  input  logic                trip,
  input  logic                sync,
  input  logic [1:0]          leg_id,
  output logic                alert,

  output logic                run,
  output logic                tables_valid,
  output logic                adc_reset,
  output logic                engine_reset,
  output logic                engine_stopped,
  output logic [8:0]          step_limit,
  output logic [15:0]         dev_limit,
  output logic [15:0]         q_ref,
  output logic [7:0]          k_bal,
  output logic [1:0]          cand_set,
  output logic [26:0]         safe_cmd,
  output logic                trip_latched,
  output logic                trip_latched_sync,
  output logic                sync_edge,
  output logic [15:0]         half_index,

  input  logic                busy,
  input  logic                latency_valid,
  input  logic [15:0]         latency,
  input  logic [15:0]         infeasible_mask,
  input  logic                update_done,
  input  logic                result_valid,
  input  logic                result_infeasible,
  input  logic                frame_complete,
  input  logic                frame_error,
  input  logic                late_event,
  input  logic [431:0]        prev_cmd,

  output logic                trace_freeze,
  output logic                trace_release_a,
  output logic                trace_release_b,
  output logic [4:0]          post_trigger,
  output logic                trace_read_request,
  output logic [11:0]         trace_read_address,
  input  logic                trace_read_done,
  input  logic [31:0]         trace_read_data,
  input  logic [31:0]         trace_status,
  input  logic                trace_overflow,

  output logic                bist_start_request,
  input  logic                bist_active,
  input  logic                bist_started,
  input  logic                bist_refused,
  input  logic                bist_done,
  input  logic [MACROS-1:0]   bist_macro_pass,
  input  logic [MACROS-1:0]   bist_macro_done,

  output logic [LANES-1:0]    host_cand_men,
  output logic                host_cand_wen,
  output logic                host_cand_ren,
  output logic [7:0]          host_cand_addr,
  output logic [31:0]         host_cand_din,
  input  logic [LANES*32-1:0] cand_rdata,
  output logic [1:0]          host_model_men,
  output logic                host_model_wen,
  output logic                host_model_ren,
  output logic [8:0]          host_model_addr,
  output logic [63:0]         host_model_din,
  input  logic [127:0]        model_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h424D_5001;

  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_CTRL = 6'h01;
  localparam logic [5:0] REG_STATUS = 6'h02;
  localparam logic [5:0] REG_FLAGS = 6'h03;
  localparam logic [5:0] REG_ALERT_EN = 6'h04;
  localparam logic [5:0] REG_TRIP_CLEAR = 6'h05;
  localparam logic [5:0] REG_BALANCE = 6'h06;
  localparam logic [5:0] REG_LIMITS = 6'h07;
  localparam logic [5:0] REG_SAFE_CMD = 6'h08;
  localparam logic [5:0] REG_CAND_SET = 6'h09;
  localparam logic [5:0] REG_TRACE_CTRL = 6'h0A;
  localparam logic [5:0] REG_TRACE_STATUS = 6'h0B;
  localparam logic [5:0] REG_BIST_CTRL = 6'h0C;
  localparam logic [5:0] REG_BIST_STATUS = 6'h0D;
  localparam logic [5:0] REG_INFEASIBLE_COUNT = 6'h0E;
  localparam logic [5:0] REG_INFEASIBLE = 6'h0F;
  localparam logic [5:0] REG_UPDATE_MAX = 6'h10;
  localparam logic [5:0] REG_UPDATE_LAST = 6'h11;
  localparam logic [5:0] REG_HALF_INDEX = 6'h12;
  localparam logic [5:0] REG_FRAME_ERRORS = 6'h13;
  localparam logic [5:0] REG_LATE_COUNT = 6'h14;
  localparam logic [5:0] REG_UPDATE_COUNT = 6'h15;

  logic        toggle_sync;
  logic        toggle_seen;
  logic        request_valid;
  logic        request_read;
  logic [14:0] request_address;
  logic [31:0] request_data;
  logic        is_register;
  logic        is_cand;
  logic        is_model;
  logic        is_trace;
  logic        macro_open;
  logic        register_write;
  logic        register_read;
  logic        cand_access;
  logic        model_access;
  logic        model_enable;
  logic        trace_access;
  logic        access_refused;
  logic [1:0]  request_lane;
  logic [5:0]  register_address;
  logic [31:0] register_value;
  logic [31:0] bist_status;
  logic [2:0]  macro_read_pipe;
  logic        read_from_model;
  logic [1:0]  read_select;
  logic [31:0] cand_word;
  logic [31:0] model_word;
  logic        start_refused;
  logic        run_start;
  logic        tables_valid_next;
  logic [31:0] model_low_word;
  logic        core_ready;
  logic        trip_set;
  logic        trip_pin_sync;
  logic        trip_clear;
  logic        trip_seen;
  logic        sync_pin_sync;
  logic        sync_seen;
  logic [1:0]  sync_settle;
  logic        sync_armed;
  logic [8:0]  flags;
  logic [8:0]  flag_set;
  logic [8:0]  flag_clear;
  logic [8:0]  alert_enable;
  logic [15:0] infeasible_count;
  logic [15:0] infeasible_last;
  logic [15:0] update_max;
  logic [15:0] update_last;
  logic [15:0] frame_errors;
  logic [15:0] late_count;
  logic [15:0] update_count;

  // Take the SPI request
  // The toggle is synchronized and the hand-off register is sampled only
  // after it has changed, while the SPI side holds it.
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (spi_request_toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      toggle_seen <= 1'b0;
      request_valid <= 1'b0;
      request_read <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      toggle_seen <= toggle_sync;
      request_valid <= toggle_sync ^ toggle_seen;
      if (toggle_sync ^ toggle_seen) begin
        request_read <= spi_request_read;
        request_address <= spi_request_address;
        request_data <= spi_request_write_data;
      end
    end
  end

  // Decode the address map
  assign request_lane = request_address[9:8];
  assign register_address = request_address[5:0];
  assign is_register = (request_address[14:6] == 9'd0);
  assign is_cand = (request_address[14:10] == 5'b00100) && (32'(request_lane) < LANES);
  assign is_model = (request_address[14:11] == 4'b0100);
  assign is_trace = (request_address[14:12] == 3'b100);

  // Open the tables only to a stopped engine
  assign macro_open = !run && !busy && !bist_active;

  assign register_write = request_valid && !request_read && is_register;
  assign register_read = request_valid && request_read && is_register;
  assign cand_access = request_valid && is_cand && macro_open;
  assign model_access = request_valid && is_model && macro_open;
  assign trace_access = request_valid && request_read && is_trace && !bist_active;
  assign access_refused = request_valid && (((is_cand || is_model) && !macro_open) || (request_read && is_trace && bist_active));

  // Drive the candidate tables
  // Address and data come straight from the request register, which holds
  // them until the next request.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      host_cand_men <= '0;
      host_cand_wen <= 1'b0;
      host_cand_ren <= 1'b0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        host_cand_men[k] <= cand_access && (32'(request_lane) == k);
      end
      host_cand_wen <= cand_access && !request_read;
      host_cand_ren <= cand_access && request_read;
    end
  end

  assign host_cand_addr = request_address[7:0];
  assign host_cand_din = request_data;

  // Stage the low word of a model write
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      model_low_word <= '0;
    end else if (model_access && !request_read && !request_address[0]) begin
      model_low_word <= request_data;
    end
  end

  // Drive the model macros
  // A write reaches the macro only with the high word, together with the
  // staged low word.
  assign model_enable = model_access && (request_read || request_address[0]);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      host_model_men <= '0;
      host_model_wen <= 1'b0;
      host_model_ren <= 1'b0;
    end else begin
      host_model_men[0] <= model_enable && !request_address[1];
      host_model_men[1] <= model_enable && request_address[1];
      host_model_wen <= model_enable && !request_read;
      host_model_ren <= model_enable && request_read;
    end
  end

  assign host_model_addr = request_address[10:2];
  assign host_model_din = {request_data, model_low_word};

  // Follow a table read to the read register
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      macro_read_pipe <= '0;
      read_from_model <= 1'b0;
      read_select <= '0;
    end else begin
      macro_read_pipe <= {macro_read_pipe[1:0], (cand_access || model_access) && request_read};
      if (request_valid) begin
        read_from_model <= is_model;
        read_select <= is_model ? request_address[1:0] : request_lane;
      end
    end
  end

  assign cand_word = cand_rdata[32*read_select +: 32];
  assign model_word = model_rdata[32*read_select +: 32];

  // Request a trace read
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      trace_read_request <= 1'b0;
      trace_read_address <= '0;
    end else begin
      trace_read_request <= trace_access;
      if (trace_access) begin
        trace_read_address <= request_address[11:0];
      end
    end
  end

  // Collect BIST status
  always_comb begin
    bist_status = '0;
    bist_status[0] = bist_done;
    bist_status[1] = bist_active;
    for (int k = 0; k < MACROS; k++) begin
      if (k < 8) begin
        bist_status[8+k] = bist_macro_pass[k];
        bist_status[16+k] = bist_macro_done[k];
      end else begin
        bist_status[24+2*(k-8)] = bist_macro_pass[k];
        bist_status[25+2*(k-8)] = bist_macro_done[k];
      end
    end
  end

  // Select the register read value
  always_comb begin
    register_value = '0;
    if (register_address[5:4] == 2'b10) begin
      for (int m = 0; m < 16; m++) begin
        if (register_address[3:0] == 4'(m)) begin
          register_value[26:0] = prev_cmd[27*m +: 27];
        end
      end
    end else begin
      case (register_address)
        REG_ID: register_value = ID_VALUE;
        REG_CTRL: register_value[3:0] = {tables_valid, engine_reset, adc_reset, run};
        REG_STATUS: register_value[9:0] = {leg_id, 2'b00, engine_stopped, tables_valid, bist_active, trip_pin_sync, trip_latched_sync, busy};
        REG_FLAGS: register_value[8:0] = flags;
        REG_ALERT_EN: register_value[8:0] = alert_enable;
        REG_BALANCE: register_value[23:0] = {k_bal, q_ref};
        REG_LIMITS: register_value = {dev_limit, 7'd0, step_limit};
        REG_SAFE_CMD: register_value[26:0] = safe_cmd;
        REG_CAND_SET: register_value[1:0] = cand_set;
        REG_TRACE_CTRL: register_value[12:8] = post_trigger;
        REG_TRACE_STATUS: register_value = trace_status;
        REG_BIST_STATUS: register_value = bist_status;
        REG_INFEASIBLE_COUNT: register_value[15:0] = infeasible_count;
        REG_INFEASIBLE: register_value[15:0] = infeasible_last;
        REG_UPDATE_MAX: register_value[15:0] = update_max;
        REG_UPDATE_LAST: register_value[15:0] = update_last;
        REG_HALF_INDEX: register_value[15:0] = half_index;
        REG_FRAME_ERRORS: register_value[15:0] = frame_errors;
        REG_LATE_COUNT: register_value[15:0] = late_count;
        REG_UPDATE_COUNT: register_value[15:0] = update_count;
        default: register_value = '0;
      endcase
    end
  end

  // Return read data to the SPI side
  // The value stays until the next read completes, so the SPI side can load
  // it at edge 24 without a synchronizer.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      spi_read_data <= '0;
    end else if (register_read) begin
      spi_read_data <= register_value;
    end else if (request_valid && request_read && !cand_access && !model_access && !trace_access) begin
      spi_read_data <= '0;
    end else if (macro_read_pipe[2]) begin
      spi_read_data <= read_from_model ? model_word : cand_word;
    end else if (trace_read_done) begin
      spi_read_data <= trace_read_data;
    end
  end

  // Decide on an engine start
  // A write that sets run from clear is a start, refused during BIST or when
  // the tables are not valid after the same write.
  assign tables_valid_next = request_data[3] && !bist_active;
  assign run_start = request_data[0] && !run;
  assign start_refused = register_write && (register_address == REG_CTRL) && run_start && (bist_active || !tables_valid_next);

  // Write the control register
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run <= 1'b0;
      adc_reset <= 1'b0;
      engine_reset <= 1'b0;
      tables_valid <= 1'b0;
    end else begin
      if (register_write && (register_address == REG_CTRL)) begin
        adc_reset <= request_data[1];
        engine_reset <= request_data[2];
        tables_valid <= tables_valid_next;
        if (!start_refused) begin
          run <= request_data[0];
        end
      end
      if (bist_started) begin
        tables_valid <= 1'b0;
      end
    end
  end

  assign engine_stopped = !run || engine_reset || bist_active;

  // Write the settings registers
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      alert_enable <= '0;
      q_ref <= '0;
      k_bal <= '0;
      step_limit <= 9'd16;
      dev_limit <= '0;
      safe_cmd <= '0;
      cand_set <= '0;
      post_trigger <= 5'd4;
    end else if (register_write) begin
      case (register_address)
        REG_ALERT_EN: alert_enable <= request_data[8:0];
        REG_BALANCE: begin
          q_ref <= request_data[15:0];
          k_bal <= request_data[23:16];
        end
        REG_LIMITS: begin
          step_limit <= request_data[8:0];
          dev_limit <= request_data[31:16];
        end
        REG_SAFE_CMD: safe_cmd <= request_data[26:0];
        REG_CAND_SET: cand_set <= request_data[1:0];
        REG_TRACE_CTRL: post_trigger <= request_data[12:8];
        default: begin
        end
      endcase
    end
  end

  // Pulse the write-only commands
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      trace_freeze <= 1'b0;
      trace_release_a <= 1'b0;
      trace_release_b <= 1'b0;
      bist_start_request <= 1'b0;
      trip_clear <= 1'b0;
    end else begin
      trace_freeze <= register_write && (register_address == REG_TRACE_CTRL) && request_data[0];
      trace_release_a <= register_write && (register_address == REG_TRACE_CTRL) && request_data[1];
      trace_release_b <= register_write && (register_address == REG_TRACE_CTRL) && request_data[2];
      bist_start_request <= register_write && (register_address == REG_BIST_CTRL) && request_data[0];
      trip_clear <= register_write && (register_address == REG_TRIP_CLEAR) && request_data[0] && !trip_pin_sync;
    end
  end

  // Latch the trip input
  // The trip pin sets the latch asynchronously, so a pulse shorter than a
  // clock period is kept, and test mode blocks the set for scan. The library
  // has no plain flop with both an asynchronous set and reset, so the core
  // reset clears the latch synchronously through core_ready while the clock
  // runs.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  assign trip_set = trip && !test_mode;

  always_ff @(posedge clk or posedge trip_set) begin
    if (trip_set) begin
      trip_latched <= 1'b1;
    end else if (!core_ready || trip_clear) begin
      trip_latched <= 1'b0;
    end
  end

  sync_2ff u_trip_latch_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (trip_latched),
    .q     (trip_latched_sync)
  );

  sync_2ff u_trip_pin_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (trip),
    .q     (trip_pin_sync)
  );

  // Count half-cycles
  sync_2ff u_sync_pin_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (sync),
    .q     (sync_pin_sync)
  );

  // Arm the edge detector on a low pin
  // The synchronizer leaves reset reading low whatever the pin does, so a
  // pin that is high as reset ends would look like a rising edge. An edge
  // counts only after a sampled low level has passed the synchronizer.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sync_settle <= '0;
      sync_armed <= 1'b0;
    end else begin
      sync_settle <= {sync_settle[0], 1'b1};
      if (sync_settle[1] && !sync_pin_sync) begin
        sync_armed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sync_seen <= 1'b0;
      trip_seen <= 1'b0;
      sync_edge <= 1'b0;
      half_index <= '0;
    end else begin
      sync_seen <= sync_pin_sync;
      trip_seen <= trip_latched_sync;
      sync_edge <= sync_pin_sync && !sync_seen && sync_armed;
      if (sync_pin_sync && !sync_seen && sync_armed) begin
        half_index <= half_index + 16'd1;
      end
    end
  end

  // Set and clear the flags
  // A new event in the cycle of a clearing write keeps its flag set.
  assign flag_set[0] = result_valid && result_infeasible;
  assign flag_set[1] = bist_refused;
  assign flag_set[2] = start_refused;
  assign flag_set[3] = access_refused;
  assign flag_set[4] = frame_error;
  assign flag_set[5] = frame_complete && busy;
  assign flag_set[6] = trace_overflow;
  assign flag_set[7] = late_event;
  assign flag_set[8] = trip_latched_sync && !trip_seen;
  assign flag_clear = (register_write && (register_address == REG_FLAGS)) ? request_data[8:0] : 9'd0;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      flags <= '0;
      alert <= 1'b0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_set;
      alert <= |(flags & alert_enable);
    end
  end

  // Count events
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      infeasible_count <= '0;
      frame_errors <= '0;
      late_count <= '0;
      update_count <= '0;
    end else begin
      if (flag_set[0] && (infeasible_count != 16'hFFFF)) begin
        infeasible_count <= infeasible_count + 16'd1;
      end
      if (frame_error && (frame_errors != 16'hFFFF)) begin
        frame_errors <= frame_errors + 16'd1;
      end
      if (late_event && (late_count != 16'hFFFF)) begin
        late_count <= late_count + 16'd1;
      end
      if (update_done) begin
        update_count <= update_count + 16'd1;
      end
    end
  end

  // Record the last update
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      infeasible_last <= '0;
      update_max <= '0;
      update_last <= '0;
    end else begin
      // Take module 15's flag from the result itself
      // The sequencer writes its mask bit in the same cycle as update_done.
      if (update_done) begin
        infeasible_last <= {result_infeasible, infeasible_mask[14:0]};
      end
      if (latency_valid) begin
        update_last <= latency;
        if (latency > update_max) begin
          update_max <= latency;
        end
      end
    end
  end

endmodule
