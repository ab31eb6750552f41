`timescale 1ns/1ps
module dmt_slices_tb;
  import dmt_pkg::*;

  localparam real CLK_HALF = 4.7175;
  localparam int CYCLES_PER_PHASE = 3000;

  logic clk = 1'b0;
  logic slice_rst_n = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  // BANK SLICE
  logic [1:0]  role = ROLE_IDLE;
  logic        map_a_en = 1'b0;
  logic [9:0]  map_a_addr = '0;
  logic [31:0] map_a_wdata = '0;
  logic        map_b_en = 1'b0;
  logic [9:0]  map_b_addr = '0;
  logic [31:0] map_b_wdata = '0;
  logic        fft_a_en = 1'b0;
  logic [9:0]  fft_a_addr = '0;
  logic        fft_b_en = 1'b0;
  logic [9:0]  fft_b_addr = '0;
  logic [31:0] fft_b_wdata = '0;
  logic        ext_a_en = 1'b0;
  logic [9:0]  ext_a_addr = '0;
  logic [31:0] bank_rdata;

  dmt_bank_port u_bank (
    .clk         (clk),
    .slice_rst_n (slice_rst_n),
    .role        (role),
    .map_a_en    (map_a_en),
    .map_a_addr  (map_a_addr),
    .map_a_wdata (map_a_wdata),
    .map_b_en    (map_b_en),
    .map_b_addr  (map_b_addr),
    .map_b_wdata (map_b_wdata),
    .fft_a_en    (fft_a_en),
    .fft_a_addr  (fft_a_addr),
    .fft_b_en    (fft_b_en),
    .fft_b_addr  (fft_b_addr),
    .fft_b_wdata (fft_b_wdata),
    .ext_a_en    (ext_a_en),
    .ext_a_addr  (ext_a_addr),
    .rdata       (bank_rdata)
  );

  // TONE SLICE
  logic        active = 1'b0;
  logic        walk_en = 1'b0;
  logic [9:0]  walk_addr = '0;
  logic        host_en = 1'b0;
  logic        host_we = 1'b0;
  logic [9:0]  host_addr = '0;
  logic [63:0] host_wdata = '0;
  logic [63:0] tone_rdata;

  dmt_tone_port u_tone (
    .clk         (clk),
    .slice_rst_n (slice_rst_n),
    .active      (active),
    .walk_en     (walk_en),
    .walk_addr   (walk_addr),
    .host_en     (host_en),
    .host_we     (host_we),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .rdata       (tone_rdata)
  );

  // SCOREBOARD
  int errors = 0;
  int checks = 0;
  int bank_reads = 0;
  int tone_reads = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 30) begin
        $display("FAIL %0t: %s", $time, what);
      end
    end
  endtask

  // Reference memories and the read data due three cycles after each read.
  logic [31:0] bank_memory [1024];
  logic [63:0] tone_memory [1024];
  logic [31:0] bank_due [4];
  logic        bank_due_valid [4];
  logic [63:0] tone_due [4];
  logic        tone_due_valid [4];
  int          cycle = 0;

  // STIMULUS
  // Requests are driven just after an edge for the cycle that follows. Requests of the roles
  // that the bank does not hold are driven at random as well and must be ignored.
  task automatic drive_cycle(input bit bad_idle);
    logic [9:0] first;
    logic [9:0] second;

    first = 10'($urandom);
    do second = 10'($urandom); while (second == first);

    map_a_en = $urandom_range(1);
    map_a_addr = first;
    map_a_wdata = $urandom;
    map_b_en = $urandom_range(1);
    map_b_addr = second;
    map_b_wdata = $urandom;
    fft_a_en = $urandom_range(1);
    fft_a_addr = (role == ROLE_TRANSFORM) ? first : 10'($urandom);
    fft_b_en = $urandom_range(1);
    fft_b_addr = (role == ROLE_TRANSFORM) ? second : 10'($urandom);
    fft_b_wdata = $urandom;
    ext_a_en = $urandom_range(1);
    ext_a_addr = 10'($urandom);
    if (role == ROLE_IDLE && !bad_idle) begin
      map_a_en = 1'b0;
      map_b_en = 1'b0;
      fft_a_en = 1'b0;
      fft_b_en = 1'b0;
      ext_a_en = 1'b0;
    end

    walk_en = $urandom_range(1);
    walk_addr = 10'($urandom);
    host_en = $urandom_range(1);
    host_we = $urandom_range(1);
    host_addr = 10'($urandom);
    host_wdata = {$urandom, $urandom};
  endtask

  // What the slices must do with the requests of this cycle.
  task automatic apply_cycle;
    int slot;
    slot = (cycle + 3) % 4;
    bank_due_valid[slot] = 1'b0;
    tone_due_valid[slot] = 1'b0;

    case (role)
      ROLE_FILL: begin
        if (map_a_en) bank_memory[map_a_addr] = map_a_wdata;
        if (map_b_en) bank_memory[map_b_addr] = map_b_wdata;
      end
      ROLE_TRANSFORM: begin
        if (fft_a_en) begin
          bank_due[slot] = bank_memory[fft_a_addr];
          bank_due_valid[slot] = 1'b1;
        end
        if (fft_b_en) bank_memory[fft_b_addr] = fft_b_wdata;
      end
      ROLE_DRAIN: begin
        if (ext_a_en) begin
          bank_due[slot] = bank_memory[ext_a_addr];
          bank_due_valid[slot] = 1'b1;
        end
      end
      default: begin
      end
    endcase

    if (active) begin
      if (walk_en) begin
        tone_due[slot] = tone_memory[walk_addr];
        tone_due_valid[slot] = 1'b1;
      end
    end else if (host_en) begin
      if (host_we) begin
        tone_memory[host_addr] = host_wdata;
      end
      tone_due[slot] = tone_memory[host_addr];
      tone_due_valid[slot] = 1'b1;
    end
  endtask

  task automatic check_cycle;
    int slot;
    slot = cycle % 4;
    if (bank_due_valid[slot]) begin
      check(bank_rdata === bank_due[slot], $sformatf("bank read data %h, expected %h", bank_rdata,
                                                     bank_due[slot]));
      bank_reads++;
    end
    if (tone_due_valid[slot]) begin
      check(tone_rdata === tone_due[slot], $sformatf("tone read data %h, expected %h", tone_rdata,
                                                     tone_due[slot]));
      tone_reads++;
    end
  endtask

  task automatic run_phase(input logic [1:0] phase_role, input logic phase_active, input int cycles,
                           input bit bad_idle);
    role = phase_role;
    active = phase_active;
    repeat (cycles) begin
      drive_cycle(bad_idle);
      apply_cycle();
      @(posedge clk);
      #1;
      cycle++;
      check_cycle();
    end
  endtask

  initial begin
    bit bad_idle;
    bad_idle = $test$plusargs("bad_idle");
    for (int slot = 0; slot < 4; slot++) begin
      bank_due_valid[slot] = 1'b0;
      tone_due_valid[slot] = 1'b0;
    end
    repeat (4) @(posedge clk);
    #1;
    slice_rst_n = 1'b1;

    // fill every word first so that reads never meet power-on contents
    role = ROLE_FILL;
    active = 1'b0;
    for (int address = 0; address < 1024; address += 2) begin
      map_a_en = 1'b1;
      map_a_addr = 10'(address);
      map_a_wdata = $urandom;
      map_b_en = 1'b1;
      map_b_addr = 10'(address + 1);
      map_b_wdata = $urandom;
      walk_en = 1'b0;
      host_en = 1'b1;
      host_we = 1'b1;
      host_addr = 10'(address / 2);
      host_wdata = {$urandom, $urandom};
      apply_cycle();
      @(posedge clk);
      #1;
      cycle++;
      check_cycle();
      host_addr = 10'(address / 2 + 512);
      host_wdata = {$urandom, $urandom};
      map_a_en = 1'b0;
      map_b_en = 1'b0;
      apply_cycle();
      @(posedge clk);
      #1;
      cycle++;
      check_cycle();
    end

    run_phase(ROLE_TRANSFORM, 1'b1, CYCLES_PER_PHASE, 1'b0);
    run_phase(ROLE_DRAIN, 1'b0, CYCLES_PER_PHASE, 1'b0);
    run_phase(ROLE_FILL, 1'b1, CYCLES_PER_PHASE, 1'b0);
    run_phase(ROLE_IDLE, 1'b0, 100, bad_idle);
    run_phase(ROLE_DRAIN, 1'b1, CYCLES_PER_PHASE, 1'b0);
    run_phase(ROLE_TRANSFORM, 1'b0, CYCLES_PER_PHASE, 1'b0);

    // exact latency: the word read in cycle c is absent in c + 2 and present in c + 3
    role = ROLE_DRAIN;
    ext_a_en = 1'b1;
    ext_a_addr = 10'd5;
    bank_memory[5] = bank_memory[5];
    @(posedge clk);
    #1;
    ext_a_addr = 10'd6;
    @(posedge clk);
    #1;
    ext_a_en = 1'b0;
    check(bank_rdata !== bank_memory[5] || bank_memory[5] === bank_memory[6], "no data after two cycles");
    @(posedge clk);
    #1;
    check(bank_rdata === bank_memory[5], "read data after three cycles");
    @(posedge clk);
    #1;
    check(bank_rdata === bank_memory[6], "next read data one cycle later");

    $display("bank reads %0d, tone reads %0d, checks %0d, failures %0d", bank_reads, tone_reads,
             checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
