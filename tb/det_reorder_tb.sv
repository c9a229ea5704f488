`timescale 1ns/1ps

module det_reorder_tb;

  // LIMITS
  localparam int TILES = 8;
  localparam int WINDOWS = 6;             // tile t fills slots t, t + 8, ..., so no slot is used twice
  localparam int WORDS = 10;
  localparam int GRANT_LIMIT = 9;         // cycles, Nemophila-DET Specification, Collectors
  localparam int NEXT_WINDOW_GAP = 43;    // cycles from a window's last word to the next window's first LLR
  localparam int WATCHDOG = 20000;

  // DUT
  logic det_clk = 1'b0;
  logic det_reset = 1'b1;
  logic [15:0] write_request = '0;
  logic [15:0] write_urgent = '0;
  logic [127:0] write_address = '0;
  logic [47:0] write_slot = '0;
  logic [959:0] write_data = '0;
  logic [2:0] word_level = '0;
  wire [15:0] write_grant;
  wire word_valid;
  wire [59:0] word_data;
  wire flush;
  wire [47:0] window_slot;
  wire [7:0] window_first;
  wire [7:0] start_grant;
  wire window_ready;
  wire window_last;

  det_reorder dut (
    .det_clk(det_clk),
    .det_reset(det_reset),
    .scan_en(1'b0),
    .win_valid(1'b0),
    .win_tile(3'd0),
    .win_last(1'b0),
    .flush(flush),
    .window_slot(window_slot),
    .window_first(window_first),
    .write_request(write_request),
    .write_urgent(write_urgent),
    .write_grant(write_grant),
    .write_address(write_address),
    .write_slot(write_slot),
    .write_data(write_data),
    .start_request(8'd0),
    .start_slot(48'd0),
    .start_grant(start_grant),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_level(word_level),
    .window_ready(window_ready),
    .window_last(window_last),
    .window_end(1'b0)
  );

  // RUN STATE
  string test_name = "";
  int cycle = 0;
  int writes = 0;
  int reads = 0;
  int worst_wait = 0;
  int order_checks = 0;
  logic [31:0] random_state = 32'h2545_F491;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (run %s, cycle %0d, %0d writes, %0d words read)", reason, test_name, cycle, writes,
             reads);
    $finish;
    forever #1000;
  endtask

  function automatic logic [31:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // CLOCK
  real half_ns = 0.588;

  initial begin
    real period_ns;
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = period_ns / 2.0;
    forever #(half_ns) det_clk = ~det_clk;
  end

  always @(posedge det_clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG)
      fail("watchdog");
  end

  // WORDS
  // A word carries its tile, slot and number, so the reader's output shows where it came from
  function automatic logic [59:0] word_value(input int tile, input int slot, input int word);
    return {3'(tile), 6'(slot), 4'(word), 47'(64'h5DEE_CE66D * (slot * WORDS + word + 1))};
  endfunction

  // COLLECTORS
  // Each tile completes a word every ten LLRs into the entry of RAM (word mod 2), and asks for
  // the older of its two entries first, as the Specification's collectors do. A request that has
  // waited two cycles is urgent.
  int window [TILES];
  int word [TILES];                  // next word to complete
  int next_word_cycle [TILES];
  bit pending [TILES][2];
  int pending_word [TILES][2];
  bit older [TILES];                 // bank of the older pending entry
  int age [TILES][2];
  int waited [TILES][2];
  int gap_mode = 0;

  task automatic schedule_next(input int tile);
    int gap;
    logic [31:0] value;
    value = draw();
    gap = (word[tile] == WORDS - 1) ? 6 : WORDS;
    case (gap_mode)
      1: gap += (value[2:0] == 3'd0) ? int'(value[5:3]) : 0;
      2: gap += value[0] ? int'(value[4:1]) : 0;
      default: ;
    endcase
    if (word[tile] == WORDS) begin
      word[tile] = 0;
      window[tile]++;
      gap = NEXT_WINDOW_GAP + WORDS + int'(value[9:6]);
    end
    next_word_cycle[tile] = cycle + gap;
  endtask

  function automatic int slot_of(input int tile);
    return tile + TILES * window[tile];
  endfunction

  task automatic drive_requests();
    int bank;
    write_request = '0;
    write_urgent = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (pending[tile][0] && pending[tile][1])
        bank = int'(older[tile]);
      else if (pending[tile][0])
        bank = 0;
      else if (pending[tile][1])
        bank = 1;
      else
        continue;
      write_request[2 * tile + bank] = 1'b1;
      write_urgent[2 * tile + bank] = age[tile][bank] >= 2;
    end
  endtask

  // Words complete at the negative edge, so their requests meet the next rising edge
  task automatic complete_words();
    int bank;
    for (int tile = 0; tile < TILES; tile++) begin
      if (window[tile] >= WINDOWS || cycle < next_word_cycle[tile])
        continue;
      bank = word[tile] % 2;
      if (pending[tile][bank])
        fail($sformatf("tile %0d completes word %0d while its entry for RAM %0d still waits", tile, word[tile],
                       bank));
      if (word[tile] == 0 && (pending[tile][0] || pending[tile][1]))
        fail($sformatf("tile %0d starts a window while a word of the last one waits", tile));
      pending[tile][bank] = 1'b1;
      pending_word[tile][bank] = word[tile];
      older[tile] = pending[tile][1 - bank] ? 1'(1 - bank) : 1'(bank);
      age[tile][bank] = 0;
      waited[tile][bank] = 0;
      write_slot[6 * tile +: 6] = 6'(slot_of(tile));
      write_address[16 * tile + 8 * bank +: 8] = 8'(5 * slot_of(tile) + word[tile] / 2);
      write_data[120 * tile + 60 * bank +: 60] = word_value(tile, slot_of(tile), word[tile]);
      word[tile]++;
      schedule_next(tile);
    end
  endtask

  // ARBITRATION CHECKS
  // The collectors share a RAM round robin: a grant goes to the first requesting tile after
  // the one granted last on that RAM, and a request is granted within GRANT_LIMIT cycles
  int last_grant [2] = '{-1, -1};

  task automatic check_grants();
    int granted;
    int between;
    for (int bank = 0; bank < 2; bank++) begin
      granted = -1;
      for (int tile = 0; tile < TILES; tile++) begin
        if (write_grant[2 * tile + bank]) begin
          if (!write_request[2 * tile + bank])
            fail($sformatf("RAM %0d granted to tile %0d, which does not ask", bank, tile));
          if (granted >= 0)
            fail($sformatf("RAM %0d granted to tiles %0d and %0d at once", bank, granted, tile));
          granted = tile;
        end
      end
      if (granted < 0)
        continue;
      if (last_grant[bank] >= 0) begin
        for (int step = 1; step < TILES; step++) begin
          between = (last_grant[bank] + step) % TILES;
          if (between == granted)
            break;
          if (write_request[2 * between + bank])
            fail($sformatf("RAM %0d granted to tile %0d after tile %0d, passing tile %0d, which asks", bank,
                           granted, last_grant[bank], between));
        end
        order_checks++;
      end
      last_grant[bank] = granted;
    end
  endtask

  task automatic update_collectors();
    for (int tile = 0; tile < TILES; tile++) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (!write_request[2 * tile + bank])
          continue;
        if (write_grant[2 * tile + bank]) begin
          pending[tile][bank] = 1'b0;
          writes++;
          if (waited[tile][bank] > worst_wait)
            worst_wait = waited[tile][bank];
        end else begin
          waited[tile][bank]++;
          if (age[tile][bank] < 2)
            age[tile][bank]++;
          if (waited[tile][bank] > GRANT_LIMIT)
            fail($sformatf("tile %0d has waited %0d cycles for RAM %0d", tile, waited[tile][bank], bank));
        end
      end
    end
  endtask

  // READER CHECK
  // The reader gives each slot's ten words in order, slot after slot
  int read_slot = 0;
  int read_word = 0;

  always @(negedge det_clk) begin
    if (!det_reset && word_valid) begin
      if (read_slot >= TILES * WINDOWS)
        fail("a word beyond the last slot");
      if (word_data !== word_value(read_slot % TILES, read_slot, read_word))
        fail($sformatf("slot %0d word %0d: got %h, expected %h", read_slot, read_word, word_data,
                       word_value(read_slot % TILES, read_slot, read_word)));
      reads++;
      read_word++;
      if (read_word == WORDS) begin
        read_word = 0;
        read_slot++;
      end
    end
  end

  // RUN
  initial begin
    int seed;
    logic [31:0] value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "reorder";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gaps=%d", gap_mode));
    random_state = random_state ^ 32'(seed * 32'h9E37_79B9);
    for (int tile = 0; tile < TILES; tile++) begin
      window[tile] = 0;
      word[tile] = 0;
      value = draw();
      // Tiles start on the 16-cycle window grid, or at random when the run asks for it
      next_word_cycle[tile] = 20 + (test_name == "dense" ? int'(value[3:0]) : 16 * tile + WORDS);
    end

    repeat (10) @(negedge det_clk);
    det_reset = 1'b0;

    while (writes < TILES * WINDOWS * WORDS) begin
      @(negedge det_clk);
      complete_words();
      drive_requests();
      value = draw();
      word_level = 3'(value[1:0]);
      #(half_ns / 2.0);
      check_grants();
      update_collectors();
    end
    @(negedge det_clk);
    write_request = '0;
    write_urgent = '0;
    word_level = '0;
    repeat (200) @(negedge det_clk);
    if (reads != TILES * WINDOWS * WORDS)
      fail($sformatf("%0d of %0d words read back", reads, TILES * WINDOWS * WORDS));
    $display("FIGURE reorder_worst_wait %0d", worst_wait);
    $display("%0d grants checked against the round-robin order", order_checks);
    $display("BENCH PASS");
    $finish;
  end

endmodule
