// Ballina-MPC top-level testbench
`timescale 1ns/1ps

module ballina_tb;

  // Register map
  localparam logic [14:0] REG_ID = 15'h00;
  localparam logic [14:0] REG_CTRL = 15'h01;
  localparam logic [14:0] REG_STATUS = 15'h02;
  localparam logic [14:0] REG_FLAGS = 15'h03;
  localparam logic [14:0] REG_ALERT_EN = 15'h04;
  localparam logic [14:0] REG_TRIP_CLEAR = 15'h05;
  localparam logic [14:0] REG_BALANCE = 15'h06;
  localparam logic [14:0] REG_LIMITS = 15'h07;
  localparam logic [14:0] REG_SAFE_CMD = 15'h08;
  localparam logic [14:0] REG_CAND_SET = 15'h09;
  localparam logic [14:0] REG_TRACE_CTRL = 15'h0A;
  localparam logic [14:0] REG_TRACE_STATUS = 15'h0B;
  localparam logic [14:0] REG_BIST_CTRL = 15'h0C;
  localparam logic [14:0] REG_BIST_STATUS = 15'h0D;
  localparam logic [14:0] REG_INFEASIBLE_COUNT = 15'h0E;
  localparam logic [14:0] REG_INFEASIBLE = 15'h0F;
  localparam logic [14:0] REG_UPDATE_MAX = 15'h10;
  localparam logic [14:0] REG_UPDATE_LAST = 15'h11;
  localparam logic [14:0] REG_HALF_INDEX = 15'h12;
  localparam logic [14:0] REG_FRAME_ERRORS = 15'h13;
  localparam logic [14:0] REG_LATE_COUNT = 15'h14;
  localparam logic [14:0] REG_UPDATE_COUNT = 15'h15;
  localparam logic [14:0] REG_LAST_CMD = 15'h20;
  localparam logic [14:0] CAND_BASE = 15'h1000;
  localparam logic [14:0] MODEL_BASE = 15'h2000;
  localparam logic [14:0] TRACE_BASE = 15'h4000;
  localparam logic [31:0] CHIP_ID = 32'h424D_5001;

  localparam logic [31:0] CTRL_RUN = 32'h1;
  localparam logic [31:0] CTRL_ADC_RESET = 32'h2;
  localparam logic [31:0] CTRL_ENGINE_RESET = 32'h4;
  localparam logic [31:0] CTRL_TABLES_VALID = 32'h8;

  localparam logic [31:0] FLAG_INFEASIBLE = 32'h001;
  localparam logic [31:0] FLAG_BIST_REFUSED = 32'h002;
  localparam logic [31:0] FLAG_START_REFUSED = 32'h004;
  localparam logic [31:0] FLAG_ACCESS_REFUSED = 32'h008;
  localparam logic [31:0] FLAG_FRAME_ERROR = 32'h010;
  localparam logic [31:0] FLAG_UPDATE_OVERRUN = 32'h020;
  localparam logic [31:0] FLAG_TRACE_OVERFLOW = 32'h040;
  localparam logic [31:0] FLAG_LATE = 32'h080;
  localparam logic [31:0] FLAG_TRIP = 32'h100;

  // Board and link timing
  localparam real ADC_HALF_NS = 10.0;
  localparam real ADC_PHASE_NS = 3.717;
  localparam real ADC_DELAY_NS = 4.0;
  localparam real SPI_HALF_NS = 25.0;
  localparam real SPI_GAP_NS = 50.0;
  localparam real RESET_MIN_NS = 100.0;
  localparam real RESET_RECOVERY_NS = 100.0;
  localparam real SYNC_WIDTH_NS = 100.0;
  localparam real FRAME_OFFSET_NS = 700.0;
  localparam real TRIP_LATENCY_NS = 300.0;
  localparam real CAPTURE_PERIOD_NS = 40.0;
  localparam int HALF_CYCLES = 1200;
  localparam int UPDATE_LIMIT = 900;

  // Case file layout
  localparam int CASE_WORDS = 8192;
  localparam int UPDATE_WORDS = 64;
  localparam int MODULES = 16;

  // Expectations per sync edge
  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_SAFE = 1;
  localparam int EXPECT_RECORD = 2;
  localparam int EXPECT_RECORD_OR_NONE = 3;
  localparam int EXPECT_ANY = 4;

  localparam int MAX_HALF = 64;
  localparam int MAX_FRAMES = 256;
  localparam int MAX_RECORDS = 32;

  // Pads
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'b0;
  wire [3:0] scan_out;
  logic bist_start = 1'b0;
  logic adc_clk = 1'b0;
  logic adc_frame = 1'b0;
  logic [15:0] adc_data = 16'b0;
  wire cmd_clk;
  wire cmd_frame;
  wire [13:0] cmd_data;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  logic sync = 1'b0;
  logic trip = 1'b0;
  wire alert;
  logic [1:0] leg_id = 2'b10;

  ballina_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_start(bist_start),
    .adc_clk(adc_clk),
    .adc_frame(adc_frame),
    .adc_data(adc_data),
    .cmd_clk(cmd_clk),
    .cmd_frame(cmd_frame),
    .cmd_data(cmd_data),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .sync(sync),
    .trip(trip),
    .alert(alert),
    .leg_id(leg_id)
  );

  // Run options
  real period_ns = 8.333;
  real half_ns;
  real clk_period_ns = 8.333;
  real sync_latency_ns = 300.0;
  real stream_window_ns = 1300.0;
  string test = "workload";
  real watchdog_ns = 2.0e6;

  // Error accounting
  int errors = 0;
  string first_error = "";
  int step_checked = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) first_error = message;
    $display("%12.1f ns  ERROR %s", $realtime, message);
    if (errors >= 25) begin
      $display("BENCH FAIL %s (and %0d more)", first_error, errors - 1);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("%12.1f ns  %s", $realtime, message);
  endfunction

  task automatic finish_run();
    $display("%12.1f ns  step rule checked on %0d computed commands", $realtime, step_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    end
    $finish;
  endtask

  task automatic wait_until(input real when_ns);
    if (when_ns > $realtime) #(when_ns - $realtime);
  endtask

  // Clocks
  // A held clock stops at its next falling edge and stays low.
  bit clk_hold = 1'b0;
  bit adc_hold = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    half_ns = HALF_CYCLES * period_ns;
    clk_period_ns = period_ns;
    forever begin
      #(clk_period_ns / 2.0);
      if (!clk_hold || clk) clk = ~clk;
    end
  end

  initial begin
    #(ADC_PHASE_NS);
    forever begin
      #(ADC_HALF_NS);
      if (!adc_hold || adc_clk) adc_clk = ~adc_clk;
    end
  end

  // Case data
  logic [31:0] cases [0:CASE_WORDS-1];
  int n_writes;
  int off_writes;
  int n_frames;
  int off_frames;
  int n_records;
  int off_records;
  int n_checks;
  int off_checks;
  int n_later_writes;
  int off_later_writes;
  logic [26:0] safe_cmd;
  logic [31:0] case_limits;
  int case_lanes;

  function automatic logic [31:0] frame_word(input int frame, input int index);
    return cases[off_frames + frame * 48 + index];
  endfunction

  function automatic logic [31:0] record_word(input int record, input int index);
    return cases[off_records + record * UPDATE_WORDS + index];
  endfunction

  function automatic int record_frame(input int record);
    return int'(record_word(record, 0));
  endfunction

  function automatic logic [15:0] record_infeasible(input int record);
    return record_word(record, 1)[15:0];
  endfunction

  function automatic logic [26:0] record_previous(input int record, input int m);
    return record_word(record, 4 + m)[26:0];
  endfunction

  function automatic logic [26:0] record_command(input int record, input int m);
    return record_word(record, 20 + m)[26:0];
  endfunction

  function automatic logic [25:0] record_key(input int record, input int m);
    return record_word(record, 36 + m)[25:0];
  endfunction

  function automatic string command_text(input logic [26:0] command);
    return $sformatf("(%0d,%0d,%0d)", command[8:0], command[17:9], command[26:18]);
  endfunction

  // Per-record facts seen by the bench
  int record_half_index [MAX_RECORDS];
  int record_slot [MAX_RECORDS];
  bit record_trip [MAX_RECORDS];

  function automatic logic [63:0] trace_measured(input int record, input int m);
    int frame;
    frame = record_frame(record);
    return {record_half_index[record][15:0], frame_word(frame, 3 * m + 2)[15:0],
            frame_word(frame, 3 * m + 1)[15:0], frame_word(frame, 3 * m)[15:0]};
  endfunction

  function automatic logic [63:0] trace_predicted(input int record, input int m);
    logic [25:0] key;
    key = record_key(record, m);
    return {6'b0, record_trip[record], key[24], key[23:0], 5'b0, record_command(record, m)};
  endfunction

  function automatic logic [14:0] trace_address(input int bank, input int kind, input int slot,
                                                input int m, input int half);
    return TRACE_BASE + 15'(bank * 'h800 + kind * 'h400 + ((slot % 32) * 16 + m) * 2 + half);
  endfunction

  // Register values that the step monitor needs, as last written
  logic [26:0] safe_written = 27'b0;
  int limit_written = 16;

  always @(negedge rst_n) begin
    safe_written = 27'b0;
    limit_written = 16;
  end

  // SPI host
  bit spi_busy = 1'b0;
  bit spi_abort = 1'b0;
  bit spi_aborted = 1'b0;
  int spi_transfers = 0;
  real spi_sample_time;
  real spi_edge_times [$];

  task automatic spi_transfer(input bit read, input logic [14:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, input int stop_after, input bit no_gap);
    int bits;
    logic [55:0] shift;
    logic miso;
    bits = read ? 56 : 48;
    shift = read ? {1'b1, address, 40'b0} : {1'b0, address, write_data, 8'b0};
    read_data = 32'b0;
    spi_aborted = 1'b0;
    if (spi_abort || rst_n !== 1'b1) begin
      spi_aborted = 1'b1;
      return;
    end
    spi_busy = 1'b1;
    if (spi_miso !== 1'b0) fail("spi_miso is not 0 while spi_cs_n is high");
    spi_mosi = shift[55];
    spi_cs_n = 1'b0;
    for (int edge_number = 1; edge_number <= bits; edge_number++) begin
      #(SPI_HALF_NS);
      if (spi_abort) begin
        spi_aborted = 1'b1;
        break;
      end
      miso = spi_miso;
      spi_sclk = 1'b1;
      if (sram_access::logging) spi_edge_times.push_back($realtime);
      if (edge_number == 16) spi_sample_time = $realtime;
      if (read && edge_number >= 25) begin
        read_data = {read_data[30:0], miso};
      end else if (miso !== 1'b0) begin
        fail($sformatf("spi_miso is %b outside the read data at edge %0d (address %h)", miso, edge_number, address));
      end
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
      shift = shift << 1;
      spi_mosi = shift[55];
      if (spi_abort) begin
        spi_aborted = 1'b1;
        break;
      end
      if (edge_number == stop_after) break;
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_busy = 1'b0;
    spi_transfers++;
    if (!read && !spi_aborted && stop_after == 0) begin
      if (address == REG_SAFE_CMD) safe_written = write_data[26:0];
      if (address == REG_LIMITS) limit_written = int'(write_data[8:0]);
    end

    if (!no_gap) #(SPI_GAP_NS);
  endtask

  task automatic reg_write(input logic [14:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_transfer(1'b0, address, data, unused, 0, 1'b0);
    if (spi_aborted) fail($sformatf("SPI write to %h aborted", address));
  endtask

  task automatic reg_read(input logic [14:0] address, output logic [31:0] data);
    spi_transfer(1'b1, address, 32'b0, data, 0, 1'b0);
    if (spi_aborted) fail($sformatf("SPI read of %h aborted", address));
  endtask

  task automatic expect_reg(input logic [14:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s (%h) read %h, expected %h under mask %h", name, address, data, expected, mask));
    end
  endtask

  // ADC link driver
  int adc_request_frame = -1;
  int adc_request_words = 48;
  bit adc_request_mark = 1'b1;
  bit adc_active = 1'b0;
  int adc_frame_now;
  int adc_words_now;
  bit adc_mark_now;
  int adc_index;
  int adc_done_count = 0;
  real adc_last_word_time;
  real adc_first_word_time;
  real adc_word_times [$];

  // Drive one link word after a link clock edge
  // In test mode the receiver runs on clk, so words then follow clk.
  bit adc_on_clk = 1'b0;

  task automatic adc_step();
    if (adc_active && adc_index == adc_words_now) begin
      adc_active = 1'b0;
      adc_last_word_time = $realtime;
      adc_done_count++;
    end
    #(ADC_DELAY_NS);
    if (!adc_active && adc_request_frame >= 0) begin
      adc_frame_now = adc_request_frame;
      adc_words_now = adc_request_words;
      adc_mark_now = adc_request_mark;
      adc_request_frame = -1;
      adc_index = 0;
      adc_active = 1'b1;
    end
    if (adc_active) begin
      adc_frame = adc_mark_now && adc_index == 0;
      adc_data = frame_word(adc_frame_now, adc_index)[15:0];
      if (adc_index == 0) adc_first_word_time = $realtime;
      if (sram_access::logging) adc_word_times.push_back($realtime);
      adc_index++;
    end else begin
      adc_frame = 1'b0;
      adc_data = 16'($urandom);
    end
  endtask

  always @(posedge adc_clk) begin
    if (!adc_on_clk) adc_step();
  end

  always @(posedge clk) begin
    if (adc_on_clk) adc_step();
  end

  task automatic adc_send(input int frame, input int words, input bit mark);
    int done_before;
    wait (!adc_active && adc_request_frame < 0);
    done_before = adc_done_count;
    adc_request_words = words;
    adc_request_mark = mark;
    adc_request_frame = frame;
    wait (adc_done_count > done_before);
  endtask

  // Command link monitor
  int rx_count = 0;
  real rx_start [MAX_FRAMES];
  real rx_end [MAX_FRAMES];
  real beat_times [$];
  int rx_beats [MAX_FRAMES];
  logic [26:0] rx_command [MAX_FRAMES][MODULES];
  logic [26:0] rx_before [MAX_FRAMES][MODULES];
  int monitor_beat = -1;
  int monitor_frame = -1;
  logic [13:0] monitor_low;
  logic [26:0] last_sent [MODULES];
  real last_sync_rise = -1.0e9;
  real trip_rise_time = -1.0e9;
  bit checks_armed = 1'b0;

  // Check the step rule on a command that is not the safe one
  function automatic void check_step(input int m, input logic [26:0] previous, input logic [26:0] command);
    int steps;
    int largest;
    if (command === safe_written) return;
    step_checked++;
    largest = 0;
    for (int k = 0; k < 3; k++) begin
      steps = int'(command[9 * k +: 9]) - int'(previous[9 * k +: 9]);
      if (steps < 0) steps = -steps;
      if (steps > largest) largest = steps;
    end
    if (largest > limit_written) begin
      fail($sformatf("step rule: module %0d received %s right after %s, %0d steps against STEP_LIMIT %0d",
                     m, command_text(command), command_text(previous), largest, limit_written));
    end
  endfunction

  always @(negedge cmd_clk) begin
    logic [27:0] word;
    int m;
    if (rst_n === 1'b1 && checks_armed) begin
      if (cmd_frame === 1'b1) begin
        if (monitor_beat >= 0 && $realtime - trip_rise_time > TRIP_LATENCY_NS + 600.0) begin
          fail($sformatf("cmd_frame at beat %0d of a frame without a trip", monitor_beat));
        end
        if ($realtime - last_sync_rise > sync_latency_ns && $realtime - trip_rise_time > TRIP_LATENCY_NS) begin
          fail($sformatf("command frame started %0.1f ns after the last sync edge", $realtime - last_sync_rise));
        end
        if (rx_count >= MAX_FRAMES) begin
          fail("too many command frames for the monitor");
        end else begin
          monitor_frame = rx_count;
          rx_count++;
          rx_start[monitor_frame] = $realtime;
          rx_beats[monitor_frame] = 0;
          monitor_beat = 0;
        end
      end else if (cmd_frame !== 1'b0) begin
        fail($sformatf("cmd_frame is %b", cmd_frame));
      end
      if (monitor_beat >= 0) begin
        if (monitor_beat % 2 == 0) begin
          monitor_low = cmd_data;
        end else begin
          word = {cmd_data, monitor_low};
          m = monitor_beat / 2;
          if (^word !== 1'b0) fail($sformatf("parity error in the command of module %0d: %h", m, word));
          rx_command[monitor_frame][m] = word[26:0];
          rx_before[monitor_frame][m] = last_sent[m];
          check_step(m, last_sent[m], word[26:0]);
          last_sent[m] = word[26:0];
        end
        if (sram_access::logging) beat_times.push_back($realtime);
        rx_end[monitor_frame] = $realtime;
        monitor_beat++;
        rx_beats[monitor_frame] = monitor_beat;
        if (monitor_beat == 2 * MODULES) monitor_beat = -1;
      end else if (cmd_data !== 14'b0) begin
        fail($sformatf("cmd_data is %h between frames", cmd_data));
      end
    end
  end

  always @(negedge rst_n) begin
    monitor_beat = -1;
    for (int m = 0; m < MODULES; m++) last_sent[m] = 27'b0;
  end

  // Outputs during reset and outside scan
  int reset_cycles = 0;
  bit powered_up = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1 && powered_up) begin
      reset_cycles++;
      if (reset_cycles >= 3 && (cmd_frame !== 1'b0 || cmd_data !== 14'b0)) begin
        fail("command link active while rst_n is low");
      end
    end else begin
      reset_cycles = 0;
    end
    if (checks_armed && test_mode === 1'b0 && scan_out !== 4'b0) fail($sformatf("scan_out is %b outside scan", scan_out));
  end

  // Sync schedule
  int plan_kind [MAX_HALF];
  int plan_record [MAX_HALF];
  int plan_frame [MAX_HALF];
  int plan_frame_record [MAX_HALF];
  real plan_frame_at [MAX_HALF];
  bit plan_pulse [MAX_HALF];
  int plan_seen [MAX_HALF];
  real sync_time [MAX_HALF];
  real frame_last_word [MAX_HALF];
  real schedule_t0;
  int schedule_count = 0;
  int schedule_done = -1;
  int sync_pulses = 0;
  int updates_seen = 0;

  always @(negedge rst_n) sync_pulses = 0;

  function automatic void plan_clear();
    for (int h = 0; h < MAX_HALF; h++) begin
      plan_kind[h] = EXPECT_ANY;
      plan_record[h] = -1;
      plan_frame[h] = -1;
      plan_frame_record[h] = -1;
      plan_frame_at[h] = FRAME_OFFSET_NS;
      plan_pulse[h] = 1'b1;
      plan_seen[h] = -1;
    end
  endfunction

  function automatic void plan(input int h, input int kind, input int record);
    plan_kind[h] = kind;
    plan_record[h] = record;
  endfunction

  function automatic void plan_send(input int h, input int record, input real offset_ns);
    plan_frame_record[h] = record;
    plan_frame[h] = record >= 0 ? record_frame(record) : -1;
    plan_frame_at[h] = offset_ns;
  endfunction

  function automatic real half_time(input int h, input real offset_ns);
    return schedule_t0 + h * half_ns + offset_ns;
  endfunction

  task automatic at_half(input int h, input real offset_ns);
    if ($realtime > half_time(h, offset_ns) + 1.0) begin
      fail($sformatf("bench schedule overrun at half-cycle %0d + %0.0f ns", h, offset_ns));
    end
    wait_until(half_time(h, offset_ns));
  endtask

  // Check that the update's previous commands are the ones last sent
  task automatic check_previous(input int record);
    for (int m = 0; m < MODULES; m++) begin
      if (last_sent[m] !== record_previous(record, m)) begin
        fail($sformatf("record %0d assumes previous command %s for module %0d, last sent %s",
                       record, command_text(record_previous(record, m)), m, command_text(last_sent[m])));
        break;
      end
    end
  endtask

  task automatic send_record(input int record, input int h);
    record_half_index[record] = sync_pulses;
    adc_send(record_frame(record), 48, 1'b1);
    if (h >= 0) frame_last_word[h] = adc_last_word_time;
    check_previous(record);
  endtask

  task automatic schedule_frame(input int h);
    wait_until(half_time(h, plan_frame_at[h]));
    if (plan_frame_record[h] >= 0) begin
      send_record(plan_frame_record[h], h);
    end else begin
      adc_send(plan_frame[h], 48, 1'b1);
      frame_last_word[h] = adc_last_word_time;
    end
  endtask

  task automatic check_record_frame(input int f, input int record, input string where);
    logic [26:0] got;
    logic [26:0] want;
    logic [26:0] previous;
    int step;
    step = int'(record_word(record, 3)[8:0]);
    for (int m = 0; m < MODULES; m++) begin
      got = rx_command[f][m];
      want = record_command(record, m);
      previous = rx_before[f][m];
      if (got !== want) begin
        fail($sformatf("%s: module %0d command %s, expected %s (record %0d)", where, m,
                       command_text(got), command_text(want), record));
      end
      for (int k = 0; k < 3; k++) begin
        int value;
        int base;
        value = int'(got[9 * k +: 9]);
        base = int'(previous[9 * k +: 9]);
        if (value - base > step || base - value > step) begin
          fail($sformatf("%s: module %0d field %0d moved from %0d to %0d, more than the step limit %0d",
                         where, m, k + 1, base, value, step));
        end
      end
    end
  endtask

  task automatic check_safe_frame(input int f, input string where);
    for (int m = 0; m < MODULES; m++) begin
      if (rx_command[f][m] !== safe_cmd) begin
        fail($sformatf("%s: module %0d command %s in a safe frame, expected %s", where, m,
                       command_text(rx_command[f][m]), command_text(safe_cmd)));
        break;
      end
    end
  endtask

  // Find the frame that a sync edge started
  function automatic int frame_after(input real t0, input real latency);
    for (int f = rx_count - 1; f >= 0; f--) begin
      if (rx_start[f] >= t0 && rx_start[f] <= t0 + latency) return f;
    end
    return -1;
  endfunction

  function automatic int frames_between(input real t0, input real t1);
    int count;
    count = 0;
    for (int f = 0; f < rx_count; f++) begin
      if (rx_start[f] >= t0 && rx_start[f] <= t1) count++;
    end
    return count;
  endfunction

  task automatic check_stream(input int h);
    int f;
    int kind;
    string where;
    wait_until(sync_time[h] + stream_window_ns);
    kind = plan_kind[h];
    f = frame_after(sync_time[h], sync_latency_ns);
    where = $sformatf("half-cycle %0d", h);
    if (!plan_pulse[h]) begin
      if (frames_between(sync_time[h] - 200.0, sync_time[h] + stream_window_ns) != 0) begin
        fail($sformatf("%s: a frame was sent without a sync edge", where));
      end else begin
        note($sformatf("%s: no sync edge, nothing sent", where));
      end
      return;
    end
    case (kind)
      EXPECT_NONE: begin
        if (frames_between(sync_time[h], sync_time[h] + stream_window_ns) != 0) begin
          if (f >= 0) begin
            fail($sformatf("%s: a frame was sent where none was ready, modules 0 to 2 %s %s %s", where,
                           command_text(rx_command[f][0]), command_text(rx_command[f][1]),
                           command_text(rx_command[f][2])));
          end else begin
            fail($sformatf("%s: a frame was sent where none was ready", where));
          end
        end else begin
          note($sformatf("%s: nothing sent, as expected", where));
        end
      end
      EXPECT_SAFE: begin
        if (f < 0) begin
          fail($sformatf("%s: no safe frame after the sync edge", where));
        end else if (rx_beats[f] != 2 * MODULES) begin
          fail($sformatf("%s: safe frame has %0d beats", where, rx_beats[f]));
        end else begin
          check_safe_frame(f, where);
          note($sformatf("%s: safe frame checked", where));
        end
      end
      EXPECT_RECORD, EXPECT_RECORD_OR_NONE: begin
        if (f < 0) begin
          if (kind == EXPECT_RECORD) begin
            fail($sformatf("%s: no frame after the sync edge, expected record %0d", where, plan_record[h]));
          end else begin
            plan_seen[h] = 0;
            note($sformatf("%s: nothing sent (the first-cycle frame was not taken)", where));
          end
        end else if (rx_beats[f] != 2 * MODULES) begin
          fail($sformatf("%s: frame has %0d beats", where, rx_beats[f]));
        end else begin
          plan_seen[h] = 1;
          check_record_frame(f, plan_record[h], where);
          updates_seen++;
          note($sformatf("%s: frame of record %0d checked against the model", where, plan_record[h]));
        end
      end
      default: ;
    endcase
  endtask

  task automatic run_schedule();
    for (int h = 0; h < schedule_count; h++) begin
      wait_until(half_time(h, 0.0));
      sync_time[h] = $realtime;
      if (plan_pulse[h]) begin
        sync = 1'b1;
        last_sync_rise = $realtime;
        sync_pulses++;
      end
      fork
        begin
          automatic int hh = h;
          check_stream(hh);
        end
      join_none
      if (plan_frame[h] >= 0) begin
        fork
          begin
            automatic int hh = h;
            schedule_frame(hh);
          end
        join_none
      end
      #(SYNC_WIDTH_NS);
      sync = 1'b0;
      schedule_done = h;
    end
  endtask

  task automatic start_schedule(input real t0, input int count);
    schedule_t0 = t0;
    schedule_count = count;
    schedule_done = -1;
    fork
      run_schedule();
    join_none
  endtask

  task automatic finish_schedule();
    wait_until(half_time(schedule_count - 1, stream_window_ns + 10.0));
  endtask

  // Reset and case load
  task automatic pulse_reset(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    #(RESET_RECOVERY_NS);
  endtask

  task automatic load_case();
    logic [31:0] data;
    string path;
    path = {"tests/cases/", test, ".hex"};
    $readmemh(path, cases);
    if (cases[0] !== 32'hBA11_CA5E) begin
      fail($sformatf("case file %s is missing or has no header", path));
      finish_run();
    end
    n_writes = int'(cases[1]);
    off_writes = int'(cases[2]);
    n_frames = int'(cases[3]);
    off_frames = int'(cases[4]);
    n_records = int'(cases[5]);
    off_records = int'(cases[6]);
    safe_cmd = cases[7][26:0];
    case_limits = cases[8];
    n_checks = int'(cases[13]);
    off_checks = int'(cases[14]);
    case_lanes = int'(cases[16]);
    n_later_writes = int'(cases[20]);
    off_later_writes = int'(cases[21]);
    for (int r = 0; r < MAX_RECORDS; r++) begin
      record_slot[r] = r;
      record_trip[r] = 1'b0;
      record_half_index[r] = 0;
    end
    note($sformatf("case %s: %0d writes, %0d frames, %0d model records, LANES %0d", path, n_writes, n_frames,
                   n_records, case_lanes));
  endtask

  task automatic write_case();
    for (int k = 0; k < n_writes; k++) begin
      reg_write(cases[off_writes + 2 * k][14:0], cases[off_writes + 2 * k + 1]);
    end
    for (int k = 0; k < n_checks; k++) begin
      expect_reg(cases[off_checks + 2 * k][14:0], cases[off_checks + 2 * k + 1], 32'hFFFF_FFFF, "loaded word");
    end
    note($sformatf("%0d words written over SPI, %0d read back", n_writes, n_checks));
  endtask

  // Load the tables and registers of a later part of the run
  task automatic write_later_case();
    for (int k = 0; k < n_later_writes; k++) begin
      reg_write(cases[off_later_writes + 2 * k][14:0], cases[off_later_writes + 2 * k + 1]);
    end
    note($sformatf("%0d words of the next part written over SPI", n_later_writes));
  endtask

  task automatic start_engine();
    reg_write(REG_CTRL, CTRL_TABLES_VALID);
    reg_write(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN);
  endtask

  task automatic check_trace_entry(input int bank, input int record, input int m, input bit full);
    logic [31:0] data;
    logic [63:0] measured;
    logic [63:0] predicted;
    int slot;
    slot = record_slot[record];
    measured = trace_measured(record, m);
    predicted = trace_predicted(record, m);
    expect_reg(trace_address(bank, 1, slot, m, 1), predicted[63:32], 32'hFFFF_FFFF,
               $sformatf("trace bank %0d predicted high, record %0d module %0d", bank, record, m));
    if (full) begin
      expect_reg(trace_address(bank, 1, slot, m, 0), predicted[31:0], 32'hFFFF_FFFF,
                 $sformatf("trace bank %0d predicted low, record %0d module %0d", bank, record, m));
      expect_reg(trace_address(bank, 0, slot, m, 0), measured[31:0], 32'hFFFF_FFFF,
                 $sformatf("trace bank %0d measured low, record %0d module %0d", bank, record, m));
    end
    expect_reg(trace_address(bank, 0, slot, m, 1), measured[63:32], 32'hFFFF_FFFF,
               $sformatf("trace bank %0d measured high, record %0d module %0d", bank, record, m));
  endtask

  // BIST_STATUS after a passing run on every macro
  function automatic logic [31:0] bist_passed();
    logic [31:0] value;
    value = 32'h1;
    for (int k = 0; k < case_lanes + 6; k++) begin
      if (k < 8) begin
        value[8 + k] = 1'b1;
        value[16 + k] = 1'b1;
      end else begin
        value[24] = 1'b1;
        value[25] = 1'b1;
      end
    end
    return value;
  endfunction

  // BIST_STATUS after a run in which every 512x64 macro fails
  function automatic logic [31:0] bist_failed_512x64();
    logic [31:0] value;
    value = bist_passed();
    for (int k = case_lanes; k < case_lanes + 6; k++) begin
      if (k < 8) begin
        value[8 + k] = 1'b0;
      end else begin
        value[24] = 1'b0;
      end
    end
    return value;
  endfunction

  task automatic print_update_figure();
    logic [31:0] data;
    reg_read(REG_UPDATE_MAX, data);
    $display("FIGURE update_cycles %0d", data[15:0]);
    if (data[15:0] >= UPDATE_LIMIT) fail($sformatf("longest update took %0d cycles", data[15:0]));
    if (data[15:0] == 0) fail("UPDATE_MAX is 0 after updates");
  endtask

  // Common steps
  // Reset twice at power-up. Flip-flop models take an asynchronous reset only on an edge of the
  // reset net, so a net that starts asserted from a random state gets its edge from the second pulse.
  task automatic bring_up(input real reset_ns);
    checks_armed = 1'b0;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    #(2.0 * RESET_RECOVERY_NS);
    powered_up = 1'b1;
    rst_n = 1'b0;
    monitor_beat = -1;
    for (int m = 0; m < MODULES; m++) last_sent[m] = 27'b0;
    #(reset_ns);
    rst_n = 1'b1;
    #(RESET_RECOVERY_NS);
    checks_armed = 1'b1;
    expect_reg(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID in the first access after reset");
  endtask

  task automatic expect_alert(input logic level, input string where);
    #(4.0 * period_ns);
    if (alert !== level) fail($sformatf("alert is %b %s, expected %b", alert, where, level));
  endtask

  task automatic expect_last_commands(input int record);
    for (int m = 0; m < MODULES; m++) begin
      expect_reg(REG_LAST_CMD + 15'(m), {5'b0, record_command(record, m)}, 32'h07FF_FFFF,
                 $sformatf("LAST_CMD of module %0d", m));
    end
  endtask

  task automatic check_trace_word(input int bank, input int record, input int m, input int kind, input int half);
    logic [63:0] value;
    value = kind == 1 ? trace_predicted(record, m) : trace_measured(record, m);
    expect_reg(trace_address(bank, kind, record_slot[record], m, half), half == 1 ? value[63:32] : value[31:0],
               32'hFFFF_FFFF, $sformatf("trace bank %s %s word %0d of record %0d module %0d",
               bank == 0 ? "A" : "B", kind == 1 ? "predicted" : "measured", half, record, m));
  endtask

  function automatic int count_plans(input int kind);
    int count;
    count = 0;
    for (int h = 0; h < schedule_count; h++) begin
      if (plan_kind[h] == kind && plan_pulse[h]) count++;
    end
    return count;
  endfunction

  // Peak window of the workload
  // Every macro but the candidate table is named by its instance.
  localparam int PEAK_MACROS = 7;

  function automatic string peak_macro(input int k);
    case (k)
      0: return "cand0";
      1: return "model0";
      2: return "model1";
      3: return "trace0";
      4: return "trace1";
      5: return "trace2";
      default: return "trace3";
    endcase
  endfunction

  // Frame 6's first word comes 6,420 ns into its half-cycle, so that the
  // sync edge after next falls about 40 ns before frame 8's first word. Each
  // full-rate frame completes about 45 ns after the update before it ends:
  // the run passes from 15 to 85 ns, since below that the frame is held
  // (update_overrun) and above it the last model read falls before the
  // window. The read-back starts 2,460 ns into half-cycle 7, so that its
  // seventh read falls in the window (it does from 2,260 to 2,660 ns).
  localparam real PEAK_LATE_NS = 6420.0;
  localparam real PEAK_MARGIN_NS = 45.0;
  localparam real PEAK_READ_NS = 2460.0;
  real peak_first_word [3];
  real peak_update_ns;
  int peak_late_frame;

  function automatic bit path_has(input string path, input string text);
    for (int k = 0; k + text.len() <= path.len(); k++) begin
      if (path.substr(k, k + text.len() - 1) == text) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int count_between(ref real times [$], input real from_ns, input real to_ns);
    int count;
    count = 0;
    foreach (times[k]) begin
      if (times[k] >= from_ns && times[k] <= to_ns) count++;
    end
    return count;
  endfunction

  task automatic report_peak_window(input real from_ns, input real to_ns);
    int reads [PEAK_MACROS];
    int writes [PEAK_MACROS];
    int found;
    int adc_words;
    int cmd_beats;
    int spi_bits;
    for (int k = 0; k < PEAK_MACROS; k++) begin
      reads[k] = 0;
      writes[k] = 0;
    end
    foreach (sram_access::time_ns[i]) begin
      found = -1;
      for (int k = 0; k < PEAK_MACROS; k++) begin
        if (path_has(sram_access::macro[i], k == 0 ? "u_cand" : {"u_", peak_macro(k)})) found = k;
      end
      if (found < 0) begin
        fail($sformatf("access of an unknown macro %s", sram_access::macro[i]));
      end else if (sram_access::time_ns[i] >= from_ns && sram_access::time_ns[i] <= to_ns) begin
        if (sram_access::is_write[i]) writes[found]++;
        else reads[found]++;
      end
    end
    adc_words = count_between(adc_word_times, from_ns, to_ns);
    cmd_beats = count_between(beat_times, from_ns, to_ns);
    spi_bits = count_between(spi_edge_times, from_ns, to_ns);
    $display("FIGURE peak_from_ns %0d", longint'($ceil(from_ns)));
    $display("FIGURE peak_to_ns %0d", longint'($floor(to_ns)));
    for (int k = 0; k < PEAK_MACROS; k++) begin
      $display("FIGURE peak_%s_reads %0d", peak_macro(k), reads[k]);
      $display("FIGURE peak_%s_writes %0d", peak_macro(k), writes[k]);
    end
    $display("FIGURE peak_adc_words %0d", adc_words);
    $display("FIGURE peak_cmd_beats %0d", cmd_beats);
    $display("FIGURE peak_spi_edges %0d", spi_bits);

    // Hold the window to the peak workload
    if (to_ns - from_ns < 100.0) fail($sformatf("peak window of %0.1f ns", to_ns - from_ns));
    if (reads[0] == 0) fail("no candidate read in the peak window");
    if (reads[1] == 0 || reads[2] == 0) fail("no model record read in the peak window");
    if (writes[5] == 0 || writes[6] == 0) fail("no trace write to bank B in the peak window");
    if (reads[3] + reads[4] == 0) fail("no read-back of bank A in the peak window");
    if (adc_words == 0) fail("no ADC word in the peak window");
    if (cmd_beats == 0) fail("no command beat in the peak window");
    if (spi_bits == 0) fail("no SPI clock edge in the peak window");
  endtask

  // Run 1: sustained workload and its peak
  // Records 0 to 5 come one per half-cycle. Frame 6 comes late, so no frame
  // is ready at the next sync edge, and frames 7 and 8 then follow at the
  // engine's full rate, each completing just after the update before it
  // ends. Record 6 is sent in the last microsecond of update 7 while frame 8
  // arrives and the host reads bank A back. Update 8 starts with record 7
  // ready and ends before the next sync edge, so record 8 is discarded and
  // that edge sends record 7.
  task automatic run_workload();
    logic [31:0] data;
    int update_cycles;
    int f;
    real from_ns;
    real to_ns;
    watchdog_ns = 1.0e6;
    load_case();
    bring_up(200.0);
    write_case();
    reg_write(REG_CTRL, CTRL_TABLES_VALID);
    plan(0, EXPECT_SAFE, -1);
    plan(1, EXPECT_NONE, -1);
    for (int r = 0; r < 6; r++) begin
      plan_send(r + 1, r, FRAME_OFFSET_NS);
      plan(r + 2, EXPECT_RECORD, r);
    end
    plan_send(7, 6, PEAK_LATE_NS);
    plan(8, EXPECT_NONE, -1);
    plan(9, EXPECT_RECORD, 6);
    plan(10, EXPECT_RECORD, 7);
    plan_send(10, 9, FRAME_OFFSET_NS);
    plan(11, EXPECT_RECORD, 9);
    plan_send(11, 10, FRAME_OFFSET_NS);
    plan(12, EXPECT_RECORD, 10);
    start_schedule($realtime + 1000.0, 13);
    at_half(0, 700.0);
    reg_write(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN);

    // Read bank A back while it records
    at_half(2, 300.0);
    check_trace_word(0, 0, 10, 1, 1);
    check_trace_word(0, 0, 7, 0, 1);
    at_half(3, 300.0);
    check_trace_word(0, 1, 15, 1, 0);
    check_trace_word(0, 1, 10, 0, 0);
    at_half(4, 300.0);
    check_trace_word(0, 2, 4, 1, 1);
    check_trace_word(0, 2, 13, 0, 1);

    // Freeze bank A after records 4 and 5
    at_half(4, 8600.0);
    note("host freeze of bank A");
    reg_write(REG_TRACE_CTRL, 32'h0000_0201);
    at_half(6, 300.0);
    check_trace_word(0, 4, 14, 1, 1);
    check_trace_word(0, 4, 3, 0, 0);
    at_half(6, 8600.0);
    reg_read(REG_UPDATE_LAST, data);
    update_cycles = int'(data[15:0]);
    if (update_cycles < 100) fail($sformatf("UPDATE_LAST is %0d cycles", update_cycles));
    peak_update_ns = update_cycles * period_ns;

    // Send frames 7 and 8 at the engine's full rate
    peak_late_frame = record_frame(6);
    fork
      begin
        wait (adc_active && adc_frame_now == peak_late_frame);
        peak_first_word[0] = adc_first_word_time;
        wait_until(peak_first_word[0] + peak_update_ns + PEAK_MARGIN_NS - 10.0);
        send_record(7, 8);
        peak_first_word[1] = adc_first_word_time;
        wait_until(peak_first_word[1] + peak_update_ns + PEAK_MARGIN_NS - 10.0);
        send_record(8, 9);
        peak_first_word[2] = adc_first_word_time;
      end
      begin
        wait_until(half_time(9, -1000.0));
        sram_access::logging = 1'b1;
        wait_until(half_time(9, 2000.0));
        sram_access::logging = 1'b0;
      end
    join_none

    // Read bank A back without pause through the peak
    at_half(7, PEAK_READ_NS);
    for (int k = 0; k < 10; k++) begin
      check_trace_word(0, k % 6, (5 * k + 3) % MODULES, k % 2, (k / 2) % 2);
    end
    finish_schedule();

    // Bound the window by the ADC frame and the command frame
    f = frame_after(sync_time[9], sync_latency_ns);
    if (f < 0) begin
      fail("no command frame at the peak's sync edge");
    end else begin
      from_ns = peak_first_word[2] > rx_start[f] ? peak_first_word[2] : rx_start[f];
      to_ns = peak_first_word[2] + 47.0 * 2.0 * ADC_HALF_NS;
      if (rx_end[f] < to_ns) to_ns = rx_end[f];
      note($sformatf("peak: frame 8 words %0.1f to %0.1f ns, record 6 beats %0.1f to %0.1f ns",
                     peak_first_word[2], peak_first_word[2] + 940.0, rx_start[f], rx_end[f]));
      report_peak_window(from_ns, to_ns);
    end
    print_update_figure();

    // Check the discarded record 8 in bank B, where it ran to its end
    for (int m = 0; m < MODULES; m++) begin
      check_trace_word(1, 8, m, 1, 0);
    end
    expect_reg(REG_UPDATE_COUNT, 11, 32'hFFFF, "UPDATE_COUNT");
    expect_reg(REG_LATE_COUNT, 2, 32'hFFFF, "LATE_COUNT");
    expect_reg(REG_HALF_INDEX, 13, 32'hFFFF, "HALF_INDEX");
    expect_reg(REG_FLAGS, FLAG_LATE, 32'h1FF, "FLAGS");
    expect_reg(REG_INFEASIBLE_COUNT, 0, 32'hFFFF, "INFEASIBLE_COUNT");
    expect_reg(REG_TRACE_STATUS, 32'h0006_0015, 32'hFFFF_FFFF, "TRACE_STATUS");
    expect_last_commands(10);
  endtask

  // Run 2: small step limit and no feasible candidate
  task automatic run_window();
    logic [31:0] data;
    int infeasible_total;
    watchdog_ns = 1.0e6;
    load_case();
    bring_up(200.0);
    write_case();
    start_engine();
    plan(0, EXPECT_NONE, -1);
    for (int r = 0; r < 12; r++) begin
      plan_send(r, r, FRAME_OFFSET_NS);
      plan(r + 1, EXPECT_RECORD, r);
    end
    plan(13, EXPECT_NONE, -1);
    plan_send(13, 12, FRAME_OFFSET_NS);
    plan(14, EXPECT_RECORD, 12);
    plan_send(14, 13, FRAME_OFFSET_NS);
    plan(15, EXPECT_RECORD, 13);
    plan(16, EXPECT_NONE, -1);
    plan_send(16, 14, FRAME_OFFSET_NS);
    plan(17, EXPECT_RECORD, 14);
    plan_send(17, 15, FRAME_OFFSET_NS);
    plan(18, EXPECT_RECORD, 15);
    start_schedule($realtime + 1000.0, 19);

    at_half(0, 300.0);
    expect_alert(1'b0, "before the first update");
    expect_reg(REG_FLAGS, FLAG_LATE, 32'h1FF, "FLAGS before the first update");
    infeasible_total = 0;
    for (int h = 1; h <= 12; h++) begin
      at_half(h, 200.0);
      expect_reg(REG_INFEASIBLE, {16'b0, record_infeasible(h - 1)}, 32'hFFFF,
                 $sformatf("INFEASIBLE after record %0d", h - 1));
      infeasible_total += int'(record_word(h - 1, 2));
      expect_alert(infeasible_total > 0, $sformatf("after record %0d", h - 1));
    end

    // Narrow the window to one step between two updates
    reg_write(REG_LIMITS, cases[15]);
    reg_write(REG_FLAGS, 32'h1FF);
    expect_alert(1'b0, "after FLAGS were cleared");
    expect_reg(REG_FLAGS, 0, 32'h1FF, "FLAGS after clearing");
    for (int h = 14; h <= 15; h++) begin
      at_half(h, 200.0);
      expect_reg(REG_INFEASIBLE, {16'b0, record_infeasible(h - 2)}, 32'hFFFF,
                 $sformatf("INFEASIBLE after record %0d", h - 2));
      infeasible_total += int'(record_word(h - 2, 2));
    end

    // Switch to a set that has no candidate in window for modules at d1 = 0
    reg_write(REG_CAND_SET, cases[19]);
    for (int h = 17; h <= 18; h++) begin
      at_half(h, 200.0);
      expect_reg(REG_INFEASIBLE, {16'b0, record_infeasible(h - 3)}, 32'hFFFF,
                 $sformatf("INFEASIBLE after record %0d", h - 3));
      infeasible_total += int'(record_word(h - 3, 2));
    end
    expect_reg(REG_INFEASIBLE_COUNT, infeasible_total, 32'hFFFF, "INFEASIBLE_COUNT");

    // Repeated infeasible triggers may fill both trace banks, so trace_overflow is not judged here
    expect_reg(REG_FLAGS, FLAG_INFEASIBLE | FLAG_LATE, 32'h1BF, "FLAGS");
    expect_alert(1'b1, "after infeasible updates");
    finish_schedule();
    check_trace_word(0, 0, 15, 1, 1);
    check_trace_word(0, 0, 0, 1, 1);
    print_update_figure();
    expect_reg(REG_UPDATE_COUNT, 16, 32'hFFFF, "UPDATE_COUNT");
    expect_reg(REG_LATE_COUNT, 3, 32'hFFFF, "LATE_COUNT");
    expect_last_commands(15);
  endtask

  // Run 3: SPI timing, reset values and register read-back
  task automatic run_spi();
    logic [31:0] data;
    logic [31:0] value;
    logic [14:0] rw_address [7];
    logic [31:0] rw_mask [7];
    logic [31:0] pattern [7];
    logic [14:0] unmapped [14];
    logic [14:0] table_address;
    logic [31:0] table_value;
    logic [14:0] record_base;
    watchdog_ns = 1.0e6;
    load_case();
    bring_up(200.0);

    // Reset values
    expect_reg(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL reset value");
    expect_reg(REG_STATUS, 32'h220, 32'hFFFF_FFFF, "STATUS reset value");
    expect_reg(REG_FLAGS, 0, 32'hFFFF_FFFF, "FLAGS reset value");
    expect_reg(REG_ALERT_EN, 0, 32'hFFFF_FFFF, "ALERT_EN reset value");
    expect_reg(REG_BALANCE, 0, 32'hFFFF_FFFF, "BALANCE reset value");
    expect_reg(REG_LIMITS, 32'h10, 32'hFFFF_FFFF, "LIMITS reset value");
    expect_reg(REG_SAFE_CMD, 0, 32'hFFFF_FFFF, "SAFE_CMD reset value");
    expect_reg(REG_CAND_SET, 0, 32'hFFFF_FFFF, "CAND_SET reset value");
    expect_reg(REG_TRACE_CTRL, 32'h400, 32'hFFFF_FFF8, "TRACE_CTRL reset value");
    expect_reg(REG_TRACE_STATUS, 0, 32'hFFFF_FFFF, "TRACE_STATUS reset value");
    expect_reg(REG_BIST_STATUS, 0, 32'hFFFF_FFFF, "BIST_STATUS reset value");
    for (int a = REG_INFEASIBLE_COUNT; a <= REG_UPDATE_COUNT; a++) begin
      expect_reg(15'(a), 0, 32'hFFFF_FFFF, $sformatf("register %h reset value", a));
    end
    for (int m = 0; m < MODULES; m++) begin
      expect_reg(REG_LAST_CMD + 15'(m), 0, 32'hFFFF_FFFF, "LAST_CMD reset value");
    end
    note("reset values checked");

    // Unmapped addresses read 0
    unmapped = '{15'h0016, 15'h001F, 15'h0030, 15'h003F, 15'h0040, 15'h0FFF, 15'h1200, 15'h12FF,
                 15'h1300, 15'h1FFF, 15'h2800, 15'h3FFF, 15'h5000, 15'h7FFF};
    foreach (unmapped[k]) expect_reg(unmapped[k], 0, 32'hFFFF_FFFF, "unmapped address");
    for (int k = case_lanes; k < 3; k++) begin
      expect_reg(CAND_BASE + 15'(k * 'h100), 0, 32'hFFFF_FFFF, "candidate table of a lane that is not built");
      expect_reg(CAND_BASE + 15'(k * 'h100 + 'hFF), 0, 32'hFFFF_FFFF, "candidate table of a lane that is not built");
    end

    // Read-back of every RW register
    rw_address = '{REG_CTRL, REG_ALERT_EN, REG_BALANCE, REG_LIMITS, REG_SAFE_CMD, REG_CAND_SET, REG_TRACE_CTRL};
    rw_mask = '{32'h0000_000E, 32'h0000_01FF, 32'h00FF_FFFF, 32'hFFFF_01FF, 32'h07FF_FFFF, 32'h0000_0003,
                32'h0000_1F00};
    for (int round = 0; round < 4; round++) begin
      foreach (rw_address[k]) begin
        case (round)
          0: pattern[k] = $urandom & rw_mask[k];
          1: pattern[k] = 32'h5555_5555 & rw_mask[k];
          2: pattern[k] = 32'hAAAA_AAAA & rw_mask[k];
          default: pattern[k] = rw_mask[k];
        endcase
        if (k == 0) pattern[k] = pattern[k] | CTRL_TABLES_VALID;
      end
      if (round % 2 == 0) begin
        foreach (rw_address[k]) reg_write(rw_address[k], pattern[k]);
        foreach (rw_address[k]) begin
          expect_reg(rw_address[k], pattern[k], 32'hFFFF_FFFF, $sformatf("read-back of register %h", rw_address[k]));
        end
      end else begin
        foreach (rw_address[k]) begin
          reg_write(rw_address[k], pattern[k]);
          expect_reg(rw_address[k], pattern[k], 32'hFFFF_FFFF, $sformatf("read-back of register %h", rw_address[k]));
        end
      end
    end
    reg_write(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN);
    expect_reg(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN, 32'hFFFF_FFFF, "CTRL with run set");
    expect_reg(REG_STATUS, 32'h210, 32'hFFFF_FFFF, "STATUS with the engine running");
    reg_write(REG_CTRL, 0);
    reg_write(REG_ALERT_EN, 0);
    reg_write(REG_LIMITS, 32'h10);
    reg_write(REG_TRACE_CTRL, 32'h400);
    expect_reg(REG_FLAGS, 0, 32'h1FF, "FLAGS after register read-back");
    note("RW registers read back");

    // Engine start with invalid tables is refused
    reg_write(REG_ALERT_EN, FLAG_START_REFUSED);
    expect_alert(1'b0, "with no flag set");
    reg_write(REG_CTRL, CTRL_RUN);
    expect_reg(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after a refused start");
    expect_reg(REG_FLAGS, FLAG_START_REFUSED, 32'h1FF, "FLAGS after a refused start");
    expect_alert(1'b1, "after a refused start");
    reg_write(REG_FLAGS, FLAG_START_REFUSED);
    expect_alert(1'b0, "after FLAGS.start_refused was cleared");
    expect_reg(REG_FLAGS, 0, 32'h1FF, "FLAGS after W1C");
    reg_write(REG_ALERT_EN, 0);

    // Tables and model records
    write_case();
    record_base = cases[off_writes + 2 * (n_writes - 4)][14:0];
    reg_write(record_base, 32'h1357_9BDF);
    expect_reg(record_base, cases[off_writes + 2 * (n_writes - 4) + 1], 32'hFFFF_FFFF, "staged model word 0");
    reg_write(record_base + 1, 32'h2468_ACE0);
    expect_reg(record_base, 32'h1357_9BDF, 32'hFFFF_FFFF, "model word 0 after word 1");
    expect_reg(record_base + 1, 32'h2468_ACE0, 32'hFFFF_FFFF, "model word 1");
    reg_write(record_base + 2, 32'h0F0F_0F0F);
    expect_reg(record_base + 2, cases[off_writes + 2 * (n_writes - 2) + 1], 32'hFFFF_FFFF, "staged model word 2");
    reg_write(record_base + 3, 32'hF0F0_F0F0);
    expect_reg(record_base + 2, 32'h0F0F_0F0F, 32'hFFFF_FFFF, "model word 2 after word 3");
    expect_reg(record_base + 3, 32'hF0F0_F0F0, 32'hFFFF_FFFF, "model word 3");

    // Unmapped writes do not alias into the tables
    table_address = cases[off_writes][14:0];
    table_value = cases[off_writes + 1];
    reg_write(table_address + 15'(case_lanes * 'h100), 32'h0000_0ABC);
    reg_write(record_base + 15'h0800, 32'h0000_0DEF);
    expect_reg(table_address, table_value, 32'hFFFF_FFFF, "candidate word after a write to an unmapped lane");
    expect_reg(record_base, 32'h1357_9BDF, 32'hFFFF_FFFF, "model word after a write above the model range");

    // Table access while the engine runs is refused
    reg_write(REG_CTRL, CTRL_TABLES_VALID);
    reg_write(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN);
    reg_write(table_address, ~table_value & 32'h07FF_FFFF);
    expect_reg(table_address, 0, 32'hFFFF_FFFF, "candidate word read while the engine runs");
    expect_reg(record_base, 0, 32'hFFFF_FFFF, "model word read while the engine runs");
    expect_reg(REG_FLAGS, FLAG_ACCESS_REFUSED, 32'h1FF, "FLAGS after refused table accesses");
    reg_write(REG_CTRL, CTRL_TABLES_VALID);
    expect_reg(table_address, table_value, 32'hFFFF_FFFF, "candidate word after a refused write");
    reg_write(REG_FLAGS, 32'hFFFF_FFFF);
    expect_reg(REG_FLAGS, 0, 32'h1FF, "FLAGS after W1C");

    // Read-only registers ignore writes
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_TRACE_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_BIST_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_UPDATE_MAX, 32'hFFFF_FFFF);
    reg_write(REG_HALF_INDEX, 32'hFFFF_FFFF);
    reg_write(REG_LAST_CMD + 3, 32'hFFFF_FFFF);
    reg_write(REG_TRIP_CLEAR, 32'h1);
    expect_reg(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID after a write");
    expect_reg(REG_STATUS, 32'h230, 32'hFFFF_FFFF, "STATUS after a write");
    expect_reg(REG_TRACE_STATUS, 0, 32'hFFFF_FFFF, "TRACE_STATUS after a write");
    expect_reg(REG_BIST_STATUS, 0, 32'hFFFF_FFFF, "BIST_STATUS after a write");
    expect_reg(REG_UPDATE_MAX, 0, 32'hFFFF_FFFF, "UPDATE_MAX after a write");
    expect_reg(REG_HALF_INDEX, 0, 32'hFFFF_FFFF, "HALF_INDEX after a write");
    expect_reg(REG_LAST_CMD + 3, 0, 32'hFFFF_FFFF, "LAST_CMD after a write");

    // Board strap
    leg_id = 2'b01;
    expect_reg(REG_STATUS, 32'h130, 32'hFFFF_FFFF, "STATUS with leg_id 1");
    leg_id = 2'b10;
    expect_reg(REG_FLAGS, 0, 32'h1FF, "FLAGS at the end");
  endtask

  // One sync pulse outside the half-cycle schedule
  task automatic sync_pulse();
    sync = 1'b1;
    last_sync_rise = $realtime;
    sync_pulses++;
    #(SYNC_WIDTH_NS);
    sync = 1'b0;
  endtask

  // Start the engine after two frames that completed while it was stopped
  // No update may start from them, so the sync edges 12 and 1,212 cycles
  // after the start find nothing ready and count in LATE_COUNT.
  task automatic start_after_stopped_frames(input int frame, input string where);
    logic [31:0] late_before;
    logic [31:0] updates_before;
    real start_ns;
    real first_sync;
    reg_read(REG_LATE_COUNT, late_before);
    reg_read(REG_UPDATE_COUNT, updates_before);
    adc_send(frame, 48, 1'b1);
    wait_until(adc_last_word_time + 699.0 * period_ns - 48.0 * 2.0 * ADC_HALF_NS);
    adc_send(frame, 48, 1'b1);
    start_ns = adc_last_word_time + 560.0 * period_ns;
    write_landing_at(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN, start_ns);
    note($sformatf("%s: engine started with two frames from while it was stopped", where));
    wait_until(start_ns + 12.0 * period_ns);
    first_sync = $realtime;
    sync_pulse();
    expect_reg(REG_STATUS, 32'h0, 32'h1, $sformatf("STATUS.update busy %s", where));
    wait_until(first_sync + HALF_CYCLES * period_ns);
    sync_pulse();
    wait_until(first_sync + HALF_CYCLES * period_ns + stream_window_ns);
    if (frames_between(first_sync, $realtime) != 0) begin
      fail($sformatf("%s: %0d frames sent after the start with no frame since", where,
                     frames_between(first_sync, $realtime)));
    end else begin
      note($sformatf("%s: nothing sent at either sync edge", where));
    end
    expect_reg(REG_UPDATE_COUNT, updates_before, 32'hFFFF, $sformatf("UPDATE_COUNT %s", where));
    expect_reg(REG_LATE_COUNT, late_before + 2, 32'hFFFF, $sformatf("LATE_COUNT %s", where));
    reg_write(REG_CTRL, CTRL_TABLES_VALID);
    reg_write(REG_FLAGS, 32'h1FF);
  endtask

  // Run 4: memory BIST from SPI and from the pad
  task automatic run_bist();
    logic [31:0] data;
    logic [14:0] table_address;
    logic [14:0] model_address;
    real pad_time;
    real running_until;
    real deadline;
    watchdog_ns = 1.0e6;
    load_case();
    bring_up(200.0);
    write_case();
    reg_write(REG_CTRL, CTRL_TABLES_VALID);
    start_after_stopped_frames(int'(cases[15]), "with the engine stopped");
    table_address = cases[off_writes + 2 * 6][14:0];
    model_address = cases[off_writes + 2 * (n_writes - 1)][14:0];
    plan(0, EXPECT_SAFE, -1);
    plan(1, EXPECT_NONE, -1);
    plan_send(1, 0, FRAME_OFFSET_NS);
    plan(2, EXPECT_RECORD, 0);
    for (int h = 3; h < 17; h++) plan(h, EXPECT_SAFE, -1);
    start_schedule($realtime + 1000.0, 17);
    at_half(0, 700.0);
    reg_write(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN);

    // Start requests during an update are refused
    at_half(1, 2500.0);
    fork
      begin
        wait_until(half_time(1, 3000.0));
        bist_start = 1'b1;
        #200.0;
        bist_start = 1'b0;
      end
    join_none
    reg_write(REG_BIST_CTRL, 32'h1);
    at_half(2, 200.0);
    expect_reg(REG_FLAGS, FLAG_BIST_REFUSED | FLAG_LATE, 32'h1FF, "FLAGS after BIST starts during an update");
    expect_reg(REG_BIST_STATUS, 0, 32'hFFFF_FFFF, "BIST_STATUS after refused starts");
    at_half(2, 6000.0);
    reg_write(REG_CTRL, CTRL_TABLES_VALID);

    // BIST from SPI while the sender is on safe frames
    at_half(3, 1500.0);
    reg_write(REG_FLAGS, 32'h1FF);
    reg_write(REG_BIST_CTRL, 32'h1);
    expect_reg(REG_STATUS, 32'h8, 32'h8, "STATUS.BIST running");
    expect_reg(REG_BIST_STATUS, 32'h2, 32'h3, "BIST_STATUS while running");
    expect_reg(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after the BIST start");
    reg_write(table_address, 32'h0000_1234);
    expect_reg(table_address, 0, 32'hFFFF_FFFF, "candidate word read during BIST");
    expect_reg(model_address, 0, 32'hFFFF_FFFF, "model word read during BIST");
    expect_reg(trace_address(0, 1, 0, 0, 1), 0, 32'hFFFF_FFFF, "trace word read during BIST");
    reg_write(REG_CTRL, CTRL_RUN);
    expect_reg(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after an engine start during BIST");
    expect_reg(REG_FLAGS, FLAG_START_REFUSED | FLAG_ACCESS_REFUSED, 32'h1FF, "FLAGS after refused requests during BIST");
    deadline = $realtime + 80000.0;
    do begin
      reg_read(REG_BIST_STATUS, data);
    end while (data[0] !== 1'b1 && $realtime < deadline);
    if (data !== bist_passed()) fail($sformatf("BIST_STATUS after the SPI start is %h, expected %h", data, bist_passed()));
    note("BIST from SPI done");
    expect_reg(REG_STATUS, 32'h20, 32'h38, "STATUS after BIST");
    expect_reg(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after BIST");
    reg_write(REG_FLAGS, 32'h1FF);
    reg_write(REG_CTRL, CTRL_RUN);
    expect_reg(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after a start with invalid tables");
    expect_reg(REG_FLAGS, FLAG_START_REFUSED, 32'h1FF, "FLAGS after a start with invalid tables");
    reg_write(REG_FLAGS, 32'h1FF);

    // BIST from the pad, which also gives the power window
    pad_time = $realtime;
    bist_start = 1'b1;
    running_until = pad_time;
    deadline = $realtime + 80000.0;
    do begin
      reg_read(REG_BIST_STATUS, data);
      if (data[1] === 1'b1) running_until = spi_sample_time;
    end while ((data[0] !== 1'b1 || data[1] !== 1'b0) && $realtime < deadline);
    if (data !== bist_passed()) fail($sformatf("BIST_STATUS after the pad start is %h, expected %h", data, bist_passed()));
    if (running_until - pad_time < 20000.0) fail("BIST from the pad was not seen running");
    bist_start = 1'b0;
    $display("FIGURE bist_from_ns %0d", longint'(pad_time + 1000.0));
    $display("FIGURE bist_to_ns %0d", longint'(running_until));
    note("BIST from the pad done");
    expect_reg(REG_FLAGS, 0, 32'h1FF, "FLAGS after the pad BIST");
    expect_reg(REG_STATUS, 32'h20, 32'h38, "STATUS after the pad BIST");

    // BIST with a stuck cell in every 512x64 macro
    // The cell shows only in a plain read, so a BIST that skips a read, or
    // writes while it reads, reports these macros as passing.
    sram_fault::address = 301;
    sram_fault::bit_index = 37;
    sram_fault::value = 1'b1;
    sram_fault::width = 64;
    adc_send(int'(cases[15]), 48, 1'b1);
    note("frame complete before the BIST run");
    reg_write(REG_BIST_CTRL, 32'h1);
    deadline = $realtime + 80000.0;
    do begin
      reg_read(REG_BIST_STATUS, data);
    end while (data[0] !== 1'b1 && $realtime < deadline);
    sram_fault::width = 0;
    if (data !== bist_failed_512x64()) begin
      fail($sformatf("BIST_STATUS with a stuck cell in the 512x64 macros is %h, expected %h", data,
                     bist_failed_512x64()));
    end
    note("BIST with a stuck cell done");
    expect_reg(REG_FLAGS, 0, 32'h1FF, "FLAGS after the BIST with a stuck cell");
    finish_schedule();

    // Reload and restart: the frame from before the run starts no update
    write_case();
    start_engine();
    note("engine started after BIST with the tables reloaded");
    plan_clear();
    plan(0, EXPECT_NONE, -1);
    plan_send(0, 1, FRAME_OFFSET_NS);
    plan(1, EXPECT_RECORD, 1);
    start_schedule($realtime + 1000.0, 2);
    finish_schedule();
    print_update_figure();
    expect_reg(REG_UPDATE_COUNT, 2, 32'hFFFF, "UPDATE_COUNT after BIST");
    expect_reg(REG_FLAGS, FLAG_LATE, 32'h1FF, "FLAGS after the first update after BIST");
  endtask

  // Run 5: neighbouring modules with different model records and bins
  task automatic run_models();
    int infeasible_total;
    watchdog_ns = 1.0e6;
    load_case();
    bring_up(200.0);
    write_case();
    reg_write(REG_CTRL, CTRL_TABLES_VALID);
    plan(0, EXPECT_SAFE, -1);
    plan(1, EXPECT_NONE, -1);
    for (int r = 0; r < 3; r++) begin
      plan_send(r + 1, r, FRAME_OFFSET_NS);
      plan(r + 2, EXPECT_RECORD, r);
    end
    start_schedule($realtime + 1000.0, 5);
    at_half(0, 700.0);
    reg_write(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN);
    finish_schedule();

    // Keys of every module from the trace
    infeasible_total = 0;
    for (int r = 0; r < 3; r++) begin
      for (int m = 0; m < MODULES; m++) check_trace_word(0, r, m, 1, 1);
      infeasible_total += int'(record_word(r, 2));
      note($sformatf("trace keys of record %0d checked", r));
    end
    check_trace_word(0, 2, 5, 0, 0);
    check_trace_word(0, 2, 5, 0, 1);
    print_update_figure();
    expect_reg(REG_UPDATE_COUNT, 3, 32'hFFFF, "UPDATE_COUNT");
    expect_reg(REG_INFEASIBLE_COUNT, infeasible_total, 32'hFFFF, "INFEASIBLE_COUNT");
    expect_reg(REG_INFEASIBLE, {16'b0, record_infeasible(2)}, 32'hFFFF, "INFEASIBLE");
  endtask

  // Start a write so that its last bit is taken at the given time
  task automatic write_landing_at(input logic [14:0] address, input logic [31:0] data, input real when_ns);
    wait_until(when_ns - SPI_HALF_NS - 47.0 * 2.0 * SPI_HALF_NS);
    reg_write(address, data);
  endtask

  // Release a soft reset and send a frame in the first ADC cycle after it
  task automatic release_then_frame(input int record);
    logic [31:0] unused;
    spi_transfer(1'b0, REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN, unused, 0, 1'b1);
    fork
      send_record(record, -1);
    join_none
    #(SPI_GAP_NS);
    expect_reg(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN, 32'hFFFF_FFFF, "CTRL in the first transfer after a soft reset");
  endtask

  // Run 6: soft resets in mid-frame and mid-update
  task automatic run_soft_resets();
    int accepted;
    watchdog_ns = 1.0e6;
    load_case();
    bring_up(200.0);
    write_case();
    reg_write(REG_CTRL, CTRL_TABLES_VALID);
    plan(0, EXPECT_SAFE, -1);
    plan(1, EXPECT_NONE, -1);
    plan_send(1, 0, FRAME_OFFSET_NS);
    plan(2, EXPECT_RECORD, 0);
    plan_send(2, 1, FRAME_OFFSET_NS);
    plan(3, EXPECT_RECORD, 1);
    plan_frame[3] = 2;
    plan_frame_at[3] = 3000.0;
    plan(4, EXPECT_NONE, -1);
    plan(5, EXPECT_RECORD_OR_NONE, 2);
    plan(6, EXPECT_SAFE, -1);
    plan(7, EXPECT_NONE, -1);
    plan_send(7, 3, FRAME_OFFSET_NS);
    plan(8, EXPECT_RECORD, 3);
    plan_frame[8] = 5;
    plan_frame_at[8] = 3000.0;
    plan(9, EXPECT_NONE, -1);
    plan(10, EXPECT_RECORD_OR_NONE, 4);
    plan(11, EXPECT_SAFE, -1);
    plan(12, EXPECT_NONE, -1);
    plan_send(12, 5, FRAME_OFFSET_NS);
    plan(13, EXPECT_RECORD, 5);
    plan_frame[13] = 8;
    plan(14, EXPECT_NONE, -1);
    plan(15, EXPECT_RECORD_OR_NONE, 6);
    start_schedule($realtime + 1000.0, 16);
    at_half(0, 700.0);
    reg_write(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN);

    // ADC link reset during an update leaves the update alone
    at_half(2, 1500.0);
    note("ADC link reset during an update");
    reg_write(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN | CTRL_ADC_RESET);
    reg_write(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN);
    expect_reg(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN, 32'hFFFF_FFFF, "CTRL after the ADC link reset");

    // ADC link reset in mid-frame
    write_landing_at(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN | CTRL_ADC_RESET, half_time(3, 3400.0));
    note("ADC link reset in mid-frame, frame in the first cycle after");
    release_then_frame(2);
    at_half(5, 700.0);
    reg_write(REG_CTRL, CTRL_TABLES_VALID);
    at_half(6, 700.0);
    reg_write(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN);

    // Engine reset in mid-frame
    write_landing_at(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN | CTRL_ENGINE_RESET, half_time(8, 3400.0));
    note("engine reset in mid-frame, frame in the first cycle after");
    release_then_frame(4);
    at_half(10, 700.0);
    reg_write(REG_CTRL, CTRL_TABLES_VALID);
    at_half(11, 700.0);
    reg_write(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN);

    // Engine reset during an update
    at_half(13, 1500.0);
    note("engine reset during an update, frame in the first cycle after");
    reg_write(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN | CTRL_ENGINE_RESET);
    release_then_frame(6);
    finish_schedule();

    accepted = plan_seen[5] + plan_seen[10] + plan_seen[15];
    note($sformatf("%0d of 3 first-cycle frames were taken", accepted));
    expect_reg(REG_UPDATE_COUNT, 4 + accepted, 32'hFFFF, "UPDATE_COUNT (no update from a cut frame or update)");
    expect_reg(REG_FLAGS, FLAG_LATE, FLAG_LATE | FLAG_FRAME_ERROR | FLAG_UPDATE_OVERRUN, "FLAGS");
    print_update_figure();
  endtask

  // Raise trip while a given beat of a frame is on the link
  task automatic trip_at_beat(input int h, input int record, input int position, input real width);
    int f;
    int beats;
    int s;
    real deadline;
    string where;
    where = $sformatf("trip at beat %0d of half-cycle %0d", position, h);
    wait_until(half_time(h, 0.0));
    deadline = $realtime + sync_latency_ns + 20.0;
    while (frame_after(sync_time[h], sync_latency_ns) < 0 && $realtime < deadline) #2.0;
    f = frame_after(sync_time[h], sync_latency_ns);
    if (f < 0) begin
      fail($sformatf("%s: no frame after the sync edge", where));
      return;
    end
    deadline = $realtime + 1000.0;
    while (rx_beats[f] <= position && $realtime < deadline) #1.0;
    trip = 1'b1;
    trip_rise_time = $realtime;
    #(width);
    trip = 1'b0;

    // The frame is abandoned at a beat boundary and a safe frame follows
    deadline = trip_rise_time + TRIP_LATENCY_NS + 600.0;
    while (rx_count <= f + 1 && $realtime < deadline) #2.0;
    if (rx_count <= f + 1) begin
      fail($sformatf("%s: no safe frame after the trip", where));
      return;
    end
    s = f + 1;
    beats = rx_beats[f];
    if (beats < position + 1 || (beats > position + 6 && beats != 2 * MODULES)) begin
      fail($sformatf("%s: the frame was abandoned after %0d beats", where, beats));
    end
    if (rx_start[s] - trip_rise_time > TRIP_LATENCY_NS) begin
      fail($sformatf("%s: safe frame started %0.1f ns after the trip", where, rx_start[s] - trip_rise_time));
    end
    for (int m = 0; m < beats / 2; m++) begin
      if (rx_command[f][m] !== record_command(record, m)) begin
        fail($sformatf("%s: module %0d command %s before the trip, expected %s", where, m,
                       command_text(rx_command[f][m]), command_text(record_command(record, m))));
      end
    end
    wait_until(rx_start[s] + 2 * MODULES * 2.0 * period_ns + 50.0);
    if (rx_beats[s] != 2 * MODULES) begin
      fail($sformatf("%s: safe frame has %0d beats", where, rx_beats[s]));
    end else begin
      check_safe_frame(s, where);
    end
    note($sformatf("%s: frame cut after %0d beats, safe frame followed", where, beats));
  endtask

  // Run 7: trip at every beat position, short pulses, trip during trace readback
  task automatic run_trip();
    int positions [6];
    real widths [6];
    int h;
    watchdog_ns = 1.0e6;
    positions = '{0, 1, 6, 13, 22, 31};
    widths = '{3.0, 40.0, 2.0, 500.0, 3.0, 40.0};
    load_case();
    bring_up(200.0);
    write_case();
    reg_write(REG_CTRL, CTRL_TABLES_VALID);
    record_trip[4] = 1'b1;
    plan(0, EXPECT_SAFE, -1);
    plan(1, EXPECT_NONE, -1);
    for (int r = 0; r < 4; r++) begin
      plan_send(r + 1, r, FRAME_OFFSET_NS);
      if (r < 3) plan(r + 2, EXPECT_RECORD, r);
    end
    plan(5, EXPECT_SAFE, -1);
    plan_send(5, 4, FRAME_OFFSET_NS);
    plan(6, EXPECT_SAFE, -1);
    plan_send(6, 5, FRAME_OFFSET_NS);
    plan(7, EXPECT_NONE, -1);
    plan_send(7, 6, FRAME_OFFSET_NS);
    for (int i = 0; i < 6; i++) begin
      plan(8 + 2 * i, EXPECT_ANY, -1);
      plan_send(8 + 2 * i, 7 + 2 * i, FRAME_OFFSET_NS);
      plan(9 + 2 * i, EXPECT_NONE, -1);
      plan_send(9 + 2 * i, 8 + 2 * i, FRAME_OFFSET_NS);
    end
    plan(20, EXPECT_RECORD, 18);
    plan_send(20, 19, FRAME_OFFSET_NS);
    plan(21, EXPECT_SAFE, -1);
    plan_send(21, 20, FRAME_OFFSET_NS);
    plan(22, EXPECT_NONE, -1);
    plan_send(22, 21, FRAME_OFFSET_NS);
    plan(23, EXPECT_RECORD, 21);
    start_schedule($realtime + 1000.0, 24);
    at_half(0, 700.0);
    reg_write(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN);

    // Freeze bank A between records 1 and 2
    at_half(2, 8500.0);
    reg_write(REG_TRACE_CTRL, cases[12] | 32'h1);

    // Read bank A back while the trip arrives between records 3 and 4
    fork
      begin
        wait_until(half_time(4, 9000.0));
        trip = 1'b1;
        trip_rise_time = $realtime;
        note("trip raised during trace readback");
        wait_until(half_time(5, 9600.0));
        trip = 1'b0;
      end
    join_none
    at_half(3, 1100.0);
    check_trace_word(0, 0, 3, 1, 1);
    check_trace_word(0, 0, 3, 1, 0);
    check_trace_word(0, 1, 9, 1, 1);
    at_half(4, 300.0);
    check_trace_word(0, 2, 5, 1, 1);
    check_trace_word(0, 2, 5, 1, 0);
    at_half(4, 7500.0);
    check_trace_word(0, 0, 12, 1, 1);
    check_trace_word(0, 1, 0, 0, 1);
    expect_reg(REG_STATUS, 32'h6, 32'h6, "STATUS with trip high");
    reg_write(REG_TRIP_CLEAR, 32'h1);
    at_half(6, 200.0);
    expect_reg(REG_STATUS, 32'h2, 32'h6, "STATUS after TRIP_CLEAR while trip was high");
    expect_reg(REG_TRACE_STATUS, 32'h0005_009B, 32'hFFFF_FFFB, "TRACE_STATUS after host and trip freezes");
    reg_write(REG_TRIP_CLEAR, 32'h1);
    expect_reg(REG_STATUS, 32'h0, 32'h6, "STATUS after TRIP_CLEAR");
    at_half(7, 1500.0);
    expect_reg(REG_FLAGS, FLAG_TRIP, FLAG_TRIP, "FLAGS.trip");
    expect_alert(1'b1, "with FLAGS.trip enabled");
    check_trace_word(1, 3, 7, 1, 1);

    // Trip at each beat position, clear, and the next frame starts from the safe command
    for (int i = 0; i < 6; i++) begin
      h = 8 + 2 * i;
      trip_at_beat(h, 6 + 2 * i, positions[i], widths[i]);
      reg_write(REG_TRIP_CLEAR, 32'h1);
      if (i == 2) begin
        for (int m = 0; m < 3; m++) begin
          expect_reg(REG_LAST_CMD + 15'(m), {5'b0, safe_cmd}, 32'h07FF_FFFF, "LAST_CMD after a safe frame");
        end
      end
    end

    // Short trip pulse during an update
    wait_until(half_time(20, 5000.0));
    trip = 1'b1;
    trip_rise_time = $realtime;
    #2.0;
    trip = 1'b0;
    note("2 ns trip pulse during an update");
    at_half(21, 1000.0);
    expect_reg(REG_STATUS, 32'h2, 32'h6, "STATUS after a 2 ns trip pulse");
    reg_write(REG_TRIP_CLEAR, 32'h1);
    finish_schedule();
    check_trace_word(1, 4, 7, 1, 1);
    check_trace_word(1, 4, 2, 1, 0);
    print_update_figure();
    expect_reg(REG_UPDATE_COUNT, 22, 32'hFFFF, "UPDATE_COUNT");
    expect_reg(REG_LATE_COUNT, count_plans(EXPECT_NONE), 32'hFFFF, "LATE_COUNT");
    expect_last_commands(21);
  endtask

  // Reset pulse that waits for the SPI host to stop first
  bit reset_done = 1'b0;
  real reset_rise_time;

  task automatic reset_now(input real length_ns);
    spi_abort = 1'b1;
    wait (!spi_busy);
    rst_n = 1'b0;
    spi_abort = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    reset_rise_time = $realtime;
    reset_done = 1'b1;
  endtask

  // Send short frames back to back until the given time
  // Each is cut by the next one and counts in FRAME_ERRORS, so after a reset no frame completes
  // until a tracked frame arrives with the engine running.
  int probes_sent = 0;

  task automatic probe_until(input real until_ns);
    probes_sent = 0;
    while ($realtime < until_ns) begin
      adc_send(probes_sent % 2, 20, 1'b1);
      probes_sent++;
    end
  endtask

  // Recover from a reset at the first allowed time
  task automatic recover_after_reset(input real probes_until_ns, input bit check_ctrl, input bit check_count);
    wait_until(reset_rise_time + RESET_RECOVERY_NS);
    fork
      probe_until(probes_until_ns);
    join_none
    if (check_ctrl) expect_reg(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after rst_n during soft resets");
    reg_write(REG_CTRL, CTRL_TABLES_VALID);
    reg_write(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN);
    if (check_count) expect_reg(REG_UPDATE_COUNT, 0, 32'hFFFF, "UPDATE_COUNT after reset");
  endtask

  // Sync and bist_start high through a reset
  // A pin that is high when rst_n is released gives no rising edge until it
  // has been seen low, while the trip latch takes a level.
  task automatic levels_through_reset();
    logic [31:0] data;
    real released;
    real deadline;
    int f;

    // Sync high through the reset, low a few hundred cycles later, then high again
    sync = 1'b1;
    last_sync_rise = $realtime;
    #(5.0 * period_ns);
    reset_now(150.0);
    released = reset_rise_time;
    wait_until(released + RESET_RECOVERY_NS);
    expect_reg(REG_HALF_INDEX, 0, 32'hFFFF, "HALF_INDEX with sync high since the reset");
    wait_until(released + 3000.0);
    sync = 1'b0;
    #(1000.0);
    expect_reg(REG_HALF_INDEX, 0, 32'hFFFF, "HALF_INDEX after sync fell");
    if (frames_between(released, $realtime) != 0) begin
      fail($sformatf("%0d frames sent after a reset with sync high through it", frames_between(released, $realtime)));
    end else begin
      note("sync high through a reset: no edge and no frame until it fell");
    end
    sync_pulse();
    #(stream_window_ns);
    f = frame_after(last_sync_rise, sync_latency_ns);
    if (f < 0) begin
      fail("no safe frame at the first sync edge after the reset");
    end else begin
      check_safe_frame(f, "first sync edge after the reset");
    end
    expect_reg(REG_HALF_INDEX, 1, 32'hFFFF, "HALF_INDEX after the first sync edge after the reset");

    // bist_start high through the reset, then a rising edge
    bist_start = 1'b1;
    #(5.0 * period_ns);
    reset_now(150.0);
    wait_until(reset_rise_time + RESET_RECOVERY_NS);
    expect_reg(REG_STATUS, 32'h220, 32'hFFFF_FFFF, "STATUS with bist_start high since the reset");
    expect_reg(REG_BIST_STATUS, 0, 32'hFFFF_FFFF, "BIST_STATUS with bist_start high since the reset");
    bist_start = 1'b0;
    #(200.0);
    bist_start = 1'b1;
    expect_reg(REG_STATUS, 32'h8, 32'h8, "STATUS.BIST running after a rising edge of bist_start");
    deadline = $realtime + 80000.0;
    do begin
      reg_read(REG_BIST_STATUS, data);
    end while (data[0] !== 1'b1 && $realtime < deadline);
    if (data !== bist_passed()) fail($sformatf("BIST_STATUS after the pad start is %h, expected %h", data, bist_passed()));
    bist_start = 1'b0;
    expect_reg(REG_FLAGS, 0, 32'h1FF, "FLAGS after the pin levels through resets");
    note("bist_start high through a reset: no run until its next rising edge");
  endtask

  // Trip latched before a reset
  // rst_n resets every domain, the trip latch included, so with the pin
  // already low nothing shows the old trip once the reset ends.
  task automatic trip_through_reset();
    int f;
    int errors_before;
    errors_before = errors;

    // Latch a short trip pulse with the engine stopped
    trip = 1'b1;
    trip_rise_time = $realtime;
    #(40.0);
    trip = 1'b0;
    #(stream_window_ns);
    f = frame_after(trip_rise_time, TRIP_LATENCY_NS);
    if (f < 0) begin
      fail("no safe frame after the trip before the reset");
    end else begin
      check_safe_frame(f, "trip before the reset");
    end
    expect_reg(REG_STATUS, 32'h2, 32'h6, "STATUS with the trip latched and the pin low");
    expect_reg(REG_FLAGS, FLAG_TRIP, FLAG_TRIP, "FLAGS.trip before the reset");
    note("trip latched and the pin low, rst_n follows");

    // Reset at the minimum length with clk running
    reset_now(RESET_MIN_NS);
    wait_until(reset_rise_time + RESET_RECOVERY_NS);
    expect_reg(REG_STATUS, 32'h0, 32'h6, "STATUS trip bits after rst_n with the pin low");
    expect_reg(REG_FLAGS, 0, 32'h1FF, "FLAGS after rst_n with the trip pin low");

    // Check alert and the command link
    reg_write(REG_ALERT_EN, FLAG_TRIP);
    expect_alert(1'b0, "after rst_n cleared the trip latch, with FLAGS.trip enabled");
    if (frames_between(reset_rise_time, $realtime) != 0) begin
      fail($sformatf("%0d frames sent after rst_n with no trip and no sync edge",
                     frames_between(reset_rise_time, $realtime)));
    end
    reg_write(REG_ALERT_EN, 32'h0);
    if (errors == errors_before) begin
      note("trip latched before a reset: cleared by rst_n, no flag, alert or frame after it");
    end
  endtask

  // Run 8: rst_n at its minimum length in every kind of traffic
  task automatic run_resets();
    logic [31:0] unused;
    real offsets [8];
    int iterations;
    int h;
    real when_ns;
    watchdog_ns = 1.4e6;
    offsets = '{26.0, 30.0, 34.0, 38.0, 42.0, 46.0, 50.0, 54.0};
    load_case();
    bring_up(RESET_MIN_NS);
    levels_through_reset();
    trip_through_reset();
    write_case();

    // Reset in each core cycle of the SPI write hand-off
    foreach (offsets[k]) begin
      spi_transfer(1'b0, REG_LIMITS, 32'h00AB_0033, unused, 0, 1'b1);
      #(offsets[k] - SPI_HALF_NS);
      reset_now(RESET_MIN_NS);
      wait_until(reset_rise_time + RESET_RECOVERY_NS);
      expect_reg(REG_LIMITS, 32'h10, 32'hFFFF_FFFF,
                 $sformatf("LIMITS after a reset %0.0f ns after the last write bit", offsets[k]));
      reg_write(REG_SAFE_CMD, 32'h0123_4567 + 32'(k));
      expect_reg(REG_SAFE_CMD, 32'h0123_4567 + 32'(k), 32'hFFFF_FFFF, "SAFE_CMD after a reset");
    end
    note("resets in the SPI write hand-off checked");

    // Reset in each core cycle of the SPI read hand-off
    for (int k = 0; k < 4; k++) begin
      spi_transfer(1'b1, REG_ID, 32'b0, unused, 16, 1'b1);
      #(offsets[2 * k] - SPI_HALF_NS);
      reset_now(RESET_MIN_NS);
      wait_until(reset_rise_time + RESET_RECOVERY_NS);
      expect_reg(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID after a reset in the read hand-off");
    end
    note("resets in the SPI read hand-off checked");

    // No port takes a transfer in reset
    fork
      begin
        #20.0;
        adc_send(2, 20, 1'b1);
        adc_send(3, 30, 1'b1);
      end
      begin
        #10.0;
        sync = 1'b1;
        #40.0;
        sync = 1'b0;
      end
    join_none
    reset_now(RESET_MIN_NS);
    wait (!adc_active && adc_request_frame < 0);
    #300.0;
    expect_reg(REG_FRAME_ERRORS, 0, 32'hFFFF, "FRAME_ERRORS after a frame that began in reset");
    expect_reg(REG_HALF_INDEX, 0, 32'hFFFF, "HALF_INDEX after a sync edge in reset");
    expect_reg(REG_UPDATE_COUNT, 0, 32'hFFFF, "UPDATE_COUNT");
    note("no transfer taken in reset");

    // Clear the last frame with a reset, then start the engine before the first tracked frame
    reset_now(RESET_MIN_NS);
    schedule_t0 = reset_rise_time + RESET_RECOVERY_NS + 6000.0;
    recover_after_reset(half_time(0, 250.0), 1'b0, 1'b0);

    // Resets at each core cycle of the ADC crossing, with soft resets, and at random points
    iterations = 16;
    for (int i = 0; i < iterations; i++) begin
      h = 2 * i;
      if (i == 0) begin
        plan(h, EXPECT_NONE, -1);
      end else begin
        plan(h, i == 15 ? EXPECT_ANY : EXPECT_RECORD, (i - 1) % 3);
      end
      plan_frame[h] = i == 15 ? -1 : 3;
      plan(h + 1, i == 12 ? EXPECT_SAFE : EXPECT_NONE, -1);
      plan_send(h + 1, i % 3, FRAME_OFFSET_NS);
    end
    plan(2 * iterations, EXPECT_RECORD, (iterations - 1) % 3);
    start_schedule(schedule_t0, 2 * iterations + 1);
    for (int i = 0; i < iterations; i++) begin
      h = 2 * i;
      reset_done = 1'b0;
      if (i < 12) begin
        frame_last_word[h] = 0.0;
        at_half(h, FRAME_OFFSET_NS);
        wait (frame_last_word[h] != 0.0);
        #(i * period_ns);
        note($sformatf("rst_n %0d core cycles after the last ADC word", i));
        reset_now(RESET_MIN_NS);
        recover_after_reset(half_time(h + 1, 250.0), 1'b0, 1'b1);
      end else if (i == 12) begin
        at_half(h, 200.0);
        reg_write(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN | CTRL_ADC_RESET | CTRL_ENGINE_RESET);
        at_half(h, 3000.0);
        note("rst_n during both soft resets");
        reset_now(RESET_MIN_NS);
        recover_after_reset(half_time(h + 1, 250.0), 1'b1, 1'b0);
      end else begin
        if (i == 15) begin
          when_ns = half_time(h, 150.0 + 400.0 * ($urandom % 1000) / 1000.0);
        end else begin
          when_ns = half_time(h, 800.0 + 3700.0 * ($urandom % 1000) / 1000.0);
        end
        fork
          begin
            wait_until(when_ns);
            reset_now(RESET_MIN_NS);
          end
        join_none
        at_half(h, 100.0);
        while (!reset_done) begin
          logic [31:0] data;
          spi_transfer(1'b1, REG_ID, 32'b0, data, 0, 1'b0);
          if (!spi_aborted && data !== CHIP_ID) fail($sformatf("ID read %h during traffic", data));
          if (spi_aborted) wait (reset_done);
        end
        note($sformatf("rst_n at a random point, %0.0f ns into the half-cycle", when_ns - half_time(h, 0.0)));
        recover_after_reset(half_time(h + 1, 250.0), 1'b0, 1'b0);
      end
    end
    finish_schedule();
    expect_reg(REG_UPDATE_COUNT, 1, 32'hFFFF, "UPDATE_COUNT after the last reset");
    expect_reg(REG_FRAME_ERRORS, probes_sent, 32'hFFFF, "FRAME_ERRORS after the last reset");
    expect_reg(REG_FLAGS, FLAG_FRAME_ERROR | FLAG_LATE, FLAG_FRAME_ERROR | FLAG_LATE, "FLAGS.frame_error and FLAGS.late");
    expect_reg(REG_LATE_COUNT, 1, 32'hFFFF, "LATE_COUNT after the last reset");
    expect_reg(REG_HALF_INDEX, 2, 32'hFFFF, "HALF_INDEX after the last reset");
    expect_last_commands((iterations - 1) % 3);
    print_update_figure();
  endtask

  // Core and link clock edges, for placements to the cycle
  // Edges are numbered from the first clk rise. The runs that use them keep
  // one clk period throughout.
  int clk_rises = 0;
  real clk_first_rise = 0.0;
  real clk_last_rise = 0.0;
  real adc_last_rise = 0.0;

  always @(posedge clk) begin
    if (clk_rises == 0) clk_first_rise = $realtime;
    clk_last_rise = $realtime;
    clk_rises++;
  end

  always @(posedge adc_clk) adc_last_rise = $realtime;

  function automatic real clk_measured_period();
    return (clk_last_rise - clk_first_rise) / (clk_rises - 1);
  endfunction

  function automatic int clk_edge_at(input real when_ns);
    return int'($floor((when_ns - clk_first_rise) / clk_measured_period() + 1.0e-6));
  endfunction

  function automatic real clk_edge_time(input int edge_number);
    return clk_first_rise + edge_number * clk_measured_period();
  endfunction

  // Send a record's frame with its last word sampled 0.4 core periods after a clk edge
  // That link edge and the next three then lie about 0.1 periods or more
  // from every clk edge, so the frame completes the same number of cycles
  // after it in every such send.
  localparam real LINK_PHASE = 0.4;
  localparam real LINK_PHASE_TOLERANCE = 0.1;

  task automatic send_record_phased(input int record, input real earliest_ns, output int last_edge);
    real period;
    real start;
    real last_word;
    real phase;
    real distance;
    bit found;
    period = clk_measured_period();
    start = adc_last_rise + 2.0 * ADC_HALF_NS * $ceil((earliest_ns - adc_last_rise) / (2.0 * ADC_HALF_NS));
    found = 1'b0;
    for (int k = 0; k < 40 && !found; k++) begin
      last_word = start + 48.0 * 2.0 * ADC_HALF_NS;
      phase = (last_word - clk_first_rise) / period;
      phase = phase - $floor(phase) - LINK_PHASE;
      distance = phase < 0.0 ? -phase : phase;
      if (distance > 0.5) distance = 1.0 - distance;
      if (distance <= LINK_PHASE_TOLERANCE) found = 1'b1;
      else start += 2.0 * ADC_HALF_NS;
    end
    if (!found) fail($sformatf("no link edge in phase with clk for record %0d", record));
    wait_until(start - ADC_HALF_NS);
    send_record(record, -1);
    if (adc_last_word_time < last_word - 0.01 || adc_last_word_time > last_word + 0.01) begin
      fail($sformatf("record %0d: last word sampled at %0.3f ns, planned at %0.3f ns", record, adc_last_word_time,
                     last_word));
    end
    last_edge = clk_edge_at(adc_last_word_time);
  endtask

  // Placement of a sync edge against the end of an update
  // A read's 16th SPI clock edge comes 775 ns after spi_cs_n falls. Every
  // probe puts it, and the sync pin's rise, 2 ns after a clk edge, so one
  // fixed delay of the read's hand-off into the core is common to both
  // probes and drops out of the placement.
  localparam real SPI_EDGE16_NS = 31.0 * SPI_HALF_NS;
  localparam int PROBE_HALF_INDEX = 0;
  localparam int PROBE_UPDATE_END = 1;
  localparam int END_PROBE_RECORD = 7;

  // Cycles from the port events to the sender's choice and the update's end
  // The specification's Command sender section gives both: the sender
  // chooses one cycle after HALF_INDEX counts the edge, and STATUS.update
  // busy falls one cycle after the update's last cycle.
  localparam int CHOICE_AFTER_COUNT = 1;
  localparam int BUSY_FALL_AFTER_END = 1;
  int half_index_cycles;
  int end_cycles;
  int end_probe_length;
  int end_probe_wait;
  bit end_cycle_keeps;

  // Read HALF_INDEX with its 16th edge the given cycles after the sync pin rises
  task automatic probe_half_index(input int cycles, output bit seen);
    logic [31:0] data;
    int pulses;
    int edge_number;
    pulses = sync_pulses;
    edge_number = clk_edge_at($realtime + 1500.0);
    fork
      begin
        wait_until(clk_edge_time(edge_number) + 2.0);
        sync_pulse();
      end
      begin
        wait_until(clk_edge_time(edge_number + cycles) + 2.0 - SPI_EDGE16_NS);
        reg_read(REG_HALF_INDEX, data);
      end
    join
    seen = data[15:0] == 16'(pulses + 1);
    if (!seen && data[15:0] != 16'(pulses)) begin
      fail($sformatf("HALF_INDEX read %0d around a sync edge, expected %0d or %0d", data[15:0], pulses, pulses + 1));
    end
    wait_until(last_sync_rise + stream_window_ns);
  endtask

  // Read STATUS with its 16th edge the given cycles after the link edge that samples the last word
  // Each probe sends the same frame while record 6 stays ready, so every
  // probe update is dropped at its end and has the same length.
  task automatic probe_update_end(input int cycles, output bit seen);
    logic [31:0] data;
    int last_edge;
    send_record_phased(END_PROBE_RECORD, $realtime + 200.0, last_edge);
    wait_until(clk_edge_time(last_edge + cycles) + 2.0 - SPI_EDGE16_NS);
    reg_read(REG_STATUS, data);
    seen = !data[0];
    wait_until(clk_edge_time(last_edge + end_probe_wait));
    reg_read(REG_UPDATE_LAST, data);
    if (end_probe_length < 0) end_probe_length = int'(data[15:0]);
    if (int'(data[15:0]) != end_probe_length) begin
      fail($sformatf("probe update took %0d cycles, the first one %0d", data[15:0], end_probe_length));
    end
  endtask

  task automatic probe(input int kind, input int cycles, output bit seen);
    if (kind == PROBE_HALF_INDEX) probe_half_index(cycles, seen);
    else probe_update_end(cycles, seen);
  endtask

  // Find the first offset from low to high at which a probe sees its event
  task automatic first_seen(input int kind, input int low, input int high, output int first);
    bit seen;
    int middle;
    first = high;
    probe(kind, low, seen);
    if (seen) begin
      fail($sformatf("probe %0d sees its event already at %0d cycles", kind, low));
      return;
    end
    probe(kind, high, seen);
    if (!seen) begin
      fail($sformatf("probe %0d does not see its event at %0d cycles", kind, high));
      return;
    end
    while (high - low > 1) begin
      middle = (low + high) >>> 1;
      probe(kind, middle, seen);
      if (seen) high = middle;
      else low = middle;
    end
    first = high;
  endtask

  // Stop the engine for a safe frame and start it again
  // The safe frame sets every previous command to SAFE_CMD and drops any
  // ready frame, so the part that follows does not depend on the one before.
  task automatic restart_from_safe_frame(input string where);
    real sync_ns;
    int f;
    reg_write(REG_CTRL, CTRL_TABLES_VALID);
    #(200.0);
    sync_ns = $realtime;
    sync_pulse();
    wait_until(sync_ns + stream_window_ns);
    f = frame_after(sync_ns, sync_latency_ns);
    if (f < 0) begin
      fail($sformatf("%s: no safe frame with the engine stopped", where));
    end else if (rx_beats[f] != 2 * MODULES) begin
      fail($sformatf("%s: safe frame has %0d beats", where, rx_beats[f]));
    end else begin
      check_safe_frame(f, where);
    end
    reg_write(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN);
  endtask

  // Sync edge a given number of cycles from the end of an update that started with a frame ready
  // At offset 0 HALF_INDEX counts the edge in the cycle in which STATUS.update
  // busy falls, so the sender chooses two cycles after the end cycle. A
  // choice before the end sends the ready frame, so the update's frame
  // becomes ready at its end and the next edge sends it. After the end, the
  // ready frame is still unsent when the update ends, so the update's frame
  // is dropped and the next edge finds nothing. The reference model counts a
  // choice of the ready frame in the end cycle as sending it.
  task automatic sync_at_update_end(input int offset, input int ready_record, input int record);
    logic [31:0] data;
    int ready_edge;
    int last_edge;
    int sync_edge;
    int f;
    int late_before;
    int updates_before;
    real earliest;
    real sync_ns;
    real next_ns;
    int choice;
    bit kept;
    int sent;
    string where;
    string outcome;
    where = $sformatf("sync edge %0d cycles from the end of record %0d", offset, record);
    choice = offset + CHOICE_AFTER_COUNT + BUSY_FALL_AFTER_END;
    kept = choice < 0 || (choice == 0 && end_cycle_keeps);
    sent = kept ? record : ready_record;
    outcome = "frame dropped";
    if (kept) outcome = "frame kept";
    restart_from_safe_frame(where);
    reg_write(REG_FLAGS, 32'h1FF);
    reg_read(REG_LATE_COUNT, data);
    late_before = int'(data[15:0]);
    reg_read(REG_UPDATE_COUNT, data);
    updates_before = int'(data[15:0]);

    // Ready update, then the update whose end the edge meets
    send_record_phased(ready_record, $realtime + 200.0, ready_edge);
    earliest = clk_edge_time(ready_edge + end_cycles + 40) - 48.0 * 2.0 * ADC_HALF_NS;
    send_record_phased(record, earliest, last_edge);

    // Sync edge against the update's end
    sync_edge = last_edge + end_cycles - half_index_cycles + offset;
    wait_until(clk_edge_time(sync_edge) + 2.0);
    if (clk_last_rise < clk_edge_time(sync_edge) - 0.01 || clk_last_rise > clk_edge_time(sync_edge) + 0.01) begin
      fail($sformatf("%s: clk rose at %0.3f ns, expected %0.3f ns", where, clk_last_rise, clk_edge_time(sync_edge)));
    end
    sync_ns = $realtime;
    note($sformatf("%s: sync pin up %0d cycles after the last word's link edge, choice %0d cycles after the end cycle, %s",
                   where, sync_edge - last_edge, choice, outcome));
    sync_pulse();
    wait_until(sync_ns + stream_window_ns);
    f = frame_after(sync_ns, sync_latency_ns);
    if (f < 0) begin
      fail($sformatf("%s: no frame, expected ready record %0d", where, ready_record));
    end else if (rx_beats[f] != 2 * MODULES) begin
      fail($sformatf("%s: frame has %0d beats", where, rx_beats[f]));
    end else begin
      check_record_frame(f, ready_record, where);
      note($sformatf("%s: ready record %0d sent", where, ready_record));
    end

    // The next sync edge sends the update's frame only if it became ready
    wait_until(sync_ns + 2000.0);
    next_ns = $realtime;
    sync_pulse();
    wait_until(next_ns + stream_window_ns);
    f = frame_after(next_ns, sync_latency_ns);
    if (kept) begin
      if (f < 0) begin
        fail($sformatf("%s: nothing sent at the next sync edge, expected record %0d", where, record));
      end else if (rx_beats[f] != 2 * MODULES) begin
        fail($sformatf("%s: frame at the next sync edge has %0d beats", where, rx_beats[f]));
      end else begin
        check_record_frame(f, record, {where, ", next sync edge"});
        note($sformatf("%s: record %0d sent at the next sync edge", where, record));
      end
    end else begin
      if (f >= 0) begin
        fail($sformatf("%s: a frame was sent at the next sync edge, module 0 %s, record %0d was to be dropped", where,
                       command_text(rx_command[f][0]), record));
      end else if (frames_between(next_ns, $realtime) != 0) begin
        fail($sformatf("%s: a frame was sent at the next sync edge, record %0d was to be dropped", where, record));
      end else begin
        note($sformatf("%s: record %0d dropped, nothing sent at the next sync edge", where, record));
      end
    end

    // Counters, flags and last commands
    expect_reg(REG_LATE_COUNT, late_before + (kept ? 0 : 1), 32'hFFFF, {"LATE_COUNT after the ", where});
    expect_reg(REG_HALF_INDEX, sync_pulses, 32'hFFFF, {"HALF_INDEX after the ", where});
    expect_reg(REG_UPDATE_COUNT, updates_before + 2, 32'hFFFF, {"UPDATE_COUNT after the ", where});
    expect_reg(REG_FLAGS, kept ? 0 : FLAG_LATE, 32'h1FF, {"FLAGS after the ", where});
    expect_alert(!kept, {"after the ", where});
    expect_reg(REG_LAST_CMD, {5'b0, record_command(sent, 0)}, 32'h07FF_FFFF,
               {"LAST_CMD of module 0 after the ", where});
    expect_reg(REG_LAST_CMD + 15, {5'b0, record_command(sent, 15)}, 32'h07FF_FFFF,
               {"LAST_CMD of module 15 after the ", where});
    reg_read(REG_UPDATE_LAST, data);
    if (int'(data[15:0]) != end_probe_length) begin
      fail($sformatf("%s: the update took %0d cycles, the probes %0d, so the placement does not hold", where,
                     data[15:0], end_probe_length));
    end
  endtask

  // Sync edges in the cycles around the end of an update that started with a frame ready
  // The probes place each edge against the update's end: HALF_INDEX probes
  // find the delay from the sync pin to the read that first sees the edge
  // counted, and STATUS probes the delay from the link edge of the last word
  // to the read that first sees the update ended.
  task automatic sync_edges_at_update_end();
    logic [31:0] data;
    int reference_edge;
    int reference_length;
    note("sync edges at the end of an update: probes of the sync edge");
    end_cycle_keeps = cases[15][0];
    first_seen(PROBE_HALF_INDEX, -16, 16, half_index_cycles);
    note($sformatf("HALF_INDEX first read as counted %0d cycles after the sync pin rises", half_index_cycles));

    // Ready update, whose frame stays ready through the probes of the end
    restart_from_safe_frame("probes of the update's end");
    send_record_phased(6, $realtime + 200.0, reference_edge);
    wait_until(clk_edge_time(reference_edge + UPDATE_LIMIT + 100));
    reg_read(REG_UPDATE_LAST, data);
    reference_length = int'(data[15:0]);
    if (reference_length < 100 || reference_length >= UPDATE_LIMIT) begin
      fail($sformatf("UPDATE_LAST is %0d cycles for the ready update", reference_length));
      return;
    end
    end_probe_length = -1;
    end_probe_wait = reference_length + 60;
    first_seen(PROBE_UPDATE_END, reference_length - 16, reference_length + 16, end_cycles);
    note($sformatf("STATUS.update busy first read as 0 %0d cycles after the last word's link edge (UPDATE_LAST %0d)",
                   end_cycles, end_probe_length));
    note($sformatf("sync pin counted as busy falls: %0d cycles after the last word's link edge",
                   end_cycles - half_index_cycles));

    // Choices in the end cycle and one, two and three cycles after it
    for (int k = 0; k < 4; k++) sync_at_update_end(k - 2, 8 + 2 * k, 9 + 2 * k);
  endtask

  // Run 9: sync edges, a late update, a held frame, a missing sync and sync
  // edges around an update's end
  task automatic run_sync();
    logic [31:0] data;
    int latency_alone;
    int latency_held;
    int expected_held;
    real held_lead_ns;
    watchdog_ns = 1.5e6;
    load_case();
    bring_up(200.0);
    write_case();
    reg_write(REG_CTRL, CTRL_TABLES_VALID);
    plan(0, EXPECT_SAFE, -1);
    plan(1, EXPECT_NONE, -1);
    plan_send(1, 0, FRAME_OFFSET_NS);
    plan(2, EXPECT_RECORD, 0);
    plan_send(2, 1, FRAME_OFFSET_NS);
    plan(3, EXPECT_RECORD, 1);
    plan_send(3, 2, 8000.0);
    plan(4, EXPECT_NONE, -1);
    plan(5, EXPECT_RECORD, 2);
    plan_send(5, 3, FRAME_OFFSET_NS);
    plan(6, EXPECT_NONE, -1);
    plan_pulse[6] = 1'b0;
    plan(7, EXPECT_RECORD, 3);
    plan_send(7, 5, FRAME_OFFSET_NS);
    plan(8, EXPECT_RECORD, 5);
    start_schedule($realtime + 1000.0, 9);
    at_half(0, 300.0);
    expect_alert(1'b0, "before the first late sync");
    reg_write(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN);
    at_half(1, 1500.0);
    expect_alert(1'b1, "after a late sync");
    expect_reg(REG_LATE_COUNT, 1, 32'hFFFF, "LATE_COUNT after the first sync with the engine running");
    at_half(2, 3000.0);
    reg_write(REG_FLAGS, 32'h1FF);
    expect_alert(1'b0, "after FLAGS were cleared");

    // Late update: its frame is still in progress at the sync edge
    at_half(4, 1500.0);
    expect_reg(REG_LATE_COUNT, 2, 32'hFFFF, "LATE_COUNT after a late update");
    expect_reg(REG_FLAGS, FLAG_LATE, 32'h1FF, "FLAGS after a late update");
    expect_reg(REG_HALF_INDEX, 5, 32'hFFFF, "HALF_INDEX");
    expect_alert(1'b1, "after a late update");

    // Frame complete during an update, then a missing sync
    // Record 4's update starts with record 3 ready and ends with it unsent,
    // so record 4 is discarded and the next sync edge sends record 3.
    at_half(5, 1300.0);
    send_record(4, -1);
    held_lead_ns = adc_last_word_time - frame_last_word[5];

    // ADC link reset while the frame is held
    // The reset clears the receiver's output word, and the held frame must
    // keep every sample, module 15's current (the last word) included.
    note("ADC link reset with a complete frame held");
    reg_write(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN | CTRL_ADC_RESET);
    reg_write(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN);

    // Latency of record 3's update, which started at its frame
    at_half(5, 8800.0);
    expect_reg(REG_UPDATE_COUNT, 4, 32'hFFFF, "UPDATE_COUNT between the two updates");
    reg_read(REG_UPDATE_LAST, data);
    latency_alone = int'(data[15:0]);
    note($sformatf("UPDATE_LAST %0d cycles for an update that started at its frame", latency_alone));
    if (latency_alone < 100 || latency_alone >= UPDATE_LIMIT) fail($sformatf("UPDATE_LAST is %0d cycles", latency_alone));
    at_half(6, 5000.0);
    expect_reg(REG_HALF_INDEX, 6, 32'hFFFF, "HALF_INDEX after a missing sync");
    expect_reg(REG_FLAGS, FLAG_LATE | FLAG_UPDATE_OVERRUN, 32'h1FF, "FLAGS after an update overrun");
    expect_reg(REG_UPDATE_COUNT, 5, 32'hFFFF, "UPDATE_COUNT after the update that started with record 3 ready");

    // The held frame counts from its own frame complete
    // Record 4's update starts when record 3's ends, so its latency is the
    // rest of record 3's plus its own run, each one latency_alone long.
    reg_read(REG_UPDATE_LAST, data);
    latency_held = int'(data[15:0]);
    expected_held = 2 * latency_alone - int'(held_lead_ns / period_ns + 0.5);
    note($sformatf("UPDATE_LAST %0d cycles for the held frame, expected about %0d", latency_held, expected_held));
    if (latency_held < expected_held - 6 || latency_held > expected_held + 6) begin
      fail($sformatf("UPDATE_LAST of the held frame is %0d cycles, expected %0d within 6", latency_held, expected_held));
    end
    finish_schedule();
    expect_reg(REG_HALF_INDEX, 8, 32'hFFFF, "HALF_INDEX at the end");
    expect_reg(REG_LATE_COUNT, 2, 32'hFFFF, "LATE_COUNT at the end");
    expect_reg(REG_UPDATE_COUNT, 6, 32'hFFFF, "UPDATE_COUNT at the end");
    expect_last_commands(5);
    expect_reg(REG_UPDATE_MAX, latency_held, 32'hFFFF, "UPDATE_MAX, the held frame's latency");
    reg_read(REG_UPDATE_LAST, data);
    if (data[15:0] >= UPDATE_LIMIT || data[15:0] + 6 < latency_alone || data[15:0] > latency_alone + 6) begin
      fail($sformatf("UPDATE_LAST is %0d cycles after an update that started at its frame", data[15:0]));
    end

    // Samples and commands of the discarded update, whose frame was held over the ADC link reset
    for (int m = 14; m < MODULES; m++) begin
      check_trace_word(0, 4, m, 0, 0);
      check_trace_word(0, 4, m, 0, 1);
      check_trace_word(0, 4, m, 1, 0);
    end
    sync_edges_at_update_end();
  endtask

  // Run 10: ping-pong trace, freezes, overflow and release
  task automatic run_trace();
    logic [31:0] trace_ctrl;
    watchdog_ns = 1.0e6;
    load_case();
    bring_up(200.0);
    write_case();
    trace_ctrl = cases[12];
    reg_write(REG_CTRL, CTRL_TABLES_VALID);
    plan(0, EXPECT_SAFE, -1);
    plan(1, EXPECT_NONE, -1);
    for (int r = 0; r < 14; r++) begin
      plan_send(r + 1, r, FRAME_OFFSET_NS);
      plan(r + 2, EXPECT_RECORD, r);
    end
    start_schedule($realtime + 1000.0, 16);
    at_half(0, 700.0);
    reg_write(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN);
    at_half(2, 300.0);
    check_trace_word(0, 0, 1, 1, 1);
    at_half(3, 300.0);
    check_trace_word(0, 1, 2, 1, 1);
    expect_reg(REG_TRACE_STATUS, 0, 32'hFFFF_FFFF, "TRACE_STATUS while recording bank A");

    // First freeze between records 2 and 3
    at_half(3, 8500.0);
    note("host freeze of bank A");
    reg_write(REG_TRACE_CTRL, trace_ctrl | 32'h1);
    at_half(4, 1100.0);
    expect_reg(REG_TRACE_STATUS, 32'h0005_0010, 32'hFFFF_FFFF, "TRACE_STATUS after the trigger");
    check_trace_word(0, 2, 3, 1, 1);
    check_trace_word(0, 2, 3, 1, 0);
    at_half(5, 300.0);
    check_trace_word(0, 3, 4, 1, 1);
    check_trace_word(0, 3, 4, 0, 1);
    at_half(6, 300.0);
    expect_reg(REG_TRACE_STATUS, 32'h0005_0015, 32'hFFFF_FFFF, "TRACE_STATUS with bank A held");
    check_trace_word(0, 4, 5, 1, 1);
    check_trace_word(0, 4, 5, 1, 0);
    at_half(7, 300.0);
    check_trace_word(1, 5, 6, 1, 1);
    check_trace_word(1, 5, 6, 0, 1);

    // Second freeze between records 6 and 7
    at_half(7, 8500.0);
    note("host freeze of bank B");
    reg_write(REG_TRACE_CTRL, trace_ctrl | 32'h1);
    at_half(8, 1100.0);
    check_trace_word(1, 6, 7, 1, 1);
    check_trace_word(1, 6, 7, 1, 0);
    at_half(9, 300.0);
    check_trace_word(1, 7, 8, 1, 1);
    check_trace_word(0, 1, 7, 0, 0);
    at_half(10, 300.0);
    expect_reg(REG_TRACE_STATUS, 32'h0009_005B, 32'hFFFF_FFFB, "TRACE_STATUS with both banks held");
    check_trace_word(1, 8, 9, 1, 1);

    // Third trigger while both banks are held
    at_half(10, 8500.0);
    note("host freeze with both banks held");
    reg_write(REG_TRACE_CTRL, trace_ctrl | 32'h1);
    at_half(11, 1100.0);
    expect_reg(REG_FLAGS, FLAG_TRACE_OVERFLOW | FLAG_LATE, 32'h1FF, "FLAGS after a trigger with both banks held");
    expect_reg(REG_TRACE_STATUS, 32'hB, 32'hB, "TRACE_STATUS after the lost trigger");

    // Release bank A between records 10 and 11
    at_half(11, 8500.0);
    note("release of bank A");
    reg_write(REG_TRACE_CTRL, trace_ctrl | 32'h2);
    at_half(12, 1100.0);
    expect_reg(REG_TRACE_STATUS, 32'h2, 32'hF, "TRACE_STATUS after bank A was released");
    at_half(13, 300.0);
    check_trace_word(0, 11, 10, 1, 1);
    check_trace_word(0, 11, 10, 1, 0);
    at_half(14, 300.0);
    check_trace_word(0, 12, 11, 1, 1);
    check_trace_word(1, 5, 12, 1, 1);
    at_half(15, 300.0);
    check_trace_word(0, 13, 13, 1, 1);
    check_trace_word(0, 0, 14, 0, 1);
    finish_schedule();
    reg_write(REG_TRACE_CTRL, trace_ctrl | 32'h4);
    expect_reg(REG_TRACE_STATUS, 32'h0, 32'hF, "TRACE_STATUS after bank B was released");
    expect_reg(REG_TRACE_CTRL, trace_ctrl, 32'h1F00, "TRACE_CTRL.POST_TRIGGER");
    expect_reg(REG_UPDATE_COUNT, 14, 32'hFFFF, "UPDATE_COUNT");
    print_update_figure();
  endtask

  // Switch between func and capture with every clock stopped low
  // cmd_clk is cmd_div in func, so clk stops just after cmd_div falls.
  task automatic enter_capture();
    @(negedge cmd_clk);
    clk_hold = 1'b1;
    adc_hold = 1'b1;
    wait (clk === 1'b0 && adc_clk === 1'b0);
    #(100.0);
    test_mode = 1'b1;
    scan_en = 1'b0;
    adc_on_clk = 1'b1;
    clk_period_ns = CAPTURE_PERIOD_NS;
    half_ns = HALF_CYCLES * CAPTURE_PERIOD_NS;
    sync_latency_ns = 300.0 / period_ns * CAPTURE_PERIOD_NS;
    stream_window_ns = sync_latency_ns + (2 * MODULES + 12) * CAPTURE_PERIOD_NS;
    #(100.0);
    clk_hold = 1'b0;
    note("capture mode, clk at 25 MHz, adc_clk stopped");
  endtask

  task automatic leave_capture();
    clk_hold = 1'b1;
    wait (clk === 1'b0);
    #(100.0);
    test_mode = 1'b0;
    adc_on_clk = 1'b0;
    clk_period_ns = period_ns;
    half_ns = HALF_CYCLES * period_ns;
    sync_latency_ns = 300.0;
    stream_window_ns = 1300.0;
    #(100.0);
    clk_hold = 1'b0;
    adc_hold = 1'b0;
    #(RESET_RECOVERY_NS);
    note("back in func");
  endtask

  // Run 11: updates in capture mode, with clk on every domain
  task automatic run_capture();
    logic [31:0] data;
    real edge_ns;
    watchdog_ns = 1.0e6;
    load_case();
    bring_up(200.0);
    write_case();
    reg_write(REG_CTRL, CTRL_TABLES_VALID);

    // Safe frame in func, so the updates start from the safe command
    plan(0, EXPECT_SAFE, -1);
    start_schedule($realtime + 1000.0, 1);
    finish_schedule();
    reg_write(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN);

    // Frames on clk and commands at the clk rate
    enter_capture();
    @(posedge cmd_clk);
    edge_ns = $realtime;
    @(posedge cmd_clk);
    if ($realtime - edge_ns > CAPTURE_PERIOD_NS + 0.5 || $realtime - edge_ns < CAPTURE_PERIOD_NS - 0.5) begin
      fail($sformatf("cmd_clk period %0.1f ns in capture, expected clk's %0.1f ns", $realtime - edge_ns, CAPTURE_PERIOD_NS));
    end
    plan_clear();
    plan(0, EXPECT_NONE, -1);
    for (int r = 0; r < 2; r++) begin
      plan_send(r, r, 4000.0);
      plan(r + 1, EXPECT_RECORD, r);
    end
    start_schedule($realtime + 1000.0, 3);
    finish_schedule();
    leave_capture();

    // Registers, previous commands and trace after the return to func
    expect_reg(REG_UPDATE_COUNT, 2, 32'hFFFF, "UPDATE_COUNT after capture");
    expect_reg(REG_HALF_INDEX, 4, 32'hFFFF, "HALF_INDEX after capture");
    expect_reg(REG_LATE_COUNT, 1, 32'hFFFF, "LATE_COUNT after capture");
    expect_reg(REG_FRAME_ERRORS, 0, 32'hFFFF, "FRAME_ERRORS after capture");
    expect_reg(REG_FLAGS, FLAG_LATE, 32'h1FF, "FLAGS after capture");
    expect_reg(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN, 32'hFFFF_FFFF, "CTRL after capture");
    expect_last_commands(1);
    for (int r = 0; r < 2; r++) begin
      check_trace_word(0, r, 4 + 7 * r, 1, 1);
      check_trace_word(0, r, 4 + 7 * r, 1, 0);
      check_trace_word(0, r, 9 - 5 * r, 0, 0);
      check_trace_word(0, r, 9 - 5 * r, 0, 1);
    end
    reg_read(REG_UPDATE_LAST, data);
    note($sformatf("UPDATE_LAST %0d cycles in capture", data[15:0]));
    if (data[15:0] < 100 || data[15:0] >= UPDATE_LIMIT) fail($sformatf("UPDATE_LAST is %0d cycles in capture", data[15:0]));
  endtask

  // Frame timing against the next sync edge
  // A frame completes in the core about FRAME_COMPLETE_NS after its first
  // word is driven: 47 word periods, the sampling edge and the crossing.
  localparam real FRAME_COMPLETE_NS = 1012.0;

  function automatic real offset_before_sync(input int cycles);
    return half_ns - cycles * period_ns - FRAME_COMPLETE_NS;
  endfunction

  function automatic int record_sync_cycle(input int record);
    return int'(record_word(record, 52));
  endfunction

  // Run 12: streams in mid-update, a safe frame that discards an update, and
  // updates that start with a frame ready
  // Records 0 to 11 come one per half-cycle, each frame so late that its
  // update runs past the next sync edge, so from record 1 on the record
  // before is ready at the update's start and streams in its middle. Record
  // k's frame completes record_sync_cycle(k) core cycles before that sync
  // edge. The discarded update takes a trace slot, so records from 12 on
  // are one slot later.
  task automatic run_streams();
    logic [31:0] data;
    int sustained;
    int discard_frame;
    int held;
    int case_a;
    int f;
    int restart_cycles;
    real restart_sync;
    int discarded;
    int switched;
    logic [63:0] predicted;
    watchdog_ns = 1.5e6;
    sustained = 12;
    held = sustained + 4;
    case_a = sustained + 6;
    load_case();
    bring_up(200.0);
    write_case();
    reg_write(REG_CTRL, CTRL_TABLES_VALID);
    discard_frame = int'(cases[15]);
    for (int r = sustained; r < MAX_RECORDS; r++) record_slot[r] = r + 1;
    plan(0, EXPECT_SAFE, -1);
    plan(1, EXPECT_NONE, -1);
    for (int r = 0; r < sustained; r++) begin
      plan_send(r, r, offset_before_sync(record_sync_cycle(r)));
      plan(r + 2, EXPECT_RECORD, r);
    end

    // A safe frame in mid-update, and the sync edge after the restart pulsed by hand
    plan_frame[sustained + 1] = discard_frame;
    plan_frame_at[sustained + 1] = offset_before_sync(int'(cases[19]));
    plan(sustained + 2, EXPECT_SAFE, -1);
    plan(sustained + 3, EXPECT_NONE, -1);
    plan_pulse[sustained + 3] = 1'b0;
    plan_send(sustained + 3, sustained, FRAME_OFFSET_NS);
    plan(sustained + 4, EXPECT_RECORD, sustained);

    // Record 14 starts with record 13 ready, which streams in its middle
    plan_send(sustained + 4, sustained + 1, FRAME_OFFSET_NS);
    plan(sustained + 5, EXPECT_RECORD, sustained + 1);
    plan(sustained + 6, EXPECT_RECORD, sustained + 2);

    // Record 16 starts with record 15 ready, and sync stays low through its update
    plan_send(sustained + 6, sustained + 3, FRAME_OFFSET_NS);
    plan(sustained + 7, EXPECT_NONE, -1);
    plan_pulse[sustained + 7] = 1'b0;
    plan(sustained + 8, EXPECT_RECORD, sustained + 3);
    plan_send(sustained + 8, sustained + 5, FRAME_OFFSET_NS);
    plan(sustained + 9, EXPECT_RECORD, sustained + 5);
    start_schedule($realtime + 1000.0, sustained + 10);

    // Send the second frame of each pair just after the first update ends
    fork
      begin
        wait_until(half_time(sustained + 4, offset_before_sync(record_sync_cycle(sustained + 2))));
        send_record(sustained + 2, -1);
        wait_until(half_time(sustained + 6, offset_before_sync(record_sync_cycle(held))));
        send_record(held, -1);
      end
    join_none
    at_half(0, 700.0);
    reg_write(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN);
    for (int h = 2; h <= sustained; h += 5) begin
      at_half(h, 2000.0);
      reg_read(REG_UPDATE_COUNT, data);
      note($sformatf("sustained streams: %0d updates done, record %0d streamed during update %0d", data[15:0],
                     h - 2, h - 1));
    end

    // Stop 12 cycles before a sync edge in mid-update, restart 12 cycles before the next
    at_half(sustained + 1, 1500.0);
    reg_write(REG_SAFE_CMD, 32'h07FF_FFFF);
    safe_cmd = 27'h7FF_FFFF;
    write_landing_at(REG_CTRL, CTRL_TABLES_VALID, half_time(sustained + 2, -12.0 * period_ns));
    note("engine stopped 12 cycles before a sync edge in mid-update");
    at_half(sustained + 2, 1500.0);
    expect_reg(REG_LAST_CMD, {5'b0, safe_cmd}, 32'h07FF_FFFF, "LAST_CMD of module 0 after the safe frame");
    restart_cycles = int'(cases[22]) - int'(cases[19]);
    restart_sync = half_time(sustained + 2, restart_cycles * period_ns);
    write_landing_at(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN, restart_sync - 12.0 * period_ns);
    wait_until(restart_sync);
    note($sformatf("engine started 12 cycles before a sync edge %0d cycles after the discarded frame completed",
                   int'(cases[22])));
    sync_pulse();
    wait_until(restart_sync + stream_window_ns);
    f = frame_after(restart_sync, sync_latency_ns);
    if (f >= 0) begin
      fail($sformatf("sync edge after the restart: a frame was sent where none was ready, module 0 %s after %s",
                     command_text(rx_command[f][0]), command_text(rx_before[f][0])));
    end else if (frames_between(restart_sync, $realtime) != 0) begin
      fail("sync edge after the restart: a frame was sent where none was ready");
    end else begin
      note("sync edge after the restart: nothing sent, as expected");
    end
    expect_reg(REG_LATE_COUNT, 2, 32'hFFFF, "LATE_COUNT after the sync edge with nothing ready");
    expect_reg(REG_UPDATE_COUNT, sustained + 1, 32'hFFFF, "UPDATE_COUNT with the discarded update");
    expect_reg(REG_LAST_CMD + 15, {5'b0, safe_cmd}, 32'h07FF_FFFF, "LAST_CMD of module 15 after the restart");

    // The frame ready at record 16's start is still unsent at its end
    at_half(sustained + 7, 2000.0);
    note("sync held low through the update that started with record 15 ready");
    at_half(sustained + 8, 2000.0);
    expect_reg(REG_UPDATE_COUNT, sustained + 6, 32'hFFFF, "UPDATE_COUNT after the update with its frame dropped");
    finish_schedule();
    expect_reg(REG_UPDATE_COUNT, sustained + 7, 32'hFFFF, "UPDATE_COUNT");
    expect_reg(REG_LATE_COUNT, 2, 32'hFFFF, "LATE_COUNT");
    expect_reg(REG_FLAGS, FLAG_LATE, FLAG_LATE | FLAG_UPDATE_OVERRUN | FLAG_START_REFUSED | FLAG_ACCESS_REFUSED,
               "FLAGS after the sustained streams");
    print_update_figure();
    expect_last_commands(sustained + 5);
    check_trace_word(0, held, 0, 1, 0);
    check_trace_word(0, held, 15, 1, 0);

    // A ready frame that streams after the update's first setups
    // The first update's frame stays ready while CAND_SET changes, and
    // streams 80 cycles after the second update's frame completes. The
    // second update's windows are centred on the first one's commands.
    reg_write(REG_CTRL, CTRL_TABLES_VALID);
    write_later_case();
    safe_cmd = record_previous(case_a, 0);
    plan_clear();
    plan(0, EXPECT_SAFE, -1);
    plan_send(0, case_a, 2800.0);
    plan(1, EXPECT_NONE, -1);
    plan_pulse[1] = 1'b0;
    plan_send(1, case_a + 1, offset_before_sync(record_sync_cycle(case_a + 1)));
    plan(2, EXPECT_RECORD, case_a);
    plan(3, EXPECT_RECORD, case_a + 1);
    start_schedule($realtime + 1000.0, 4);
    at_half(0, 200.0);
    reg_write(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN);
    at_half(1, 1000.0);
    reg_write(REG_CTRL, CTRL_TABLES_VALID);
    reg_write(REG_CAND_SET, 32'h1);
    reg_write(REG_CTRL, CTRL_TABLES_VALID | CTRL_RUN);
    note("CAND_SET 1 with the first update's frame still ready");
    finish_schedule();
    expect_last_commands(case_a + 1);
    expect_reg(REG_UPDATE_COUNT, case_a + 3, 32'hFFFF, "UPDATE_COUNT at the end");

    // Trace of the update that the safe frame discarded
    // A discarded update runs to its end, so bank A holds its words in the
    // slot after record 11's. The safe frame streams in mid-update and sets
    // each module's previous command as it goes, so a module set up after
    // that takes SAFE_CMD as prev[m]. Its words then match the last record
    // (windows on SAFE_CMD), and those of every module before it match the
    // one before (windows on record 11). HALF_INDEX in the measured words is
    // left out, since neither document says whether a word takes it at the
    // update's start or at its write.
    discarded = n_records - 2;
    record_slot[discarded] = sustained;
    record_slot[discarded + 1] = sustained;
    switched = -1;
    note($sformatf("trace of the discarded update in slot %0d, records %0d and %0d", sustained, discarded,
                   discarded + 1));
    for (int m = 0; m < MODULES; m++) begin
      reg_read(trace_address(0, 1, sustained, m, 0), data);
      predicted[31:0] = data;
      reg_read(trace_address(0, 1, sustained, m, 1), data);
      predicted[63:32] = data;
      if (predicted !== trace_predicted(discarded, m) && predicted !== trace_predicted(discarded + 1, m)) begin
        fail($sformatf("trace of the discarded update, module %0d: predicted word %h, expected %h or %h",
                       m, predicted, trace_predicted(discarded, m), trace_predicted(discarded + 1, m)));
      end else if (switched >= 0 && predicted !== trace_predicted(discarded + 1, m)) begin
        fail($sformatf("trace of the discarded update, module %0d: windows on record 11 after module %0d's on SAFE_CMD",
                       m, switched));
      end else if (switched < 0 && predicted !== trace_predicted(discarded, m)) begin
        switched = m;
      end
      check_trace_word(0, discarded, m, 0, 0);
      expect_reg(trace_address(0, 0, sustained, m, 1), {16'b0, trace_measured(discarded, m)[47:32]}, 32'h0000_FFFF,
                 $sformatf("trace bank A measured current of the discarded update, module %0d", m));
    end
    note($sformatf("trace of the discarded update: windows on SAFE_CMD from module %0d",
                   switched < 0 ? MODULES : switched));
  endtask

  // Watchdog
  initial begin
    #1;
    while ($realtime < watchdog_ns) #1000.0;
    fail($sformatf("watchdog expired in run %s", test));
    finish_run();
  end

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test));
    $timeformat(-9, 1, " ns", 12);
    plan_clear();
    #1;
    note($sformatf("run %s, clk period %0.3f ns", test, period_ns));
    case (test)
      "workload": run_workload();
      "window": run_window();
      "spi": run_spi();
      "bist": run_bist();
      "models": run_models();
      "soft_resets": run_soft_resets();
      "trip": run_trip();
      "resets": run_resets();
      "sync": run_sync();
      "trace": run_trace();
      "capture": run_capture();
      "streams": run_streams();
      default: fail($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

endmodule
