// Framer port of the trellis unit: word grants, symbol assembly and the word queue.
module dmt_trellis_framer
  import dmt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // FRAMER
  input  logic [31:0] frm_data,
  input  logic        frm_valid,
  input  logic        frm_sof,
  input  logic        frm_sync,
  output logic        frm_ready,

  // SEQUENCER AND TABLE
  input  logic        fill_go,
  input  logic        fill_open,
  input  logic [9:0]  active_words,

  // WALK
  input  logic        walk_finished,    // the last pair has been taken
  input  logic        queue_pop,
  output logic [31:0] queue_head,
  output logic        queue_empty,
  output logic        supply_done,      // no further word joins the symbol
  output logic        symbol_known,
  output logic        symbol_sync,
  output logic        symbol_flag,

  // EVENTS
  output logic        underrun,
  output logic        framing_error,
  output logic        sync_flag_seen
);

  localparam int QUEUE_DEPTH = 4;
  localparam int HELD_DEPTH = 2;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_FIRST,
    PHASE_DATA
  } phase_t;

  // CAPTURE
  logic [31:0] captured_data;
  logic        captured_valid;
  logic        captured_sof;
  logic        captured_sync;
  logic        granted;           // frm_ready of the captured cycle

  always_ff @(posedge clk) begin
    captured_data <= frm_data;
    captured_valid <= frm_valid;
    captured_sof <= frm_sof;
    captured_sync <= frm_sync;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted <= 1'b0;
    end else begin
      granted <= frm_ready;
    end
  end

  // GRANT WINDOW
  // A grant for cycle c + 1 is decided in cycle c, and fill_open cannot tell that it falls in
  // the next cycle, so a count from fill_go closes the grants after the deadline cycle.
  logic [14:0] fill_cycle;
  logic        grant_window;
  logic        grant_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_cycle <= '0;
      grant_window <= 1'b0;
    end else if (fill_go) begin
      fill_cycle <= 15'd1;
      grant_window <= 1'b1;
    end else if (grant_window) begin
      fill_cycle <= fill_cycle + 15'd1;
      if (fill_cycle == 15'(FILL_DEADLINE - 1)) begin
        grant_window <= 1'b0;
      end
    end
  end

  assign grant_allowed = fill_go || grant_window;

  // HELD WORDS
  // A first word among the data words ends the symbol and waits here, together with the one word
  // that the registered grant may already have taken after it. The next fill replays them in
  // order before any grant, through the same rules as words from the pins, so the follower
  // becomes the second data word, a stray, or the first word of the symbol after a sync symbol.
  phase_t      phase;
  logic [31:0] held_data [HELD_DEPTH];
  logic        held_sof [HELD_DEPTH];
  logic        held_sync [HELD_DEPTH];
  logic [1:0]  held_count;
  logic        replay;

  assign replay = (held_count != 2'd0) && (phase != PHASE_IDLE);

  // WORD SOURCE
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_sof;
  logic        word_sync;

  always_comb begin
    if (replay) begin
      word_valid = 1'b1;
      word_data = held_data[0];
      word_sof = held_sof[0];
      word_sync = held_sync[0];
    end else begin
      word_valid = captured_valid && granted;
      word_data = captured_data;
      word_sof = captured_sof;
      word_sync = captured_sync;
    end
  end

  // SYMBOL ASSEMBLY
  logic [9:0] words_owed;          // data words still to take
  logic [9:0] data_words;          // W - 1, at least 0
  phase_t     phase_next;
  logic [9:0] words_owed_next;
  logic       push_word;
  logic       hold_word;
  logic       first_data;
  logic       first_sync;
  logic       stray_word;
  logic       early_first;
  logic       fill_closed;

  assign data_words = (active_words == 10'd0) ? 10'd0 : active_words - 10'd1;

  always_comb begin
    phase_next = phase;
    words_owed_next = words_owed;
    push_word = 1'b0;
    hold_word = 1'b0;
    first_data = 1'b0;
    first_sync = 1'b0;
    stray_word = 1'b0;
    early_first = 1'b0;
    fill_closed = 1'b0;

    if (word_valid) begin
      case (phase)
        PHASE_FIRST: begin
          if (!word_sof) begin
            stray_word = 1'b1;
          end else if (word_sync) begin
            first_sync = 1'b1;
            phase_next = PHASE_IDLE;
          end else begin
            first_data = 1'b1;
            push_word = (active_words != 10'd0);
            words_owed_next = data_words;
            phase_next = (data_words == 10'd0) ? PHASE_IDLE : PHASE_DATA;
          end
        end
        PHASE_DATA: begin
          if (word_sof) begin
            early_first = 1'b1;
            hold_word = 1'b1;
            phase_next = PHASE_IDLE;
          end else begin
            push_word = 1'b1;
            words_owed_next = words_owed - 10'd1;
            if (words_owed == 10'd1) begin
              phase_next = PHASE_IDLE;
            end
          end
        end
        default: begin
          hold_word = 1'b1;
        end
      endcase
    end

    if ((phase_next != PHASE_IDLE) && !fill_open) begin
      fill_closed = 1'b1;
      phase_next = PHASE_IDLE;
    end

    // Grants stop once the walk is over, so the front clock can stop with frm_ready low.
    if (walk_finished) begin
      phase_next = PHASE_IDLE;
    end

    if (fill_go) begin
      phase_next = PHASE_FIRST;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      words_owed <= '0;
      symbol_known <= 1'b0;
      symbol_sync <= 1'b0;
      symbol_flag <= 1'b0;
    end else begin
      phase <= phase_next;
      words_owed <= words_owed_next;
      if (fill_go) begin
        symbol_known <= 1'b0;
        symbol_sync <= 1'b0;
        symbol_flag <= 1'b0;
      end else if (first_sync) begin
        symbol_known <= 1'b1;
        symbol_sync <= 1'b1;
        symbol_flag <= word_data[0];
      end else if (first_data || (fill_closed && (phase == PHASE_FIRST))) begin
        symbol_known <= 1'b1;
      end
    end
  end

  // HELD QUEUE UPDATE
  logic [1:0] held_after_pop;
  logic [1:0] held_count_next;

  assign held_after_pop = held_count - {1'b0, replay};
  assign held_count_next = held_after_pop + {1'b0, hold_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= '0;
    end else begin
      held_count <= held_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (replay) begin
      held_data[0] <= held_data[1];
      held_sof[0] <= held_sof[1];
      held_sync[0] <= held_sync[1];
    end
    if (hold_word) begin
      held_data[held_after_pop[0]] <= word_data;
      held_sof[held_after_pop[0]] <= word_sof;
      held_sync[held_after_pop[0]] <= word_sync;
    end
  end

  // WORD QUEUE
  // A ring with read and write pointers, so a pop from the gearbox loop moves only the read
  // pointer and never the stored words.
  logic [31:0] queue_data [QUEUE_DEPTH];
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [2:0]  queue_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else if (fill_go) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      queue_read <= queue_read + {1'b0, queue_pop};
      queue_write <= queue_write + {1'b0, push_word};
      queue_count <= queue_count + {2'b00, push_word} - {2'b00, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push_word) begin
      queue_data[queue_write] <= word_data;
    end
  end

  assign queue_head = queue_data[queue_read];
  assign queue_empty = (queue_count == 3'd0);
  assign supply_done = (phase != PHASE_DATA) && queue_empty;

  // GRANTS
  // The room check leaves out this cycle's pop, which comes late from the gearbox loop. Four
  // queue entries still cover the four cycles from a pop to the word that refills it.
  logic       room;
  logic       ready_next;

  assign room = ({1'b0, queue_count} + {3'b000, push_word} + {3'b000, frm_ready})
                < 4'(QUEUE_DEPTH);

  always_comb begin
    ready_next = 1'b0;
    if (grant_allowed && (held_count_next == 2'd0)) begin
      case (phase_next)
        PHASE_FIRST: ready_next = !frm_ready;
        PHASE_DATA: ready_next = (words_owed_next > {9'd0, frm_ready}) && room;
        default: ready_next = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_ready <= 1'b0;
    end else begin
      frm_ready <= ready_next;
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun <= 1'b0;
      framing_error <= 1'b0;
      sync_flag_seen <= 1'b0;
    end else begin
      underrun <= fill_closed;
      framing_error <= stray_word || early_first;
      sync_flag_seen <= first_sync && word_data[0];
    end
  end

  // CHECKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(replay && captured_valid && granted));
      assert (!(hold_word && (held_after_pop == 2'(HELD_DEPTH))));
      assert (!(push_word && !queue_pop && (queue_count == 3'(QUEUE_DEPTH))));
      assert (!(queue_pop && queue_empty));
    end
  end

endmodule
