// Sequencer with the symbol timer, strobe check, buffer rotation and clock-gate enables.
module dmt_seq
  import dmt_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       slice_rst_n,
  input  logic       sym_strobe,
  input  logic       tx_enable,
  input  logic       fill_done,
  input  logic       transform_busy,
  input  logic       extension_busy,
  input  logic       tone_request,
  input  logic       twiddle_request,
  input  logic       window_request,
  output logic       running,
  output logic       waiting,
  output logic       boundary,
  output logic [5:0] buffer_role,
  output logic [1:0] fill_buffer,
  output logic [1:0] transform_buffer,
  output logic [1:0] drain_buffer,
  output logic       fill_go,
  output logic       fill_open,
  output logic       transform_go,
  output logic       drain_go,
  output logic       drain_stop,
  output logic       strobe_error,
  output logic       gate_front_on,
  output logic       gate_fft_on,
  output logic       gate_ext_on,
  output logic [2:0] gate_buffer_on
);

  // STROBE
  logic strobe_sampled;   // pin register
  logic strobe_previous;
  logic strobe_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_sampled <= 1'b0;
      strobe_previous <= 1'b0;
    end else begin
      strobe_sampled <= sym_strobe;
      strobe_previous <= strobe_sampled;
    end
  end

  assign strobe_event = strobe_sampled & ~strobe_previous;

  // SYMBOL TIMER
  logic [14:0] cycle;
  logic        period_end;       // cycle 26,494, where the next strobe event is due
  logic        fill_deadline;
  logic        pre_boundary;     // the coming edge starts cycle 0
  logic        pre_boundary_next;
  logic        proceed;          // boundary with the transmitter enabled
  logic        stop;             // boundary with the transmitter disabled
  logic        running_next;

  assign period_end = (cycle == 15'(SYMBOL_CYCLES - 2));
  assign fill_deadline = (cycle == 15'(FILL_DEADLINE));
  assign pre_boundary_next = (running & period_end) | (waiting & strobe_event);
  assign proceed = pre_boundary & tx_enable;
  assign stop = pre_boundary & ~tx_enable & running;
  assign running_next = proceed | (running & ~pre_boundary);

  // The count rests at 0 while stopped, so the first period needs no load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
    end else if (running & ~pre_boundary) begin
      cycle <= cycle + 15'd1;
    end else begin
      cycle <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_boundary <= 1'b0;
      running <= 1'b0;
      waiting <= 1'b0;
      boundary <= 1'b0;
      fill_open <= 1'b0;
      drain_stop <= 1'b0;
      strobe_error <= 1'b0;
    end else begin
      pre_boundary <= pre_boundary_next;
      running <= running_next;
      waiting <= tx_enable & ~running_next;
      boundary <= proceed;
      fill_open <= proceed | (fill_open & ~fill_deadline);
      drain_stop <= stop;
      strobe_error <= running & (strobe_event ^ period_end);
    end
  end

  assign fill_go = boundary;

  // ROTATION
  logic [1:0] fill_next;
  logic [2:0] flag;         // buffer holds a complete symbol
  logic       fill_flagged;
  logic       transform_start;

  assign fill_next = (fill_buffer == 2'd2) ? 2'd0 : fill_buffer + 2'd1;
  assign fill_flagged = flag[fill_buffer];
  assign transform_start = proceed & fill_flagged;

  // Reset places buffer 0 first in line to fill.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_buffer <= 2'd2;
      transform_buffer <= 2'd1;
      drain_buffer <= 2'd0;
      transform_go <= 1'b0;
      drain_go <= 1'b0;
    end else begin
      if (proceed) begin
        fill_buffer <= fill_next;
        transform_buffer <= fill_buffer;
        drain_buffer <= transform_buffer;
      end
      transform_go <= transform_start;
      drain_go <= proceed & flag[transform_buffer];
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_buffer
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_role[2*b+1:2*b] <= ROLE_IDLE;
        flag[b] <= 1'b0;
      end else begin
        if (stop) begin
          buffer_role[2*b+1:2*b] <= ROLE_IDLE;
        end else if (proceed) begin
          if (fill_next == 2'(b)) begin
            buffer_role[2*b+1:2*b] <= ROLE_FILL;
          end else if (fill_buffer == 2'(b)) begin
            buffer_role[2*b+1:2*b] <= ROLE_TRANSFORM;
          end else begin
            buffer_role[2*b+1:2*b] <= ROLE_DRAIN;
          end
        end

        if (stop | (proceed & fill_next == 2'(b))) begin
          flag[b] <= 1'b0;
        end else if (fill_done & fill_buffer == 2'(b)) begin
          flag[b] <= 1'b1;
        end
      end
    end
  end

  // CLOCK GATES
  // Every enable is set by reset and held on while slice_rst_n is low so that the slices see
  // their synchronous reset. A gate stays on one cycle past its last reason, so its unit sees
  // the edge that ends a pulse or empties a slice pipeline.
  logic fill_busy;
  logic fill_busy_next;

  assign fill_busy_next = proceed | (fill_busy & ~fill_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_busy <= 1'b0;
      gate_front_on <= 1'b1;
      gate_fft_on <= 1'b1;
      gate_ext_on <= 1'b1;
    end else begin
      fill_busy <= fill_busy_next;
      gate_front_on <= ~slice_rst_n | tone_request | pre_boundary_next | fill_busy_next;
      gate_fft_on <= ~slice_rst_n | twiddle_request | (pre_boundary_next & fill_flagged)
                     | transform_start | transform_go | transform_busy;
      gate_ext_on <= ~slice_rst_n | window_request | running | drain_stop | extension_busy;
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_buffer_gate
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gate_buffer_on[b] <= 1'b1;
      end else begin
        gate_buffer_on[b] <= ~slice_rst_n
                             | (running & (buffer_role[2*b+1:2*b] == ROLE_FILL | flag[b]));
      end
    end
  end

endmodule
