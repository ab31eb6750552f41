`timescale 1ns/1ps
module dmt_seq_tb;
  import dmt_pkg::*;

  localparam real CLK_HALF = 4.7175;
  localparam int FFT_CYCLES = 14600;
  localparam int DRAIN_CYCLES = 26520;   // the last samples leave after the next boundary
  localparam int TAIL_CYCLES = 3 * 200;

  // CLOCK AND RESETS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_rst_n;
  logic slice_rst_n;

  always #(CLK_HALF) clk = ~clk;

  dmt_reset_sync #(.ASYNC_ASSERT(1)) u_rst_core (
    .clk (clk), .rst_in_n (rst_n), .test_mode (1'b0), .rst_out_n (core_rst_n));
  dmt_reset_sync #(.ASYNC_ASSERT(0)) u_rst_slice (
    .clk (clk), .rst_in_n (rst_n), .test_mode (1'b0), .rst_out_n (slice_rst_n));

  // DEVICE
  logic       sym_strobe = 1'b0;
  logic       tx_enable = 1'b0;
  logic       fill_done;
  logic       transform_busy;
  logic       extension_busy;
  logic       tone_request = 1'b0;
  logic       twiddle_request = 1'b0;
  logic       window_request = 1'b0;
  logic       running;
  logic       waiting;
  logic       boundary;
  logic [5:0] buffer_role;
  logic [1:0] fill_buffer;
  logic [1:0] transform_buffer;
  logic [1:0] drain_buffer;
  logic       fill_go;
  logic       fill_open;
  logic       transform_go;
  logic       drain_go;
  logic       drain_stop;
  logic       strobe_error;
  logic       gate_front_on;
  logic       gate_fft_on;
  logic       gate_ext_on;
  logic [2:0] gate_buffer_on;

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

  // GATED CLOCKS
  logic       clk_front;
  logic       clk_fft;
  logic       clk_ext;
  logic [2:0] clk_buffer;

  dmt_clock_gate u_cg_front (.clk (clk), .enable (gate_front_on), .test_enable (1'b0), .gclk (clk_front));
  dmt_clock_gate u_cg_fft (.clk (clk), .enable (gate_fft_on), .test_enable (1'b0), .gclk (clk_fft));
  dmt_clock_gate u_cg_ext (.clk (clk), .enable (gate_ext_on), .test_enable (1'b0), .gclk (clk_ext));

  for (genvar b = 0; b < 3; b++) begin : g_gate
    dmt_clock_gate u_cg_buffer (
      .clk (clk), .enable (gate_buffer_on[b]), .test_enable (1'b0), .gclk (clk_buffer[b]));
  end

  // UNIT MODELS
  // Each runs on its gated clock, so a start pulse that its gate hides is lost and counted.
  int fill_delay = 2000;      // cycles from fill_go to fill_done, 0 for a fill that never ends
  int fill_count;
  int fills_seen = 0;
  int transforms_seen = 0;
  int drains_seen = 0;
  int stops_seen = 0;
  int fft_count;
  int ext_count;

  always_ff @(posedge clk_front or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_done <= 1'b0;
      fill_count <= 0;
    end else begin
      fill_done <= 1'b0;
      if (fill_go) begin
        fills_seen <= fills_seen + 1;
        fill_count <= fill_delay;
      end else if (fill_count == 1) begin
        fill_done <= 1'b1;
        fill_count <= 0;
      end else if (fill_count > 1) begin
        fill_count <= fill_count - 1;
      end
    end
  end

  always_ff @(posedge clk_fft or negedge core_rst_n) begin
    if (!core_rst_n) begin
      transform_busy <= 1'b0;
      fft_count <= 0;
    end else begin
      if (transform_go) begin
        transforms_seen <= transforms_seen + 1;
        transform_busy <= 1'b1;
        fft_count <= FFT_CYCLES;
      end else if (fft_count == 1) begin
        transform_busy <= 1'b0;
        fft_count <= 0;
      end else if (fft_count > 1) begin
        fft_count <= fft_count - 1;
      end
    end
  end

  always_ff @(posedge clk_ext or negedge core_rst_n) begin
    if (!core_rst_n) begin
      extension_busy <= 1'b0;
      ext_count <= 0;
    end else begin
      if (drain_go) begin
        drains_seen <= drains_seen + 1;
        extension_busy <= 1'b1;
        ext_count <= DRAIN_CYCLES;
      end else if (drain_stop) begin
        stops_seen <= stops_seen + 1;
        extension_busy <= 1'b1;
        ext_count <= ext_count + TAIL_CYCLES;
      end else if (ext_count == 1) begin
        extension_busy <= 1'b0;
        ext_count <= 0;
      end else if (ext_count > 1) begin
        ext_count <= ext_count - 1;
      end
    end
  end

  // Edges seen by a buffer while a unit would be using it.
  int buffer_edges [3];

  for (genvar b = 0; b < 3; b++) begin : g_edges
    always @(posedge clk_buffer[b]) begin
      buffer_edges[b]++;
    end
  end

  // A gate that closes for a cycle in mid-operation stretches the unit's busy time, so the busy
  // lengths are measured in clk cycles.
  int   fft_busy_length = 0;
  int   tail_length = 0;
  int   tails = 0;
  logic previous_fft_busy = 1'b0;
  logic previous_ext_busy = 1'b0;
  logic tail_alone = 1'b0;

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

  // REFERENCE
  // An independent account of the period, the rotation and the flags, checked every cycle.
  // Values are those of the cycle that ends at the edge.
  int   cycle_count = -1;         // cycle of the period, -1 while stopped
  int   boundaries = 0;
  int   strobe_errors = 0;
  int   fills_issued = 0;
  int   transforms_issued = 0;
  int   drains_issued = 0;
  int   stops_issued = 0;
  int   fill_index = 2;
  bit   flags [3] = '{0, 0, 0};
  bit   filling = 1'b0;           // fill started and not yet done
  int   since_fill_done = 99;
  int   since_transform = 99;
  int   since_tone = 99;
  int   since_twiddle = 99;
  int   since_window = 99;
  int   since_stop = 99;
  int   since_ext_busy = 99;
  logic previous_tx_enable = 1'b0;
  logic previous_slice_rst_n = 1'b0;
  bit   checking = 1'b0;          // set once the power-on reset has acted

  function automatic logic [1:0] role_of(input int b);
    return buffer_role[2*b+:2];
  endfunction

  always @(posedge clk) begin
    if (!checking) begin
    end else if (!core_rst_n) begin
      cycle_count = -1;
      flags = '{0, 0, 0};
      fill_index = 2;
      filling = 1'b0;
    end else begin
      // period and phase pulses
      if (boundary) begin
        check(running, "boundary only while running");
        check(cycle_count == -1 || cycle_count == SYMBOL_CYCLES - 1,
              $sformatf("boundary after %0d cycles", cycle_count + 1));
        cycle_count = 0;
        boundaries++;
        fills_issued++;
      end else if (cycle_count >= 0) begin
        cycle_count++;
        check(cycle_count < SYMBOL_CYCLES || !running, "a boundary is missing");
      end
      check(fill_go == boundary, "fill_go with the boundary");
      if (running) begin
        check(fill_open == (cycle_count <= FILL_DEADLINE),
              $sformatf("fill_open %b in cycle %0d", fill_open, cycle_count));
      end else begin
        check(!fill_open, "fill closed while stopped");
      end

      // rotation and flags at the boundary
      if (boundary) begin
        int next_fill;
        next_fill = (fill_index + 1) % 3;
        check(fill_buffer == 2'(next_fill), "fill buffer rotates");
        check(transform_buffer == 2'(fill_index), "the filled buffer is transformed");
        check(drain_buffer == 2'((fill_index + 2) % 3), "the transformed buffer is drained");
        check(role_of(next_fill) == ROLE_FILL && role_of(fill_index) == ROLE_TRANSFORM
              && role_of((fill_index + 2) % 3) == ROLE_DRAIN, "roles follow the indices");
        check(transform_go == flags[fill_index], "transform_go only for a flagged buffer");
        check(drain_go == flags[(fill_index + 2) % 3], "drain_go only for a flagged buffer");
        if (transform_go) transforms_issued++;
        if (drain_go) drains_issued++;
        flags[next_fill] = 1'b0;
        fill_index = next_fill;
        filling = 1'b1;
      end else begin
        check(!transform_go && !drain_go, "phase starts only at a boundary");
      end
      if (fill_done && running) begin
        flags[fill_index] = 1'b1;
        filling = 1'b0;
      end

      // stop
      if (drain_stop) begin
        stops_issued++;
        check(!running && !boundary, "stopped at the disabling boundary");
        check(buffer_role == '0, "roles idle after a stop");
        check(cycle_count == SYMBOL_CYCLES, "stop at a boundary");
        flags = '{0, 0, 0};
        cycle_count = -1;
        since_stop = 0;
      end
      if (!running) begin
        check(buffer_role == '0, "roles idle while stopped");
      end
      check(waiting == (previous_tx_enable && !running), "waiting follows tx_enable");
      if (strobe_error) strobe_errors++;

      // clock gates
      if (cycle_count == SYMBOL_CYCLES - 1) begin
        check(gate_front_on, "front gate on in the cycle before a boundary");
        if (flags[fill_index]) begin
          check(gate_fft_on, "fft gate on before a boundary that starts a transform");
        end
      end
      if (boundary) begin
        check(gate_front_on, "front gate on in cycle 0");
      end
      if (transform_go) begin
        check(gate_fft_on, "fft gate on with transform_go");
      end
      if (drain_go || drain_stop) begin
        check(gate_ext_on, "ext gate on with a drain pulse");
      end
      if (running) begin
        check(gate_ext_on || cycle_count == 0, "ext gate on while running");
      end
      since_fill_done = fill_done ? 0 : since_fill_done + 1;
      since_transform = (transform_busy || transform_go) ? 0 : since_transform + 1;
      since_tone = tone_request ? 0 : since_tone + 1;
      since_twiddle = twiddle_request ? 0 : since_twiddle + 1;
      since_window = window_request ? 0 : since_window + 1;
      since_ext_busy = extension_busy ? 0 : since_ext_busy + 1;
      since_stop = drain_stop ? 0 : since_stop + 1;
      if (since_tone == 1) begin
        check(gate_front_on, "front gate held by tone_request");
      end
      if (since_twiddle == 1) begin
        check(gate_fft_on, "fft gate held by twiddle_request");
      end
      if (since_window == 1) begin
        check(gate_ext_on, "ext gate held by window_request");
      end
      if (previous_slice_rst_n && since_tone > 1 && !filling && since_fill_done > 1 && !boundary
          && cycle_count != SYMBOL_CYCLES - 1 && !u_seq.pre_boundary) begin
        check(!gate_front_on, $sformatf("front gate off when idle, cycle %0d", cycle_count));
      end
      if (previous_slice_rst_n && since_twiddle > 1 && since_transform > 1 && cycle_count != SYMBOL_CYCLES - 1
          && cycle_count != 0) begin
        check(!gate_fft_on, $sformatf("fft gate off when idle, cycle %0d", cycle_count));
      end
      if (previous_slice_rst_n && !running && since_window > 1 && since_ext_busy > 1 && since_stop > 1) begin
        check(!gate_ext_on, "ext gate off when idle");
      end
      for (int b = 0; b < 3; b++) begin
        if (running && (role_of(b) == ROLE_FILL || flags[b])) begin
          check(gate_buffer_on[b] || boundary, $sformatf("buffer %0d gate on while in use", b));
        end
        if (previous_slice_rst_n && !running && since_stop > 1 && cycle_count == -1) begin
          check(!gate_buffer_on[b], $sformatf("buffer %0d gate off while stopped", b));
        end
      end
      if (!slice_rst_n) begin
        check(gate_front_on && gate_fft_on && gate_ext_on && gate_buffer_on == 3'b111,
              "every gate on while slice_rst_n is low");
      end
    end
    if (checking && core_rst_n) begin
      if (transform_busy) begin
        fft_busy_length++;
      end else if (previous_fft_busy) begin
        check(fft_busy_length == FFT_CYCLES, $sformatf("transform busy for %0d cycles", fft_busy_length));
        fft_busy_length = 0;
      end
      if (drain_stop && !extension_busy) begin
        tail_alone = 1'b1;
        tail_length = 0;
      end else if (tail_alone && extension_busy) begin
        tail_length++;
      end else if (tail_alone && previous_ext_busy) begin
        check(tail_length == TAIL_CYCLES, $sformatf("tail busy for %0d cycles", tail_length));
        tails++;
        tail_alone = 1'b0;
      end
    end
    previous_fft_busy = transform_busy;
    previous_ext_busy = extension_busy;
    previous_tx_enable = tx_enable;
    previous_slice_rst_n = slice_rst_n;
  end

  // STIMULUS
  int start_edge_time;
  int periods_to_run;

  // A strobe event at the edge that samples it, as a pulse of a few cycles.
  task automatic strobe_pulse;
    #1;
    sym_strobe = 1'b1;
    fork
      begin
        repeat (3) @(posedge clk);
        #1;
        sym_strobe = 1'b0;
      end
    join_none
  endtask

  // Returns just after the edge that ends cycle "target" of the period.
  task automatic wait_cycle(input int target);
    do begin
      @(posedge clk);
    end while (!(running && u_seq.cycle == 15'(target)));
  endtask

  // Starts the transmitter on a strobe and checks when the first boundary comes.
  task automatic start;
    realtime sampled;
    tx_enable = 1'b1;
    repeat (5) @(posedge clk);
    #1;
    check(waiting, "waiting after enable");
    repeat ($urandom_range(40, 3)) @(posedge clk);
    strobe_pulse();
    @(posedge clk);
    sampled = $realtime;
    #1;
    check(!boundary, "no boundary in the cycle after the event is sampled");
    @(posedge clk);
    #1;
    check(!boundary, "no boundary one cycle later");
    @(posedge clk);
    #1;
    check(boundary && running && !waiting, "first boundary two cycles after the sampling edge");
  endtask

  // One period with its strobe due at cycle 26,494: "shift" moves it, "skip" drops it.
  task automatic strobe_period(input int shift, input bit skip, input int extra);
    if (extra > 0) begin
      wait_cycle(extra);
      strobe_pulse();
    end
    wait_cycle(SYMBOL_CYCLES - 4 + shift);
    if (!skip) begin
      strobe_pulse();
    end
  endtask

  initial begin
    int errors_before;
    int period;

    // reset: every gate on
    repeat (3) @(posedge clk);
    #1;
    fills_seen = 0;
    transforms_seen = 0;
    drains_seen = 0;
    stops_seen = 0;
    checking = 1'b1;
    check(gate_front_on && gate_fft_on && gate_ext_on && gate_buffer_on == 3'b111, "gates set by reset");
    repeat (6) @(posedge clk);
    rst_n = 1'b1;
    repeat (6) @(posedge clk);
    #1;
    check(!gate_front_on && !gate_fft_on && !gate_ext_on && gate_buffer_on == 3'b000,
          "gates off after reset");

    // enable and disable while waiting
    tx_enable = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    check(waiting, "waiting");
    tx_enable = 1'b0;
    @(posedge clk);
    #1;
    check(!waiting, "waiting stops at once when disabled");
    strobe_pulse();
    repeat (10) @(posedge clk);
    #1;
    check(!running, "a strobe does not start a disabled transmitter");

    // host requests hold their gates while idle
    tone_request = 1'b1;
    twiddle_request = 1'b1;
    window_request = 1'b1;
    repeat (20) @(posedge clk);
    #1;
    tone_request = 1'b0;
    twiddle_request = 1'b0;
    window_request = 1'b0;
    repeat (5) @(posedge clk);

    // run: steady strobes, a fill that never ends, then strobe faults
    start();
    periods_to_run = 9;
    for (period = 0; period < periods_to_run; period++) begin
      fill_delay = (period == 2) ? 0 : 1000 + 300 * period;
      errors_before = strobe_errors;
      if (period == 3) begin
        // host accesses in the middle of a period
        wait_cycle(20000);
        tone_request = 1'b1;
        twiddle_request = 1'b1;
        repeat (30) @(posedge clk);
        #1;
        tone_request = 1'b0;
        twiddle_request = 1'b0;
      end
      case (period)
        4: strobe_period(-1, 1'b0, 0);        // one cycle early
        5: strobe_period(0, 1'b1, 0);         // missing
        6: strobe_period(0, 1'b0, 9000);      // extra event mid-period
        7: strobe_period(1, 1'b0, 0);         // one cycle late
        default: strobe_period(0, 1'b0, 0);
      endcase
      if (period == 8) begin
        tx_enable = 1'b0;
      end
      wait_cycle(SYMBOL_CYCLES - 1);
      #1;
    end
    check(!running && drain_stop, "stopped at the boundary after the disable");
    repeat (TAIL_CYCLES + 50) @(posedge clk);
    #1;
    check(!extension_busy && !gate_ext_on, "ext gate off after the tail");

    // restart: flags were cleared, so nothing is transformed or drained at once
    fill_delay = 1500;
    start();
    check(!transform_go && !drain_go, "no transform or drain at the first boundary");
    strobe_period(0, 1'b0, 0);
    wait_cycle(SYMBOL_CYCLES - 1);
    #1;
    check(!drain_go && transform_go, "second boundary transforms the first fill only");
    repeat (5000) @(posedge clk);
    tx_enable = 1'b0;
    strobe_period(0, 1'b0, 0);
    wait_cycle(SYMBOL_CYCLES - 1);
    #1;
    check(!running && drain_stop, "stopped at the boundary after the disable");

    // disable in the first period, with nothing being drained
    repeat (2000) @(posedge clk);
    start();
    tx_enable = 1'b0;
    strobe_period(0, 1'b0, 0);
    wait_cycle(SYMBOL_CYCLES - 1);
    #1;
    check(!running && drain_stop && !extension_busy, "stopped with the extension idle");
    repeat (TAIL_CYCLES + 50) @(posedge clk);
    fill_delay = 1500;
    start();
    strobe_period(0, 1'b0, 0);
    wait_cycle(SYMBOL_CYCLES - 1);
    repeat (5000) @(posedge clk);

    // reset in mid-run: gates on at once, transmitter stopped
    #2.1;
    rst_n = 1'b0;
    #0.1;
    check(gate_front_on && gate_fft_on && gate_ext_on && gate_buffer_on == 3'b111,
          "gates set at once by reset");
    check(!running && !waiting && buffer_role == '0, "reset stops the transmitter");
    repeat (6) @(posedge clk);
    rst_n = 1'b1;
    tx_enable = 1'b0;
    repeat (10) @(posedge clk);

    // strobe faults: early, missing, extra and late give one or two errors each
    check(strobe_errors == 2 + 1 + 1 + 2, $sformatf("%0d strobe errors", strobe_errors));
    check(fills_seen == fills_issued, $sformatf("fills seen %0d of %0d", fills_seen, fills_issued));
    check(transforms_seen == transforms_issued && transforms_issued > 0,
          $sformatf("transforms seen %0d of %0d", transforms_seen, transforms_issued));
    check(drains_seen == drains_issued && drains_issued > 0,
          $sformatf("drains seen %0d of %0d", drains_seen, drains_issued));
    check(tails == 2, $sformatf("%0d tails measured with the extension idle at the stop", tails));
    check(stops_seen == stops_issued && stops_issued == 3,
          $sformatf("stops seen %0d of %0d", stops_seen, stops_issued));
    $display("boundaries %0d, fills %0d, transforms %0d, drains %0d, strobe errors %0d",
             boundaries, fills_issued, transforms_issued, drains_issued, strobe_errors);
    $display("checks %0d, failures %0d", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

