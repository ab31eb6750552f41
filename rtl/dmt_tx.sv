// VDSL2 upstream DMT transmitter, top level.
module dmt_tx (
  // CLOCKS, RESETS AND TEST
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,

  // FRAMER
  input  logic [31:0] frm_data,
  input  logic        frm_valid,
  input  logic        frm_sof,
  input  logic        frm_sync,
  output logic        frm_ready,

  // SAMPLES
  output logic [15:0] smp_data,
  output logic        smp_valid,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [13:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // SYMBOL STROBE
  input  logic        sym_strobe
);

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

  // RESETS
  logic core_rst_n;          // core domain, asynchronous assertion
  logic slice_rst_n;         // core domain, synchronous assertion, for SRAM inputs and gate enables
  logic front_rst_n;         // register domain, asynchronous assertion
  logic core_rst_in_front_n; // register domain, core reset, asynchronous assertion
  logic front_rst_in_core_n; // core domain, register reset, synchronous assertion

  dmt_reset_sync #(.ASYNC_ASSERT(1)) u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // Logic that drives SRAM inputs and clock-gate enables sees its reset only at a clock edge,
  // so a write that has started is completed.
  dmt_reset_sync #(.ASYNC_ASSERT(0)) u_rst_slice (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (slice_rst_n)
  );

  dmt_reset_sync #(.ASYNC_ASSERT(1)) u_rst_front (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (front_rst_n)
  );

  // The core reset reaches the register port's acknowledge at once, so reg_ack is low at every
  // reg_clk edge while rst_n is low; its release is synchronized like the others.
  dmt_reset_sync #(.ASYNC_ASSERT(1)) u_rst_core_in_front (
    .clk       (reg_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_in_front_n)
  );

  dmt_reset_sync #(.ASYNC_ASSERT(0)) u_rst_front_in_core (
    .clk       (clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (front_rst_in_core_n)
  );

  // CLOCK GATES
  logic       gate_front_on;
  logic       gate_fft_on;
  logic       gate_ext_on;
  logic [2:0] gate_buffer_on;
  logic       clk_front;
  logic       clk_fft;
  logic       clk_ext;
  logic [2:0] clk_buffer;

  dmt_clock_gate u_cg_front (
    .clk         (clk),
    .enable      (gate_front_on),
    .test_enable (scan_en),
    .gclk        (clk_front)
  );

  dmt_clock_gate u_cg_fft (
    .clk         (clk),
    .enable      (gate_fft_on),
    .test_enable (scan_en),
    .gclk        (clk_fft)
  );

  dmt_clock_gate u_cg_ext (
    .clk         (clk),
    .enable      (gate_ext_on),
    .test_enable (scan_en),
    .gclk        (clk_ext)
  );

  dmt_clock_gate u_cg_buffer_0 (
    .clk         (clk),
    .enable      (gate_buffer_on[0]),
    .test_enable (scan_en),
    .gclk        (clk_buffer[0])
  );

  dmt_clock_gate u_cg_buffer_1 (
    .clk         (clk),
    .enable      (gate_buffer_on[1]),
    .test_enable (scan_en),
    .gclk        (clk_buffer[1])
  );

  dmt_clock_gate u_cg_buffer_2 (
    .clk         (clk),
    .enable      (gate_buffer_on[2]),
    .test_enable (scan_en),
    .gclk        (clk_buffer[2])
  );

  // SEQUENCER
  logic       tx_enable;
  logic       running;
  logic       waiting;
  logic       boundary;
  logic [5:0] buffer_role;
  logic [1:0] fill_buffer;
  logic [1:0] transform_buffer;
  logic [1:0] drain_buffer;
  logic       fill_go;
  logic       fill_open;
  logic       fill_done;
  logic       transform_go;
  logic       transform_busy;
  logic       drain_go;
  logic       drain_stop;
  logic       extension_busy;
  logic       strobe_error;
  logic       tone_request;
  logic       twiddle_request;
  logic       window_request;

  dmt_seq u_seq (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .slice_rst_n      (slice_rst_n),
    .sym_strobe       (sym_strobe),
    .tx_enable        (tx_enable),
    .fill_done        (fill_done),
    .transform_busy   (transform_busy),
    .extension_busy   (extension_busy),
    .tone_request     (tone_request),
    .twiddle_request  (twiddle_request),
    .window_request   (window_request),
    .running          (running),
    .waiting          (waiting),
    .boundary         (boundary),
    .buffer_role      (buffer_role),
    .fill_buffer      (fill_buffer),
    .transform_buffer (transform_buffer),
    .drain_buffer     (drain_buffer),
    .fill_go          (fill_go),
    .fill_open        (fill_open),
    .transform_go     (transform_go),
    .drain_go         (drain_go),
    .drain_stop       (drain_stop),
    .strobe_error     (strobe_error),
    .gate_front_on    (gate_front_on),
    .gate_fft_on      (gate_fft_on),
    .gate_ext_on      (gate_ext_on),
    .gate_buffer_on   (gate_buffer_on)
  );

  // REGISTER PORT
  logic [12:0] scale;
  logic [7:0]  window_length;
  logic        active_table;
  logic [10:0] active_pairs;
  logic [9:0]  active_words;
  logic        underrun;
  logic        framing_error;
  logic        fft_saturation;
  logic        extension_saturation;
  logic        sync_flag_seen;
  logic        tone_host_en;
  logic        tone_host_we;
  logic [9:0]  tone_host_addr;
  logic [63:0] tone_host_wdata;
  logic [63:0] tone_rdata_0;
  logic [63:0] tone_rdata_1;
  logic        twiddle_host_we;
  logic [9:0]  twiddle_host_addr;
  logic [31:0] twiddle_host_wdata;
  logic        twiddle_host_ack;
  logic [31:0] twiddle_host_rdata;
  logic        window_host_we;
  logic [7:0]  window_host_addr;
  logic [15:0] window_host_wdata;
  logic        window_host_ack;
  logic [31:0] window_host_rdata;

  dmt_regs u_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .slice_rst_n          (slice_rst_n),
    .front_rst_in_core_n  (front_rst_in_core_n),
    .reg_clk              (reg_clk),
    .front_rst_n          (front_rst_n),
    .core_rst_in_front_n  (core_rst_in_front_n),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .running              (running),
    .waiting              (waiting),
    .boundary             (boundary),
    .strobe_error         (strobe_error),
    .underrun             (underrun),
    .framing_error        (framing_error),
    .fft_saturation       (fft_saturation),
    .extension_saturation (extension_saturation),
    .sync_flag_seen       (sync_flag_seen),
    .tx_enable            (tx_enable),
    .scale                (scale),
    .window_length        (window_length),
    .active_table         (active_table),
    .active_pairs         (active_pairs),
    .active_words         (active_words),
    .tone_request         (tone_request),
    .gate_front_on        (gate_front_on),
    .tone_host_en         (tone_host_en),
    .tone_host_we         (tone_host_we),
    .tone_host_addr       (tone_host_addr),
    .tone_host_wdata      (tone_host_wdata),
    .tone_rdata_0         (tone_rdata_0),
    .tone_rdata_1         (tone_rdata_1),
    .twiddle_request      (twiddle_request),
    .twiddle_host_we      (twiddle_host_we),
    .twiddle_host_addr    (twiddle_host_addr),
    .twiddle_host_wdata   (twiddle_host_wdata),
    .twiddle_host_ack     (twiddle_host_ack),
    .twiddle_host_rdata   (twiddle_host_rdata),
    .window_request       (window_request),
    .window_host_we       (window_host_we),
    .window_host_addr     (window_host_addr),
    .window_host_wdata    (window_host_wdata),
    .window_host_ack      (window_host_ack),
    .window_host_rdata    (window_host_rdata)
  );

  // TONE TABLES
  logic       walk_en;
  logic [9:0] walk_addr;

  dmt_tone_port u_tone_0 (
    .clk         (clk_front),
    .slice_rst_n (slice_rst_n),
    .active      (active_table == 1'b0),
    .walk_en     (walk_en),
    .walk_addr   (walk_addr),
    .host_en     (tone_host_en),
    .host_we     (tone_host_we),
    .host_addr   (tone_host_addr),
    .host_wdata  (tone_host_wdata),
    .rdata       (tone_rdata_0)
  );

  dmt_tone_port u_tone_1 (
    .clk         (clk_front),
    .slice_rst_n (slice_rst_n),
    .active      (active_table == 1'b1),
    .walk_en     (walk_en),
    .walk_addr   (walk_addr),
    .host_en     (tone_host_en),
    .host_we     (tone_host_we),
    .host_addr   (tone_host_addr),
    .host_wdata  (tone_host_wdata),
    .rdata       (tone_rdata_1)
  );

  // TRELLIS
  logic        pair_valid;
  logic        pair_sync;
  logic        pair_flag;
  logic        pair_last;
  logic [11:0] pair_x_index;
  logic [3:0]  pair_x_bits;
  logic [11:0] pair_x_gain;
  logic [14:0] pair_x_value;
  logic [11:0] pair_y_index;
  logic [3:0]  pair_y_bits;
  logic [11:0] pair_y_gain;
  logic [14:0] pair_y_value;
  logic        mapper_ready;

  dmt_trellis u_trellis (
    .clk            (clk_front),
    .rst_n          (core_rst_n),
    .frm_data       (frm_data),
    .frm_valid      (frm_valid),
    .frm_sof        (frm_sof),
    .frm_sync       (frm_sync),
    .frm_ready      (frm_ready),
    .fill_go        (fill_go),
    .fill_open      (fill_open),
    .active_table   (active_table),
    .active_pairs   (active_pairs),
    .active_words   (active_words),
    .mapper_ready   (mapper_ready),
    .walk_en        (walk_en),
    .walk_addr      (walk_addr),
    .tone_rdata_0   (tone_rdata_0),
    .tone_rdata_1   (tone_rdata_1),
    .pair_valid     (pair_valid),
    .pair_sync      (pair_sync),
    .pair_flag      (pair_flag),
    .pair_last      (pair_last),
    .pair_x_index   (pair_x_index),
    .pair_x_bits    (pair_x_bits),
    .pair_x_gain    (pair_x_gain),
    .pair_x_value   (pair_x_value),
    .pair_y_index   (pair_y_index),
    .pair_y_bits    (pair_y_bits),
    .pair_y_gain    (pair_y_gain),
    .pair_y_value   (pair_y_value),
    .underrun       (underrun),
    .framing_error  (framing_error),
    .sync_flag_seen (sync_flag_seen)
  );

  // MAPPER
  logic [3:0]   map_a_en;
  logic [39:0]  map_a_addr;
  logic [127:0] map_a_wdata;
  logic [3:0]   map_b_en;
  logic [39:0]  map_b_addr;
  logic [127:0] map_b_wdata;

  dmt_mapper u_mapper (
    .clk          (clk_front),
    .rst_n        (core_rst_n),
    .fill_go      (fill_go),
    .pair_valid   (pair_valid),
    .pair_sync    (pair_sync),
    .pair_flag    (pair_flag),
    .pair_last    (pair_last),
    .pair_x_index (pair_x_index),
    .pair_x_bits  (pair_x_bits),
    .pair_x_gain  (pair_x_gain),
    .pair_x_value (pair_x_value),
    .pair_y_index (pair_y_index),
    .pair_y_bits  (pair_y_bits),
    .pair_y_gain  (pair_y_gain),
    .pair_y_value (pair_y_value),
    .mapper_ready (mapper_ready),
    .fill_done    (fill_done),
    .map_a_en     (map_a_en),
    .map_a_addr   (map_a_addr),
    .map_a_wdata  (map_a_wdata),
    .map_b_en     (map_b_en),
    .map_b_addr   (map_b_addr),
    .map_b_wdata  (map_b_wdata)
  );

  // IFFT
  logic [3:0]   fft_a_en;
  logic [39:0]  fft_a_addr;
  logic [3:0]   fft_b_en;
  logic [39:0]  fft_b_addr;
  logic [127:0] fft_b_wdata;
  logic [383:0] bank_rdata;
  logic         twiddle_en;
  logic         twiddle_we;
  logic [9:0]   twiddle_addr;
  logic [31:0]  twiddle_wdata;
  logic [31:0]  twiddle_rdata;

  dmt_fft u_fft (
    .clk              (clk_fft),
    .rst_n            (core_rst_n),
    .transform_go     (transform_go),
    .transform_buffer (transform_buffer),
    .scale            (scale),
    .transform_busy   (transform_busy),
    .saturation       (fft_saturation),
    .fft_a_en         (fft_a_en),
    .fft_a_addr       (fft_a_addr),
    .fft_b_en         (fft_b_en),
    .fft_b_addr       (fft_b_addr),
    .fft_b_wdata      (fft_b_wdata),
    .bank_rdata       (bank_rdata),
    .twiddle_en       (twiddle_en),
    .twiddle_we       (twiddle_we),
    .twiddle_addr     (twiddle_addr),
    .twiddle_wdata    (twiddle_wdata),
    .twiddle_rdata    (twiddle_rdata),
    .host_request     (twiddle_request),
    .host_we          (twiddle_host_we),
    .host_addr        (twiddle_host_addr),
    .host_wdata       (twiddle_host_wdata),
    .host_ack         (twiddle_host_ack),
    .host_rdata       (twiddle_host_rdata)
  );

  dmt_twiddle_port u_twiddle (
    .clk         (clk_fft),
    .slice_rst_n (slice_rst_n),
    .en          (twiddle_en),
    .we          (twiddle_we),
    .addr        (twiddle_addr),
    .wdata       (twiddle_wdata),
    .rdata       (twiddle_rdata)
  );

  // EXTENSION
  logic [3:0]  ext_a_en;
  logic [39:0] ext_a_addr;
  logic        window_en;
  logic        window_we_coefficient;
  logic        window_we_suffix;
  logic [7:0]  window_addr;
  logic [31:0] window_wdata;
  logic [31:0] window_rdata;

  dmt_ext u_ext (
    .clk                   (clk_ext),
    .rst_n                 (core_rst_n),
    .drain_go              (drain_go),
    .drain_stop            (drain_stop),
    .drain_buffer          (drain_buffer),
    .window_length         (window_length),
    .extension_busy        (extension_busy),
    .saturation            (extension_saturation),
    .smp_data              (smp_data),
    .smp_valid             (smp_valid),
    .ext_a_en              (ext_a_en),
    .ext_a_addr            (ext_a_addr),
    .bank_rdata            (bank_rdata),
    .window_en             (window_en),
    .window_we_coefficient (window_we_coefficient),
    .window_we_suffix      (window_we_suffix),
    .window_addr           (window_addr),
    .window_wdata          (window_wdata),
    .window_rdata          (window_rdata),
    .host_request          (window_request),
    .host_we               (window_host_we),
    .host_addr             (window_host_addr),
    .host_wdata            (window_host_wdata),
    .host_ack              (window_host_ack),
    .host_rdata            (window_host_rdata)
  );

  dmt_window_port u_window (
    .clk            (clk_ext),
    .slice_rst_n    (slice_rst_n),
    .en             (window_en),
    .we_coefficient (window_we_coefficient),
    .we_suffix      (window_we_suffix),
    .addr           (window_addr),
    .wdata          (window_wdata),
    .rdata          (window_rdata)
  );

  // SYMBOL BUFFERS
  dmt_bank_port u_bank_0_0 (
    .clk         (clk_buffer[0]),
    .slice_rst_n (slice_rst_n),
    .role        (buffer_role[1:0]),
    .map_a_en    (map_a_en[0]),
    .map_a_addr  (map_a_addr[9:0]),
    .map_a_wdata (map_a_wdata[31:0]),
    .map_b_en    (map_b_en[0]),
    .map_b_addr  (map_b_addr[9:0]),
    .map_b_wdata (map_b_wdata[31:0]),
    .fft_a_en    (fft_a_en[0]),
    .fft_a_addr  (fft_a_addr[9:0]),
    .fft_b_en    (fft_b_en[0]),
    .fft_b_addr  (fft_b_addr[9:0]),
    .fft_b_wdata (fft_b_wdata[31:0]),
    .ext_a_en    (ext_a_en[0]),
    .ext_a_addr  (ext_a_addr[9:0]),
    .rdata       (bank_rdata[31:0])
  );

  dmt_bank_port u_bank_0_1 (
    .clk         (clk_buffer[0]),
    .slice_rst_n (slice_rst_n),
    .role        (buffer_role[1:0]),
    .map_a_en    (map_a_en[1]),
    .map_a_addr  (map_a_addr[19:10]),
    .map_a_wdata (map_a_wdata[63:32]),
    .map_b_en    (map_b_en[1]),
    .map_b_addr  (map_b_addr[19:10]),
    .map_b_wdata (map_b_wdata[63:32]),
    .fft_a_en    (fft_a_en[1]),
    .fft_a_addr  (fft_a_addr[19:10]),
    .fft_b_en    (fft_b_en[1]),
    .fft_b_addr  (fft_b_addr[19:10]),
    .fft_b_wdata (fft_b_wdata[63:32]),
    .ext_a_en    (ext_a_en[1]),
    .ext_a_addr  (ext_a_addr[19:10]),
    .rdata       (bank_rdata[63:32])
  );

  dmt_bank_port u_bank_0_2 (
    .clk         (clk_buffer[0]),
    .slice_rst_n (slice_rst_n),
    .role        (buffer_role[1:0]),
    .map_a_en    (map_a_en[2]),
    .map_a_addr  (map_a_addr[29:20]),
    .map_a_wdata (map_a_wdata[95:64]),
    .map_b_en    (map_b_en[2]),
    .map_b_addr  (map_b_addr[29:20]),
    .map_b_wdata (map_b_wdata[95:64]),
    .fft_a_en    (fft_a_en[2]),
    .fft_a_addr  (fft_a_addr[29:20]),
    .fft_b_en    (fft_b_en[2]),
    .fft_b_addr  (fft_b_addr[29:20]),
    .fft_b_wdata (fft_b_wdata[95:64]),
    .ext_a_en    (ext_a_en[2]),
    .ext_a_addr  (ext_a_addr[29:20]),
    .rdata       (bank_rdata[95:64])
  );

  dmt_bank_port u_bank_0_3 (
    .clk         (clk_buffer[0]),
    .slice_rst_n (slice_rst_n),
    .role        (buffer_role[1:0]),
    .map_a_en    (map_a_en[3]),
    .map_a_addr  (map_a_addr[39:30]),
    .map_a_wdata (map_a_wdata[127:96]),
    .map_b_en    (map_b_en[3]),
    .map_b_addr  (map_b_addr[39:30]),
    .map_b_wdata (map_b_wdata[127:96]),
    .fft_a_en    (fft_a_en[3]),
    .fft_a_addr  (fft_a_addr[39:30]),
    .fft_b_en    (fft_b_en[3]),
    .fft_b_addr  (fft_b_addr[39:30]),
    .fft_b_wdata (fft_b_wdata[127:96]),
    .ext_a_en    (ext_a_en[3]),
    .ext_a_addr  (ext_a_addr[39:30]),
    .rdata       (bank_rdata[127:96])
  );

  dmt_bank_port u_bank_1_0 (
    .clk         (clk_buffer[1]),
    .slice_rst_n (slice_rst_n),
    .role        (buffer_role[3:2]),
    .map_a_en    (map_a_en[0]),
    .map_a_addr  (map_a_addr[9:0]),
    .map_a_wdata (map_a_wdata[31:0]),
    .map_b_en    (map_b_en[0]),
    .map_b_addr  (map_b_addr[9:0]),
    .map_b_wdata (map_b_wdata[31:0]),
    .fft_a_en    (fft_a_en[0]),
    .fft_a_addr  (fft_a_addr[9:0]),
    .fft_b_en    (fft_b_en[0]),
    .fft_b_addr  (fft_b_addr[9:0]),
    .fft_b_wdata (fft_b_wdata[31:0]),
    .ext_a_en    (ext_a_en[0]),
    .ext_a_addr  (ext_a_addr[9:0]),
    .rdata       (bank_rdata[159:128])
  );

  dmt_bank_port u_bank_1_1 (
    .clk         (clk_buffer[1]),
    .slice_rst_n (slice_rst_n),
    .role        (buffer_role[3:2]),
    .map_a_en    (map_a_en[1]),
    .map_a_addr  (map_a_addr[19:10]),
    .map_a_wdata (map_a_wdata[63:32]),
    .map_b_en    (map_b_en[1]),
    .map_b_addr  (map_b_addr[19:10]),
    .map_b_wdata (map_b_wdata[63:32]),
    .fft_a_en    (fft_a_en[1]),
    .fft_a_addr  (fft_a_addr[19:10]),
    .fft_b_en    (fft_b_en[1]),
    .fft_b_addr  (fft_b_addr[19:10]),
    .fft_b_wdata (fft_b_wdata[63:32]),
    .ext_a_en    (ext_a_en[1]),
    .ext_a_addr  (ext_a_addr[19:10]),
    .rdata       (bank_rdata[191:160])
  );

  dmt_bank_port u_bank_1_2 (
    .clk         (clk_buffer[1]),
    .slice_rst_n (slice_rst_n),
    .role        (buffer_role[3:2]),
    .map_a_en    (map_a_en[2]),
    .map_a_addr  (map_a_addr[29:20]),
    .map_a_wdata (map_a_wdata[95:64]),
    .map_b_en    (map_b_en[2]),
    .map_b_addr  (map_b_addr[29:20]),
    .map_b_wdata (map_b_wdata[95:64]),
    .fft_a_en    (fft_a_en[2]),
    .fft_a_addr  (fft_a_addr[29:20]),
    .fft_b_en    (fft_b_en[2]),
    .fft_b_addr  (fft_b_addr[29:20]),
    .fft_b_wdata (fft_b_wdata[95:64]),
    .ext_a_en    (ext_a_en[2]),
    .ext_a_addr  (ext_a_addr[29:20]),
    .rdata       (bank_rdata[223:192])
  );

  dmt_bank_port u_bank_1_3 (
    .clk         (clk_buffer[1]),
    .slice_rst_n (slice_rst_n),
    .role        (buffer_role[3:2]),
    .map_a_en    (map_a_en[3]),
    .map_a_addr  (map_a_addr[39:30]),
    .map_a_wdata (map_a_wdata[127:96]),
    .map_b_en    (map_b_en[3]),
    .map_b_addr  (map_b_addr[39:30]),
    .map_b_wdata (map_b_wdata[127:96]),
    .fft_a_en    (fft_a_en[3]),
    .fft_a_addr  (fft_a_addr[39:30]),
    .fft_b_en    (fft_b_en[3]),
    .fft_b_addr  (fft_b_addr[39:30]),
    .fft_b_wdata (fft_b_wdata[127:96]),
    .ext_a_en    (ext_a_en[3]),
    .ext_a_addr  (ext_a_addr[39:30]),
    .rdata       (bank_rdata[255:224])
  );

  dmt_bank_port u_bank_2_0 (
    .clk         (clk_buffer[2]),
    .slice_rst_n (slice_rst_n),
    .role        (buffer_role[5:4]),
    .map_a_en    (map_a_en[0]),
    .map_a_addr  (map_a_addr[9:0]),
    .map_a_wdata (map_a_wdata[31:0]),
    .map_b_en    (map_b_en[0]),
    .map_b_addr  (map_b_addr[9:0]),
    .map_b_wdata (map_b_wdata[31:0]),
    .fft_a_en    (fft_a_en[0]),
    .fft_a_addr  (fft_a_addr[9:0]),
    .fft_b_en    (fft_b_en[0]),
    .fft_b_addr  (fft_b_addr[9:0]),
    .fft_b_wdata (fft_b_wdata[31:0]),
    .ext_a_en    (ext_a_en[0]),
    .ext_a_addr  (ext_a_addr[9:0]),
    .rdata       (bank_rdata[287:256])
  );

  dmt_bank_port u_bank_2_1 (
    .clk         (clk_buffer[2]),
    .slice_rst_n (slice_rst_n),
    .role        (buffer_role[5:4]),
    .map_a_en    (map_a_en[1]),
    .map_a_addr  (map_a_addr[19:10]),
    .map_a_wdata (map_a_wdata[63:32]),
    .map_b_en    (map_b_en[1]),
    .map_b_addr  (map_b_addr[19:10]),
    .map_b_wdata (map_b_wdata[63:32]),
    .fft_a_en    (fft_a_en[1]),
    .fft_a_addr  (fft_a_addr[19:10]),
    .fft_b_en    (fft_b_en[1]),
    .fft_b_addr  (fft_b_addr[19:10]),
    .fft_b_wdata (fft_b_wdata[63:32]),
    .ext_a_en    (ext_a_en[1]),
    .ext_a_addr  (ext_a_addr[19:10]),
    .rdata       (bank_rdata[319:288])
  );

  dmt_bank_port u_bank_2_2 (
    .clk         (clk_buffer[2]),
    .slice_rst_n (slice_rst_n),
    .role        (buffer_role[5:4]),
    .map_a_en    (map_a_en[2]),
    .map_a_addr  (map_a_addr[29:20]),
    .map_a_wdata (map_a_wdata[95:64]),
    .map_b_en    (map_b_en[2]),
    .map_b_addr  (map_b_addr[29:20]),
    .map_b_wdata (map_b_wdata[95:64]),
    .fft_a_en    (fft_a_en[2]),
    .fft_a_addr  (fft_a_addr[29:20]),
    .fft_b_en    (fft_b_en[2]),
    .fft_b_addr  (fft_b_addr[29:20]),
    .fft_b_wdata (fft_b_wdata[95:64]),
    .ext_a_en    (ext_a_en[2]),
    .ext_a_addr  (ext_a_addr[29:20]),
    .rdata       (bank_rdata[351:320])
  );

  dmt_bank_port u_bank_2_3 (
    .clk         (clk_buffer[2]),
    .slice_rst_n (slice_rst_n),
    .role        (buffer_role[5:4]),
    .map_a_en    (map_a_en[3]),
    .map_a_addr  (map_a_addr[39:30]),
    .map_a_wdata (map_a_wdata[127:96]),
    .map_b_en    (map_b_en[3]),
    .map_b_addr  (map_b_addr[39:30]),
    .map_b_wdata (map_b_wdata[127:96]),
    .fft_a_en    (fft_a_en[3]),
    .fft_a_addr  (fft_a_addr[39:30]),
    .fft_b_en    (fft_b_en[3]),
    .fft_b_addr  (fft_b_addr[39:30]),
    .fft_b_wdata (fft_b_wdata[127:96]),
    .ext_a_en    (ext_a_en[3]),
    .ext_a_addr  (ext_a_addr[39:30]),
    .rdata       (bank_rdata[383:352])
  );

endmodule
