// Interface slice of one tone table, walked when active and served to the host otherwise.
module dmt_tone_port (
  input  logic        clk,
  input  logic        slice_rst_n,
  input  logic        active,
  input  logic        walk_en,
  input  logic [9:0]  walk_addr,
  input  logic        host_en,
  input  logic        host_we,
  input  logic [9:0]  host_addr,
  input  logic [63:0] host_wdata,
  output logic [63:0] rdata
);

  // INPUT REGISTERS
  logic        en_q;
  logic        we_q;
  logic [9:0]  addr_q;
  logic [63:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      en_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      en_q <= active ? walk_en : host_en;
      we_q <= ~active & host_we;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= active ? walk_addr : host_addr;
    wdata_q <= host_wdata;
  end

  // MACRO
  logic [63:0] ram_rdata;

  dmt_sram_1p_1024x64 u_ram (
    .clk   (clk),
    .en    (en_q),
    .we    (we_q),
    .addr  (addr_q),
    .wdata (wdata_q),
    .rdata (ram_rdata)
  );

  // Read data is captured straight from the macro pins.
  always_ff @(posedge clk) begin
    rdata <= ram_rdata;
  end

endmodule
