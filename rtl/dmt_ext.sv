// Extension unit: bit-reversed drain, cyclic prefix, window overlap, suffix store and sample port.
module dmt_ext
  import dmt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // SEQUENCER
  input  logic         drain_go,
  input  logic         drain_stop,
  input  logic [1:0]   drain_buffer,
  input  logic [7:0]   window_length,
  output logic         extension_busy,
  output logic         saturation,

  // SAMPLE PORT
  output logic [15:0]  smp_data,
  output logic         smp_valid,

  // BUFFER READS
  output logic [3:0]   ext_a_en,
  output logic [39:0]  ext_a_addr,
  input  logic [383:0] bank_rdata,

  // WINDOW TABLE
  output logic         window_en,
  output logic         window_we_coefficient,
  output logic         window_we_suffix,
  output logic [7:0]   window_addr,
  output logic [31:0]  window_wdata,
  input  logic [31:0]  window_rdata,

  // HOST ACCESS
  input  logic         host_request,
  input  logic         host_we,
  input  logic [7:0]   host_addr,
  input  logic [15:0]  host_wdata,
  output logic         host_ack,
  output logic [31:0]  host_rdata
);

  localparam logic [13:0] LAST_SAMPLE = 14'(8192 + EXTENSION_LENGTH - 1);
  localparam logic [11:0] FIRST_WORD = 12'(4096 - EXTENSION_LENGTH / 2);   // holds x[7552] and x[7553]
  localparam logic [15:0] UNITY = 16'h8000;
  localparam logic [32:0] ROUNDING = 33'd16384;

  // Sample j leaves the word register for the suffix write two samples after it was read, so the
  // store of x[0..254] runs while the counter is at 642 to 896.
  localparam logic [13:0] SUFFIX_FIRST = 14'(EXTENSION_LENGTH + 2);
  localparam logic [13:0] SUFFIX_LAST = 14'(EXTENSION_LENGTH + 2 + 254);

  // STREAM CONTROL
  logic        tail_start;
  logic        start;
  logic        stream_active;
  logic        tail_mode;
  logic [13:0] sample_count;
  logic [1:0]  phase;
  logic        last_cycle;
  logic        suffix_valid;
  logic [7:0]  beta;
  logic        overlap;          // previous suffix is mixed into this stream

  assign tail_start = drain_stop && suffix_valid && (window_length != 8'd0);
  assign start = drain_go || tail_start;

  always_comb begin
    if (tail_mode) begin
      last_cycle = (phase == 2'd2) && (sample_count[7:0] + 8'd1 == beta);
    end else begin
      last_cycle = (phase == 2'd2) && (sample_count == LAST_SAMPLE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      tail_mode <= 1'b0;
      sample_count <= '0;
      phase <= '0;
    end else begin
      assert (!drain_go || !stream_active || last_cycle);
      assert (!(drain_go && drain_stop));
      if (start) begin
        stream_active <= 1'b1;
        tail_mode <= !drain_go;
        sample_count <= '0;
        phase <= '0;
      end else if (stream_active) begin
        stream_active <= !last_cycle;
        if (phase == 2'd2) begin
          phase <= '0;
          sample_count <= sample_count + 14'd1;
        end else begin
          phase <= phase + 2'd1;
        end
      end
    end
  end

  // Clearing at drain_stop covers the case without a tail, so the next enable starts from zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      suffix_valid <= 1'b0;
    end else if (drain_go) begin
      suffix_valid <= 1'b1;
    end else if (drain_stop) begin
      suffix_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      beta <= window_length;
      overlap <= suffix_valid;
    end
  end

  // SLOT SCHEDULE
  logic windowed;
  logic issue;
  logic bank_read;
  logic read_direct;     // c[j] and p[j]
  logic read_mirror;     // c[beta - 1 - j]
  logic suffix_write;
  logic datapath_access;
  logic host_grant;

  assign windowed = (sample_count[13:8] == '0) && (sample_count[7:0] < beta);
  assign issue = stream_active && (phase == 2'd1);
  assign bank_read = stream_active && !tail_mode && (phase == 2'd0) && !sample_count[0];
  assign read_direct = issue && windowed;
  assign read_mirror = stream_active && (phase == 2'd2) && windowed;
  assign suffix_write = stream_active && !tail_mode && (phase == 2'd0)
                        && (sample_count >= SUFFIX_FIRST) && (sample_count <= SUFFIX_LAST);
  assign datapath_access = read_direct || read_mirror || suffix_write;

  // BUFFER READ
  logic [11:0] word_index;
  logic [11:0] bin_address;
  logic [1:0]  lane;
  logic [9:0]  read_address;
  logic [3:0]  return_slot;      // buffer and lane of the word in flight

  assign word_index = sample_count[12:1] + FIRST_WORD;

  always_comb begin
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      bin_address[bit_index] = word_index[11 - bit_index];
    end
  end

  assign lane = bank_of(bin_address);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ext_a_en <= '0;
    end else begin
      ext_a_en <= bank_read ? 4'b0001 << lane : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_read) begin
      read_address <= bin_address[11:2];
      return_slot <= {drain_buffer, lane};
    end
  end

  assign ext_a_addr = {4{read_address}};

  // SAMPLE PIPELINE
  // stage[k] is high k cycles after a sample issues. The tags follow the sample in two steps
  // because the next sample issues three cycles later.
  logic [8:1]  stage;
  logic        issue_windowed;
  logic        issue_tail;
  logic        issue_overlap;
  logic        issue_odd;
  logic        operand_windowed;
  logic        operand_tail;
  logic        operand_overlap;
  logic        operand_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[7:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_windowed <= windowed;
      issue_tail <= tail_mode;
      issue_overlap <= overlap;
      issue_odd <= sample_count[0];
    end
    if (stage[3]) begin
      operand_windowed <= issue_windowed;
      operand_tail <= issue_tail;
      operand_overlap <= issue_overlap;
      operand_odd <= issue_odd;
    end
  end

  // Word capture
  logic [31:0] bank_word;
  logic [31:0] selected_word;

  always_comb begin
    selected_word = '0;
    for (int slot = 0; slot < 12; slot++) begin
      selected_word = selected_word | (bank_rdata[32 * slot +: 32] & {32{return_slot == 4'(slot)}});
    end
  end

  always_ff @(posedge clk) begin
    if (stage[3] && !issue_tail && !issue_odd) begin
      bank_word <= selected_word;
    end
  end

  // Operands
  logic [15:0] coefficient_operand;
  logic [15:0] sample_operand;
  logic [15:0] suffix_sample;

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      if (operand_tail) begin
        coefficient_operand <= 16'd0;
      end else begin
        coefficient_operand <= operand_windowed ? window_rdata[31:16] : UNITY;
      end
      sample_operand <= operand_odd ? bank_word[15:0] : bank_word[31:16];
      suffix_sample <= (operand_windowed && operand_overlap) ? window_rdata[15:0] : 16'd0;
    end else if (stage[5]) begin
      coefficient_operand <= operand_windowed ? window_rdata[31:16] : 16'd0;
      sample_operand <= suffix_sample;
    end
  end

  // Multiplier, split on the coefficient byte
  logic signed [24:0] partial_low;
  logic signed [24:0] partial_high;
  logic signed [32:0] product;
  logic signed [32:0] accumulator;

  always_ff @(posedge clk) begin
    if (stage[5] || stage[6]) begin
      partial_low <= $signed({1'b0, coefficient_operand[7:0]}) * $signed(sample_operand);
      partial_high <= $signed({1'b0, coefficient_operand[15:8]}) * $signed(sample_operand);
    end
  end

  assign product = {partial_high, 8'd0} + 33'(partial_low);

  always_ff @(posedge clk) begin
    if (stage[6]) begin
      accumulator <= ROUNDING + product;
    end else if (stage[7]) begin
      accumulator <= accumulator + product;
    end
  end

  // SAMPLE PORT
  logic        overflow;
  logic [15:0] limited;

  assign overflow = (accumulator[32:30] != 3'b000) && (accumulator[32:30] != 3'b111);
  assign limited = overflow ? {accumulator[32], {15{!accumulator[32]}}} : accumulator[30:15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_data <= '0;
      saturation <= 1'b0;
    end else begin
      smp_valid <= stage[8];
      saturation <= stage[8] && overflow;
      if (stage[8]) begin
        smp_data <= limited;
      end
    end
  end

  // The ext clock stays on with this flag, so it covers the cycle in which the last sample is
  // valid and smp_valid can fall at the following edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extension_busy <= 1'b0;
    end else begin
      extension_busy <= start || stream_active || (stage != '0);
    end
  end

  // WINDOW TABLE ACCESS
  logic [4:1] host_stage;
  logic       host_idle;

  assign host_idle = (host_stage == '0) && !host_ack;
  assign host_grant = host_request && host_idle && !datapath_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_en <= 1'b0;
      window_we_suffix <= 1'b0;
      window_we_coefficient <= 1'b0;
    end else begin
      window_en <= datapath_access || host_grant;
      window_we_suffix <= suffix_write;
      window_we_coefficient <= host_grant && host_we;
    end
  end

  always_ff @(posedge clk) begin
    if (read_direct) begin
      window_addr <= sample_count[7:0];
    end else if (read_mirror) begin
      window_addr <= beta + ~sample_count[7:0];
    end else if (suffix_write) begin
      window_addr <= 8'(sample_count - SUFFIX_FIRST);
    end else if (host_grant) begin
      window_addr <= host_addr;
    end
    if (suffix_write) begin
      window_wdata[15:0] <= sample_count[0] ? bank_word[15:0] : bank_word[31:16];
    end
    if (host_grant) begin
      window_wdata[31:16] <= host_wdata;
    end
  end

  // Host acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_stage <= '0;
      host_ack <= 1'b0;
    end else begin
      host_stage <= {host_stage[3:1], host_grant};
      host_ack <= host_stage[4];
    end
  end

  always_ff @(posedge clk) begin
    if (host_stage[4]) begin
      host_rdata <= window_rdata;
    end
  end

endmodule
