// Bin addresses of the four butterfly slots of one transform cycle.
module dmt_fft_address (
  input  logic [3:0]        pass_index,   // 0 split stage, 1 + s radix-2 stage s
  input  logic [10:0]       count,        // cycle within the pass
  output logic [3:0][11:0]  address,      // slots a1, b1, a2, b2
  output logic [3:0]        valid
);

  logic [3:0]  insert_bit;
  logic [11:0] keep_mask;
  logic [11:0] first;
  logic [11:0] high_step;
  logic [11:0] low_step;

  always_comb begin
    // Two zero bits go in at bit 11 - pass, or at bit 0 for the last two stages.
    insert_bit = (pass_index >= 4'd11) ? 4'd0 : 4'd11 - pass_index;
    keep_mask = (12'd1 << insert_bit) - 12'd1;
    first = ({count[9:0], 2'b00} & ~{keep_mask[9:0], 2'b11}) | ({2'b00, count[9:0]} & keep_mask);

    // Stage 11 pairs neighbours, so its span and quarter span trade places.
    if (pass_index == 4'd12) begin
      high_step = 12'd1;
      low_step = 12'd2;
    end else begin
      high_step = 12'd2 << insert_bit;
      low_step = 12'd1 << insert_bit;
    end

    // SPLIT STAGE
    // Cycle 0 reads bins 0 and 2048. Bin 2048 is given to the second lane on both of its
    // operands, and slot b1 is left empty so that its operand enters as zero.
    if (pass_index == 4'd0) begin
      address[0] = {1'b0, count};
      address[1] = 12'd0 - {1'b0, count};
      address[2] = 12'd2048;
      address[3] = 12'd2048;
      valid = {1'b0, count == 11'd0, count != 11'd0, 1'b1};

    // RADIX-2 STAGES
    end else begin
      address[0] = first;
      address[1] = first | high_step;
      address[2] = first | low_step;
      address[3] = first | high_step | low_step;
      valid = 4'b1111;
    end
  end

endmodule
