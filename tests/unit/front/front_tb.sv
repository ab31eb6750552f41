// Unit testbench of the trellis unit and the mapper, with table, buffer and framer models.
`timescale 1ns / 1ps

module front_tb;
  import dmt_pkg::*;

  localparam int ITEM_WORD = 0;
  localparam int ITEM_PAUSE = 1;      // wait for the next fall of fill_open
  localparam int ITEM_UNTIL = 2;      // hold valid low until a cycle of the period
  // A word item with bit 34 set expires: when fill_open falls on it, the framer drops it and
  // the expiring words after it.
  localparam int START_CYCLE = 20;
  localparam int MAX_ITEMS = 65536;
  localparam int MAX_FILLS = 64;

  // CASE FILES
  string       case_dir;
  int          fill_count;
  int          valid_percent;
  logic [63:0] table_0 [1024];
  logic [63:0] table_1 [1024];
  logic [39:0] items [MAX_ITEMS];
  logic [31:0] fill_config [MAX_FILLS]; // table in bit 31, P in bits 26:16, W in bits 9:0
  int          errors;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case given");
    end
    if (!$value$plusargs("fills=%d", fill_count)) begin
      $fatal(1, "no +fills given");
    end
    if (!$value$plusargs("valid=%d", valid_percent)) begin
      valid_percent = 100;
    end
    for (int i = 0; i < MAX_ITEMS; i++) begin
      items[i] = {4'd3, 36'd0};
    end
    $readmemh({case_dir, "/table0.hex"}, table_0);
    $readmemh({case_dir, "/table1.hex"}, table_1);
    $readmemh({case_dir, "/framer.hex"}, items);
    $readmemh({case_dir, "/fills.hex"}, fill_config);
    errors = 0;
  end

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  // SEQUENCER
  // Fill f starts at START_CYCLE + f periods. The front clock runs from the cycle before a
  // boundary until the cycle after fill_done, as the sequencer gates it.
  int          now;
  int          fill_index;
  int          period_cycle;
  logic        fill_go;
  logic        fill_open;
  logic        fill_done;
  logic        fill_busy;
  logic        gate_on;
  logic        gate_latched;
  logic        clk_front;
  logic        active_table;
  logic [10:0] active_pairs;
  logic [9:0]  active_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= 0;
    end else begin
      now <= now + 1;
    end
  end

  assign fill_index = (now < START_CYCLE) ? -1 : (now - START_CYCLE) / SYMBOL_CYCLES;
  assign period_cycle = (now < START_CYCLE) ? -1 : (now - START_CYCLE) % SYMBOL_CYCLES;
  assign fill_go = rst_n && (fill_index >= 0) && (fill_index < fill_count) && (period_cycle == 0);
  assign fill_open = rst_n && (fill_index >= 0) && (fill_index < fill_count)
                     && (period_cycle <= FILL_DEADLINE);

  logic next_boundary;         // the coming edge starts a fill
  logic boundary_after_next;
  logic fill_busy_next;

  assign next_boundary = (now + 1 >= START_CYCLE) && ((now + 1 - START_CYCLE) % SYMBOL_CYCLES == 0)
                         && ((now + 1 - START_CYCLE) / SYMBOL_CYCLES < fill_count);
  assign boundary_after_next = (now + 2 >= START_CYCLE) && ((now + 2 - START_CYCLE) % SYMBOL_CYCLES == 0)
                               && ((now + 2 - START_CYCLE) / SYMBOL_CYCLES < fill_count);
  assign fill_busy_next = next_boundary || (fill_busy && !fill_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy <= 1'b0;
      gate_on <= 1'b1;
    end else begin
      fill_busy <= fill_busy_next;
      gate_on <= boundary_after_next || fill_busy_next;
    end
  end

  always @(clk or gate_on) begin
    if (!clk) begin
      gate_latched <= gate_on;
    end
  end

  assign clk_front = clk & gate_latched;

  always_comb begin
    active_table = 1'b0;
    active_pairs = '0;
    active_words = '0;
    if ((fill_index >= 0) && (fill_index < fill_count)) begin
      active_table = fill_config[fill_index][31];
      active_pairs = fill_config[fill_index][26:16];
      active_words = fill_config[fill_index][9:0];
    end
  end

  // FRAMER
  int          item_index;
  logic        skipping;
  logic        offer;
  logic [31:0] frm_data;
  logic        frm_valid;
  logic        frm_sof;
  logic        frm_sync;
  logic        frm_ready;
  logic        fill_open_before;
  logic [39:0] item;

  assign item = items[item_index];
  assign frm_valid = offer && !skipping && (item[39:36] == 4'(ITEM_WORD));
  assign frm_data = item[31:0];
  assign frm_sof = item[33];
  assign frm_sync = item[32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_index <= 0;
      skipping <= 1'b0;
      offer <= 1'b0;
      fill_open_before <= 1'b0;
    end else begin
      fill_open_before <= fill_open;
      offer <= ($urandom_range(99) < valid_percent);
      case (int'(item[39:36]))
        ITEM_WORD: begin
          if (skipping || (fill_open_before && !fill_open && item[34])) begin
            skipping <= item[34];
            item_index <= item_index + int'(item[34]);
          end else if (frm_valid && frm_ready) begin
            $display("XFER %0d %0d %0d %08h %0d", fill_index, frm_sof, frm_sync, frm_data, period_cycle);
            item_index <= item_index + 1;
            if ((fill_index < 0) || (period_cycle > FILL_DEADLINE) || !gate_latched) begin
              $display("ERROR word taken outside a fill at cycle %0d", period_cycle);
              errors <= errors + 1;
            end
          end
        end
        ITEM_PAUSE: begin
          skipping <= 1'b0;
          if (fill_open_before && !fill_open) begin
            item_index <= item_index + 1;
          end
        end
        ITEM_UNTIL: begin
          skipping <= 1'b0;
          if (period_cycle == int'(item[31:0])) begin
            item_index <= item_index + 1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // TONE TABLES
  logic        walk_en;
  logic [9:0]  walk_addr;
  logic        table_en;
  logic [9:0]  table_addr;
  logic [63:0] table_out;
  logic [63:0] table_rdata;
  logic [63:0] tone_rdata_0;
  logic [63:0] tone_rdata_1;
  logic [63:0] shadow_noise;

  always_ff @(posedge clk_front) begin
    table_en <= walk_en;
    table_addr <= walk_addr;
    if (table_en) begin
      table_out <= active_table ? table_1[table_addr] : table_0[table_addr];
    end
    table_rdata <= table_out;
    shadow_noise <= {$urandom, $urandom};
  end

  assign tone_rdata_0 = active_table ? shadow_noise : table_rdata;
  assign tone_rdata_1 = active_table ? table_rdata : shadow_noise;

  // UNITS
  logic        mapper_ready;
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
  logic        underrun;
  logic        framing_error;
  logic        sync_flag_seen;
  logic [3:0]   map_a_en;
  logic [39:0]  map_a_addr;
  logic [127:0] map_a_wdata;
  logic [3:0]   map_b_en;
  logic [39:0]  map_b_addr;
  logic [127:0] map_b_wdata;

  dmt_trellis u_trellis (
    .clk            (clk_front),
    .rst_n          (rst_n),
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

  dmt_mapper u_mapper (
    .clk          (clk_front),
    .rst_n        (rst_n),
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

  // BUFFER
  // Power-on contents are random before every fill, so a bin the clear misses shows up.
  logic [31:0] lanes [4][1024];
  logic        dump_pending;

  always_ff @(posedge clk) begin
    if (fill_go) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int word = 0; word < 1024; word++) begin
          lanes[lane][word] <= $urandom;
        end
      end
    end else if (rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (map_a_en[lane]) begin
          lanes[lane][map_a_addr[10 * lane +: 10]] <= map_a_wdata[32 * lane +: 32];
        end
        if (map_b_en[lane]) begin
          lanes[lane][map_b_addr[10 * lane +: 10]] <= map_b_wdata[32 * lane +: 32];
        end
        if (map_a_en[lane] && map_b_en[lane]
            && (map_a_addr[10 * lane +: 10] == map_b_addr[10 * lane +: 10])) begin
          $display("ERROR lane %0d written twice at word %0d", lane, map_a_addr[10 * lane +: 10]);
          errors <= errors + 1;
        end
      end
    end
  end

  // FIGURES
  int first_grant;
  int ready_cycle;
  int first_pair;
  int last_pair;
  int done_cycle;
  int pairs_seen;
  int stall_cycles;
  int underrun_count;
  int framing_count;
  int sync_seen_count;
  int done_count;
  int clear_writes;

  always_ff @(posedge clk) begin
    if (fill_go) begin
      first_grant <= -1;
      ready_cycle <= -1;
      first_pair <= -1;
      last_pair <= -1;
      done_cycle <= -1;
      pairs_seen <= 0;
      stall_cycles <= 0;
      underrun_count <= 0;
      framing_count <= 0;
      sync_seen_count <= 0;
      done_count <= 0;
      clear_writes <= 0;
    end else if (rst_n && (fill_index >= 0)) begin
      if (frm_ready && (first_grant < 0)) begin
        first_grant <= period_cycle;
      end
      if (mapper_ready && (ready_cycle < 0)) begin
        ready_cycle <= period_cycle;
      end
      if ((map_a_en == 4'hf) && (map_b_en == 4'hf)) begin
        clear_writes <= clear_writes + 1;
      end
      if (pair_valid) begin
        pairs_seen <= pairs_seen + 1;
        if (first_pair < 0) begin
          first_pair <= period_cycle;
        end
        if (pair_last) begin
          last_pair <= period_cycle;
        end
      end else if ((first_pair >= 0) && (last_pair < 0)) begin
        stall_cycles <= stall_cycles + 1;
      end
      underrun_count <= underrun_count + int'(underrun);
      framing_count <= framing_count + int'(framing_error);
      sync_seen_count <= sync_seen_count + int'(sync_flag_seen);
      if (fill_done) begin
        done_cycle <= period_cycle;
        done_count <= done_count + 1;
      end
      if (frm_ready && !gate_latched) begin
        $display("ERROR frm_ready high with the front clock stopped");
        errors <= errors + 1;
      end
      if (frm_ready && (period_cycle > FILL_DEADLINE)) begin
        $display("ERROR frm_ready high at cycle %0d", period_cycle);
        errors <= errors + 1;
      end
    end
  end

  // FILL REPORT
  always_ff @(posedge clk) begin
    dump_pending <= fill_done && !dump_pending;
    if (dump_pending) begin
      for (int k = 0; k < 4096; k++) begin
        if (lanes[bank_of(12'(k))][k >> 2] != 32'd0) begin
          $display("BIN %0d %0d %08h", fill_index, k, lanes[bank_of(12'(k))][k >> 2]);
        end
      end
    end
    if (rst_n && (fill_index >= 1) && (fill_index <= fill_count) && (period_cycle == 0)) begin
      $display("FILL %0d grant %0d ready %0d first %0d last %0d done %0d pairs %0d stalls %0d underrun %0d framing %0d sync %0d clear %0d",
               fill_index - 1, first_grant, ready_cycle, first_pair, last_pair, done_cycle,
               pairs_seen, stall_cycles, underrun_count, framing_count, sync_seen_count, clear_writes);
      if (done_count != 1) begin
        $display("ERROR fill %0d ended with %0d fill_done pulses", fill_index - 1, done_count);
        errors <= errors + 1;
      end
    end
  end

  // RUN
  initial begin
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    wait (fill_index == fill_count);
    repeat (4) @(posedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
