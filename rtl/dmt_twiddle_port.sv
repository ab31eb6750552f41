// Interface slice of the twiddle table SRAM.
module dmt_twiddle_port (
  input  logic        clk,
  input  logic        slice_rst_n,
  input  logic        en,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // INPUT REGISTERS
  logic        ram_en;
  logic        ram_we;
  logic [9:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      ram_en <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_en <= en;
      ram_we <= we;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= addr;
    ram_wdata <= wdata;
  end

  // SRAM
  dmt_sram_1p_1024x32 u_ram (
    .clk   (clk),
    .en    (ram_en),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // READ DATA
  // The macro output is captured with no logic in front, because it arrives late in the cycle.
  always_ff @(posedge clk) begin
    rdata <= ram_rdata;
  end

endmodule
