// Trellis unit: tone-table walk, 64-bit gearbox and four-dimensional trellis code.
module dmt_trellis
  import dmt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // FRAMER
  input  logic [31:0] frm_data,
  input  logic        frm_valid,
  input  logic        frm_sof,
  input  logic        frm_sync,
  output logic        frm_ready,

  // SEQUENCER AND REGISTERS
  input  logic        fill_go,
  input  logic        fill_open,
  input  logic        active_table,
  input  logic [10:0] active_pairs,
  input  logic [9:0]  active_words,
  input  logic        mapper_ready,

  // TONE TABLES
  output logic        walk_en,
  output logic [9:0]  walk_addr,
  input  logic [63:0] tone_rdata_0,
  input  logic [63:0] tone_rdata_1,

  // PAIRS
  output logic        pair_valid,
  output logic        pair_sync,
  output logic        pair_flag,
  output logic        pair_last,
  output logic [11:0] pair_x_index,
  output logic [3:0]  pair_x_bits,
  output logic [11:0] pair_x_gain,
  output logic [14:0] pair_x_value,
  output logic [11:0] pair_y_index,
  output logic [3:0]  pair_y_bits,
  output logic [11:0] pair_y_gain,
  output logic [14:0] pair_y_value,

  // EVENTS
  output logic        underrun,
  output logic        framing_error,
  output logic        sync_flag_seen
);

  // FRAMER PORT
  logic        walk_finished;
  logic        queue_pop;
  logic [31:0] queue_head;
  logic        queue_empty;
  logic        supply_done;
  logic        symbol_known;
  logic        symbol_sync;
  logic        symbol_flag;

  dmt_trellis_framer u_framer (
    .clk            (clk),
    .rst_n          (rst_n),
    .frm_data       (frm_data),
    .frm_valid      (frm_valid),
    .frm_sof        (frm_sof),
    .frm_sync       (frm_sync),
    .frm_ready      (frm_ready),
    .fill_go        (fill_go),
    .fill_open      (fill_open),
    .active_words   (active_words),
    .walk_finished  (walk_finished),
    .queue_pop      (queue_pop),
    .queue_head     (queue_head),
    .queue_empty    (queue_empty),
    .supply_done    (supply_done),
    .symbol_known   (symbol_known),
    .symbol_sync    (symbol_sync),
    .symbol_flag    (symbol_flag),
    .underrun       (underrun),
    .framing_error  (framing_error),
    .sync_flag_seen (sync_flag_seen)
  );

  // The symbol type is fixed before the walk starts and cleared only at the next fill_go.
  assign pair_sync = symbol_sync;
  assign pair_flag = symbol_flag;

  // WALK CONTROL
  logic       walk_pending;
  logic       start_walk;
  logic       table_empty;        // P = 0: one pair of zeros ends the fill
  logic [9:0] last_index;
  logic [9:0] penultimate_index;
  logic       has_penultimate;
  logic [9:0] next_pair;          // pair after the one at the loop
  logic       take;
  logic       stall;
  logic       head_last;

  assign start_walk = walk_pending && symbol_known && mapper_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_pending <= 1'b0;
      walk_finished <= 1'b0;
    end else if (fill_go) begin
      walk_pending <= 1'b1;
      walk_finished <= 1'b0;
    end else begin
      if (start_walk) begin
        walk_pending <= 1'b0;
      end
      if (take && head_last) begin
        walk_finished <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_walk) begin
      table_empty <= (active_pairs == 11'd0);
      last_index <= (active_pairs == 11'd0) ? 10'd0 : 10'(active_pairs - 11'd1);
      penultimate_index <= 10'(active_pairs - 11'd2);
      has_penultimate <= (active_pairs >= 11'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (start_walk) begin
      next_pair <= 10'd1;
    end else if (take) begin
      next_pair <= next_pair + 10'd1;
    end
  end

  // TABLE READ
  // A stall at the loop drops every read behind the stalled pair and reads again from the pair
  // after it. Stalls come only from a framer that is behind, never after the deadline, so the
  // refill bubble stays out of the deadline budget.
  logic       issue_last;
  logic       issue_penultimate;
  logic [2:0] read_valid;
  logic [2:0] read_last;
  logic [2:0] read_penultimate;

  assign issue_last = (walk_addr == last_index);
  assign issue_penultimate = has_penultimate && (walk_addr == penultimate_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_en <= 1'b0;
    end else if (start_walk) begin
      walk_en <= 1'b1;
    end else if (stall) begin
      walk_en <= !head_last;
    end else if (walk_en) begin
      walk_en <= !issue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (start_walk) begin
      walk_addr <= 10'd0;
    end else if (stall) begin
      walk_addr <= next_pair;
    end else if (walk_en) begin
      walk_addr <= walk_addr + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else if (stall) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[1:0], walk_en};
    end
  end

  always_ff @(posedge clk) begin
    read_last <= {read_last[1:0], issue_last};
    read_penultimate <= {read_penultimate[1:0], issue_penultimate};
  end

  // TABLE WORD
  logic        row_valid;
  logic [55:0] row_word;
  logic        row_last;
  logic        row_penultimate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= read_valid[2] && !stall;
    end
  end

  always_ff @(posedge clk) begin
    row_word <= active_table ? tone_rdata_1[55:0] : tone_rdata_0[55:0];
    row_last <= read_last[2];
    row_penultimate <= read_penultimate[2];
  end

  // PAIR CLASSIFICATION
  logic [55:0] row_fields;
  logic [3:0]  row_x_bits;
  logic [3:0]  row_y_bits;
  logic        row_coded;
  logic        row_one_bit;
  logic        row_terminates;
  logic [4:0]  row_span;           // bits the pair takes from the stream
  logic [4:0]  coded_span;

  assign row_fields = table_empty ? 56'd0 : row_word;
  assign row_x_bits = row_fields[15:12];
  assign row_y_bits = row_fields[43:40];
  assign row_coded = !symbol_sync && (row_x_bits >= 4'd2) && (row_y_bits >= 4'd2);
  assign row_one_bit = !symbol_sync && (row_x_bits == 4'd1) && (row_y_bits == 4'd1);
  assign row_terminates = row_last || row_penultimate;
  assign coded_span = 5'(row_x_bits) + 5'(row_y_bits) - (row_terminates ? 5'd3 : 5'd1);

  always_comb begin
    if (row_coded) begin
      row_span = coded_span;
    end else if (row_one_bit) begin
      row_span = 5'd2;
    end else begin
      row_span = 5'd0;
    end
  end

  logic        head_valid;
  logic [55:0] head_fields;
  logic        head_coded;
  logic        head_one_bit;
  logic        head_penultimate;   // coded pair P - 2
  logic        head_final;         // coded pair P - 1
  logic [4:0]  head_span;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (!head_valid || take) begin
      head_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || take) begin
      head_fields <= row_fields;
      head_coded <= row_coded;
      head_one_bit <= row_one_bit;
      head_penultimate <= row_coded && row_penultimate;
      head_final <= row_coded && row_last;
      head_last <= row_last;
      head_span <= row_span;
    end
  end

  // GEARBOX AND TRELLIS STATE
  // This is the single-cycle loop: the window fill and the trellis state advance together with
  // each pair taken. Missing bits read as zero because the window is kept zero above its fill.
  logic [63:0] window;
  logic [6:0]  window_fill;
  logic [3:0]  state;
  logic        enough;
  logic [6:0]  kept;
  logic        load;
  logic        u1;
  logic        u2;
  logic [3:0]  state_next;

  assign enough = (window_fill >= 7'(head_span));
  assign take = head_valid && (enough || supply_done);
  assign stall = head_valid && !take;

  always_comb begin
    if (!take) begin
      kept = window_fill;
    end else if (enough) begin
      kept = window_fill - 7'(head_span);
    end else begin
      kept = 7'd0;
    end
  end

  assign load = !queue_empty && (kept <= 7'd32);
  assign queue_pop = load;

  always_ff @(posedge clk) begin
    if (fill_go) begin
      window <= '0;
      window_fill <= '0;
    end else begin
      window <= (take ? (window >> head_span) : window) | (load ? ({32'd0, queue_head} << kept) : 64'd0);
      window_fill <= kept + (load ? 7'd32 : 7'd0);
    end
  end

  // Termination replaces u1 and u2 by state bits, so the code ends in state 0.
  always_comb begin
    if (head_final) begin
      u1 = state[2] ^ state[3];
      u2 = state[3];
    end else if (head_penultimate) begin
      u1 = state[1] ^ state[2];
      u2 = state[0] ^ state[1];
    end else begin
      u1 = window[0];
      u2 = window[1];
    end
  end

  assign state_next = {state[0], state[3] ^ u2, state[2] ^ u1 ^ u2, state[0] ^ state[1] ^ u2};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else if (start_walk) begin
      state <= '0;
    end else if (take && head_coded) begin
      state <= state_next;
    end
  end

  // BIT CAPTURE
  logic        extract_valid;
  logic [55:0] extract_fields;
  logic        extract_coded;
  logic        extract_one_bit;
  logic        extract_last;
  logic [29:0] extract_u;          // u0 to u29

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extract_valid <= 1'b0;
    end else begin
      extract_valid <= take;
    end
  end

  // Captured every cycle to keep take off these enables, and qualified by extract_valid.
  always_ff @(posedge clk) begin
    extract_fields <= head_fields;
    extract_coded <= head_coded;
    extract_one_bit <= head_one_bit;
    extract_last <= head_last;
    if (head_final || head_penultimate) begin
      extract_u <= {window[26:0], u2, u1, state[0]};
    end else begin
      extract_u <= {window[28:0], state[0]};
    end
  end

  // BIT CONVERSION
  logic [3:0]  extract_x_bits;
  logic [3:0]  extract_y_bits;
  logic [14:0] x_mask;
  logic [14:0] y_mask;
  logic [14:0] y_source;
  logic [14:0] x_value;
  logic [14:0] y_value;

  assign extract_x_bits = extract_fields[15:12];
  assign extract_y_bits = extract_fields[43:40];
  assign x_mask = 15'((16'd1 << extract_x_bits) - 16'd1);
  assign y_mask = 15'((16'd1 << extract_y_bits) - 16'd1);
  assign y_source = 15'(extract_u >> extract_x_bits);

  always_comb begin
    if (extract_coded) begin
      x_value = (extract_u[16:2] & x_mask) & ~15'd3;
      x_value[0] = extract_u[3];
      x_value[1] = extract_u[1] ^ extract_u[3];
      y_value = (y_source & y_mask) & ~15'd3;
      y_value[0] = extract_u[2] ^ extract_u[3];
      y_value[1] = extract_u[0] ^ extract_u[1] ^ extract_u[2] ^ extract_u[3];
    end else if (extract_one_bit) begin
      x_value = {14'd0, extract_u[1]};
      y_value = {14'd0, extract_u[2]};
    end else begin
      x_value = '0;
      y_value = '0;
    end
  end

  // PAIR OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= extract_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (extract_valid) begin
      pair_last <= extract_last;
      pair_x_index <= extract_fields[11:0];
      pair_x_bits <= extract_x_bits;
      pair_x_gain <= extract_fields[27:16];
      pair_x_value <= x_value;
      pair_y_index <= extract_fields[39:28];
      pair_y_bits <= extract_y_bits;
      pair_y_gain <= extract_fields[55:44];
      pair_y_value <= y_value;
    end
  end

  // CHECKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(fill_go && (head_valid || row_valid || (read_valid != 3'd0))));
      assert (!(start_walk && (active_pairs > 11'd1024)));
    end
  end

endmodule
