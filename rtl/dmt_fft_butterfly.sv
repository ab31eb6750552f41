// Radix-2 butterfly lane with a two-stage complex multiplier.
module dmt_fft_butterfly (
  input  logic                clk,
  input  logic                conjugate,                   // split stage: b enters conjugated
  input  logic [31:0]         a,                           // {re, im}
  input  logic [31:0]         b,
  input  logic signed [16:0]  twiddle_cosine,              // one cycle after a and b
  input  logic signed [17:0]  twiddle_sine_minus_cosine,
  input  logic signed [17:0]  twiddle_sine_plus_cosine,
  output logic signed [16:0]  sum_re,                      // a + b, three cycles after a and b
  output logic signed [16:0]  sum_im,
  output logic signed [18:0]  product_re,                  // (a - b) times the twiddle, rounded
  output logic signed [18:0]  product_im
);

  // SUM AND DIFFERENCE
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [16:0] re_minus;
  logic signed [16:0] im_plus;
  logic signed [16:0] im_minus;
  logic signed [16:0] im_difference;

  assign a_re = a[31:16];
  assign a_im = a[15:0];
  assign b_re = b[31:16];
  assign b_im = b[15:0];
  assign re_minus = 17'(a_re) - 17'(b_re);
  assign im_plus = 17'(a_im) + 17'(b_im);
  assign im_minus = 17'(a_im) - 17'(b_im);
  assign im_difference = conjugate ? im_plus : im_minus;

  logic signed [16:0] sum_re_0;
  logic signed [16:0] sum_im_0;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;
  logic signed [17:0] difference_cross;

  always_ff @(posedge clk) begin
    sum_re_0 <= 17'(a_re) + 17'(b_re);
    sum_im_0 <= conjugate ? im_minus : im_plus;
    difference_re <= re_minus;
    difference_im <= im_difference;
    difference_cross <= 18'(re_minus) + 18'(im_difference);
  end

  // PARTIAL PRODUCTS
  // Three products instead of four: re = c(x + y) - y(s + c) and im = c(x + y) + x(s - c) for
  // x + jy times c + js. Each twiddle operand is split at bit 9 so that a cycle holds only a
  // 9-bit multiplier, and the halves are added with the rounding in the next cycle.
  logic signed [7:0]  cosine_high;
  logic signed [9:0]  cosine_low;
  logic signed [8:0]  minus_high;
  logic signed [9:0]  minus_low;
  logic signed [8:0]  plus_high;
  logic signed [9:0]  plus_low;

  assign cosine_high = twiddle_cosine[16:9];
  assign cosine_low = {1'b0, twiddle_cosine[8:0]};
  assign minus_high = twiddle_sine_minus_cosine[17:9];
  assign minus_low = {1'b0, twiddle_sine_minus_cosine[8:0]};
  assign plus_high = twiddle_sine_plus_cosine[17:9];
  assign plus_low = {1'b0, twiddle_sine_plus_cosine[8:0]};

  logic signed [23:0] cross_high;
  logic signed [26:0] cross_low;
  logic signed [23:0] re_high;
  logic signed [25:0] re_low;
  logic signed [24:0] im_high;
  logic signed [25:0] im_low;
  logic signed [16:0] sum_re_1;
  logic signed [16:0] sum_im_1;

  always_ff @(posedge clk) begin
    cross_high <= difference_cross * cosine_high;
    cross_low <= difference_cross * cosine_low;
    re_high <= difference_re * minus_high;
    re_low <= difference_re * minus_low;
    im_high <= difference_im * plus_high;
    im_low <= difference_im * plus_low;
    sum_re_1 <= sum_re_0;
    sum_im_1 <= sum_im_0;
  end

  // ROUNDING
  // The full sums fit 34 bits: each product is at most 2^17 times 2^15 in magnitude.
  logic signed [33:0] full_re;
  logic signed [33:0] full_im;

  assign full_re = ((34'(cross_high) - 34'(im_high)) <<< 9) + 34'(cross_low) - 34'(im_low)
                   + 34'sd16384;
  assign full_im = ((34'(cross_high) + 34'(re_high)) <<< 9) + 34'(cross_low) + 34'(re_low)
                   + 34'sd16384;

  always_ff @(posedge clk) begin
    product_re <= 19'(full_re >>> 15);
    product_im <= 19'(full_im >>> 15);
    sum_re <= sum_re_1;
    sum_im <= sum_im_1;
  end

endmodule
