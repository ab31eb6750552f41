// Shared constants and the buffer bank code of the DMT transmitter.
package dmt_pkg;

  // SYMBOL TIMING
  localparam int SYMBOL_CYCLES = 26496;   // 8,832 samples, three cycles each
  localparam int FILL_DEADLINE = 25344;   // last cycle of a period that accepts framer words
  localparam int CLEAR_CYCLES = 512;     // 4,096 bins over eight write ports
  localparam int EXTENSION_LENGTH = 640;

  // BUFFER ROLES
  localparam logic [1:0] ROLE_IDLE = 2'd0;
  localparam logic [1:0] ROLE_FILL = 2'd1;
  localparam logic [1:0] ROLE_TRANSFORM = 2'd2;
  localparam logic [1:0] ROLE_DRAIN = 2'd3;

  // BANK CODE
  // The bank of a 12-bit bin address is the XOR of these codes over its set bits. Neighbouring
  // bits have different codes, so the four accesses of a radix-2 cycle and bins k and 4096 - k
  // fall in different banks.
  function automatic logic [1:0] bank_of(input logic [11:0] address);
    logic [1:0] code [12];
    logic [1:0] bank;
    code = '{2'd1, 2'd2, 2'd1, 2'd3, 2'd2, 2'd1, 2'd3, 2'd2, 2'd1, 2'd3, 2'd2, 2'd3};
    bank = 2'd0;
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      if (address[bit_index]) begin
        bank = bank ^ code[bit_index];
      end
    end
    return bank;
  endfunction

endpackage
