`timescale 1ns/1ps
module dmt_ext_tb;
  import dmt_pkg::*;

  localparam real HALF_PERIOD = 4.7175;
  localparam int MAX_EVENTS = 8192;
  localparam int MAX_SYMBOLS = 40;
  localparam int MAX_SAMPLES = 400000;
  localparam int FIRST_SAMPLE_LIMIT = 32;
  localparam int HOST_WAIT_LIMIT = 40;

  // EVENT CODES
  localparam int GO = 1;
  localparam int STOP = 2;
  localparam int WINDOW = 3;
  localparam int HOST_WRITE = 4;
  localparam int HOST_READ = 5;
  localparam int RUN = 6;
  localparam int RESET = 7;
  localparam int END = 15;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic slice_stage = 1'b0;
  logic slice_rst_n = 1'b0;
  logic gate_on;
  logic gate_latch = 1'b1;
  logic clk_ext;

  always #(HALF_PERIOD) clk = !clk;

  always @(posedge clk) begin
    slice_stage <= rst_n;
    slice_rst_n <= slice_stage;
  end

  // DEVICE
  logic         drain_go = 1'b0;
  logic         drain_stop = 1'b0;
  logic [1:0]   drain_buffer = 2'd0;
  logic [7:0]   window_length = 8'd0;
  logic         extension_busy;
  logic         saturation;
  logic [15:0]  smp_data;
  logic         smp_valid;
  logic [3:0]   ext_a_en;
  logic [39:0]  ext_a_addr;
  logic [383:0] bank_rdata;
  logic         window_en;
  logic         window_we_coefficient;
  logic         window_we_suffix;
  logic [7:0]   window_addr;
  logic [31:0]  window_wdata;
  logic [31:0]  window_rdata;
  logic         host_request = 1'b0;
  logic         host_we = 1'b0;
  logic [7:0]   host_addr = 8'd0;
  logic [15:0]  host_wdata = 16'd0;
  logic         host_ack;
  logic [31:0]  host_rdata;

  dmt_ext u_ext (
    .clk                   (clk_ext),
    .rst_n                 (rst_n),
    .drain_go              (drain_go),
    .drain_stop            (drain_stop),
    .drain_buffer          (drain_buffer),
    .window_length         (window_length),
    .extension_busy        (extension_busy),
    .saturation            (saturation),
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
    .host_request          (host_request),
    .host_we               (host_we),
    .host_addr             (host_addr),
    .host_wdata            (host_wdata),
    .host_ack              (host_ack),
    .host_rdata            (host_rdata)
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

  // CASE DATA
  string       folder;
  int          event_count;
  int          symbol_count;
  int          sample_count;
  logic [31:0] event_cycle [MAX_EVENTS];
  int          event_code [MAX_EVENTS];
  logic [31:0] event_first [MAX_EVENTS];
  logic [31:0] event_second [MAX_EVENTS];
  logic [31:0] symbol_words [MAX_SYMBOLS * 4096];
  logic [16:0] expected [MAX_SAMPLES];

  initial begin
    int handle;
    int fields;
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "build/rtl_ext/case1";
    end
    handle = $fopen({folder, "/counts.txt"}, "r");
    if (handle == 0) begin
      $display("BENCH FAIL: no case in %s", folder);
      $finish;
    end
    fields = $fscanf(handle, "%d %d %d", event_count, symbol_count, sample_count);
    $fclose(handle);
    handle = $fopen({folder, "/events.hex"}, "r");
    for (int index = 0; index < event_count; index++) begin
      fields = $fscanf(handle, "%h %h %h %h", event_cycle[index], event_code[index], event_first[index],
                       event_second[index]);
      if (fields != 4) begin
        $display("BENCH FAIL: event %0d unreadable", index);
        $finish;
      end
    end
    $fclose(handle);
    $readmemh({folder, "/buffers.hex"}, symbol_words, 0, symbol_count * 4096 - 1);
    $readmemh({folder, "/expected.hex"}, expected, 0, sample_count - 1);
  end

  // SYMBOL BUFFERS
  // Twelve banks, read on port A with the slice latency of three cycles. Every other slot of
  // bank_rdata carries fresh noise each cycle, and the buffer that leaves the drain role is
  // overwritten at the boundary as the mapper's clear would.
  logic [31:0] bank [3][4][1024];
  logic [3:0]  request_en;
  logic [9:0]  request_addr [4];
  logic [1:0]  request_buffer;
  logic [3:0]  macro_en;
  logic [31:0] macro_data [4];
  logic [1:0]  macro_buffer;
  logic        drain_active = 1'b0;
  int          read_errors = 0;
  int          bank_reads = 0;

  task automatic load_buffer(input int buffer, input int symbol);
    for (int address = 0; address < 4096; address++) begin
      bank[buffer][bank_of(12'(address))][address >> 2] = symbol_words[symbol * 4096 + address];
    end
  endtask

  task automatic clear_buffer(input int buffer);
    for (int lane = 0; lane < 4; lane++) begin
      for (int word = 0; word < 1024; word++) begin
        bank[buffer][lane][word] = $urandom;
      end
    end
  endtask

  always @(posedge clk) begin
    request_en <= ext_a_en;
    request_buffer <= drain_buffer;
    for (int lane = 0; lane < 4; lane++) begin
      request_addr[lane] <= ext_a_addr[10 * lane +: 10];
    end
    macro_en <= request_en;
    macro_buffer <= request_buffer;
    for (int lane = 0; lane < 4; lane++) begin
      macro_data[lane] <= bank[request_buffer][lane][request_addr[lane]];
    end
    for (int slot = 0; slot < 12; slot++) begin
      bank_rdata[32 * slot +: 32] <= $urandom;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (macro_en[lane]) begin
        bank_rdata[32 * (4 * macro_buffer + lane) +: 32] <= macro_data[lane];
      end
    end
  end

  // STIMULUS
  // cycle is the number of the cycle that a rising edge ends. Events of cycle + 1 are driven at
  // that edge, and the outputs sampled there belong to cycle.
  int          cycle = 0;
  int          next_event = 0;
  int          reset_cycles = 0;
  logic        running = 1'b0;
  logic        host_read = 1'b0;
  logic [31:0] host_expected;
  int          host_start;
  int          host_wait_max = 0;
  int          host_errors = 0;
  int          host_reads = 0;
  int          host_writes = 0;
  int          session_go = -1;
  logic        finished = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst_n && ext_a_en != 4'd0) begin
      bank_reads++;
      if (!drain_active || $countones(ext_a_en) != 1) begin
        read_errors++;
        $display("error: buffer read %b outside a drain at cycle %0d", ext_a_en, cycle);
      end
    end
    drain_go <= 1'b0;
    drain_stop <= 1'b0;
    if (reset_cycles > 0) begin
      reset_cycles = reset_cycles - 1;
      if (reset_cycles == 0) begin
        rst_n <= 1'b1;
      end
    end
    while (next_event < event_count && event_cycle[next_event] == cycle + 1) begin
      case (event_code[next_event])
        GO: begin
          drain_go <= 1'b1;
          if (drain_active) begin
            clear_buffer(drain_buffer);
          end else begin
            session_go = cycle + 1;
          end
          drain_buffer <= event_first[next_event][1:0];
          load_buffer(event_first[next_event], event_second[next_event]);
          drain_active = 1'b1;
        end
        STOP: begin
          drain_stop <= 1'b1;
          if (drain_active) begin
            clear_buffer(drain_buffer);
          end
          drain_active = 1'b0;
          session_go = cycle + 1;
        end
        WINDOW: window_length <= event_first[next_event][7:0];
        HOST_WRITE, HOST_READ: begin
          if (host_request) begin
            host_errors++;
            $display("error: host access at cycle %0d while one is pending", cycle + 1);
          end
          host_request <= 1'b1;
          host_we <= event_code[next_event] == HOST_WRITE;
          host_addr <= event_first[next_event][7:0];
          host_wdata <= event_second[next_event][15:0];
          host_read = event_code[next_event] == HOST_READ;
          host_expected = event_second[next_event];
          host_start = cycle + 1;
        end
        RUN: running <= event_first[next_event][0];
        RESET: begin
          rst_n <= 1'b0;
          reset_cycles = event_first[next_event];
          running <= 1'b0;
          drain_active = 1'b0;
        end
        END: finished = 1'b1;
        default: begin
          $display("BENCH FAIL: unknown event %0d", event_code[next_event]);
          $finish;
        end
      endcase
      next_event++;
    end
  end

  // CLOCK GATE
  // The ext gate is on in reset, while running, while the unit is busy and while the host
  // requests. It follows extension_busy in the same cycle, the tighter of the two ways a
  // sequencer may build it.
  assign gate_on = !slice_rst_n || running || extension_busy || host_request;

  always_latch begin
    if (!clk) begin
      gate_latch = gate_on;
    end
  end

  assign clk_ext = clk && gate_latch;

  // HOST PORT
  // Nothing is judged before the reset has acted.
  always @(posedge clk) begin
    if (rst_n && host_ack) begin
      if (!host_request) begin
        host_errors++;
        $display("error: acknowledge without a request at cycle %0d", cycle);
      end else begin
        host_request <= 1'b0;
        if (cycle - host_start > host_wait_max) begin
          host_wait_max = cycle - host_start;
        end
        if (host_read) begin
          host_reads++;
          if (host_rdata !== host_expected) begin
            host_errors++;
            $display("error: window table read %h, expected %h", host_rdata, host_expected);
          end
        end else begin
          host_writes++;
        end
      end
    end else if (host_request && cycle - host_start > HOST_WAIT_LIMIT) begin
      host_errors++;
      host_request <= 1'b0;
      $display("error: host access at cycle %0d not acknowledged", host_start);
    end
  end

  // SAMPLE PORT
  int checked = 0;
  int mismatches = 0;
  int saturations = 0;
  int timing_errors = 0;
  int first_delay = -1;
  int last_sample = -100;
  int sessions = 0;

  always @(posedge clk) begin
    if (rst_n && smp_valid) begin
      if (cycle - last_sample != 3) begin
        if (session_go < 0) begin
          timing_errors++;
          $display("error: sample at cycle %0d outside the cadence", cycle);
        end else if (first_delay < 0) begin
          first_delay = cycle - session_go;
        end else if (cycle - session_go != first_delay) begin
          timing_errors++;
          $display("error: first sample %0d cycles after the start, %0d before", cycle - session_go,
                   first_delay);
        end
        sessions++;
        session_go = -1;
      end
      last_sample = cycle;
      if (checked >= sample_count) begin
        mismatches++;
        $display("error: sample beyond the expected %0d", sample_count);
      end else begin
        if (smp_data !== expected[checked][15:0] || saturation !== expected[checked][16]) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("error: sample %0d is %h sat %b, expected %h sat %b", checked, smp_data, saturation,
                     expected[checked][15:0], expected[checked][16]);
          end
        end
        saturations += int'(saturation);
      end
      checked++;
    end else if (rst_n && saturation) begin
      mismatches++;
      $display("error: saturation without a sample at cycle %0d", cycle);
    end
  end

  // RESULT
  always @(posedge clk) begin
    if (finished) begin
      $display("samples checked %0d of %0d, mismatches %0d, saturated %0d", checked, sample_count, mismatches,
               saturations);
      $display("streams %0d, first sample %0d cycles after drain_go or drain_stop, timing errors %0d",
               sessions, first_delay, timing_errors);
      $display("buffer reads %0d, read errors %0d", bank_reads, read_errors);
      $display("host writes %0d, reads %0d, longest wait %0d cycles, errors %0d", host_writes, host_reads,
               host_wait_max, host_errors);
      if (checked == sample_count && mismatches == 0 && timing_errors == 0 && read_errors == 0
          && host_errors == 0 && first_delay >= 0 && first_delay <= FIRST_SAMPLE_LIMIT
          && !extension_busy && !smp_valid) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  end

  initial begin
    #(HALF_PERIOD * 2 * 2000000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
