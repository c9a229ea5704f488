// Feeder of one tile: fetches its windows' words from the sample buffer and hands one sample per step.
module det_feeder (
  input det_clk,
  input det_reset,
  input scan_en,

  input command_valid,
  input command_window0,
  input command_rerun,
  input [3:0] command_tag,
  input [12:0] command_word,            // buffer word of the first needed position
  input [2:0] command_offset,           // lane of that position in the word
  input [15:0] command_position,        // first needed position (the previous sample, 0 for window 0)
  input [15:0] command_last,            // last position that is not blank
  input go,                             // the oldest waiting window may issue its first step

  input [3:0] view_tag,
  input fetch_open,
  input [15:0] fetch_limit,
  input [3:0] step_tag,
  input step_open,
  input [15:0] step_limit,

  output reg read_request,
  output reg read_start,                // one of a window's first three requests
  output read_urgent,
  output reg [12:0] read_address,
  input read_grant,
  input return_valid,
  input [38:0] return_data,

  output reg feed_valid,
  output reg feed_start,
  output reg feed_window0,
  output reg feed_rerun,
  output reg feed_blank,
  output reg [6:0] feed_sample,
  output reg [6:0] feed_previous       // sample before the first step, valid with feed_start
);

  // WINDOW QUEUE
  // Two entries: the window in progress and the next one, whose words are fetched early.
  reg [1:0] entry_valid;
  reg [1:0] entry_go;
  reg [1:0] entry_fetched;
  reg [1:0] entry_window0;
  reg [1:0] entry_rerun;
  reg [3:0] entry_tag [0:1];
  reg [12:0] entry_word [0:1];
  reg [2:0] entry_offset [0:1];
  reg [15:0] entry_position [0:1];
  reg [15:0] entry_last [0:1];
  reg head;

  wire tail = head ^ entry_valid[head];
  wire go_target = entry_go[head] ? ~head : head;

  // WORD STORE
  // Four words: the one in use and three fetched ahead.
  reg [1:0] store_read;
  reg [1:0] store_write;
  reg [2:0] store_count;
  reg [2:0] slots_used;                 // stored, in flight and requested words
  wire [155:0] store_words;

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_store
      wire store_clk;
      reg [38:0] word;

      det_clock_gate u_gate (
        .clk(det_clk),
        .enable(return_valid & (store_write == slot)),
        .scan_en(scan_en),
        .gated_clk(store_clk)
      );

      always @(posedge store_clk) begin
        word <= return_data;
      end

      assign store_words[39*slot +: 39] = word;
    end
  endgenerate

  wire [1:0] store_second = store_read + 2'd1;
  wire [38:0] head_word = store_words[39*store_read +: 39];
  wire [6:0] second_sample = store_words[39*store_second +: 7];

  // FETCH
  reg fetch_active;
  reg [12:0] fetch_word;
  reg [15:0] fetch_position;            // first position of fetch_word
  reg [15:0] fetch_last;
  reg [3:0] fetch_tag;
  reg [1:0] start_left;                 // requests of the window's first three words still to make

  // A command that finds the fetch side idle and no older window unfetched loads it directly.
  wire fetch_entry = (entry_valid[head] & ~entry_fetched[head]) ? head : ~head;
  wire fetch_load = ~fetch_active & entry_valid[fetch_entry] & ~entry_fetched[fetch_entry];
  wire fetch_bypass = ~fetch_active & ~fetch_load & command_valid;
  wire fetch_written = (fetch_tag != view_tag) | ~fetch_open | (fetch_position < fetch_limit);
  wire request_free = ~read_request | read_grant;
  wire request_next = request_free & fetch_active & fetch_written & (slots_used != 3'd4);
  wire [15:0] fetch_position_next = fetch_position + 16'd5;

  // A request is urgent once fewer than three words are stored or on their way, which covers a
  // window's first words and a steady prefetch that has already waited one word's worth of steps.
  // The pending request counts itself in slots_used.
  assign read_urgent = (slots_used != 3'd4);

  // CONSUME
  // The first step of a window w >= 1 reads two positions, the previous sample 96w-17 and its own
  // sample. When the previous sample is lane 4, its own sample is lane 0 of the next stored word.
  reg started;                          // first step of the head window issued
  reg [6:0] steps_left;
  reg [15:0] consume_position;
  reg [2:0] consume_offset;

  wire window_ready = entry_valid[head] & (entry_go[head] | go);
  wire pair = ~started & ~entry_window0[head];
  wire [15:0] position_now = started ? consume_position : entry_position[head];
  wire [2:0] offset_now = started ? consume_offset : entry_offset[head];
  wire [15:0] sample_position = position_now + {15'd0, pair};
  wire [2:0] lane_now = offset_now + {2'd0, pair};
  wire lane_wrap = (lane_now == 3'd5);
  wire [6:0] sample_now = lane_wrap ? second_sample : head_word[7*lane_now +: 7];
  wire [6:0] previous_now = head_word[7*offset_now +: 7];
  wire paced = (entry_tag[head] != step_tag) | ~step_open | (sample_position < step_limit);
  wire have_word = lane_wrap ? (store_count >= 3'd2) : (store_count != 3'd0);

  wire step_first = window_ready & ~started & paced & have_word;
  wire step_blank = started & (position_now > entry_last[head]);
  wire step_read = started & ~step_blank & paced & have_word;
  wire uses_word = step_first | step_read;
  wire word_done = uses_word & (lane_now[2] | (position_now == entry_last[head]));
  wire issue_step = step_first | step_blank | step_read;
  wire window_done = started & issue_step & (steps_left == 7'd1);

  // QUEUE AND CONSUME CONTROL
  always @(posedge det_clk) begin
    if (det_reset) begin
      entry_valid <= 2'b00;
      entry_go <= 2'b00;
      entry_fetched <= 2'b00;
      head <= 1'b0;
      started <= 1'b0;
      steps_left <= 7'd0;
    end else begin
      if (command_valid) begin
        entry_valid[tail] <= 1'b1;
        entry_go[tail] <= 1'b0;
        entry_fetched[tail] <= fetch_bypass;
      end
      if (go) begin
        entry_go[go_target] <= 1'b1;
      end
      if (fetch_load) begin
        entry_fetched[fetch_entry] <= 1'b1;
      end
      if (step_first) begin
        started <= 1'b1;
        steps_left <= entry_window0[head] ? 7'd111 : 7'd127;
      end else if (issue_step) begin
        steps_left <= steps_left - 7'd1;
      end
      if (window_done) begin
        entry_valid[head] <= 1'b0;
        entry_go[head] <= 1'b0;
        head <= ~head;
        started <= 1'b0;
      end
    end
  end

  always @(posedge det_clk) begin
    if (command_valid) begin
      entry_window0[tail] <= command_window0;
      entry_rerun[tail] <= command_rerun;
      entry_tag[tail] <= command_tag;
      entry_word[tail] <= command_word;
      entry_offset[tail] <= command_offset;
      entry_position[tail] <= command_position;
      entry_last[tail] <= command_last;
    end
    if (issue_step) begin
      consume_position <= sample_position + 16'd1;
      consume_offset <= lane_wrap ? 3'd1 : (word_done ? 3'd0 : lane_now + 3'd1);
    end
  end

  // FETCH CONTROL
  // A window's first three words go out as start requests, which every bank serves before any other
  // read, because the previous window of the tile can hold three store slots until its last steps.
  always @(posedge det_clk) begin
    if (det_reset) begin
      fetch_active <= 1'b0;
      read_request <= 1'b0;
      read_start <= 1'b0;
      start_left <= 2'd0;
    end else begin
      if (request_free) begin
        read_request <= request_next;
        read_start <= request_next & (start_left != 2'd0);
      end
      if (fetch_load | fetch_bypass) begin
        fetch_active <= 1'b1;
      end else if (request_next && fetch_position_next > fetch_last) begin
        fetch_active <= 1'b0;
      end
      if (fetch_load | fetch_bypass) begin
        start_left <= 2'd3;
      end else if (request_next && start_left != 2'd0) begin
        start_left <= start_left - 2'd1;
      end
    end
  end

  always @(posedge det_clk) begin
    if (fetch_load) begin
      fetch_word <= entry_word[fetch_entry];
      fetch_position <= entry_position[fetch_entry] - {13'd0, entry_offset[fetch_entry]};
      fetch_last <= entry_last[fetch_entry];
      fetch_tag <= entry_tag[fetch_entry];
    end else if (fetch_bypass) begin
      fetch_word <= command_word;
      fetch_position <= command_position - {13'd0, command_offset};
      fetch_last <= command_last;
      fetch_tag <= command_tag;
    end else if (request_next) begin
      fetch_word <= fetch_word + 13'd1;
      fetch_position <= fetch_position_next;
    end
    if (request_next) begin
      read_address <= fetch_word;
    end
  end

  // STORE CONTROL
  always @(posedge det_clk) begin
    if (det_reset) begin
      store_read <= 2'd0;
      store_write <= 2'd0;
      store_count <= 3'd0;
      slots_used <= 3'd0;
    end else begin
      if (return_valid) begin
        store_write <= store_write + 2'd1;
      end
      if (word_done) begin
        store_read <= store_read + 2'd1;
      end
      store_count <= store_count + {2'd0, return_valid} - {2'd0, word_done};
      slots_used <= slots_used + {2'd0, request_next} - {2'd0, word_done};
    end
  end

  // FEED REGISTER
  always @(posedge det_clk) begin
    if (det_reset) begin
      feed_valid <= 1'b0;
    end else begin
      feed_valid <= issue_step;
    end
    feed_start <= step_first;
    feed_window0 <= entry_window0[head];
    feed_rerun <= entry_rerun[head];
    feed_blank <= step_blank;
    feed_sample <= uses_word ? sample_now : 7'd0;
    if (step_first) begin
      feed_previous <= pair ? previous_now : 7'd0;
    end
  end

  // SCHEDULE CHECKS
  // A window's first step must be free to issue at its go, and a paced sample must already be stored.
`ifndef SYNTHESIS
  // Checks wait for a reset of eight cycles, since a simulation may start from any
  // state and the reset registers may hold a short pulse of their own
  reg [3:0] reset_cycles = 4'd0;
  wire checks_armed = reset_cycles[3];

  always @(posedge det_clk) begin
    if (det_reset && !checks_armed)
      reset_cycles <= reset_cycles + 4'd1;
    else if (!det_reset && !checks_armed)
      reset_cycles <= 4'd0;
  end

  always @(posedge det_clk) begin
    if (!det_reset && checks_armed) begin
      if (go) begin
        assert (go_target == head && !started)
        else $error("det_feeder: window start while the previous window still steps");
      end
      if (command_valid) begin
        assert (!(entry_valid[0] && entry_valid[1]))
        else $error("det_feeder: window queue overflow");
      end
      if ((window_ready && !started) || (started && !step_blank)) begin
        assert (!(paced && !have_word))
        else $error("det_feeder: sample not stored when its position is paced");
      end
    end
  end
`endif

endmodule
