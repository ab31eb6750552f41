// Role multiplexer and interface slice of one symbol buffer bank.
module dmt_bank_port
  import dmt_pkg::*;
(
  input  logic        clk,
  input  logic        slice_rst_n,
  input  logic [1:0]  role,
  input  logic        map_a_en,
  input  logic [9:0]  map_a_addr,
  input  logic [31:0] map_a_wdata,
  input  logic        map_b_en,
  input  logic [9:0]  map_b_addr,
  input  logic [31:0] map_b_wdata,
  input  logic        fft_a_en,
  input  logic [9:0]  fft_a_addr,
  input  logic        fft_b_en,
  input  logic [9:0]  fft_b_addr,
  input  logic [31:0] fft_b_wdata,
  input  logic        ext_a_en,
  input  logic [9:0]  ext_a_addr,
  output logic [31:0] rdata
);

  // ROLE MULTIPLEXER
  // Port A is written by the mapper and read by the IFFT and the extension. Port B is only
  // ever written, so its write enable is tied high.
  logic        a_en;
  logic        a_we;
  logic [9:0]  a_addr;
  logic        b_en;
  logic [9:0]  b_addr;
  logic [31:0] b_wdata;

  always_comb begin
    a_en = 1'b0;
    a_we = 1'b0;
    a_addr = map_a_addr;
    b_en = 1'b0;
    b_addr = map_b_addr;
    b_wdata = map_b_wdata;
    case (role)
      ROLE_FILL: begin
        a_en = map_a_en;
        a_we = 1'b1;
        b_en = map_b_en;
      end
      ROLE_TRANSFORM: begin
        a_en = fft_a_en;
        a_addr = fft_a_addr;
        b_en = fft_b_en;
        b_addr = fft_b_addr;
        b_wdata = fft_b_wdata;
      end
      ROLE_DRAIN: begin
        a_en = ext_a_en;
        a_addr = ext_a_addr;
      end
      default: begin
      end
    endcase
  end

  // INPUT REGISTERS
  logic        a_en_q;
  logic        a_we_q;
  logic [9:0]  a_addr_q;
  logic [31:0] a_wdata_q;
  logic        b_en_q;
  logic [9:0]  b_addr_q;
  logic [31:0] b_wdata_q;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      a_en_q <= 1'b0;
      a_we_q <= 1'b0;
      b_en_q <= 1'b0;
    end else begin
      a_en_q <= a_en;
      a_we_q <= a_we;
      b_en_q <= b_en;
    end
  end

  always_ff @(posedge clk) begin
    a_addr_q <= a_addr;
    a_wdata_q <= map_a_wdata;
    b_addr_q <= b_addr;
    b_wdata_q <= b_wdata;
  end

  // MACRO
  logic [31:0] ram_rdata;

  dmt_sram_2p_1024x32 u_ram (
    .clk     (clk),
    .a_en    (a_en_q),
    .a_we    (a_we_q),
    .a_addr  (a_addr_q),
    .a_wdata (a_wdata_q),
    .a_rdata (ram_rdata),
    .b_en    (b_en_q),
    .b_we    (1'b1),
    .b_addr  (b_addr_q),
    .b_wdata (b_wdata_q),
    .b_rdata ()
  );

  // Read data is captured straight from the macro pins.
  always_ff @(posedge clk) begin
    rdata <= ram_rdata;
  end

  // CHECKS
  // Requests reach a bank only through its role, and one word is never accessed on both ports
  // in the same cycle.
  always_ff @(posedge clk) begin
    if (slice_rst_n) begin
      assert (role != ROLE_IDLE || !(map_a_en || map_b_en || fft_a_en || fft_b_en || ext_a_en));
      assert (!(a_en && b_en && a_addr == b_addr));
    end
  end

endmodule
