// Twiddle generation for both butterfly lanes from one table read a cycle.
module dmt_fft_twiddle (
  input  logic                clk,
  input  logic [3:0]          pass_index,
  input  logic                split_pass,
  input  logic                final_pass,
  input  logic [10:0]         count,
  input  logic                angle_valid,     // an item entered with count a cycle ago
  output logic                table_read,      // request for the next cycle
  output logic [9:0]          table_address,
  input  logic [31:0]         table_word,      // registered read data, four cycles after the request
  output logic signed [16:0]  first_cosine,
  output logic signed [17:0]  first_sine_minus_cosine,
  output logic signed [17:0]  first_sine_plus_cosine,
  output logic signed [16:0]  second_cosine,
  output logic signed [17:0]  second_sine_minus_cosine,
  output logic signed [17:0]  second_sine_plus_cosine
);

  // The unit value 2^15 fits the 17-bit operands, so a bypassed angle goes through the multiplier
  // and comes out exactly as the exchange and negation of the operand.
  localparam logic signed [16:0] UNIT = 17'sd32768;

  // ANGLE
  logic [10:0] angle;

  always_ff @(posedge clk) begin
    angle <= count << pass_index;
  end

  // TABLE ADDRESS
  logic bypass;
  logic swap;

  assign bypass = angle == 11'd0;
  assign swap = angle > 11'd1024;
  assign table_read = angle_valid && !bypass;
  assign table_address = swap ? 10'(11'd2047 - angle) : 10'(angle - 11'd1);

  // FLAG DELAY
  // The flags wait for the table word: one cycle to the request, three in the slice, one in the
  // read-data register.
  logic [4:0] bypass_delay;
  logic [4:0] swap_delay;

  always_ff @(posedge clk) begin
    bypass_delay <= {bypass_delay[3:0], bypass};
    swap_delay <= {swap_delay[3:0], swap};
  end

  // OCTANT FOLD
  logic signed [15:0] table_cosine;
  logic signed [15:0] table_sine;
  logic signed [16:0] cosine;
  logic signed [16:0] sine;

  assign table_cosine = table_word[31:16];
  assign table_sine = table_word[15:0];

  always_comb begin
    if (bypass_delay[4]) begin
      cosine = UNIT;
      sine = 17'sd0;
    end else if (swap_delay[4]) begin
      cosine = 17'(table_sine);
      sine = 17'(table_cosine);
    end else begin
      cosine = 17'(table_cosine);
      sine = 17'(table_sine);
    end
  end

  // QUADRANT TURN
  // The first lane always lies in quadrant 0. The second lane is a quarter turn on, except in
  // stage 11, where both are 1, and in the split stage, where it takes bin 2048 times -1.
  // The multipliers take c, s - c and s + c.
  logic signed [17:0] sine_minus_cosine;
  logic signed [17:0] sine_plus_cosine;
  logic signed [17:0] cosine_minus_sine;

  assign sine_minus_cosine = 18'(sine) - 18'(cosine);
  assign sine_plus_cosine = 18'(sine) + 18'(cosine);
  assign cosine_minus_sine = 18'(cosine) - 18'(sine);

  always_ff @(posedge clk) begin
    first_cosine <= cosine;
    first_sine_minus_cosine <= sine_minus_cosine;
    first_sine_plus_cosine <= sine_plus_cosine;
    if (split_pass) begin
      second_cosine <= -UNIT;
      second_sine_minus_cosine <= 18'(UNIT);
      second_sine_plus_cosine <= -18'(UNIT);
    end else if (final_pass) begin
      second_cosine <= cosine;
      second_sine_minus_cosine <= sine_minus_cosine;
      second_sine_plus_cosine <= sine_plus_cosine;
    end else begin
      second_cosine <= -sine;
      second_sine_minus_cosine <= sine_plus_cosine;
      second_sine_plus_cosine <= cosine_minus_sine;
    end
  end

endmodule
