// Reset synchronizer with a bypass for test mode.
module dmt_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1   // 0: assertion is synchronized as well as release
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stages <= 2'b00;
      end else begin
        stages <= {stages[0], 1'b1};
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      stages <= {stages[0], rst_in_n};
    end
  end

  // Scan takes the reset straight from its pin.
  assign rst_out_n = test_mode ? rst_in_n : stages[1];

endmodule
