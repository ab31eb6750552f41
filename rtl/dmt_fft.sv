// IFFT engine: split stage and twelve radix-2 passes, two butterflies a cycle.
module dmt_fft
  import dmt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         transform_go,
  input  logic [1:0]   transform_buffer,
  input  logic [12:0]  scale,
  output logic         transform_busy,
  output logic         saturation,

  // BUFFER BANKS
  output logic [3:0]   fft_a_en,
  output logic [39:0]  fft_a_addr,
  output logic [3:0]   fft_b_en,
  output logic [39:0]  fft_b_addr,
  output logic [127:0] fft_b_wdata,
  input  logic [383:0] bank_rdata,

  // TWIDDLE TABLE
  output logic         twiddle_en,
  output logic         twiddle_we,
  output logic [9:0]   twiddle_addr,
  output logic [31:0]  twiddle_wdata,
  input  logic [31:0]  twiddle_rdata,

  // HOST ACCESS
  input  logic         host_request,
  input  logic         host_we,
  input  logic [9:0]   host_addr,
  input  logic [31:0]  host_wdata,
  output logic         host_ack,
  output logic [31:0]  host_rdata
);

  // Stage n of the pipeline is named after the cycle an item spends there: S0 holds the pass
  // counter, S2 presents the reads, S6 holds the read data and S11 presents the writes.

  // PASS CONTROL
  logic [12:0] scale_held;
  logic [3:0]  pass_index;
  logic        split_pass;
  logic        final_pass;
  logic        scale_bit;
  logic [10:0] last_count;
  logic        issuing;
  logic [10:0] issue_count;
  logic        issue_last;
  logic [9:1]  valid_pipe;        // an item is in stage n
  logic [10:0] write_count;       // item in S9
  logic        write_last;
  logic        next_pass;
  logic        finish_10;
  logic        finish_11;

  assign last_count = split_pass ? 11'd2047 : 11'd1023;
  assign issue_last = issue_count == last_count;
  assign write_last = valid_pipe[9] && write_count == last_count;
  assign next_pass = write_last && !final_pass;

  // A pass starts once the last item of the pass before has left S9, so that its first read
  // reaches the banks a cycle after the last write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_index <= 4'd0;
      split_pass <= 1'b1;
      final_pass <= 1'b0;
      issuing <= 1'b0;
      issue_count <= 11'd0;
    end else if (transform_go) begin
      pass_index <= 4'd0;
      split_pass <= 1'b1;
      final_pass <= 1'b0;
      issuing <= 1'b1;
      issue_count <= 11'd0;
    end else if (next_pass) begin
      pass_index <= pass_index + 4'd1;
      split_pass <= 1'b0;
      final_pass <= pass_index == 4'd11;
      issuing <= 1'b1;
      issue_count <= 11'd0;
    end else if (issuing) begin
      issuing <= !issue_last;
      issue_count <= issue_count + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (transform_go) begin
      scale_held <= scale;
      scale_bit <= scale[0];
    end else if (next_pass) begin
      scale_bit <= scale_held[pass_index + 4'd1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      write_count <= 11'd0;
      finish_10 <= 1'b0;
      finish_11 <= 1'b0;
      transform_busy <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[8:1], issuing};
      if (transform_go) begin
        write_count <= 11'd0;
      end else if (valid_pipe[9]) begin
        write_count <= write_last ? 11'd0 : write_count + 11'd1;
      end
      finish_10 <= write_last && final_pass;
      finish_11 <= finish_10;
      if (transform_go) begin
        transform_busy <= 1'b1;
      end else if (finish_11) begin
        transform_busy <= 1'b0;
      end
    end
  end

  // READ ADDRESSES
  logic [3:0][11:0] read_slot_next;
  logic [3:0]       read_valid_next;
  logic [3:0][11:0] read_slot;
  logic [3:0]       read_valid;
  logic [3:0][1:0]  read_bank;

  dmt_fft_address u_read_address (
    .pass_index (pass_index),
    .count      (issue_count),
    .address    (read_slot_next),
    .valid      (read_valid_next)
  );

  always_ff @(posedge clk) begin
    read_slot <= read_slot_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= issuing ? read_valid_next : 4'b0000;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      read_bank[slot] = bank_of(read_slot[slot]);
    end
  end

  // READ REQUESTS
  logic [3:0]  read_lane_en;
  logic [39:0] read_lane_addr;

  // Each lane compares the bank code rather than taking a part-select at a variable offset.
  // Yosys writes such a select back out at a negative offset, and Verilator reads that wrongly.
  always_comb begin
    read_lane_en = '0;
    read_lane_addr = '0;
    for (int slot = 0; slot < 4; slot++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (read_valid[slot] && read_bank[slot] == 2'(lane)) begin
          read_lane_en[lane] = 1'b1;
          read_lane_addr[10 * lane +: 10] = read_slot[slot][11:2];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_a_en <= '0;
    end else begin
      fft_a_en <= read_lane_en;
    end
  end

  always_ff @(posedge clk) begin
    fft_a_addr <= read_lane_addr;
  end

  // OPERAND LANES
  // Each operand remembers the lane its read went to, from S2 to S6.
  logic [4:0][3:0][1:0] operand_lane_pipe;
  logic [4:0]           b1_valid_pipe;

  always_ff @(posedge clk) begin
    operand_lane_pipe <= {operand_lane_pipe[3:0], read_bank};
    b1_valid_pipe <= {b1_valid_pipe[3:0], read_valid[1]};
  end

  // TWIDDLES
  logic               table_read;
  logic [9:0]         table_address;
  logic [31:0]        table_word;
  logic signed [16:0] first_cosine;
  logic signed [17:0] first_sine_minus_cosine;
  logic signed [17:0] first_sine_plus_cosine;
  logic signed [16:0] second_cosine;
  logic signed [17:0] second_sine_minus_cosine;
  logic signed [17:0] second_sine_plus_cosine;

  dmt_fft_twiddle u_twiddle_generator (
    .clk                      (clk),
    .pass_index               (pass_index),
    .split_pass               (split_pass),
    .final_pass               (final_pass),
    .count                    (issue_count),
    .angle_valid              (valid_pipe[1]),
    .table_read               (table_read),
    .table_address            (table_address),
    .table_word               (table_word),
    .first_cosine             (first_cosine),
    .first_sine_minus_cosine  (first_sine_minus_cosine),
    .first_sine_plus_cosine   (first_sine_plus_cosine),
    .second_cosine            (second_cosine),
    .second_sine_minus_cosine (second_sine_minus_cosine),
    .second_sine_plus_cosine  (second_sine_plus_cosine)
  );

  // HOST ACCESS
  // A host access is taken only between transforms. Its word comes back through the same
  // read-data register as the transform's, in the cycle of the acknowledge.
  logic       host_accept;
  logic [3:0] host_pending;

  assign host_accept = host_request && host_pending == 4'b0000 && !host_ack
                       && !transform_busy && !transform_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 4'b0000;
      host_ack <= 1'b0;
    end else begin
      host_pending <= {host_pending[2:0], host_accept};
      host_ack <= host_pending[3];
    end
  end

  assign host_rdata = table_word;

  // TWIDDLE REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_en <= 1'b0;
      twiddle_we <= 1'b0;
    end else begin
      twiddle_en <= host_accept || table_read;
      twiddle_we <= host_accept && host_we;
    end
  end

  always_ff @(posedge clk) begin
    twiddle_addr <= host_accept ? host_addr : table_address;
    twiddle_wdata <= host_wdata;
  end

  // READ DATA
  // Bank data arrives late through the buffer mux, so it is registered before any use.
  logic [127:0]      buffer_rdata;
  logic [3:0][31:0]  read_word;

  always_comb begin
    case (transform_buffer)
      2'd0: buffer_rdata = bank_rdata[127:0];
      2'd1: buffer_rdata = bank_rdata[255:128];
      default: buffer_rdata = bank_rdata[383:256];
    endcase
  end

  always_ff @(posedge clk) begin
    read_word <= buffer_rdata;
    table_word <= twiddle_rdata;
  end

  // BUTTERFLIES
  logic [3:0][1:0]    operand_lane;
  logic [31:0]        b1_operand;
  logic signed [16:0] sum_1_re;
  logic signed [16:0] sum_1_im;
  logic signed [18:0] product_1_re;
  logic signed [18:0] product_1_im;
  logic signed [16:0] sum_2_re;
  logic signed [16:0] sum_2_im;
  logic signed [18:0] product_2_re;
  logic signed [18:0] product_2_im;

  assign operand_lane = operand_lane_pipe[4];
  assign b1_operand = b1_valid_pipe[4] ? read_word[operand_lane[1]] : 32'd0;

  dmt_fft_butterfly u_butterfly_1 (
    .clk                       (clk),
    .conjugate                 (split_pass),
    .a                         (read_word[operand_lane[0]]),
    .b                         (b1_operand),
    .twiddle_cosine            (first_cosine),
    .twiddle_sine_minus_cosine (first_sine_minus_cosine),
    .twiddle_sine_plus_cosine  (first_sine_plus_cosine),
    .sum_re                    (sum_1_re),
    .sum_im                    (sum_1_im),
    .product_re                (product_1_re),
    .product_im                (product_1_im)
  );

  dmt_fft_butterfly u_butterfly_2 (
    .clk                       (clk),
    .conjugate                 (split_pass),
    .a                         (read_word[operand_lane[2]]),
    .b                         (read_word[operand_lane[3]]),
    .twiddle_cosine            (second_cosine),
    .twiddle_sine_minus_cosine (second_sine_minus_cosine),
    .twiddle_sine_plus_cosine  (second_sine_plus_cosine),
    .sum_re                    (sum_2_re),
    .sum_im                    (sum_2_im),
    .product_re                (product_2_re),
    .product_im                (product_2_im)
  );

  // OUTPUT WORDS
  // Z[k] = S + jT and Z[4096 - k] = conj(S - jT), with S and T from the first lane. In cycle 0 the
  // second lane gives Z[2048] as the real part of its sum and the imaginary part of its product.
  // The rounding bit of the scaling enters each adder as a carry.
  logic signed [18:0] split_product_re;
  logic signed [18:0] split_product_im;
  logic signed [16:0] split_sum_im;
  logic signed [19:0] total_re [4];
  logic signed [19:0] total_im [4];

  assign split_product_re = split_pass ? product_1_re : 19'sd0;
  assign split_product_im = split_pass ? product_1_im : 19'sd0;
  assign split_sum_im = split_pass ? sum_1_im : 17'sd0;

  always_comb begin
    total_re[0] = 20'(sum_1_re) - 20'(split_product_im) + 20'(scale_bit);
    total_im[0] = 20'(sum_1_im) + 20'(split_product_re) + 20'(scale_bit);
    total_re[1] = 20'(split_pass ? 19'(sum_1_re) : product_1_re) + 20'(split_product_im)
                  + 20'(scale_bit);
    total_im[1] = 20'(split_pass ? product_1_re : product_1_im) - 20'(split_sum_im)
                  + 20'(scale_bit);
    total_re[2] = 20'(sum_2_re) + 20'(scale_bit);
    total_im[2] = 20'(split_pass ? product_2_im : 19'(sum_2_im)) + 20'(scale_bit);
    total_re[3] = 20'(product_2_re) + 20'(scale_bit);
    total_im[3] = 20'(product_2_im) + 20'(scale_bit);
  end

  // SCALING AND SATURATION
  function automatic logic [16:0] halve_saturate(input logic signed [19:0] total, input logic halve);
    logic signed [19:0] rounded;
    rounded = halve ? total >>> 1 : total;
    if (rounded > 20'sd32767) begin
      return {1'b1, 16'h7FFF};
    end else if (rounded < -20'sd32768) begin
      return {1'b1, 16'h8000};
    end
    return {1'b0, rounded[15:0]};
  endfunction

  logic [3:0][16:0]  scaled_re;
  logic [3:0][16:0]  scaled_im;
  logic [3:0][31:0]  word;
  logic [3:0]        word_saturated;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      scaled_re[slot] = halve_saturate(total_re[slot], scale_bit);
      scaled_im[slot] = halve_saturate(total_im[slot], scale_bit);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      word[slot] <= {scaled_re[slot][15:0], scaled_im[slot][15:0]};
      word_saturated[slot] <= scaled_re[slot][16] || scaled_im[slot][16];
    end
  end

  // WRITE ADDRESSES
  logic [3:0][11:0] write_slot_next;
  logic [3:0]       write_valid_next;
  logic [3:0][11:0] write_slot;
  logic [3:0]       write_valid;
  logic [3:0][1:0]  write_bank;

  dmt_fft_address u_write_address (
    .pass_index (pass_index),
    .count      (write_count),
    .address    (write_slot_next),
    .valid      (write_valid_next)
  );

  always_ff @(posedge clk) begin
    write_slot <= write_slot_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= valid_pipe[9] ? write_valid_next : 4'b0000;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      write_bank[slot] = bank_of(write_slot[slot]);
    end
  end

  // WRITE REQUESTS
  logic [3:0]   write_lane_en;
  logic [39:0]  write_lane_addr;
  logic [127:0] write_lane_data;

  always_comb begin
    write_lane_en = '0;
    write_lane_addr = '0;
    write_lane_data = '0;
    for (int slot = 0; slot < 4; slot++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (write_valid[slot] && write_bank[slot] == 2'(lane)) begin
          write_lane_en[lane] = 1'b1;
          write_lane_addr[10 * lane +: 10] = write_slot[slot][11:2];
          write_lane_data[32 * lane +: 32] = word[slot];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_b_en <= '0;
      saturation <= 1'b0;
    end else begin
      fft_b_en <= write_lane_en;
      saturation <= |(word_saturated & write_valid);
    end
  end

  always_ff @(posedge clk) begin
    fft_b_addr <= write_lane_addr;
    fft_b_wdata <= write_lane_data;
  end

  // CHECKS
  // Every bank takes at most one read and one write a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      for (int first = 0; first < 4; first++) begin
        for (int second = first + 1; second < 4; second++) begin
          assert (!(read_valid[first] && read_valid[second]
                    && read_bank[first] == read_bank[second]));
          assert (!(write_valid[first] && write_valid[second]
                    && write_bank[first] == write_bank[second]));
        end
      end
      assert (!(host_accept && table_read));
      assert (!(transform_go && transform_busy));
    end
  end

endmodule
