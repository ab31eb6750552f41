// Core side of the register port with the registers, bit swap and table access.
module dmt_regs_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slice_rst_n,
  input  logic        front_rst_in_core_n,

  // CROSSING
  input  logic        front_req,
  input  logic        hold_write,
  input  logic [13:0] hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        core_ack,
  output logic [31:0] read_hold,

  // SEQUENCER AND UNITS
  input  logic        running,
  input  logic        waiting,
  input  logic        boundary,
  input  logic        strobe_error,
  input  logic        underrun,
  input  logic        framing_error,
  input  logic        fft_saturation,
  input  logic        extension_saturation,
  input  logic        sync_flag_seen,
  output logic        tx_enable,
  output logic [12:0] scale,
  output logic [7:0]  window_length,
  output logic        active_table,
  output logic [10:0] active_pairs,
  output logic [9:0]  active_words,

  // TONE TABLES
  output logic        tone_request,
  input  logic        gate_front_on,
  output logic        tone_host_en,
  output logic        tone_host_we,
  output logic [9:0]  tone_host_addr,
  output logic [63:0] tone_host_wdata,
  input  logic [63:0] tone_rdata_0,
  input  logic [63:0] tone_rdata_1,

  // TWIDDLE TABLE
  output logic        twiddle_request,
  output logic        twiddle_host_we,
  output logic [9:0]  twiddle_host_addr,
  output logic [31:0] twiddle_host_wdata,
  input  logic        twiddle_host_ack,
  input  logic [31:0] twiddle_host_rdata,

  // WINDOW TABLE
  output logic        window_request,
  output logic        window_host_we,
  output logic [7:0]  window_host_addr,
  output logic [15:0] window_host_wdata,
  input  logic        window_host_ack,
  input  logic [31:0] window_host_rdata
);

  // REQUEST SYNCHRONIZER
  logic request;

  dmt_sync u_sync_request (
    .clk (clk),
    .d   (front_req),
    .q   (request)
  );

  // HANDSHAKE
  // After a core reset the request may still show the access that the reset cut, so a request
  // counts only once it has been seen low. An access cut by a front-end reset is finished but
  // never acknowledged.
  logic ready;      // request seen low since reset
  logic busy;
  logic cut;
  logic start;
  logic complete;

  assign start = request & ready & ~busy & ~core_ack & front_rst_in_core_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      busy <= 1'b0;
      cut <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      ready <= ready | ~request;
      busy <= start | (busy & ~complete);
      cut <= ~start & (cut | ~front_rst_in_core_n);
      core_ack <= front_rst_in_core_n & ((complete & ~cut) | (core_ack & request));
    end
  end

  // ACCESS REGISTERS
  // Loaded from the front end's holds at the start, so a new transfer after a front-end reset
  // cannot change an access in progress. They also drive the table ports.
  logic        access_write;
  logic [13:0] access_addr;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // Write strobe, reset with the SRAM inputs so that a started write completes.
  logic execute;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      execute <= 1'b0;
    end else begin
      execute <= start;
    end
  end

  // DECODE
  logic select_register;
  logic select_tone;
  logic select_twiddle;
  logic select_window;
  logic tone_needs_ram;
  logic write_register;
  logic write_ctrl;
  logic write_status;
  logic write_swap;
  logic write_scale;
  logic write_window;
  logic write_pairs;
  logic write_words;
  logic write_shadow;      // tone table, PAIRS or WORDS
  logic shadow_refused;
  logic enable_refused;
  logic stage_low;
  logic armed;
  logic table_ready;

  assign select_register = (access_addr[13:3] == '0);
  assign select_tone = (access_addr[13:11] == 3'b001);
  assign select_twiddle = (access_addr[13:10] == 4'b0100);
  assign select_window = (access_addr[13:8] == 6'b010100);

  assign write_register = execute & access_write & select_register;
  assign write_ctrl = write_register & (access_addr[2:0] == 3'd0);
  assign write_status = write_register & (access_addr[2:0] == 3'd1);
  assign write_swap = write_register & (access_addr[2:0] == 3'd2);
  assign write_scale = write_register & (access_addr[2:0] == 3'd3);
  assign write_window = write_register & (access_addr[2:0] == 3'd4);
  assign write_pairs = write_register & (access_addr[2:0] == 3'd5);
  assign write_words = write_register & (access_addr[2:0] == 3'd6);

  assign write_shadow = write_pairs | write_words | (execute & access_write & select_tone);
  assign shadow_refused = write_shadow & armed;
  assign enable_refused = write_ctrl & access_wdata[0] & ~table_ready;

  // A low half is only staged. Reads and the committing high half go to the RAM.
  assign tone_needs_ram = ~access_write | (access_addr[0] & ~armed);
  assign stage_low = execute & access_write & select_tone & ~access_addr[0] & ~armed;

  // TONE TABLE ACCESS
  // The request holds the front clock on. The access is presented once the gate is seen on, and
  // the read data is taken three cycles later from the slice that was the shadow when presented.
  logic [31:0] staging;
  logic [1:0]  tone_count;
  logic        tone_present;
  logic        tone_done;
  logic        host_table;

  assign tone_present = tone_request & gate_front_on & ~tone_host_en & (tone_count == 2'd0);
  assign tone_done = (tone_count == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_request <= 1'b0;
      tone_count <= 2'd0;
    end else begin
      tone_request <= (execute & select_tone & tone_needs_ram) | (tone_request & ~tone_done);
      if (tone_host_en | (tone_count != 2'd0)) begin
        tone_count <= tone_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      tone_host_en <= 1'b0;
      tone_host_we <= 1'b0;
    end else begin
      tone_host_en <= tone_present;
      tone_host_we <= tone_present & access_write;
    end
  end

  always_ff @(posedge clk) begin
    if (tone_host_en) begin
      host_table <= ~active_table;
    end
    if (stage_low) begin
      staging <= access_wdata;
    end
  end

  assign tone_host_addr = access_addr[10:1];
  assign tone_host_wdata = {access_wdata, staging};

  // TWIDDLE AND WINDOW TABLE ACCESS
  logic twiddle_done;
  logic window_done;

  assign twiddle_done = twiddle_request & twiddle_host_ack;
  assign window_done = window_request & window_host_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_request <= 1'b0;
      window_request <= 1'b0;
    end else begin
      twiddle_request <= (execute & select_twiddle) | (twiddle_request & ~twiddle_host_ack);
      window_request <= (execute & select_window) | (window_request & ~window_host_ack);
    end
  end

  assign twiddle_host_we = access_write;
  assign twiddle_host_addr = access_addr[9:0];
  assign twiddle_host_wdata = access_wdata;
  assign window_host_we = access_write;
  assign window_host_addr = access_addr[7:0];
  assign window_host_wdata = access_wdata[31:16];

  assign complete = (execute & ~select_twiddle & ~select_window & ~(select_tone & tone_needs_ram))
                    | tone_done | twiddle_done | window_done;

  // CONTROL REGISTERS
  logic [6:0]  sticky;
  logic [6:0]  events;
  logic        swap_pending;   // flagged sync word taken while armed
  logic        swap_now;
  logic [10:0] shadow_pairs;
  logic [9:0]  shadow_words;

  assign swap_now = armed & ((~running & ~waiting) | (swap_pending & boundary));

  assign events = {swap_now, enable_refused, shadow_refused, fft_saturation | extension_saturation,
                   framing_error, underrun, strobe_error};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_enable <= 1'b0;
      sticky <= '0;
      armed <= 1'b0;
      swap_pending <= 1'b0;
      table_ready <= 1'b0;
      active_table <= 1'b0;
      scale <= '0;
      window_length <= '0;
      shadow_pairs <= '0;
      shadow_words <= '0;
      active_pairs <= '0;
      active_words <= '0;
    end else begin
      if (write_ctrl) begin
        tx_enable <= access_wdata[0] & table_ready;
      end

      if (write_status) begin
        sticky <= (sticky & ~access_wdata[6:0]) | events;
      end else begin
        sticky <= sticky | events;
      end

      if (swap_now) begin
        armed <= 1'b0;
        swap_pending <= 1'b0;
        table_ready <= 1'b1;
        active_table <= ~active_table;
        shadow_pairs <= active_pairs;
        shadow_words <= active_words;
        active_pairs <= shadow_pairs;
        active_words <= shadow_words;
      end else begin
        if (write_swap & access_wdata[0]) begin
          armed <= 1'b1;
        end
        if (armed & sync_flag_seen) begin
          swap_pending <= 1'b1;
        end
        if (write_pairs & ~armed) begin
          shadow_pairs <= access_wdata[10:0];
        end
        if (write_words & ~armed) begin
          shadow_words <= access_wdata[9:0];
        end
      end

      if (write_scale) begin
        scale <= access_wdata[12:0];
      end
      if (write_window) begin
        window_length <= access_wdata[7:0];
      end
    end
  end

  // READ DATA
  logic [31:0] register_value;
  logic [63:0] tone_word;
  logic [31:0] read_value;

  always_comb begin
    case (access_addr[2:0])
      3'd0:    register_value = {31'd0, tx_enable};
      3'd1:    register_value = {20'd0, table_ready, armed, waiting, running, 1'b0, sticky};
      3'd2:    register_value = {31'd0, armed};
      3'd3:    register_value = {19'd0, scale};
      3'd4:    register_value = {24'd0, window_length};
      3'd5:    register_value = {21'd0, shadow_pairs};
      3'd6:    register_value = {22'd0, shadow_words};
      default: register_value = {6'd0, active_words, 5'd0, active_pairs};
    endcase
  end

  assign tone_word = host_table ? tone_rdata_1 : tone_rdata_0;

  always_comb begin
    if (select_tone) begin
      read_value = access_addr[0] ? tone_word[63:32] : tone_word[31:0];
    end else if (select_twiddle) begin
      read_value = twiddle_host_rdata;
    end else if (select_window) begin
      read_value = window_host_rdata;
    end else if (select_register) begin
      read_value = register_value;
    end else begin
      read_value = '0;
    end
  end

  // No reset: an acknowledge already on its way to the front end must find its data here.
  always_ff @(posedge clk) begin
    if (complete) begin
      read_hold <= read_value;
    end
  end

endmodule
