// Mapper: buffer clear, QAM points, gain and two bin writes a cycle.
module dmt_mapper
  import dmt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fill_go,

  // PAIRS
  input  logic         pair_valid,
  input  logic         pair_sync,
  input  logic         pair_flag,
  input  logic         pair_last,
  input  logic [11:0]  pair_x_index,
  input  logic [3:0]   pair_x_bits,
  input  logic [11:0]  pair_x_gain,
  input  logic [14:0]  pair_x_value,
  input  logic [11:0]  pair_y_index,
  input  logic [3:0]   pair_y_bits,
  input  logic [11:0]  pair_y_gain,
  input  logic [14:0]  pair_y_value,

  // STATUS
  output logic         mapper_ready,
  output logic         fill_done,

  // BANK WRITES
  output logic [3:0]   map_a_en,
  output logic [39:0]  map_a_addr,
  output logic [127:0] map_a_wdata,
  output logic [3:0]   map_b_en,
  output logic [39:0]  map_b_addr,
  output logic [127:0] map_b_wdata
);

  localparam int TONES = 2;          // tone x, tone y

  // A b-bit value gives X and Y from its interleaved bits, as odd points 2X + 1 and 2Y + 1.
  // One-bit tones take the diagonal point, so Y follows X.
  function automatic logic [17:0] split_value(input logic [14:0] value, input logic [3:0] bits);
    logic [7:0] odd_field;
    logic [7:0] even_field;
    logic [7:0] x_field;
    logic [7:0] y_field;
    logic [3:0] x_width;
    logic [3:0] y_width;
    logic [7:0] x_half;
    logic [7:0] y_half;
    for (int j = 0; j < 8; j++) begin
      even_field[j] = value[2 * j];
      odd_field[j] = (j < 7) ? value[2 * j + 1] : 1'b0;
    end
    if (bits[0]) begin
      x_field = even_field;
      y_field = odd_field;
      x_width = 4'((5'(bits) + 5'd1) >> 1);
      y_width = bits >> 1;
    end else begin
      x_field = odd_field;
      y_field = even_field;
      x_width = bits >> 1;
      y_width = bits >> 1;
    end
    x_half = x_field;
    y_half = y_field;
    if ((x_width != 4'd0) && x_field[3'(x_width - 4'd1)]) begin
      x_half = x_field | (8'hff << x_width);
    end
    if ((y_width != 4'd0) && y_field[3'(y_width - 4'd1)]) begin
      y_half = y_field | (8'hff << y_width);
    end
    if (bits == 4'd1) begin
      y_half = x_half;
    end
    return {x_half, 1'b1, y_half, 1'b1};
  endfunction

  // CLEAR
  logic       clearing;
  logic [8:0] clear_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      mapper_ready <= 1'b0;
    end else begin
      if (fill_go) begin
        clearing <= 1'b1;
      end else if (clear_word == 9'd511) begin
        clearing <= 1'b0;
      end
      mapper_ready <= !(fill_go || clearing);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_go) begin
      clear_word <= '0;
    end else if (clearing) begin
      clear_word <= clear_word + 9'd1;
    end
  end

  // SYNC SEQUENCE
  // Eleven bits of d, oldest in bit 0. Each pair takes four: two for tone x, two for tone y.
  logic [10:0] sequence_bits;

  always_ff @(posedge clk) begin
    if (fill_go) begin
      sequence_bits <= '1;
    end else if (pair_valid && pair_sync) begin
      sequence_bits <= {sequence_bits[3:0] ^ sequence_bits[5:2], sequence_bits[10:4]};
    end
  end

  // SPLIT STAGE
  logic        pair_coded;
  logic        pair_one_bit;
  logic        pair_writes;
  logic [11:0] pair_index [TONES];
  logic [3:0]  pair_bits [TONES];
  logic [11:0] pair_gain [TONES];
  logic [14:0] pair_value [TONES];
  logic        pair_tone_write [TONES];

  assign pair_index[0] = pair_x_index;
  assign pair_index[1] = pair_y_index;
  assign pair_bits[0] = pair_x_bits;
  assign pair_bits[1] = pair_y_bits;
  assign pair_gain[0] = pair_x_gain;
  assign pair_gain[1] = pair_y_gain;
  assign pair_value[0] = pair_x_value;
  assign pair_value[1] = pair_y_value;

  assign pair_coded = (pair_x_bits >= 4'd2) && (pair_y_bits >= 4'd2);
  assign pair_one_bit = (pair_x_bits == 4'd1) && (pair_y_bits == 4'd1);
  assign pair_writes = pair_sync || pair_coded || pair_one_bit;
  assign pair_tone_write[0] = pair_writes && (pair_x_index != 12'd0) && (pair_x_index != pair_y_index);
  assign pair_tone_write[1] = pair_writes && (pair_y_index != 12'd0);

  logic        split_valid;
  logic        split_last;
  logic        split_write [TONES];
  logic [1:0]  split_lane [TONES];
  logic [9:0]  split_word [TONES];
  logic [3:0]  split_bits [TONES];
  logic [11:0] split_gain [TONES];
  logic [8:0]  split_i [TONES];
  logic [8:0]  split_q [TONES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= pair_valid;
    end
  end

  // A sync point is (1 - 2d, 1 - 2d') with e = 1, negated by the flag. It takes the one-bit
  // path through the gain, so its bit count is carried as 1.
  always_ff @(posedge clk) begin
    if (pair_valid) begin
      split_last <= pair_last;
      for (int tone = 0; tone < TONES; tone++) begin
        split_write[tone] <= pair_tone_write[tone];
        split_lane[tone] <= bank_of(pair_index[tone]);
        split_word[tone] <= pair_index[tone][11:2];
        split_gain[tone] <= pair_gain[tone];
        if (pair_sync) begin
          split_bits[tone] <= 4'd1;
          split_i[tone] <= (sequence_bits[2 * tone] ^ pair_flag) ? -9'sd1 : 9'sd1;
          split_q[tone] <= (sequence_bits[2 * tone + 1] ^ pair_flag) ? -9'sd1 : 9'sd1;
        end else begin
          split_bits[tone] <= pair_bits[tone];
          {split_i[tone], split_q[tone]} <= split_value(pair_value[tone], pair_bits[tone]);
        end
      end
    end
  end

  // POINT STAGE
  // Odd b folds the corners of the rectangle into the cross constellation. At b = 3 no point
  // passes the threshold, which leaves the 8-point rectangle, and b = 1 never folds.
  logic        point_valid;
  logic        point_last;
  logic        point_write [TONES];
  logic [1:0]  point_lane [TONES];
  logic [9:0]  point_word [TONES];
  logic [2:0]  point_shift [TONES];  // e - 1
  logic [11:0] point_gain [TONES];
  logic [8:0]  point_i [TONES];
  logic [8:0]  point_q [TONES];

  logic [8:0]  step [TONES];         // s = 2^((b - 1) / 2)
  logic [8:0]  threshold [TONES];    // 3s / 2
  logic [8:0]  magnitude [TONES];
  logic        folds [TONES];

  always_comb begin
    for (int tone = 0; tone < TONES; tone++) begin
      step[tone] = 9'd1 << ((split_bits[tone] - 4'd1) >> 1);
      threshold[tone] = step[tone] + (step[tone] >> 1);
      magnitude[tone] = split_i[tone][8] ? -split_i[tone] : split_i[tone];
      folds[tone] = split_bits[tone][0] && (magnitude[tone] > threshold[tone]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= split_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (split_valid) begin
      point_last <= split_last;
      for (int tone = 0; tone < TONES; tone++) begin
        point_write[tone] <= split_write[tone];
        point_lane[tone] <= split_lane[tone];
        point_word[tone] <= split_word[tone];
        point_shift[tone] <= 3'((split_bits[tone] - 4'd1) >> 1);
        point_gain[tone] <= split_gain[tone];
        if (!folds[tone]) begin
          point_i[tone] <= split_i[tone];
          point_q[tone] <= split_q[tone];
        end else begin
          point_i[tone] <= split_q[tone][8] ? split_q[tone] + step[tone] : split_q[tone] - step[tone];
          point_q[tone] <= split_i[tone][8] ? split_i[tone] + (step[tone] >> 1) : split_i[tone] - (step[tone] >> 1);
        end
      end
    end
  end

  // PRODUCT STAGE
  logic        product_valid;
  logic        product_last;
  logic        product_write [TONES];
  logic [1:0]  product_lane [TONES];
  logic [9:0]  product_word [TONES];
  logic [2:0]  product_shift [TONES];
  logic signed [20:0] product_i [TONES];
  logic signed [20:0] product_q [TONES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= point_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (point_valid) begin
      product_last <= point_last;
      for (int tone = 0; tone < TONES; tone++) begin
        product_write[tone] <= point_write[tone];
        product_lane[tone] <= point_lane[tone];
        product_word[tone] <= point_word[tone];
        product_shift[tone] <= point_shift[tone];
        product_i[tone] <= $signed(point_i[tone]) * $signed({1'b0, point_gain[tone]});
        product_q[tone] <= $signed(point_q[tone]) * $signed({1'b0, point_gain[tone]});
      end
    end
  end

  // GAIN STAGE
  // The bin is (4xg + r) >> (e - 1) with r = 2^(e - 2), which is x g 2^(3 - e) for e <= 3 and
  // the rounded shift for e > 3.
  logic        bin_valid;
  logic        bin_last;
  logic        bin_write [TONES];
  logic [1:0]  bin_lane [TONES];
  logic [9:0]  bin_word [TONES];
  logic [31:0] bin_data [TONES];

  logic signed [22:0] scaled_i [TONES];
  logic signed [22:0] scaled_q [TONES];
  logic [22:0]        rounding [TONES];

  always_comb begin
    for (int tone = 0; tone < TONES; tone++) begin
      rounding[tone] = (product_shift[tone] == 3'd0) ? 23'd0 : 23'd1 << (product_shift[tone] - 3'd1);
      scaled_i[tone] = ((23'(product_i[tone]) <<< 2) + $signed(rounding[tone])) >>> product_shift[tone];
      scaled_q[tone] = ((23'(product_q[tone]) <<< 2) + $signed(rounding[tone])) >>> product_shift[tone];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      bin_last <= product_last;
      for (int tone = 0; tone < TONES; tone++) begin
        bin_write[tone] <= product_write[tone];
        bin_lane[tone] <= product_lane[tone];
        bin_word[tone] <= product_word[tone];
        bin_data[tone] <= {scaled_i[tone][15:0], scaled_q[tone][15:0]};
      end
    end
  end

  // LANE ROUTING
  // Tone x takes port A of its lane. Tone y takes port A of its own lane, or port B when both
  // tones fall in one lane. Port B carries only tone y, so its address and data are shared.
  logic [3:0] x_here;
  logic [3:0] y_here;
  logic [3:0] port_a_write;
  logic [3:0] port_b_write;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      x_here[lane] = bin_valid && bin_write[0] && (bin_lane[0] == 2'(lane));
      y_here[lane] = bin_valid && bin_write[1] && (bin_lane[1] == 2'(lane));
    end
  end

  assign port_a_write = x_here | y_here;
  assign port_b_write = x_here & y_here;

  logic [9:0]  port_b_word;
  logic [31:0] port_b_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_a_en <= '0;
      map_b_en <= '0;
    end else if (clearing) begin
      map_a_en <= '1;
      map_b_en <= '1;
    end else begin
      map_a_en <= port_a_write;
      map_b_en <= port_b_write;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      for (int lane = 0; lane < 4; lane++) begin
        map_a_addr[10 * lane +: 10] <= {clear_word, 1'b0};
        map_a_wdata[32 * lane +: 32] <= '0;
      end
      port_b_word <= {clear_word, 1'b1};
      port_b_data <= '0;
    end else if (bin_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        map_a_addr[10 * lane +: 10] <= x_here[lane] ? bin_word[0] : bin_word[1];
        map_a_wdata[32 * lane +: 32] <= x_here[lane] ? bin_data[0] : bin_data[1];
      end
      port_b_word <= bin_word[1];
      port_b_data <= bin_data[1];
    end
  end

  assign map_b_addr = {4{port_b_word}};
  assign map_b_wdata = {4{port_b_data}};

  // FILL DONE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_done <= 1'b0;
    end else begin
      fill_done <= bin_valid && bin_last;
    end
  end

  // CHECKS
  // Every tone write lands on exactly one port, and the two ports of a lane never meet on a word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(pair_valid && (clearing || !mapper_ready)));
      for (int lane = 0; lane < 4; lane++) begin
        assert (2'(x_here[lane]) + 2'(y_here[lane]) == 2'(port_a_write[lane]) + 2'(port_b_write[lane]));
        assert (!(port_b_write[lane] && (bin_word[0] == bin_word[1])));
      end
    end
  end

endmodule
