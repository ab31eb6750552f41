// Interface slice of the window table.
module dmt_window_port (
  input  logic        clk,
  input  logic        slice_rst_n,
  input  logic        en,
  input  logic        we_coefficient,
  input  logic        we_suffix,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // INPUT FLOPS
  logic        ram_en;
  logic        ram_we;
  logic        mask_coefficient;
  logic        mask_suffix;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      ram_en <= 1'b0;
      ram_we <= 1'b0;
      mask_coefficient <= 1'b0;
      mask_suffix <= 1'b0;
    end else begin
      ram_en <= en;
      ram_we <= we_coefficient || we_suffix;
      mask_coefficient <= we_coefficient;
      mask_suffix <= we_suffix;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= addr;
    ram_wdata <= wdata;
  end

  // MACRO
  // The coefficient sits in the upper half and the stored suffix sample in the lower half.
  dmt_sram_1p_256x32 u_ram (
    .clk   (clk),
    .en    (ram_en),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .wmask ({{16{mask_coefficient}}, {16{mask_suffix}}}),
    .rdata (ram_rdata)
  );

  // READ DATA
  always_ff @(posedge clk) begin
    rdata <= ram_rdata;
  end

endmodule
