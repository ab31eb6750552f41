// Register port front end on reg_clk.
module dmt_regs_front (
  input  logic        reg_clk,
  input  logic        front_rst_n,
  input  logic        core_rst_in_front_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [13:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        front_req,
  output logic        hold_write,
  output logic [13:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        core_ack,
  input  logic [31:0] read_hold
);

  // PIN REGISTERS
  logic        req_pin;
  logic        write_pin;
  logic [13:0] addr_pin;
  logic [31:0] wdata_pin;

  always_ff @(posedge reg_clk) begin
    req_pin <= reg_req;
    write_pin <= reg_write;
    addr_pin <= reg_addr;
    wdata_pin <= reg_wdata;
  end

  // ACKNOWLEDGE SYNCHRONIZER
  logic ack_sync;

  dmt_sync u_sync_ack (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  // DROPPED REQUEST
  // A request still high from the first cycle of a reset of this side belongs to the transfer
  // that the reset dropped, so it waits until it has been low. front_rst_n is sampled as data
  // here, and its asynchronous assertion can only move that first cycle by one edge.
  logic in_reset;
  logic stale;

  always_ff @(posedge reg_clk) begin
    in_reset <= ~front_rst_n;
    if (~front_rst_n & ~in_reset) begin
      stale <= req_pin;
    end else begin
      stale <= stale & req_pin;
    end
  end

  // HANDSHAKE
  // A transfer starts only after the core has dropped the previous acknowledge. core_rst_in_front_n
  // asserts with rst_n and is released at a reg_clk edge, so no access starts or completes while
  // the core is in reset, and reg_ack is cleared at once by a reset of either side. A request
  // counts as acknowledged (served) only once reg_ack has been high at a reg_clk edge; it then
  // waits for reg_req to fall, so that a core reset cannot repeat it. A request whose acknowledge a
  // core reset cut before that edge is served again once the core is out of reset.
  logic ack_rst_n;   // either side in reset
  logic served;      // acknowledged, waiting for reg_req to fall
  logic start;
  logic complete;

  assign ack_rst_n = front_rst_n & core_rst_in_front_n;
  assign start = req_pin & ~stale & ~front_req & ~served & ~reg_ack & ~ack_sync & core_rst_in_front_n;
  assign complete = front_req & ack_sync & core_rst_in_front_n;

  always_ff @(posedge reg_clk or negedge front_rst_n) begin
    if (!front_rst_n) begin
      front_req <= 1'b0;
      served <= 1'b0;
      reg_rdata <= '0;
    end else begin
      front_req <= start | (front_req & ~ack_sync & core_rst_in_front_n);
      served <= req_pin & (served | reg_ack);
      if (complete) begin
        reg_rdata <= read_hold;
      end
    end
  end

  always_ff @(posedge reg_clk or negedge ack_rst_n) begin
    if (!ack_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= complete | (reg_ack & req_pin);
    end
  end

  // HOLD REGISTERS
  // No reset: the core samples them while a reset of this side may be asserted.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      hold_write <= write_pin;
      hold_addr <= addr_pin;
      hold_wdata <= wdata_pin;
    end
  end

endmodule
