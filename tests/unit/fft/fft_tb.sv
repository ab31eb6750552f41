// Unit testbench of the IFFT engine with the twiddle slice and a model of the buffer banks.
module fft_tb;
  import dmt_pkg::*;

  localparam int WATCHDOG_CYCLES = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.7175 clk = !clk;

  // DUT
  logic         transform_go = 1'b0;
  logic [1:0]   transform_buffer = 2'd0;
  logic [12:0]  scale = '0;
  logic         transform_busy;
  logic         saturation;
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
  logic         host_request = 1'b0;
  logic         host_we = 1'b0;
  logic [9:0]   host_addr = '0;
  logic [31:0]  host_wdata = '0;
  logic         host_ack;
  logic [31:0]  host_rdata;

  dmt_fft dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .transform_go     (transform_go),
    .transform_buffer (transform_buffer),
    .scale            (scale),
    .transform_busy   (transform_busy),
    .saturation       (saturation),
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
    .host_request     (host_request),
    .host_we          (host_we),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_ack         (host_ack),
    .host_rdata       (host_rdata)
  );

  dmt_twiddle_port u_twiddle (
    .clk         (clk),
    .slice_rst_n (rst_n),
    .en          (twiddle_en),
    .we          (twiddle_we),
    .addr        (twiddle_addr),
    .wdata       (twiddle_wdata),
    .rdata       (twiddle_rdata)
  );

  // BUFFER BANKS
  // Each lane of the transform buffer follows the slice timing: inputs registered at the end of
  // the request cycle, the SRAM access one edge later and the read data registered after that.
  // The other buffers return noise, which the engine must not use.
  logic [31:0] bank [3][4][1024];
  logic [3:0]  read_en_q;
  logic [3:0][9:0] read_addr_q;
  logic [3:0]  write_en_q;
  logic [3:0][9:0] write_addr_q;
  logic [3:0][31:0] write_data_q;
  logic [3:0][31:0] macro_out;
  logic [3:0][31:0] slice_out;
  logic [383:0] noise;
  int          bank_errors = 0;
  int          writes_landed = 0;

  always_ff @(posedge clk) begin
    read_en_q <= fft_a_en;
    read_addr_q <= fft_a_addr;
    write_en_q <= fft_b_en;
    write_addr_q <= fft_b_addr;
    write_data_q <= fft_b_wdata;
    for (int lane = 0; lane < 4; lane++) begin
      if (read_en_q[lane]) begin
        macro_out[lane] <= bank[transform_buffer][lane][read_addr_q[lane]];
      end
      if (write_en_q[lane]) begin
        bank[transform_buffer][lane][write_addr_q[lane]] <= write_data_q[lane];
      end
      if (read_en_q[lane] && write_en_q[lane] && read_addr_q[lane] == write_addr_q[lane]) begin
        $display("BANK ERROR: lane %0d word %0d read and written at one edge", lane, read_addr_q[lane]);
        bank_errors++;
      end
    end
    slice_out <= macro_out;
    writes_landed <= writes_landed + $countones(write_en_q);
    for (int word = 0; word < 12; word++) begin
      noise[32 * word +: 32] <= $urandom;
    end
  end

  always_comb begin
    bank_rdata = noise;
    bank_rdata[128 * transform_buffer +: 128] = slice_out;
  end

  // HOST ACCESS
  task automatic host_access(input logic write, input logic [9:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output int wait_cycles);
    wait_cycles = 0;
    host_request <= 1'b1;
    host_we <= write;
    host_addr <= address;
    host_wdata <= data;
    do begin
      @(posedge clk);
      wait_cycles++;
    end while (!host_ack);
    read_data = host_rdata;
    host_request <= 1'b0;
    host_we <= 1'b0;
    host_wdata <= {$urandom};
  endtask

  // CASES
  logic [31:0] bin_words [4096];
  logic [31:0] table_words [1024];
  int          errors = 0;
  int          pass_saturated [13];
  int          writes_presented;
  int          busy_cycles;
  logic        monitoring = 1'b0;

  // Outputs are sampled mid-cycle.
  task automatic monitor();
    while (monitoring) begin
      @(negedge clk);
      if (transform_busy) begin
        busy_cycles++;
      end
      if (saturation) begin
        pass_saturated[writes_presented / 4096] = 1;
      end
      writes_presented += $countones(fft_b_en);
    end
  endtask

  task automatic dump_buffer(input string path);
    int file;
    file = $fopen(path, "w");
    for (int address = 0; address < 4096; address++) begin
      $fdisplay(file, "%08x", bank[transform_buffer][bank_of(12'(address))][address >> 2]);
    end
    $fclose(file);
  endtask

  initial begin
    string directory;
    int case_count;
    int case_buffer;
    int case_scale;
    int host_probe;
    int reset_at;
    logic [31:0] read_data;
    int wait_cycles;
    int landed_before;

    if (!$value$plusargs("dir=%s", directory)) begin
      $fatal(1, "no +dir");
    end
    if (!$value$plusargs("cases=%d", case_count)) begin
      $fatal(1, "no +cases");
    end

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int index = 0; index < case_count; index++) begin
      string prefix;
      int file;
      prefix = $sformatf("%s/case%0d", directory, index);
      file = $fopen({prefix, ".cfg"}, "r");
      void'($fscanf(file, "%d %d %d %d", case_buffer, case_scale, host_probe, reset_at));
      $fclose(file);
      $readmemh({prefix, ".bins"}, bin_words);
      $readmemh({prefix, ".table"}, table_words);

      // table load through the host port, and a read-back of some words
      for (int address = 0; address < 1024; address++) begin
        host_access(1'b1, 10'(address), table_words[address], read_data, wait_cycles);
      end
      for (int address = 0; address < 1024; address += 73) begin
        host_access(1'b0, 10'(address), 32'd0, read_data, wait_cycles);
        if (read_data !== table_words[address]) begin
          $display("ERROR: table word %0d reads %08x, wrote %08x", address, read_data,
                   table_words[address]);
          errors++;
        end
      end

      // A reset in the middle of a transform must leave the engine idle and ready.
      if (reset_at > 0) begin
        @(posedge clk);
        transform_buffer <= 2'(case_buffer);
        scale <= 13'(case_scale);
        transform_go <= 1'b1;
        @(posedge clk);
        transform_go <= 1'b0;
        repeat (reset_at) @(posedge clk);
        rst_n <= 1'b0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        @(negedge clk);
        if (transform_busy || fft_a_en != 4'd0 || fft_b_en != 4'd0 || twiddle_en || saturation) begin
          $display("ERROR: engine not idle after a reset");
          errors++;
        end
        repeat (8) @(posedge clk);
      end

      // buffer load
      for (int address = 0; address < 4096; address++) begin
        bank[case_buffer][bank_of(12'(address))][address >> 2] = bin_words[address];
      end

      // transform
      for (int pass = 0; pass < 13; pass++) begin
        pass_saturated[pass] = 0;
      end
      writes_presented = 0;
      busy_cycles = 0;
      landed_before = writes_landed;
      @(posedge clk);
      transform_buffer <= 2'(case_buffer);
      scale <= 13'(case_scale);
      transform_go <= 1'b1;
      monitoring <= 1'b1;
      @(posedge clk);
      transform_go <= 1'b0;
      scale <= 13'($urandom);

      fork
        monitor();
        begin
          // A host read raised mid-transform waits for the end.
          if (host_probe > 0) begin
            repeat (host_probe) @(posedge clk);
            host_access(1'b0, 10'(index * 37), 32'd0, read_data, wait_cycles);
            if (transform_busy || read_data !== table_words[(index * 37) % 1024]) begin
              $display("ERROR: host read during transform: busy %0d data %08x", transform_busy,
                       read_data);
              errors++;
            end
          end
        end
        begin
          int pass;
          int waited;
          pass = 0;
          waited = 0;
          while (pass < 13) begin
            @(negedge clk);
            waited++;
            if (writes_landed - landed_before >= 4096 * (pass + 1)) begin
              dump_buffer($sformatf("%s.pass%0d", prefix, pass));
              pass++;
            end
            if (waited > WATCHDOG_CYCLES) begin
              $fatal(1, "watchdog: pass %0d, %0d writes", pass, writes_landed - landed_before);
            end
          end
          while (transform_busy) @(posedge clk);
          repeat (2) @(posedge clk);
          monitoring = 1'b0;
        end
      join

      file = $fopen({prefix, ".result"}, "w");
      $fdisplay(file, "cycles %0d", busy_cycles);
      for (int pass = 0; pass < 13; pass++) begin
        $fdisplay(file, "saturation %0d %0d", pass, pass_saturated[pass]);
      end
      $fclose(file);
      $display("case %0d: buffer %0d scale %04x, busy %0d cycles", index, case_buffer, case_scale,
               busy_cycles);
      repeat (3) @(posedge clk);
    end

    $display("bank errors %0d, errors %0d", bank_errors, errors);
    if (bank_errors == 0 && errors == 0) begin
      $display("TB PASS");
    end else begin
      $display("TB FAIL");
    end
    $finish;
  end

endmodule
