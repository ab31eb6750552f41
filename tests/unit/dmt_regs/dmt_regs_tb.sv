`timescale 1ns/1ps
module dmt_regs_tb;
  import dmt_pkg::*;

  localparam real CLK_HALF = 4.7175;
  localparam real REG_HALF = 10.0;
  localparam real RESET_LENGTH = 60.0;
  localparam int ACCESS_LIMIT = 4000;    // reg_clk cycles before an access counts as hung

  localparam logic [13:0] CTRL = 14'h0000;
  localparam logic [13:0] STATUS = 14'h0001;
  localparam logic [13:0] SWAP = 14'h0002;
  localparam logic [13:0] SCALE = 14'h0003;
  localparam logic [13:0] WINDOW = 14'h0004;
  localparam logic [13:0] PAIRS = 14'h0005;
  localparam logic [13:0] WORDS = 14'h0006;
  localparam logic [13:0] ACTIVE = 14'h0007;
  localparam logic [13:0] TONE = 14'h0800;
  localparam logic [13:0] TWIDDLE = 14'h1000;
  localparam logic [13:0] WINDOW_TABLE = 14'h1400;

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #3.3;
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  // RESETS
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic core_rst_n;
  logic slice_rst_n;
  logic front_rst_n;
  logic core_rst_in_front_n;
  logic front_rst_in_core_n;

  dmt_reset_sync #(.ASYNC_ASSERT(1)) u_rst_core (
    .clk (clk), .rst_in_n (rst_n), .test_mode (1'b0), .rst_out_n (core_rst_n));
  dmt_reset_sync #(.ASYNC_ASSERT(0)) u_rst_slice (
    .clk (clk), .rst_in_n (rst_n), .test_mode (1'b0), .rst_out_n (slice_rst_n));
  dmt_reset_sync #(.ASYNC_ASSERT(1)) u_rst_front (
    .clk (reg_clk), .rst_in_n (reg_rst_n), .test_mode (1'b0), .rst_out_n (front_rst_n));
  dmt_reset_sync #(.ASYNC_ASSERT(1)) u_rst_core_in_front (
    .clk (reg_clk), .rst_in_n (rst_n), .test_mode (1'b0), .rst_out_n (core_rst_in_front_n));
  dmt_reset_sync #(.ASYNC_ASSERT(0)) u_rst_front_in_core (
    .clk (clk), .rst_in_n (reg_rst_n), .test_mode (1'b0), .rst_out_n (front_rst_in_core_n));

  // SEQUENCER AND FRONT CLOCK
  logic        sym_strobe = 1'b0;
  logic        tx_enable;
  logic        running;
  logic        waiting;
  logic        boundary;
  logic        strobe_error;
  logic        gate_front_on;
  logic        clk_front;
  logic        tone_request;
  logic        twiddle_request;
  logic        window_request;
  logic [5:0]  buffer_role;
  logic [1:0]  fill_buffer;
  logic [1:0]  transform_buffer;
  logic [1:0]  drain_buffer;
  logic        fill_go;
  logic        fill_open;
  logic        transform_go;
  logic        drain_go;
  logic        drain_stop;
  logic        gate_fft_on;
  logic        gate_ext_on;
  logic [2:0]  gate_buffer_on;

  dmt_seq u_seq (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .slice_rst_n      (slice_rst_n),
    .sym_strobe       (sym_strobe),
    .tx_enable        (tx_enable),
    .fill_done        (1'b0),
    .transform_busy   (1'b0),
    .extension_busy   (1'b0),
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

  dmt_clock_gate u_cg_front (
    .clk (clk), .enable (gate_front_on), .test_enable (1'b0), .gclk (clk_front));

  // REGISTER PORT
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [13:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        underrun = 1'b0;
  logic        framing_error = 1'b0;
  logic        fft_saturation = 1'b0;
  logic        extension_saturation = 1'b0;
  logic        sync_flag_seen = 1'b0;
  logic [12:0] scale;
  logic [7:0]  window_length;
  logic        active_table;
  logic [10:0] active_pairs;
  logic [9:0]  active_words;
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
  logic        inject_underrun = 1'b0;
  logic        underrun_event;

  // An event can be put into the exact cycle of a STATUS write to check that set wins.
  assign underrun_event = underrun | (inject_underrun & u_regs.u_core.write_status);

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
    .underrun             (underrun_event),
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
  dmt_tone_port u_tone_0 (
    .clk         (clk_front),
    .slice_rst_n (slice_rst_n),
    .active      (active_table == 1'b0),
    .walk_en     (1'b0),
    .walk_addr   (10'd0),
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
    .walk_en     (1'b0),
    .walk_addr   (10'd0),
    .host_en     (tone_host_en),
    .host_we     (tone_host_we),
    .host_addr   (tone_host_addr),
    .host_wdata  (tone_host_wdata),
    .rdata       (tone_rdata_1)
  );

  function automatic logic [63:0] tone_memory(input int table_index, input int pair);
    if (table_index == 0) begin
      return u_tone_0.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[pair];
    end
    return u_tone_1.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[pair];
  endfunction

  // HOST PORT SERVERS
  // Stand-ins for the twiddle and window host ports of the IFFT and the extension: accept when
  // idle, acknowledge after a set delay, reset with the core like the units they replace.
  logic [31:0] twiddle_memory [1024];
  logic [31:0] window_memory [256];
  int          twiddle_delay = 5;
  int          twiddle_wait = 0;      // cycles a request waits before it is taken, as behind a transform
  int          twiddle_waited;
  int          window_delay = 5;
  int          twiddle_count;
  int          twiddle_accepts = 0;
  logic        twiddle_busy;
  logic        twiddle_we_taken;
  logic [9:0]  twiddle_addr_taken;
  logic [31:0] twiddle_wdata_taken;
  int          window_count;
  logic        window_busy;
  logic        window_we_taken;
  logic [7:0]  window_addr_taken;
  logic [15:0] window_wdata_taken;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      twiddle_busy <= 1'b0;
      twiddle_host_ack <= 1'b0;
      twiddle_count <= 0;
      twiddle_waited <= 0;
    end else begin
      twiddle_host_ack <= 1'b0;
      if (!twiddle_request || twiddle_busy) begin
        twiddle_waited <= 0;
      end else if (twiddle_waited < twiddle_wait) begin
        twiddle_waited <= twiddle_waited + 1;
      end
      if (!twiddle_busy && twiddle_request && !twiddle_host_ack && twiddle_waited >= twiddle_wait) begin
        twiddle_accepts <= twiddle_accepts + 1;
        twiddle_busy <= 1'b1;
        twiddle_count <= twiddle_delay;
        twiddle_we_taken <= twiddle_host_we;
        twiddle_addr_taken <= twiddle_host_addr;
        twiddle_wdata_taken <= twiddle_host_wdata;
      end else if (twiddle_busy) begin
        if (twiddle_count == 0) begin
          twiddle_busy <= 1'b0;
          twiddle_host_ack <= 1'b1;
          twiddle_host_rdata <= twiddle_we_taken ? twiddle_wdata_taken
                                                 : twiddle_memory[twiddle_addr_taken];
          if (twiddle_we_taken) begin
            twiddle_memory[twiddle_addr_taken] <= twiddle_wdata_taken;
          end
        end else begin
          twiddle_count <= twiddle_count - 1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_busy <= 1'b0;
      window_host_ack <= 1'b0;
      window_count <= 0;
    end else begin
      window_host_ack <= 1'b0;
      if (!window_busy && window_request && !window_host_ack) begin
        window_busy <= 1'b1;
        window_count <= window_delay;
        window_we_taken <= window_host_we;
        window_addr_taken <= window_host_addr;
        window_wdata_taken <= window_host_wdata;
      end else if (window_busy) begin
        if (window_count == 0) begin
          window_busy <= 1'b0;
          window_host_ack <= 1'b1;
          if (window_we_taken) begin
            window_memory[window_addr_taken][31:16] <= window_wdata_taken;
            window_host_rdata <= {window_wdata_taken, window_memory[window_addr_taken][15:0]};
          end else begin
            window_host_rdata <= window_memory[window_addr_taken];
          end
        end else begin
          window_count <= window_count - 1;
        end
      end
    end
  end

  // SCOREBOARD
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 30) begin
        $display("FAIL %0t: %s", $time, what);
      end
    end
  endtask

  // PORT MONITOR
  // reg_ack must rise only while reg_req is high, and be low at every reg_clk edge while either
  // reset is asserted. A host counts an access as acknowledged once reg_ack is high at an edge.
  int   ack_count = 0;        // acknowledges as a host sees them: high at an edge after low
  logic ack_edge_last = 1'b0;
  logic ack_at_edge;
  logic reg_ack_last = 1'b0;
  logic core_reset_at_edge;
  logic front_reset_at_edge;

  // A reset that falls in the time step of an edge counts from the next edge: the order of the
  // two within one time step is the simulator's. The resets are low from time zero, with no
  // falling edge, so the simulator applies them only at the first clock edge: edges before the
  // first fall are not judged.
  realtime core_fall_ns = 1.0e15;
  realtime front_fall_ns = 1.0e15;

  always @(negedge rst_n) core_fall_ns = $realtime;
  always @(negedge reg_rst_n) front_fall_ns = $realtime;

  realtime edge_ns;

  always @(posedge reg_clk) begin
    edge_ns = $realtime;
    ack_at_edge = reg_ack;
    #0.001;
    core_reset_at_edge = !rst_n && core_fall_ns < edge_ns;
    front_reset_at_edge = !reg_rst_n && front_fall_ns < edge_ns;
    if (ack_at_edge && !ack_edge_last) begin
      ack_count++;
    end
    if (core_reset_at_edge) begin
      check(!ack_at_edge, "acknowledge high at an edge while the core is in reset");
    end
    if (front_reset_at_edge) begin
      check(!ack_at_edge, "acknowledge high at an edge while the front end is in reset");
    end
    ack_edge_last = ack_at_edge;
    #0.999;
    if (reg_ack && !reg_ack_last) begin
      check(reg_req, "acknowledge without a request");
      check(!core_reset_at_edge, "acknowledge rises while the core is in reset");
    end
    if (front_reset_at_edge) begin
      check(!reg_ack, "acknowledge high while the front end is in reset");
    end
    if (core_reset_at_edge) begin
      check(!reg_ack, "acknowledge high while the core is in reset");
    end
    reg_ack_last = reg_ack;
  end

  // A request still showing the access that a core reset cut, seen after the core left reset.
  int stale_requests = 0;

  always @(posedge clk) begin
    if (core_rst_n && !u_regs.u_core.ready && u_regs.u_core.request) begin
      stale_requests++;
    end
  end

  // HOST
  int   last_latency;
  int   release_delay = 0;   // reg_clk cycles the host may keep reg_req high after the acknowledge
  real  last_ack_time;

  int resets = 0;

  always @(negedge rst_n or negedge reg_rst_n) begin
    resets++;
  end

  task automatic access(input logic write, input logic [13:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int cycles;
    int resets_at_ack;
    logic acked;
    logic [31:0] data_at_edge;
    @(posedge reg_clk);
    #2;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      acked = reg_ack;   // as sampled by the edge, with the read data
      data_at_edge = reg_rdata;
      #1;
      cycles++;
    end while (!acked && cycles < ACCESS_LIMIT);
    check(acked, $sformatf("access to %h never acknowledged", address));
    last_latency = cycles;
    last_ack_time = $realtime;
    rdata = data_at_edge;
    resets_at_ack = (rst_n && reg_rst_n) ? resets : -1;
    repeat ($urandom_range(release_delay)) begin
      @(posedge reg_clk);
      #1;
      if (resets == resets_at_ack) begin
        check(reg_ack, "acknowledge fell while reg_req was high");
      end
    end
    #1;
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      #1;
      cycles++;
    end while (reg_ack && cycles < ACCESS_LIMIT);
    check(!reg_ack, "acknowledge never fell");
  endtask

  // A host that is reset with the port: it drops its request when reg_rst_n asserts and returns
  // without data.
  task automatic access_or_abandon(input logic write, input logic [13:0] address,
                                   input logic [31:0] wdata, output logic [31:0] rdata,
                                   output bit abandoned);
    int cycles;
    logic acked;
    logic [31:0] data_at_edge;
    @(posedge reg_clk);
    #2;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    abandoned = 1'b0;
    cycles = 0;
    do begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        abandoned = 1'b1;
        reg_req = 1'b0;
        wait (rst_n && reg_rst_n);
        return;
      end
      acked = reg_ack;   // as sampled by the edge, with the read data
      data_at_edge = reg_rdata;
      #1;
      cycles++;
    end while (!acked && cycles < ACCESS_LIMIT);
    check(acked, $sformatf("access to %h never acknowledged", address));
    last_ack_time = $realtime;
    rdata = data_at_edge;
    repeat ($urandom_range(release_delay)) begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        wait (rst_n && reg_rst_n);
        return;
      end
      #1;
    end
    #1;
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      #1;
      cycles++;
    end while (reg_ack && cycles < ACCESS_LIMIT);
    check(!reg_ack, "acknowledge never fell");
  endtask

  task automatic write_register(input logic [13:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, address, wdata, unused);
  endtask

  task automatic expect_register(input logic [13:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    access(1'b0, address, 32'd0, value);
    check(value === expected, $sformatf("%s: read %h, expected %h", what, value, expected));
  endtask

  task automatic write_pair(input int pair, input logic [63:0] word);
    write_register(TONE + 14'(2 * pair), word[31:0]);
    write_register(TONE + 14'(2 * pair + 1), word[63:32]);
  endtask

  // RESETS
  task automatic power_on;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
  endtask

  // FUNCTIONAL CHECKS
  logic [63:0] shadow_model [16];
  int          latency_register;
  int          latency_tone;
  int          latency_twiddle;
  real         core_cycles_register;

  task automatic registers_and_tables;
    logic [31:0] value;
    real         started;

    expect_register(CTRL, 32'd0, "CTRL after reset");
    expect_register(STATUS, 32'd0, "STATUS after reset");
    expect_register(SWAP, 32'd0, "SWAP after reset");
    expect_register(SCALE, 32'd0, "SCALE after reset");
    expect_register(WINDOW, 32'd0, "WINDOW after reset");
    expect_register(PAIRS, 32'd0, "PAIRS after reset");
    expect_register(WORDS, 32'd0, "WORDS after reset");
    expect_register(ACTIVE, 32'd0, "ACTIVE after reset");

    // plain registers and unmapped addresses
    started = $realtime;
    write_register(SCALE, 32'hffff_f5a5);
    latency_register = last_latency;
    core_cycles_register = (last_ack_time - started) / (2.0 * CLK_HALF);
    expect_register(SCALE, 32'h0000_15a5, "SCALE keeps bits 12 to 0");
    check(scale == 13'h15a5, "scale output");
    write_register(WINDOW, 32'h1234_56c3);
    expect_register(WINDOW, 32'h0000_00c3, "WINDOW keeps bits 7 to 0");
    check(window_length == 8'hc3, "window_length output");
    write_register(PAIRS, 32'hffff_ffff);
    expect_register(PAIRS, 32'h0000_07ff, "PAIRS keeps bits 10 to 0");
    write_register(PAIRS, 32'd700);
    write_register(WORDS, 32'hffff_ffff);
    expect_register(WORDS, 32'h0000_03ff, "WORDS keeps bits 9 to 0");
    write_register(WORDS, 32'd333);
    write_register(ACTIVE, 32'hffff_ffff);
    expect_register(ACTIVE, 32'd0, "ACTIVE is read only");
    write_register(14'h0008, 32'hdead_beef);
    expect_register(14'h0008, 32'd0, "unmapped 0x0008");
    expect_register(14'h0400, 32'd0, "unmapped 0x0400");
    expect_register(14'h1500, 32'd0, "unmapped 0x1500");
    expect_register(14'h3fff, 32'd0, "unmapped 0x3fff");
    expect_register(SCALE, 32'h0000_15a5, "SCALE unchanged by unmapped writes");

    // enable refused before a table is active
    write_register(CTRL, 32'd1);
    expect_register(CTRL, 32'd0, "ENABLE refused");
    check(!tx_enable, "tx_enable stays low");
    expect_register(STATUS, 32'h0000_0020, "ENABLE_REFUSED set");
    write_register(STATUS, 32'h0000_0020);
    expect_register(STATUS, 32'd0, "ENABLE_REFUSED cleared");

    // sticky events, write 1 to clear, set wins
    @(posedge clk);
    #1;
    underrun = 1'b1;
    framing_error = 1'b1;
    @(posedge clk);
    #1;
    underrun = 1'b0;
    framing_error = 1'b0;
    extension_saturation = 1'b1;
    @(posedge clk);
    #1;
    extension_saturation = 1'b0;
    expect_register(STATUS, 32'h0000_000e, "UNDERRUN, FRAMING, SATURATION set");
    write_register(STATUS, 32'h0000_0004);
    expect_register(STATUS, 32'h0000_000a, "FRAMING cleared alone");
    inject_underrun = 1'b1;
    write_register(STATUS, 32'h0000_000a);
    inject_underrun = 1'b0;
    expect_register(STATUS, 32'h0000_0002, "UNDERRUN set in the clearing cycle stays set");
    write_register(STATUS, 32'h0000_007f);
    expect_register(STATUS, 32'd0, "all sticky bits cleared");
    @(posedge clk);
    #1;
    fft_saturation = 1'b1;
    @(posedge clk);
    #1;
    fft_saturation = 1'b0;
    expect_register(STATUS, 32'h0000_0008, "SATURATION from the IFFT");
    write_register(STATUS, 32'h0000_0008);

    // shadow tone table: low half staged, high half commits, reads return the RAM
    for (int pair = 0; pair < 16; pair++) begin
      shadow_model[pair] = {8'd0, 56'(64'h0123_4567_89ab_cdef * (pair + 3))};
      write_pair(pair, shadow_model[pair]);
      if (pair == 0) begin
        latency_tone = last_latency;
      end
    end
    for (int pair = 0; pair < 16; pair++) begin
      check(tone_memory(1, pair) === shadow_model[pair], $sformatf("tone pair %0d in table 1", pair));
      expect_register(TONE + 14'(2 * pair), shadow_model[pair][31:0], "tone low half");
      expect_register(TONE + 14'(2 * pair + 1), shadow_model[pair][63:32], "tone high half");
    end
    write_register(TONE + 14'd4, 32'h5555_aaaa);
    check(tone_memory(1, 2) === shadow_model[2], "a low half alone does not reach the table");
    expect_register(TONE + 14'd4, shadow_model[2][31:0], "a read returns the RAM, not the staging");
    write_register(TONE + 14'd5, 32'h00cc_3333);
    shadow_model[2] = 64'h00cc_3333_5555_aaaa;
    check(tone_memory(1, 2) === shadow_model[2], "the high half commits the staged low half");
    write_register(TONE + 14'h7ff, 32'h0012_3456);
    check(tone_memory(1, 1023)[63:32] === 32'h0012_3456, "last tone pair");

    // twiddle and window tables through the host ports
    twiddle_delay = 5;
    twiddle_wait = 0;
    write_register(TWIDDLE + 14'd7, 32'h7fff_0324);
    latency_twiddle = last_latency;
    check(twiddle_memory[7] === 32'h7fff_0324, "twiddle write reaches the IFFT port");
    write_register(TWIDDLE + 14'h3ff, 32'h5a82_5a82);
    check(twiddle_memory[1023] === 32'h5a82_5a82, "last twiddle word");
    expect_register(TWIDDLE + 14'd7, 32'h7fff_0324, "twiddle read");
    twiddle_delay = 300;
    expect_register(TWIDDLE + 14'h3ff, 32'h5a82_5a82, "twiddle read behind a transform");
    twiddle_delay = 5;
    window_memory[9] = 32'h1111_2222;
    write_register(WINDOW_TABLE + 14'd9, 32'h7654_ffff);
    check(window_memory[9] === 32'h7654_2222, "window write changes the coefficient only");
    expect_register(WINDOW_TABLE + 14'd9, 32'h7654_2222, "window read");
    window_memory[255] = 32'h0bad_cafe;
    expect_register(WINDOW_TABLE + 14'hff, 32'h0bad_cafe, "last window word");
  endtask

  // A request held high through a reset of the front end belongs to the dropped transfer: it is
  // not acknowledged until it has been lowered and raised again.
  task automatic held_request;
    int cycles;
    write_register(SCALE, 32'd77);
    @(posedge reg_clk);
    #2;
    reg_write = 1'b1;
    reg_addr = SCALE;
    reg_wdata = 32'd99;
    reg_req = 1'b1;
    repeat (2) @(posedge reg_clk);
    #3;
    reg_rst_n = 1'b0;
    #(RESET_LENGTH);
    reg_rst_n = 1'b1;
    cycles = 0;
    repeat (200) begin
      @(posedge reg_clk);
      #1;
      check(!reg_ack, "a request held through a front-end reset is not acknowledged");
    end
    reg_req = 1'b0;
    @(posedge reg_clk);
    #1;
    begin
      logic [31:0] value;
      access(1'b0, SCALE, 32'd0, value);
      check(value == 32'd77 || value == 32'd99, "the dropped write was done in full or not at all");
    end
    write_register(SCALE, 32'd55);
    expect_register(SCALE, 32'd55, "served again once the request was lowered");
  endtask

  // BIT SWAP
  task automatic strobe_event;
    @(posedge clk);
    #1;
    sym_strobe = 1'b1;
    fork
      begin
        repeat (4) @(posedge clk);
        #1;
        sym_strobe = 1'b0;
      end
    join_none
  endtask

  // The table that a host access was presented to, for the swap race.
  int presented_table;

  always @(posedge clk) begin
    if (tone_host_en) begin
      presented_table = active_table ? 0 : 1;
    end
  end

  // Once started, the strobe keeps its period so that STROBE stays clear.
  logic strobe_periodic = 1'b0;

  always @(posedge clk) begin
    if (strobe_periodic && running && u_seq.cycle == 15'(SYMBOL_CYCLES - 4)) begin
      #1;
      sym_strobe = 1'b1;
      repeat (4) @(posedge clk);
      #1;
      sym_strobe = 1'b0;
    end
  end

  // Returns in cycle 0.
  task automatic wait_boundary;
    do begin
      @(posedge clk);
      #1;
    end while (!boundary);
  endtask

  task automatic bit_swap;
    logic [31:0] value;
    int          cycles;

    // idle: the swap takes effect at once
    write_register(SWAP, 32'd1);
    check(active_table == 1'b1, "idle swap takes effect at once");
    check(active_pairs == 11'd700 && active_words == 10'd333, "P and W swapped");
    expect_register(SWAP, 32'd0, "swap no longer armed");
    expect_register(STATUS, 32'h0000_0840, "SWAP_DONE and TABLE_READY");
    expect_register(ACTIVE, {6'd0, 10'd333, 5'd0, 11'd700}, "ACTIVE");
    expect_register(PAIRS, 32'd0, "old active P is now the shadow");
    write_register(STATUS, 32'h0000_0040);

    // the shadow is now table 0
    for (int pair = 0; pair < 16; pair++) begin
      write_pair(pair, ~shadow_model[pair] & 64'h00ff_ffff_ffff_ffff);
      check(tone_memory(0, pair) === (~shadow_model[pair] & 64'h00ff_ffff_ffff_ffff),
            "the shadow follows the swap");
    end
    check(tone_memory(1, 5) === shadow_model[5], "the active table is untouched");
    expect_register(TONE + 14'd11, ~shadow_model[5][63:32] & 32'h00ff_ffff, "read the new shadow");
    write_register(PAIRS, 32'd1024);
    write_register(WORDS, 32'd17);

    // enabled and waiting: a swap stays armed, shadow writes are refused
    write_register(CTRL, 32'd1);
    check(tx_enable, "ENABLE accepted once a table is active");
    expect_register(STATUS, 32'h0000_0a00, "WAITING with TABLE_READY");
    write_register(SWAP, 32'd1);
    expect_register(SWAP, 32'd1, "armed while waiting");
    write_register(SWAP, 32'd1);
    write_register(TONE + 14'd0, 32'h1234_5678);
    write_register(TONE + 14'd1, 32'h0000_5678);
    write_register(PAIRS, 32'd5);
    write_register(WORDS, 32'd6);
    check(tone_memory(0, 0) === (~shadow_model[0] & 64'h00ff_ffff_ffff_ffff), "refused tone write");
    expect_register(PAIRS, 32'd1024, "refused PAIRS write");
    expect_register(WORDS, 32'd17, "refused WORDS write");
    expect_register(STATUS, 32'h0000_0e10, "SHADOW_REFUSED, ARMED, WAITING");
    expect_register(TONE + 14'd1, ~shadow_model[0][63:32] & 32'h00ff_ffff, "reads allowed while armed");
    write_register(STATUS, 32'h0000_0010);

    // running: the swap waits for a flagged sync word and the boundary after it
    strobe_event();
    strobe_periodic = 1'b1;
    wait_boundary();
    expect_register(STATUS, 32'h0000_0d00, "RUNNING and ARMED");
    check(active_table == 1'b1, "no swap at the first boundary");
    wait_boundary();
    check(active_table == 1'b1, "no swap without a sync flag");
    repeat (100) @(posedge clk);
    #1;
    sync_flag_seen = 1'b1;
    @(posedge clk);
    #1;
    sync_flag_seen = 1'b0;
    check(active_table == 1'b1, "no swap before the boundary");
    wait_boundary();
    check(active_table == 1'b1, "swap not visible in cycle 0");
    @(posedge clk);
    #1;
    check(active_table == 1'b0, "swap in effect from cycle 1");
    check(active_pairs == 11'd1024 && active_words == 10'd17, "P and W swapped at the boundary");
    expect_register(STATUS, 32'h0000_0940, "SWAP_DONE while running");
    write_register(STATUS, 32'h0000_0041);

    // the low half written while armed was refused, so the staged half is still the last pair's
    write_register(TONE + 14'd19, 32'h0077_7777);
    check(tone_memory(1, 9) === {32'h0077_7777, ~shadow_model[15][31:0]},
          "a refused low half leaves the staging register alone");

    // A tone read raced against the boundary swap returns one of the two tables, each time from
    // the slice it was presented to. The read is started at a different offset every period.
    for (int offset = 0; offset < 20; offset++) begin
      write_register(SWAP, 32'd1);
      @(posedge clk);
      #1;
      sync_flag_seen = 1'b1;
      @(posedge clk);
      #1;
      sync_flag_seen = 1'b0;
      @(posedge clk iff (u_seq.cycle == 15'(SYMBOL_CYCLES - 40 + 2 * offset)));
      begin
        logic        previous;
        logic [31:0] got;
        previous = active_table;
        access(1'b0, TONE + 14'(2 * (offset % 16) + 1), 32'd0, got);
        check(got === tone_memory(presented_table, offset % 16)[63:32],
              $sformatf("tone read across a swap, offset %0d, got %h", offset, got));
        @(posedge clk iff (u_seq.cycle == 15'd4));
        check(active_table != previous, "a swap took place");
      end
    end
    write_register(STATUS, 32'h0000_0041);

    // disable with a swap armed: stops at the boundary, then the idle swap takes place
    write_register(SWAP, 32'd1);
    write_register(CTRL, 32'd0);
    check(running, "still running until the boundary");
    @(posedge clk iff !running);
    repeat (3) @(posedge clk);
    #1;
    check(!waiting, "not waiting after the disable");
    expect_register(SWAP, 32'd0, "an armed swap takes effect once stopped");

    // disable while waiting
    write_register(CTRL, 32'd1);
    check(waiting, "waiting after enable");
    write_register(CTRL, 32'd0);
    repeat (2) @(posedge clk);
    #1;
    check(!waiting && !running, "disable while waiting stops at once");
  endtask

  // RESET SWEEP
  // Each reset alone, and both together, at its minimum length, asserted at every offset (in
  // steps shorter than either clock) through a register read and write, a tone table read and
  // commit, and a twiddle read and write with a short and a long server delay.
  localparam int MODE_CORE = 0;
  localparam int MODE_FRONT = 1;
  localparam int MODE_BOTH = 2;
  localparam real STEP = 1.7;

  int trials = 0;

  task automatic reset_trial(input int mode, input int kind, input real offset);
    logic [31:0] got;
    logic [31:0] previous;
    logic [31:0] value;
    logic [63:0] old_word;
    logic [63:0] new_word;
    real         release_time;
    real         trial_ack_time;
    int          pair;
    int          acks;
    logic        write;
    logic [13:0] address;
    logic [31:0] wdata;
    bit          core_hit;
    bit          abandoned;
    int          accepts;
    logic [31:0] other_value;

    trials++;
    pair = trials % 16;
    old_word = shadow_model[pair];
    new_word = {8'd0, 56'($urandom) ^ {24'($urandom), 32'($urandom)}};
    previous = 32'h0000_0a00 + 32'(trials % 256);
    twiddle_delay = 5;
    twiddle_wait = (kind >= 6) ? 60 : 0;
    core_hit = (mode != MODE_FRONT);

    // setup
    write_register(SCALE, previous);
    write_register(TONE + 14'(2 * pair), new_word[31:0]);
    twiddle_memory[pair] = {old_word[47:32], old_word[15:0]};
    case (kind)
      0: begin write = 1'b1; address = SCALE; wdata = previous + 32'h100; end
      1: begin write = 1'b0; address = SCALE; wdata = 32'd0; end
      2: begin write = 1'b1; address = TONE + 14'(2 * pair + 1); wdata = new_word[63:32]; end
      3: begin write = 1'b0; address = TONE + 14'(2 * pair + 1); wdata = 32'd0; end
      4, 6: begin write = 1'b1; address = TWIDDLE + 14'(pair); wdata = new_word[31:0]; end
      default: begin write = 1'b0; address = TWIDDLE + 14'(pair); wdata = 32'd0; end
    endcase

    acks = ack_count;
    accepts = twiddle_accepts;
    release_delay = 6;
    abandoned = 1'b0;
    fork
      if (mode != MODE_CORE) begin
        access_or_abandon(write, address, wdata, got, abandoned);
      end else begin
        access(write, address, wdata, got);
      end
      begin
        @(posedge reg_req);
        #(offset);
        if (mode != MODE_FRONT) begin
          rst_n = 1'b0;
        end
        if (mode != MODE_CORE) begin
          reg_rst_n = 1'b0;
        end
        #(RESET_LENGTH);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    trial_ack_time = last_ack_time;
    release_delay = 0;

    // A host reset with the port issues a different access at once: it must see its own data,
    // and the access it dropped is done in full or not at all.
    if (abandoned) begin
      twiddle_memory[(pair + 1) % 16] = 32'hc0de_0000 + 32'(trials);
      access(1'b0, TWIDDLE + 14'((pair + 1) % 16), 32'd0, other_value);
      check(other_value === 32'hc0de_0000 + 32'(trials),
            $sformatf("mode %0d kind %0d offset %.1f: access after a dropped one read %h",
                      mode, kind, offset, other_value));
      if (kind == 2) begin
        check(tone_memory(1, pair) === new_word || tone_memory(1, pair) === old_word,
              "dropped tone commit done in full or not at all");
        shadow_model[pair] = tone_memory(1, pair);
      end
      if (kind == 4 || kind == 6) begin
        check(twiddle_memory[pair] === new_word[31:0]
              || twiddle_memory[pair] === {old_word[47:32], old_word[15:0]},
              "dropped twiddle write done in full or not at all");
      end
    end else begin
      repeat (6) @(posedge reg_clk);
      check(ack_count == acks + 1, $sformatf("mode %0d kind %0d offset %.1f: %0d acknowledges",
                                              mode, kind, offset, ack_count - acks));
      if (kind >= 4) begin
        check(twiddle_accepts - accepts <= 2, $sformatf("mode %0d kind %0d offset %.1f: %0d executions",
                                                        mode, kind, offset, twiddle_accepts - accepts));
      end
      trial_outcome(mode, kind, offset, got, previous, old_word, new_word, pair, release_time,
                    trial_ack_time);
    end
    check_tables_and_port();
  endtask

  task automatic trial_outcome(input int mode, input int kind, input real offset, input logic [31:0] got,
                               input logic [31:0] previous, input logic [63:0] old_word,
                               input logic [63:0] new_word, input int pair, input real release_time,
                               input real trial_ack_time);
    logic [31:0] value;
    bit          core_hit;

    core_hit = (mode != MODE_FRONT);

    // outcome
    case (kind)
      0: begin
        access(1'b0, SCALE, 32'd0, value);
        if (!core_hit) begin
          check(value == 32'(13'(previous + 32'h100)), "front reset: register write done");
        end else if (trial_ack_time > release_time) begin
          check(value == 32'(13'(previous + 32'h100)), "core reset: write acknowledged after the reset");
        end else begin
          check(value == 32'(13'(previous + 32'h100)) || value == 32'd0, "core reset: register write");
        end
      end
      1: begin
        if (!core_hit) begin
          check(got == 32'(13'(previous)), $sformatf("front reset: read %h", got));
        end else if (trial_ack_time > release_time) begin
          check(got == 32'd0, $sformatf("core reset: read acknowledged after the reset %h", got));
        end else begin
          check(got == 32'(13'(previous)) || got == 32'd0, $sformatf("core reset: read %h", got));
        end
      end
      2: begin
        check(tone_memory(1, pair) === new_word, $sformatf("mode %0d offset %.1f: tone commit %h",
                                                          mode, offset, tone_memory(1, pair)));
        shadow_model[pair] = new_word;
      end
      3: begin
        check(got === old_word[63:32], $sformatf("mode %0d offset %.1f: tone read %h", mode, offset, got));
      end
      4, 6: begin
        check(twiddle_memory[pair] === new_word[31:0], $sformatf("mode %0d kind %0d offset %.1f: twiddle write",
                                                                 mode, kind, offset));
      end
      default: begin
        check(got === {old_word[47:32], old_word[15:0]},
              $sformatf("mode %0d kind %0d offset %.1f: twiddle read %h", mode, kind, offset, got));
      end
    endcase
  endtask

  task automatic check_tables_and_port;
    for (int other = 0; other < 16; other++) begin
      check(tone_memory(1, other) === shadow_model[other], $sformatf("tone pair %0d disturbed", other));
    end

    // the port works normally after the reset
    write_register(SCALE, 32'h0000_1357);
    expect_register(SCALE, 32'h0000_1357, "register port after the reset");
  endtask

  task automatic reset_sweep;
    real last_offset;
    for (int mode = 0; mode < 3; mode++) begin
      for (int kind = 0; kind < 8; kind++) begin
        last_offset = (kind >= 6) ? 900.0 : 330.0;
        for (real offset = 0.0; offset < last_offset; offset += STEP) begin
          reset_trial(mode, kind, offset);
        end
      end
    end
  endtask

  // MAIN
  initial begin
    power_on();
    registers_and_tables();
    held_request();
    reset_sweep();
    power_on();
    registers_and_tables();
    bit_swap();
    $display("FIGURE register_latency_reg_clk %0d", latency_register);
    $display("FIGURE register_latency_clk %.1f", core_cycles_register);
    $display("FIGURE tone_latency_reg_clk %0d", latency_tone);
    $display("FIGURE twiddle_latency_reg_clk %0d", latency_twiddle);
    $display("stale requests held off %0d", stale_requests);
    $display("reset trials %0d, checks %0d, failures %0d", trials, checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
