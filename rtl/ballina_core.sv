// Ballina-MPC core

module ballina_core #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        bist_start,
  input  logic        adc_clk,
  input  logic        adc_frame,
  input  logic [15:0] adc_data,
  output logic        cmd_clk,
  output logic        cmd_frame,
  output logic [13:0] cmd_data,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        sync,
  input  logic        trip,
  output logic        alert,
  input  logic [1:0]  leg_id
);

  localparam int MACROS = LANES + 6;

  // Clocks and resets
  logic adc_clock;
  logic spi_clock;
  logic cmd_clock;
  logic rst_core_n;
  logic rst_engine_n;
  logic rst_link_n;
  logic rst_adc_n;
  logic rst_cmd_n;

  // ADC words
  logic        word_valid;
  logic        word_first;
  logic [15:0] word_data;

  // Sample store
  logic        frame_pending;
  logic        frame_take;
  logic        frame_complete;
  logic        frame_error;
  logic [3:0]  a_module;
  logic [15:0] a_v1;
  logic [15:0] a_v2;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] a_i;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  b_module;
  logic [15:0] b_v1;
  logic [15:0] b_v2;
  logic [15:0] b_i;

  // SPI hand-off
  logic        spi_request_toggle;
  logic        spi_request_read;
  logic [14:0] spi_request_address;
  logic [31:0] spi_request_write_data;
  logic [31:0] spi_read_data;

  // Registers
  logic        run;
  logic        tables_valid;
  logic        adc_reset;
  logic        engine_reset;
  logic        engine_stopped;
  logic        engine_running;
  logic [8:0]  step_limit;
  logic [15:0] dev_limit;
  logic [15:0] q_ref;
  logic [7:0]  k_bal;
  logic [1:0]  cand_set;
  logic [26:0] safe_cmd;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        trip_latched;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        trip_latched_sync;
  logic        sync_edge;
  logic [15:0] half_index;

  // Update control
  logic        busy;
  logic        update_start;
  logic        update_done;
  logic        share_valid;
  logic        setup_start;
  logic [3:0]  setup_module;
  logic        setup_busy;
  logic [3:0]  target_module;
  logic [23:0] q_target;
  logic        latency_valid;
  logic [15:0] latency;
  logic [15:0] infeasible_mask;

  // Parameter banks
  logic        bank_load;
  logic [1:0]  bank_tag;
  logic [11:0] bank_a1;
  logic [11:0] bank_a2;
  logic [47:0] bank_thr;
  logic [15:0] bank_w;
  logic [23:0] bank_q_target;
  logic [26:0] bank_prev;
  logic        ready_noted;
  logic [26:0] ready_cmd;

  // Candidate issue and keys
  logic                 issue_valid;
  logic [1:0]           issue_tag;
  logic                 issue_fine;
  logic                 issue_last;
  // The lanes run in lockstep, so lane 0's flags stand for every lane
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]     lane_key_valid;
  logic [2*LANES-1:0]   lane_key_tag;
  logic [LANES-1:0]     lane_key_fine;
  logic [LANES-1:0]     lane_key_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES*26-1:0]  lane_key;
  logic [LANES*27-1:0]  lane_cmd;
  logic                 coarse_done;
  logic                 fine_done;
  logic [1:0]           best_tag;
  logic [26:0]          best_cmd;
  logic [25:0]          best_key;

  // Results
  logic        queue_we;
  logic [3:0]  queue_module;
  logic [26:0] queue_cmd;
  logic        result_valid;
  logic [3:0]  result_module;
  logic [26:0] result_cmd;
  logic [25:0] result_key;

  // Command sender
  logic [431:0] prev_cmd;
  logic         stream_busy;
  logic         sender_safe;
  logic         late_event;

  // Trace
  logic         trace_freeze;
  logic         trace_release_a;
  logic         trace_release_b;
  logic [4:0]   post_trigger;
  logic         trace_read_request;
  logic [11:0]  trace_read_address;
  logic         trace_read_done;
  logic [31:0]  trace_read_data;
  logic [31:0]  trace_status;
  logic         trace_overflow;
  logic [3:0]   trace_men;
  logic [3:0]   trace_wen;
  logic [3:0]   trace_ren;
  logic [8:0]   trace_addr;
  logic [63:0]  trace_din_measured;
  logic [63:0]  trace_din_predicted;

  // Memory BIST
  logic              bist_start_request;
  logic              bist_active;
  logic              bist_started;
  logic              bist_refused;
  logic              bist_done;
  logic [MACROS-1:0] bist_macro_pass;
  logic [MACROS-1:0] bist_macro_done;
  logic              bist_cand_en;
  logic              bist_cand_men;
  logic              bist_cand_wen;
  logic              bist_cand_ren;
  logic [7:0]        bist_cand_addr;
  logic [31:0]       bist_cand_din;
  logic              bist_en;
  logic              bist_men;
  logic              bist_wen;
  logic              bist_ren;
  logic [8:0]        bist_addr;
  logic [63:0]       bist_din;

  // Macro ports
  logic               cand_ren;
  logic [7:0]         cand_addr;
  logic [LANES*32-1:0] cand_rdata;
  logic [LANES-1:0]   host_cand_men;
  logic               host_cand_wen;
  logic               host_cand_ren;
  logic [7:0]         host_cand_addr;
  logic [31:0]        host_cand_din;
  logic               model_ren;
  logic [8:0]         model_addr;
  logic [127:0]       model_rdata;
  logic [1:0]         host_model_men;
  logic               host_model_wen;
  logic               host_model_ren;
  logic [8:0]         host_model_addr;
  logic [63:0]        host_model_din;
  logic [255:0]       trace_rdata;

  // Gate the scan outputs
  // The chains are stitched after synthesis, so the RTL chain tail is 0.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] scan_tail;

  assign scan_head = scan_in;
  assign scan_tail = '0;
  assign scan_out = {4{test_mode}} & scan_tail;

  // Clocks and resets
  clock_reset u_clock_reset (
    .clk          (clk),
    .adc_clk      (adc_clk),
    .spi_sclk     (spi_sclk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .adc_reset    (adc_reset),
    .engine_reset (engine_reset),
    .adc_clock    (adc_clock),
    .spi_clock    (spi_clock),
    .cmd_clock    (cmd_clock),
    .rst_core_n   (rst_core_n),
    .rst_engine_n (rst_engine_n),
    .rst_link_n   (rst_link_n),
    .rst_adc_n    (rst_adc_n),
    .rst_cmd_n    (rst_cmd_n)
  );

  // ADC link
  adc_receiver u_adc_receiver (
    .adc_clock  (adc_clock),
    .rst_adc_n  (rst_adc_n),
    .adc_frame  (adc_frame),
    .adc_data   (adc_data),
    .clk        (clk),
    .rst_link_n (rst_link_n),
    .word_valid (word_valid),
    .word_first (word_first),
    .word_data  (word_data)
  );

  sample_store u_sample_store (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (rst_link_n),
    .scan_en        (scan_en),
    .word_valid     (word_valid),
    .word_first     (word_first),
    .word_data      (word_data),
    .engine_running (engine_running),
    .frame_pending  (frame_pending),
    .frame_take     (frame_take),
    .frame_complete (frame_complete),
    .frame_error    (frame_error),
    .a_module       (a_module),
    .a_v1           (a_v1),
    .a_v2           (a_v2),
    .a_i            (a_i),
    .b_module       (b_module),
    .b_v1           (b_v1),
    .b_v2           (b_v2),
    .b_i            (b_i)
  );

  // Host side
  spi_target u_spi_target (
    .spi_sclk           (spi_clock),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .request_toggle     (spi_request_toggle),
    .request_read       (spi_request_read),
    .request_address    (spi_request_address),
    .request_write_data (spi_request_write_data),
    .read_data          (spi_read_data)
  );

  host_bridge #(
    .LANES  (LANES),
    .MACROS (MACROS)
  ) u_host_bridge (
    .clk                    (clk),
    .rst_core_n             (rst_core_n),
    .test_mode              (test_mode),
    .spi_request_toggle     (spi_request_toggle),
    .spi_request_read       (spi_request_read),
    .spi_request_address    (spi_request_address),
    .spi_request_write_data (spi_request_write_data),
    .spi_read_data          (spi_read_data),
    .trip                   (trip),
    .sync                   (sync),
    .leg_id                 (leg_id),
    .alert                  (alert),
    .run                    (run),
    .tables_valid           (tables_valid),
    .adc_reset              (adc_reset),
    .engine_reset           (engine_reset),
    .engine_stopped         (engine_stopped),
    .step_limit             (step_limit),
    .dev_limit              (dev_limit),
    .q_ref                  (q_ref),
    .k_bal                  (k_bal),
    .cand_set               (cand_set),
    .safe_cmd               (safe_cmd),
    .trip_latched           (trip_latched),
    .trip_latched_sync      (trip_latched_sync),
    .sync_edge              (sync_edge),
    .half_index             (half_index),
    .busy                   (busy),
    .latency_valid          (latency_valid),
    .latency                (latency),
    .infeasible_mask        (infeasible_mask),
    .update_done            (update_done),
    .result_valid           (result_valid),
    .result_infeasible      (result_key[24]),
    .frame_complete         (frame_complete),
    .frame_error            (frame_error),
    .late_event             (late_event),
    .prev_cmd               (prev_cmd),
    .trace_freeze           (trace_freeze),
    .trace_release_a        (trace_release_a),
    .trace_release_b        (trace_release_b),
    .post_trigger           (post_trigger),
    .trace_read_request     (trace_read_request),
    .trace_read_address     (trace_read_address),
    .trace_read_done        (trace_read_done),
    .trace_read_data        (trace_read_data),
    .trace_status           (trace_status),
    .trace_overflow         (trace_overflow),
    .bist_start_request     (bist_start_request),
    .bist_active            (bist_active),
    .bist_started           (bist_started),
    .bist_refused           (bist_refused),
    .bist_done              (bist_done),
    .bist_macro_pass        (bist_macro_pass),
    .bist_macro_done        (bist_macro_done),
    .host_cand_men          (host_cand_men),
    .host_cand_wen          (host_cand_wen),
    .host_cand_ren          (host_cand_ren),
    .host_cand_addr         (host_cand_addr),
    .host_cand_din          (host_cand_din),
    .cand_rdata             (cand_rdata),
    .host_model_men         (host_model_men),
    .host_model_wen         (host_model_wen),
    .host_model_ren         (host_model_ren),
    .host_model_addr        (host_model_addr),
    .host_model_din         (host_model_din),
    .model_rdata            (model_rdata)
  );

  mbist_controller #(
    .LANES  (LANES),
    .MACROS (MACROS)
  ) u_mbist_controller (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .bist_start     (bist_start),
    .start_request  (bist_start_request),
    .engine_stopped (engine_stopped),
    .busy           (busy),
    .sender_safe    (sender_safe),
    .bist_active    (bist_active),
    .started        (bist_started),
    .refused        (bist_refused),
    .done           (bist_done),
    .macro_pass     (bist_macro_pass),
    .macro_done     (bist_macro_done),
    .bist_cand_en   (bist_cand_en),
    .bist_cand_men  (bist_cand_men),
    .bist_cand_wen  (bist_cand_wen),
    .bist_cand_ren  (bist_cand_ren),
    .bist_cand_addr (bist_cand_addr),
    .bist_cand_din  (bist_cand_din),
    .cand_rdata     (cand_rdata),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .model_rdata    (model_rdata),
    .trace_rdata    (trace_rdata)
  );

  // Engine
  assign engine_running = !engine_stopped && tables_valid;

  update_sequencer #(
    .LANES (LANES)
  ) u_update_sequencer (
    .clk             (clk),
    .rst_engine_n    (rst_engine_n),
    .run             (run),
    .tables_valid    (tables_valid),
    .bist_active     (bist_active),
    .frame_pending   (frame_pending),
    .frame_complete  (frame_complete),
    .stream_busy     (stream_busy),
    .cand_set        (cand_set),
    .frame_take      (frame_take),
    .update_start    (update_start),
    .update_done     (update_done),
    .busy            (busy),
    .share_valid     (share_valid),
    .setup_start     (setup_start),
    .setup_module    (setup_module),
    .setup_busy      (setup_busy),
    .bank_load       (bank_load),
    .cand_ren        (cand_ren),
    .cand_addr       (cand_addr),
    .issue_valid     (issue_valid),
    .issue_tag       (issue_tag),
    .issue_fine      (issue_fine),
    .issue_last      (issue_last),
    .coarse_done     (coarse_done),
    .fine_done       (fine_done),
    .best_cmd        (best_cmd),
    .best_key        (best_key),
    .queue_we        (queue_we),
    .queue_module    (queue_module),
    .queue_cmd       (queue_cmd),
    .result_valid    (result_valid),
    .result_module   (result_module),
    .result_cmd      (result_cmd),
    .result_key      (result_key),
    .latency_valid   (latency_valid),
    .latency         (latency),
    .infeasible_mask (infeasible_mask)
  );

  balance_unit u_balance_unit (
    .clk           (clk),
    .rst_engine_n  (rst_engine_n),
    .balance_start (update_start),
    .share_valid   (share_valid),
    .a_module      (a_module),
    .a_v1          (a_v1),
    .target_module (target_module),
    .k_bal         (k_bal),
    .q_ref         (q_ref),
    .dev_limit     (dev_limit),
    .q_target      (q_target)
  );

  model_setup u_model_setup (
    .clk           (clk),
    .rst_engine_n  (rst_engine_n),
    .setup_start   (setup_start),
    .setup_module  (setup_module),
    .setup_busy    (setup_busy),
    .target_module (target_module),
    .a_v1          (a_v1),
    .a_v2          (a_v2),
    .q_target      (q_target),
    .prev_cmd      (prev_cmd),
    .ready_noted   (ready_noted),
    .ready_cmd     (ready_cmd),
    .model_ren     (model_ren),
    .model_addr    (model_addr),
    .model_rdata   (model_rdata),
    .bank_load     (bank_load),
    .bank_tag      (bank_tag),
    .bank_a1       (bank_a1),
    .bank_a2       (bank_a2),
    .bank_thr      (bank_thr),
    .bank_w        (bank_w),
    .bank_q_target (bank_q_target),
    .bank_prev     (bank_prev)
  );

  // Lanes and candidate tables
  prediction_lane u_lane [LANES-1:0] (
    .clk           (clk),
    .rst_engine_n  (rst_engine_n),
    .scan_en       (scan_en),
    .lane_enable   (busy),
    .issue_valid   (issue_valid),
    .issue_tag     (issue_tag),
    .issue_fine    (issue_fine),
    .issue_last    (issue_last),
    .cand_rdata    (cand_rdata),
    .step_limit    (step_limit),
    .bank_load     (bank_load),
    .bank_tag      (bank_tag),
    .bank_a1       (bank_a1),
    .bank_a2       (bank_a2),
    .bank_thr      (bank_thr),
    .bank_w        (bank_w),
    .bank_q_target (bank_q_target),
    .bank_prev     (bank_prev),
    .base_load     (coarse_done),
    .base_tag      (best_tag),
    .base_cmd      (best_cmd),
    .key_valid     (lane_key_valid),
    .key_tag       (lane_key_tag),
    .key_fine      (lane_key_fine),
    .key_last      (lane_key_last),
    .key           (lane_key),
    .key_cmd       (lane_cmd)
  );

  // Share the table ports between engine and host
  // The host reaches the tables only while the engine is idle, so busy
  // selects the engine's address and enables.
  sram_256x32 u_cand [LANES-1:0] (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .men       (busy ? {LANES{cand_ren}} : host_cand_men),
    .wen       (!busy && host_cand_wen),
    .ren       (busy ? cand_ren : host_cand_ren),
    .addr      (busy ? cand_addr : host_cand_addr),
    .din       (host_cand_din),
    .rdata     (cand_rdata),
    .bist_en   (bist_cand_en),
    .bist_men  (bist_cand_men),
    .bist_wen  (bist_cand_wen),
    .bist_ren  (bist_cand_ren),
    .bist_addr (bist_cand_addr),
    .bist_din  (bist_cand_din)
  );

  sram_512x64 u_model0 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .men       (busy ? model_ren : host_model_men[0]),
    .wen       (!busy && host_model_wen),
    .ren       (busy ? model_ren : host_model_ren),
    .addr      (busy ? model_addr : host_model_addr),
    .din       (host_model_din),
    .rdata     (model_rdata[63:0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  sram_512x64 u_model1 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .men       (busy ? model_ren : host_model_men[1]),
    .wen       (!busy && host_model_wen),
    .ren       (busy ? model_ren : host_model_ren),
    .addr      (busy ? model_addr : host_model_addr),
    .din       (host_model_din),
    .rdata     (model_rdata[127:64]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // Selector and results
  selector #(
    .LANES (LANES)
  ) u_selector (
    .clk          (clk),
    .rst_engine_n (rst_engine_n),
    .key_valid    (lane_key_valid[0]),
    .key_tag      (lane_key_tag[1:0]),
    .key_fine     (lane_key_fine[0]),
    .key_last     (lane_key_last[0]),
    .lane_key     (lane_key),
    .lane_cmd     (lane_cmd),
    .init_load    (bank_load),
    .init_tag     (bank_tag),
    .init_cmd     (bank_prev),
    .coarse_done  (coarse_done),
    .fine_done    (fine_done),
    .best_tag     (best_tag),
    .best_cmd     (best_cmd),
    .best_key     (best_key)
  );

  command_sender u_command_sender (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .rst_engine_n   (rst_engine_n),
    .cmd_clock      (cmd_clock),
    .rst_cmd_n      (rst_cmd_n),
    .scan_en        (scan_en),
    .sync_edge      (sync_edge),
    .trip_latched   (trip_latched_sync),
    .engine_stopped (engine_stopped),
    .safe_cmd       (safe_cmd),
    .update_start   (update_start),
    .queue_we       (queue_we),
    .queue_module   (queue_module),
    .queue_cmd      (queue_cmd),
    .update_done    (update_done),
    .prev_cmd       (prev_cmd),
    .ready_module   (target_module),
    .ready_noted    (ready_noted),
    .ready_cmd      (ready_cmd),
    .stream_busy    (stream_busy),
    .sender_safe    (sender_safe),
    .late_event     (late_event),
    .cmd_frame      (cmd_frame),
    .cmd_data       (cmd_data)
  );

  // Forward the command clock
  assign cmd_clk = cmd_clock;

  // Trace
  trace_unit u_trace_unit (
    .clk                 (clk),
    .rst_core_n          (rst_core_n),
    .update_start        (update_start),
    .update_done         (update_done),
    .result_valid        (result_valid),
    .result_module       (result_module),
    .result_cmd          (result_cmd),
    .result_key          (result_key),
    .b_module            (b_module),
    .b_v1                (b_v1),
    .b_v2                (b_v2),
    .b_i                 (b_i),
    .half_index          (half_index),
    .trip_latched_sync   (trip_latched_sync),
    .freeze              (trace_freeze),
    .release_a           (trace_release_a),
    .release_b           (trace_release_b),
    .post_trigger        (post_trigger),
    .read_request        (trace_read_request),
    .read_address        (trace_read_address),
    .read_done           (trace_read_done),
    .read_data           (trace_read_data),
    .status              (trace_status),
    .overflow            (trace_overflow),
    .trace_men           (trace_men),
    .trace_wen           (trace_wen),
    .trace_ren           (trace_ren),
    .trace_addr          (trace_addr),
    .trace_din_measured  (trace_din_measured),
    .trace_din_predicted (trace_din_predicted),
    .trace_rdata         (trace_rdata)
  );

  sram_512x64 u_trace0 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .men       (trace_men[0]),
    .wen       (trace_wen[0]),
    .ren       (trace_ren[0]),
    .addr      (trace_addr),
    .din       (trace_din_measured),
    .rdata     (trace_rdata[63:0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  sram_512x64 u_trace1 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .men       (trace_men[1]),
    .wen       (trace_wen[1]),
    .ren       (trace_ren[1]),
    .addr      (trace_addr),
    .din       (trace_din_predicted),
    .rdata     (trace_rdata[127:64]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  sram_512x64 u_trace2 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .men       (trace_men[2]),
    .wen       (trace_wen[2]),
    .ren       (trace_ren[2]),
    .addr      (trace_addr),
    .din       (trace_din_measured),
    .rdata     (trace_rdata[191:128]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  sram_512x64 u_trace3 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .men       (trace_men[3]),
    .wen       (trace_wen[3]),
    .ren       (trace_ren[3]),
    .addr      (trace_addr),
    .din       (trace_din_predicted),
    .rdata     (trace_rdata[255:192]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

endmodule
