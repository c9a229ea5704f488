`timescale 1ns/1ps

module det_top_tb;

  // LIMITS
  localparam int OP_DEPTH = 4096;
  localparam int SAMPLE_DEPTH = 32768;
  localparam int PRIOR_DEPTH = 8192;
  localparam int LLR_DEPTH = 32768;
  localparam int PASS_DEPTH = 1024;
  localparam int SEQUENCE_DEPTH = 65536;
  localparam int LATENCY_LIMIT = 160;
  localparam int LLR_STALL_LIMIT = 4000;   // det cycles
  localparam int RING_TIMEOUT = 2000;      // ring cycles
  localparam real RING_HALF_NS = 5.0;
  localparam logic [31:0] MAGIC = 32'h4E454D4F;

  // OPCODES
  localparam logic [7:0] OP_MAGIC = 8'h01;
  localparam logic [7:0] OP_COUNT = 8'h02;
  localparam logic [7:0] OP_WATCHDOG = 8'h03;
  localparam logic [7:0] OP_RING_ACCESS = 8'h10;
  localparam logic [7:0] OP_RING_PASS = 8'h11;
  localparam logic [7:0] OP_RING_BYTES = 8'h12;
  localparam logic [7:0] OP_RING_RESET = 8'h13;
  localparam logic [7:0] OP_RING_WAIT = 8'h14;
  localparam logic [7:0] OP_RING_SECOND = 8'h15;
  localparam logic [7:0] OP_RING_DET_PULSE = 8'h16;
  localparam logic [7:0] OP_RING_DET_CUT = 8'h17;
  localparam logic [7:0] OP_RING_DET_AGAIN = 8'h18;
  localparam logic [7:0] OP_RING_DET_BOUND = 8'h19;
  localparam logic [7:0] OP_STEP = 8'h20;
  localparam logic [7:0] OP_SAMPLES = 8'h21;
  localparam logic [7:0] OP_PRIORS = 8'h22;
  localparam logic [7:0] OP_ARM_PRIORS = 8'h23;
  localparam logic [7:0] OP_SET_RESET = 8'h24;
  localparam logic [7:0] OP_BG_SAMPLES = 8'h25;
  localparam logic [7:0] OP_BG_WAIT = 8'h26;
  localparam logic [7:0] OP_BG_BEFORE = 8'h27;
  localparam logic [7:0] OP_BG_DONE = 8'h28;
  localparam logic [7:0] OP_BG_AROUND = 8'h29;
  localparam logic [7:0] OP_ALLOW = 8'h30;
  localparam logic [7:0] OP_WAIT_LLR = 8'h31;
  localparam logic [7:0] OP_SKIP_TO = 8'h32;
  localparam logic [7:0] OP_LLR_AT_LEAST = 8'h33;
  localparam logic [7:0] OP_FIGURES = 8'h40;
  localparam logic [7:0] OP_PHASE = 8'h41;
  localparam logic [7:0] OP_END = 8'h7F;

  // DUT
  logic det_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic det_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [41:0] sample_data = '0;
  logic sample_valid = 1'b0;
  logic [29:0] prior_data = '0;
  logic prior_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire [35:0] llr_data;
  wire llr_valid;
  wire llr_sector_end;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire [16:0] scan_out;

  det_top dut (
    .det_clk(det_clk),
    .det_rst_n(det_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .sample_data(sample_data),
    .sample_valid(sample_valid),
    .prior_data(prior_data),
    .prior_valid(prior_valid),
    .llr_data(llr_data),
    .llr_valid(llr_valid),
    .llr_sector_end(llr_sector_end),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "";
  bit failed = 1'b0;
  bit monitors_on = 1'b0;
  int op_index = 0;
  longint watchdog_cycles = 64'd5000000;
  int det_cycle = 0;
  int ring_cycle = 0;
  int checked_beats = 0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (run %s, det cycle %0d, op %0d, %0d LLR beats checked)", reason, test_name,
               det_cycle, op_index, checked_beats);
      $finish;
    end
    // the failing process stops here, so nothing it would print follows the verdict
    forever #1000;
  endtask

  // CLOCKS
  real det_half_ns = 0.588;

  initial begin
    real period_ns;
    period_ns = 1.176;
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("no +period_ns given, det_clk period %0.3f ns", period_ns);
    det_half_ns = period_ns / 2.0;
    forever #(det_half_ns) det_clk = ~det_clk;
  end

  // ring_clk is offset by a fraction of a det_clk period, so the two never line up for long
  initial begin
    real phase_ns;
    phase_ns = 3.37;
    void'($value$plusargs("ring_phase_ns=%f", phase_ns));
    #(phase_ns);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  always @(posedge det_clk) det_cycle <= det_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // reset pins at the last three edges, bit 2 the oldest
  logic [2:0] det_reset_seen = 3'b111;
  logic [2:0] ring_reset_seen = 3'b111;
  always @(posedge det_clk) det_reset_seen <= {det_reset_seen[1:0], det_rst_n};
  always @(posedge ring_clk) ring_reset_seen <= {ring_reset_seen[1:0], ring_rst_n};

  always @(posedge det_clk)
    if (longint'(det_cycle) > watchdog_cycles)
      fail($sformatf("watchdog: no end after %0d det cycles", watchdog_cycles));

  // VECTORS
  logic [63:0] ctrl_memory [OP_DEPTH];
  logic [63:0] sample_memory [SAMPLE_DEPTH];
  logic [63:0] prior_memory [PRIOR_DEPTH];
  logic [63:0] llr_memory [LLR_DEPTH];
  logic [63:0] pass_memory [PASS_DEPTH];
  int sample_count = 0;
  int prior_count = 0;
  int llr_count = 0;
  int pass_count = 0;

  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // INPUT STREAMS
  int sample_sequence = 0;
  int prior_sequence = 0;
  int sample_edge [SEQUENCE_DEPTH];
  int prior_edge [SEQUENCE_DEPTH];
  logic [31:0] idle_pattern = 32'h1234_5678;
  realtime slot_time = -1.0;

  function automatic logic [31:0] shuffle(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Gap cycles after a beat: mode 1 leaves a short gap after one beat in eight, mode 2 after half of them.
  function automatic int gap_after(input int mode, inout logic [31:0] state);
    state = shuffle(state);
    case (mode)
      1: return (state[2:0] == 3'd0) ? 1 + int'(state[4:3]) : 0;
      2: return state[0] ? int'(state[3:1]) : 0;
      default: return 0;
    endcase
  endfunction

  // Idle cycles carry changing data, so a beat taken without its valid shows up as a mismatch.
  task automatic idle_inputs();
    idle_pattern = shuffle(idle_pattern);
    sample_valid = 1'b0;
    prior_valid = 1'b0;
    sample_data = {idle_pattern[9:0], idle_pattern};
    prior_data = idle_pattern[29:0];
  endtask

  task automatic drive_sample(input int index);
    if (index >= sample_count)
      fail($sformatf("sample beat %0d beyond samples.hex", index));
    if (sample_sequence >= SEQUENCE_DEPTH)
      fail("too many sample beats");
    sample_valid = 1'b1;
    sample_data = sample_memory[index][41:0];
    sample_edge[sample_sequence] = det_cycle + 1;
    sample_sequence++;
  endtask

  task automatic drive_prior(input int index);
    if (index >= prior_count)
      fail($sformatf("prior beat %0d beyond priors.hex", index));
    if (prior_sequence >= SEQUENCE_DEPTH)
      fail("too many prior beats");
    prior_valid = 1'b1;
    prior_data = prior_memory[index][29:0];
    prior_edge[prior_sequence] = det_cycle + 1;
    prior_sequence++;
  endtask

  // A slot is the negedge before the edge that samples what is driven in it.
  task automatic next_slot();
    @(negedge det_clk);
    idle_inputs();
    slot_time = $realtime;
  endtask

  task automatic current_slot();
    if (slot_time != $realtime)
      next_slot();
  endtask

  // BACKGROUND SAMPLE STREAM
  bit background_active = 1'b0;
  int background_sent = 0;
  int background_count = 0;
  int background_first = 0;            // sequence number of the stream's first beat

  task automatic background_stream(input int start, input int count, input int mode, input int seed);
    logic [31:0] state;
    int gap;
    state = {16'h9E37, seed[15:0]};
    @(negedge det_clk);
    for (int beat = 0; beat < count; beat++) begin
      drive_sample(start + beat);
      background_sent = beat + 1;
      gap = (beat == count - 1) ? 0 : gap_after(mode, state);
      @(negedge det_clk);
      idle_inputs();
      repeat (gap) @(negedge det_clk);
    end
    background_active = 1'b0;
  endtask

  // LLR CHECKER
  int llr_pointer = 0;
  int llr_fence = 0;
  int pass_index = 0;
  int worst_latency = 0;
  int first_llr_cycle = -1;
  int last_llr_cycle = -1;
  realtime first_sample_time = -1.0;
  realtime last_llr_time = 0.0;

  function automatic int pass_first(input int index);
    return (index < pass_count) ? int'(pass_memory[index][19:0]) : llr_count;
  endfunction

  task automatic find_pass();
    pass_index = 0;
    while (pass_index < pass_count - 1 && llr_pointer >= pass_first(pass_index + 1))
      pass_index++;
  endtask

  function automatic string lanes(input logic [35:0] beat);
    string text;
    text = "";
    for (int lane = 0; lane < 6; lane++)
      text = {text, $sformatf(" %0d", $signed(beat[6 * lane +: 6]))};
    return text;
  endfunction

  // A window of a first pass steps on whole buffer words of five samples, and a sector starts on a word
  // boundary, so window w waits for the beat that completes the word of its last position 96w + 111.
  // That is beat 16w + 19 when w mod 5 is 0 or 4. A rerun waits for prior beat 16w + 18.
  function automatic int needed_beat(input logic [63:0] pass_entry, input int relative);
    int window;
    int needed;
    window = relative / 16;
    if (pass_entry[56])
      needed = 16 * window + 18;
    else
      needed = (5 * ((96 * window + 111) / 5) + 4) / 6;
    if (needed > int'(pass_entry[55:40]) - 1)
      needed = int'(pass_entry[55:40]) - 1;
    return needed;
  endfunction

  // Input idle cycles between a beat and the last beat that its window needs are taken off its
  // latency, because no detector can emit the beat before that input has arrived.
  task automatic check_latency(input logic [63:0] pass_entry, input int relative);
    int source_first;
    int needed;
    int take;
    int needed_take;
    int gap;
    int latency;
    source_first = int'(pass_entry[39:20]);
    needed = needed_beat(pass_entry, relative);
    take = pass_entry[56] ? prior_edge[source_first + relative] : sample_edge[source_first + relative];
    needed_take = pass_entry[56] ? prior_edge[source_first + needed] : sample_edge[source_first + needed];
    if (take < 0)
      fail($sformatf("LLR beat %0d left before its input beat was sent", llr_pointer));
    gap = 0;
    if (needed_take >= take)
      gap = (needed_take - take) - (needed - relative);
    latency = det_cycle - take - gap;
    if (latency > worst_latency)
      worst_latency = latency;
    if (latency > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles on LLR beat %0d (pass %0d beat %0d), limit %0d",
                     latency, llr_pointer, pass_index, relative, LATENCY_LIMIT));
  endtask

  // PACE CHECKER
  int paced_line = -1;                 // llr.hex line of the last beat checked
  int paced_cycle = 0;
  int run_pass = -1;                   // pass whose input is traced
  int run_end = -1;                    // its input beats 0..run_end came on consecutive edges
  bit previous_whole = 1'b0;           // the pass before run_pass had no input gap at all
  bit previous_priors = 1'b0;
  int previous_last_edge = -1;

  function automatic int input_edge(input logic [63:0] pass_entry, input int beat);
    int sequence_number;
    sequence_number = int'(pass_entry[39:20]) + beat;
    return pass_entry[56] ? prior_edge[sequence_number] : sample_edge[sequence_number];
  endfunction

  // Output of a pass whose input had no gap has none either, and a pass whose input follows the
  // previous pass's input in the next cycle also follows its output in the next cycle. Only the
  // input beats up to the last one that a beat's window needs are asked to be gapless.
  task automatic check_pace(input logic [63:0] pass_entry, input int relative);
    logic [63:0] previous_entry;
    int needed;
    if (run_pass != pass_index) begin
      previous_whole = 1'b0;
      if (run_pass >= 0 && run_pass == pass_index - 1) begin
        previous_entry = pass_memory[run_pass];
        previous_whole = run_end == int'(previous_entry[55:40]) - 1;
        previous_priors = previous_entry[56];
        previous_last_edge = input_edge(previous_entry, int'(previous_entry[55:40]) - 1);
      end
      run_pass = pass_index;
      run_end = (input_edge(pass_entry, 0) >= 0) ? 0 : -1;
    end
    needed = needed_beat(pass_entry, relative);
    while (run_end >= 0 && run_end < needed && input_edge(pass_entry, run_end + 1) >= 0
           && input_edge(pass_entry, run_end + 1) == input_edge(pass_entry, run_end) + 1)
      run_end++;
    if (paced_line == llr_pointer - 1 && det_cycle != paced_cycle + 1 && run_end >= needed) begin
      if (relative > 0)
        fail($sformatf("gap in llr_valid before beat %0d of pass %0d, whose input had no gap", relative,
                       pass_index));
      if (previous_whole && previous_priors == pass_entry[56]
          && input_edge(pass_entry, 0) == previous_last_edge + 1)
        fail($sformatf("gap in llr_valid between pass %0d and pass %0d, whose inputs followed each other",
                       pass_index - 1, pass_index));
    end
    paced_line = llr_pointer;
    paced_cycle = det_cycle;
  endtask

  task automatic check_llr();
    logic [63:0] expected;
    logic [63:0] pass_entry;
    int relative;
    logic signed [5:0] last;
    if (!det_reset_seen[2]) begin
      if (llr_valid || llr_sector_end)
        fail("llr_valid or llr_sector_end high while det_rst_n was low two edges before");
      return;
    end
    if (!llr_valid) begin
      if (llr_sector_end)
        fail("llr_sector_end high without llr_valid");
      return;
    end
    if (llr_pointer >= llr_fence)
      fail($sformatf("unexpected LLR beat%s (%0d beats expected so far)", lanes(llr_data), llr_fence));
    expected = llr_memory[llr_pointer];
    while (pass_index < pass_count - 1 && llr_pointer >= pass_first(pass_index + 1))
      pass_index++;
    pass_entry = pass_memory[pass_index];
    relative = llr_pointer - int'(pass_entry[19:0]);
    if (llr_data !== expected[35:0] || llr_sector_end !== expected[36])
      fail($sformatf("LLR beat %0d (pass %0d beat %0d): got%s end %0b, expected%s end %0b",
                     llr_pointer, pass_index, relative, lanes(llr_data), llr_sector_end,
                     lanes(expected[35:0]), expected[36]));
    last = llr_data[35:30];
    if (expected[36] && pass_entry[57] && (last == 6'sd31 || last == -6'sd31))
      fail($sformatf("last LLR of pass %0d is saturated (%0d)", pass_index, last));
    check_latency(pass_entry, relative);
    check_pace(pass_entry, relative);
    if (first_llr_cycle < 0)
      first_llr_cycle = det_cycle;
    last_llr_cycle = det_cycle;
    last_llr_time = $realtime;
    llr_pointer++;
    checked_beats++;
  endtask

  always @(negedge det_clk)
    if (monitors_on && !failed)
      check_llr();

  task automatic wait_llr(input int target);
    int stalled;
    int seen;
    if (target > llr_fence)
      fail("ctrl: waiting for LLR beats that are not allowed");
    stalled = 0;
    seen = llr_pointer;
    while (llr_pointer < target) begin
      @(negedge det_clk);
      if (llr_pointer != seen) begin
        seen = llr_pointer;
        stalled = 0;
      end else if (++stalled > LLR_STALL_LIMIT) begin
        fail($sformatf("LLR output stalled at beat %0d of %0d", llr_pointer, target));
      end
    end
  endtask

  // RING HOST
  logic [7:0] ring_received [$];
  int ring_received_cycle [$];
  int ring_expected = 0;
  bit ring_tolerate = 1'b0;
  bit second_armed = 1'b0;
  logic [31:0] second_packet = '0;
  int second_delay = 0;
  bit pulse_armed = 1'b0;
  bit pulse_active = 1'b0;
  int pulse_delay = 0;
  int pulse_cycles = 0;
  bit cut_armed = 1'b0;
  int cut_delay = 0;
  int cut_cycles = 0;
  int again_delay = 0;
  int again_cycles = 0;                // second pulse of the next cut, none if 0
  bit bound_armed = 1'b0;
  int bound_ring = 0;
  int bound_det = 0;
  int bound_cycles = 0;
  int cut_refused = 0;                 // accesses cut by det_rst_n and answered 0x03
  int cut_done = 0;                    // and answered 0x01
  int access_edge = -1;                // det cycle count at the ring_clk edge that took byte 3

  always @(negedge ring_clk)
    if (monitors_on && !failed) begin
      if (!ring_reset_seen[2] && ring_out_valid)
        fail("ring_out_valid high while ring_rst_n was low two edges before");
      else if (ring_out_valid) begin
        if (ring_received.size() < ring_expected) begin
          ring_received.push_back(ring_out_data);
          ring_received_cycle.push_back(ring_cycle);
        end else if (!ring_tolerate) begin
          fail($sformatf("unexpected byte %02h at ring_out", ring_out_data));
        end
      end
    end

  task automatic ring_put(input logic [7:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = value;
  endtask

  task automatic ring_idle();
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = idle_pattern[15:8];
  endtask

  task automatic ring_collect(input string what);
    int waited;
    waited = 0;
    while (ring_received.size() < 4) begin
      @(negedge ring_clk);
      if (++waited > RING_TIMEOUT)
        fail($sformatf("no response at ring_out to %s (%0d of 4 bytes)", what, ring_received.size()));
    end
  endtask

  // The pulse starts after a ring_clk edge and must be over at the det_clk synchronizer before the
  // next one, so that no ring_clk edge samples the reset while it lasts.
  task automatic det_pulse(input int delay, input int cycles);
    realtime edge_time;
    @(posedge ring_clk);
    repeat (delay) @(posedge ring_clk);
    edge_time = $realtime;
    @(negedge det_clk);
    det_rst_n = 1'b0;
    repeat (cycles) @(negedge det_clk);
    det_rst_n = 1'b1;
    repeat (2) @(posedge det_clk);
    if ($realtime >= edge_time + 2.0 * RING_HALF_NS)
      fail("det_rst_n pulse still seen at the next ring_clk edge (the case needs it inside one ring_clk cycle)");
    pulse_active = 1'b0;
  endtask

  // The first pulse is placed in det_clk cycles from the ring_clk edge at which ring_in takes byte 3, the
  // second from the edge at which the station takes it.
  task automatic det_cut(input int delay, input int cycles, input int station, input int second_delay,
                         input int second_cycles);
    @(posedge ring_clk);
    fork
      begin
        repeat (delay) @(posedge det_clk);
        @(negedge det_clk);
        det_rst_n = 1'b0;
        repeat (cycles) @(negedge det_clk);
        det_rst_n = 1'b1;
      end
      if (second_cycles > 0) begin
        repeat (station) @(posedge ring_clk);
        repeat (second_delay) @(posedge det_clk);
        @(negedge det_clk);
        if (!det_rst_n)
          fail("second det_rst_n pulse starts before the first has ended (the case needs them apart)");
        det_rst_n = 1'b0;
        repeat (second_cycles) @(negedge det_clk);
        det_rst_n = 1'b1;
      end
    join
    pulse_active = 1'b0;
  endtask

  // det_rst_n is held low for the given det_clk cycles from the next falling edge. The packet then starts
  // late enough for its station to take byte 3 at the first ring_clk edge that comes ring_cycles ring_clk
  // cycles plus det_cycles det_clk cycles or more after R, the rising edge that first samples det_rst_n high.
  task automatic det_bound(input int station, input int cycles, input int ring_cycles, input int det_cycles);
    realtime release_edge;
    realtime earliest;
    @(negedge det_clk);
    det_rst_n = 1'b0;
    release_edge = $realtime + (2.0 * cycles + 1.0) * det_half_ns;
    earliest = release_edge + 2.0 * RING_HALF_NS * ring_cycles + 2.0 * det_half_ns * det_cycles;
    fork
      automatic int low = cycles;
      begin
        repeat (low) @(negedge det_clk);
        det_rst_n = 1'b1;
        pulse_active = 1'b0;
      end
    join_none
    // counted from a ring_clk edge, ring_in takes byte 0 one cycle on and the station takes byte 3
    // 4 + station cycles on
    @(posedge ring_clk);
    if ($realtime + 2.0 * RING_HALF_NS * (4 + station) >= earliest)
      fail("ctrl: det_rst_n pulse too short to place the packet after it");
    while ($realtime + 2.0 * RING_HALF_NS * (4 + station) < earliest)
      @(posedge ring_clk);
  endtask

  // With either set, STATUS 0x01 with the packet's own DATA is accepted as well as the expected answer.
  task automatic ring_access(input logic [7:0] command, input logic [7:0] address, input logic [7:0] data,
                             input logic [7:0] status, input logic [7:0] expected, input logic [7:0] mask,
                             input bit either);
    string what;
    if (command[7])
      what = $sformatf("write to station %0d address %02h", command[3:0], address);
    else
      what = $sformatf("read of station %0d address %02h", command[3:0], address);
    if (ring_received.size() != 0)
      fail("stale bytes at ring_out before a packet");
    if (bound_armed) begin
      bound_armed = 1'b0;
      pulse_active = 1'b1;
      det_bound(int'(command[3:0]), bound_cycles, bound_ring, bound_det);
    end
    ring_expected = 4;
    ring_put(command);
    ring_put(address);
    ring_put(data);
    ring_put(8'h00);
    fork
      begin
        @(posedge ring_clk);
        access_edge = det_cycle;
      end
    join_none

    if (cut_armed) begin
      cut_armed = 1'b0;
      pulse_active = 1'b1;
      fork
        automatic int delay = cut_delay;
        automatic int cycles = cut_cycles;
        automatic int station = int'(command[3:0]);
        automatic int second_delay = again_delay;
        automatic int second_cycles = again_cycles;
        det_cut(delay, cycles, station, second_delay, second_cycles);
      join_none
      again_cycles = 0;
    end

    if (pulse_armed) begin
      pulse_armed = 1'b0;
      pulse_active = 1'b1;
      fork
        det_pulse(pulse_delay, pulse_cycles);
      join_none
    end

    // a second packet for a station that holds one must vanish
    if (second_armed) begin
      repeat (second_delay) ring_idle();
      for (int index = 0; index < 4; index++)
        ring_put(second_packet[8 * index +: 8]);
      what = $sformatf("%s with packet %08h behind it", what, second_packet);
      second_armed = 1'b0;
    end
    ring_idle();
    ring_collect(what);
    for (int index = 1; index < 4; index++)
      if (ring_received_cycle[index] != ring_received_cycle[index - 1] + 1)
        fail($sformatf("response to %s not on consecutive ring_clk cycles", what));
    if (ring_received[0] !== command || ring_received[1] !== address)
      fail($sformatf("response to %s came back as %02h %02h", what, ring_received[0], ring_received[1]));
    if (either && ring_received[3] === 8'h01) begin
      if (ring_received[2] !== data)
        fail($sformatf("%s: DATA %02h with STATUS 01, expected %02h", what, ring_received[2], data));
      cut_done++;
    end else begin
      if (ring_received[3] !== status)
        fail($sformatf("%s: STATUS %02h, expected %02h", what, ring_received[3], status));
      if ((ring_received[2] & mask) !== expected)
        fail($sformatf("%s: DATA %02h (mask %02h), expected %02h", what, ring_received[2], mask, expected));
      if (either)
        cut_refused++;
    end
    ring_expected = 0;
    ring_received.delete();
    ring_received_cycle.delete();
    while (pulse_active)
      @(negedge det_clk);
  endtask

  task automatic ring_pass(input logic [31:0] packet, input logic [15:0] gaps);
    string what;
    what = $sformatf("packet for absent station %0d", packet[3:0]);
    if (ring_received.size() != 0)
      fail("stale bytes at ring_out before a packet");
    ring_expected = 4;
    for (int index = 0; index < 4; index++) begin
      ring_put(packet[8 * index +: 8]);
      if (index < 3)
        repeat (gaps[4 * index +: 4]) begin
          @(negedge ring_clk);
          ring_in_valid = 1'b0;
        end
    end
    ring_idle();
    ring_collect(what);
    for (int index = 0; index < 4; index++)
      if (ring_received[index] !== packet[8 * index +: 8])
        fail($sformatf("%s: byte %0d came back as %02h, sent %02h", what, index, ring_received[index],
                       packet[8 * index +: 8]));
    for (int index = 1; index < 4; index++)
      if (ring_received_cycle[index] - ring_received_cycle[index - 1] != 1 + int'(gaps[4 * (index - 1) +: 4]))
        fail($sformatf("%s: gap before byte %0d not kept", what, index));
    ring_expected = 0;
    ring_received.delete();
    ring_received_cycle.delete();
  endtask

  task automatic ring_reset_pulse(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_tolerate = 1'b0;
    ring_expected = 0;
    ring_received.delete();
    ring_received_cycle.delete();
  endtask

  // PROGRAM
  logic [63:0] op;
  logic [7:0] code;
  logic [7:0] field_a;
  logic [15:0] field_b;
  logic [31:0] field_c;
  int armed_start = 0;
  int armed_count = 0;
  int armed_delay = 0;
  bit armed = 1'b0;

  task automatic foreground_only();
    if (background_active)
      fail("ctrl: det op while the background stream runs");
    current_slot();
  endtask

  task automatic run_samples(input int start, input int count, input int mode, input int seed);
    logic [31:0] state;
    int first;
    int last;
    int gap;
    state = {16'h9E37, seed[15:0]};
    foreground_only();
    if (first_sample_time < 0)
      first_sample_time = $realtime;
    if (armed) begin
      if (mode != 0)
        fail("ctrl: armed prior beats need a continuous sample stream");
      first = (armed_delay < 0) ? armed_delay : 0;
      last = (count > armed_delay + armed_count) ? count : armed_delay + armed_count;
      for (int slot = first; slot < last; slot++) begin
        if (slot >= 0 && slot < count)
          drive_sample(start + slot);
        if (slot >= armed_delay && slot < armed_delay + armed_count)
          drive_prior(armed_start + slot - armed_delay);
        next_slot();
      end
      armed = 1'b0;
    end else begin
      for (int beat = 0; beat < count; beat++) begin
        drive_sample(start + beat);
        next_slot();
        gap = (beat == count - 1) ? 0 : gap_after(mode, state);
        repeat (gap) next_slot();
      end
    end
  endtask

  task automatic run_priors(input int start, input int count, input int mode, input int seed);
    logic [31:0] state;
    int gap;
    state = {16'h9E37, seed[15:0]};
    foreground_only();
    for (int beat = 0; beat < count; beat++) begin
      drive_prior(start + beat);
      next_slot();
      gap = (beat == count - 1) ? 0 : gap_after(mode, state);
      repeat (gap) next_slot();
    end
  endtask

  // The last ring access must fall inside one sector of the background stream. Its first beat must be
  // taken by the edge at which ring_in took byte 3, and the next sector's first beat margin det cycles
  // or more after that edge.
  task automatic check_around(input int margin, input int first, input int next);
    int first_edge;
    int next_edge;
    first_edge = sample_edge[background_first + first];
    next_edge = sample_edge[background_first + next];
    if (next_edge < 0)
      next_edge = det_cycle + 1;
    if (first_edge < 0 || first_edge > access_edge)
      fail($sformatf("ring access sent before background beat %0d was taken (the case needs it inside one sector)",
                     first));
    if (next_edge < access_edge + margin)
      fail($sformatf("ring access less than %0d det cycles ahead of background beat %0d (the case needs it inside one sector)",
                     margin, next));
  endtask

  task automatic report_figures();
    longint span;
    longint rate;
    span = longint'(last_llr_cycle - first_llr_cycle + 1);
    rate = (span > 0) ? (longint'(checked_beats) * 6 * 1000) / span : 0;
    $display("FIGURE llr_per_kcycle %0d", rate);
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("FIGURE traffic_start_ns %0d", longint'(first_sample_time));
    $display("FIGURE traffic_end_ns %0d", longint'(last_llr_time));
  endtask

  task automatic finish_run();
    if (background_active)
      fail("ctrl: end while the background stream runs");
    if (checked_beats == 0)
      fail("no LLR beat was checked");
    if (llr_pointer != llr_count)
      fail($sformatf("%0d of %0d expected LLR beats seen", llr_pointer, llr_count));
    $display("checked %0d LLR beats in %0d passes, worst latency %0d det cycles", checked_beats, pass_count,
             worst_latency);
    if (cut_refused + cut_done > 0)
      $display("%0d ring accesses cut by det_rst_n, %0d answered 03 and %0d answered 01", cut_refused + cut_done,
               cut_refused, cut_done);
    $display("BENCH PASS");
    $finish;
    forever #1000;
  endtask

  task automatic execute();
    int start;
    int count;
    start = int'(field_c[31:16]);
    count = int'(field_c[15:0]);
    case (code)
      OP_RING_ACCESS: ring_access(field_a, field_b[15:8], field_b[7:0], field_c[7:0], field_c[15:8],
                                  field_c[23:16], field_c[24]);
      OP_RING_PASS: ring_pass(field_c, field_b);
      OP_RING_BYTES: begin
        if (field_b[1])
          ring_tolerate = 1'b1;
        for (int index = 0; index < int'(field_a); index++)
          ring_put(field_c[8 * index +: 8]);
        if (!field_b[0])
          ring_idle();
      end
      OP_RING_RESET: ring_reset_pulse(int'(field_c));
      OP_RING_WAIT: repeat (int'(field_c)) @(negedge ring_clk);
      OP_RING_SECOND: begin
        second_armed = 1'b1;
        second_packet = {8'h00, field_b[7:0], field_b[15:8], field_a};
        second_delay = int'(field_c);
      end
      OP_RING_DET_PULSE: begin
        foreground_only();
        pulse_armed = 1'b1;
        pulse_delay = int'(field_b);
        pulse_cycles = int'(field_c);
      end
      OP_RING_DET_CUT: begin
        foreground_only();
        cut_armed = 1'b1;
        cut_delay = int'(field_b);
        cut_cycles = int'(field_c);
      end
      OP_RING_DET_AGAIN: begin
        again_delay = int'(field_b);
        again_cycles = int'(field_c);
      end
      OP_RING_DET_BOUND: begin
        foreground_only();
        bound_armed = 1'b1;
        bound_ring = int'(field_a);
        bound_det = int'(field_b);
        bound_cycles = int'(field_c);
      end
      OP_STEP: begin
        foreground_only();
        repeat (int'(field_c)) next_slot();
      end
      OP_SAMPLES: run_samples(start, count, int'(field_a), int'(field_b));
      OP_PRIORS: run_priors(start, count, int'(field_a), int'(field_b));
      OP_ARM_PRIORS: begin
        armed = 1'b1;
        armed_start = start;
        armed_count = count;
        armed_delay = int'($signed(field_a));
      end
      OP_SET_RESET: begin
        foreground_only();
        det_rst_n = field_a[0];
      end
      OP_BG_SAMPLES: begin
        foreground_only();
        if (first_sample_time < 0)
          first_sample_time = $realtime;
        background_active = 1'b1;
        background_sent = 0;
        background_first = sample_sequence;
        background_count = count;
        // the arguments are copied at the fork, before the next op overwrites the fields
        fork
          automatic int stream_start = start;
          automatic int stream_count = count;
          automatic int stream_mode = int'(field_a);
          automatic int stream_seed = int'(field_b);
          background_stream(stream_start, stream_count, stream_mode, stream_seed);
        join_none
      end
      OP_BG_WAIT: begin
        if (int'(field_c) > background_count)
          fail("ctrl: waiting for more background beats than the stream has");
        while (background_sent < int'(field_c))
          @(negedge det_clk);
      end
      OP_BG_BEFORE:
        if (background_sent > int'(field_c))
          fail($sformatf("ring accesses not done before background beat %0d was sent (the case needs them inside one sector)",
                         field_c));
      OP_BG_DONE:
        while (background_active)
          @(negedge det_clk);
      OP_BG_AROUND: check_around(int'(field_a), start, count);
      OP_ALLOW: begin
        if (int'(field_c) > llr_count)
          fail("ctrl: allowing more LLR beats than llr.hex holds");
        llr_fence = int'(field_c);
      end
      OP_WAIT_LLR: wait_llr(int'(field_c));
      OP_SKIP_TO: begin
        if (llr_pointer > int'(field_c))
          fail($sformatf("%0d LLR beats seen before the reset, at most %0d expected", llr_pointer, field_c));
        llr_pointer = int'(field_c);
        find_pass();
      end
      OP_LLR_AT_LEAST:
        if (llr_pointer < int'(field_c))
          fail($sformatf("only %0d LLR beats out, %0d expected by now", llr_pointer, field_c));
      OP_FIGURES: report_figures();
      OP_PHASE: $display("phase %0d from det cycle %0d", field_c, det_cycle);
      OP_END: finish_run();
      default: fail($sformatf("ctrl: unknown op %02h", code));
    endcase
  endtask

  // MAIN
  initial begin
    string directory;
    int first_op;
    for (int index = 0; index < SEQUENCE_DEPTH; index++) begin
      sample_edge[index] = -1;
      prior_edge[index] = -1;
    end
    for (int index = 0; index < OP_DEPTH; index++)
      ctrl_memory[index] = '1;
    for (int index = 0; index < SAMPLE_DEPTH; index++)
      sample_memory[index] = '1;
    for (int index = 0; index < PRIOR_DEPTH; index++)
      prior_memory[index] = '1;
    for (int index = 0; index < LLR_DEPTH; index++)
      llr_memory[index] = '1;
    for (int index = 0; index < PASS_DEPTH; index++)
      pass_memory[index] = '1;

    // vector files
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    directory = {"tests/cases/", test_name, "/"};
    if (!readable({directory, "ctrl.hex"}) || !readable({directory, "samples.hex"})
        || !readable({directory, "priors.hex"}) || !readable({directory, "llr.hex"})
        || !readable({directory, "passes.hex"}))
      fail({"vector files missing in ", directory});
    $readmemh({directory, "ctrl.hex"}, ctrl_memory);
    $readmemh({directory, "samples.hex"}, sample_memory);
    $readmemh({directory, "priors.hex"}, prior_memory);
    $readmemh({directory, "llr.hex"}, llr_memory);
    $readmemh({directory, "passes.hex"}, pass_memory);

    // header
    if (ctrl_memory[0][63:56] != OP_MAGIC || ctrl_memory[0][31:0] != MAGIC || ctrl_memory[0][47:32] != 16'd1)
      fail("ctrl.hex does not start with the expected header");
    first_op = 1;
    while (ctrl_memory[first_op][63:56] == OP_COUNT || ctrl_memory[first_op][63:56] == OP_WATCHDOG) begin
      op = ctrl_memory[first_op];
      if (op[63:56] == OP_WATCHDOG)
        watchdog_cycles = longint'(op[31:0]);
      else
        case (op[55:48])
          8'd0: sample_count = int'(op[31:0]);
          8'd1: prior_count = int'(op[31:0]);
          8'd2: llr_count = int'(op[31:0]);
          default: pass_count = int'(op[31:0]);
        endcase
      first_op++;
    end
    if (sample_count > SAMPLE_DEPTH || prior_count > PRIOR_DEPTH || llr_count > LLR_DEPTH
        || pass_count > PASS_DEPTH || llr_count == 0 || pass_count == 0)
      fail("vector counts out of range");
    for (int index = 0; index < sample_count; index++)
      if (sample_memory[index][63:42] != 0)
        fail("samples.hex is shorter than its count");
    for (int index = 0; index < prior_count; index++)
      if (prior_memory[index][63:30] != 0)
        fail("priors.hex is shorter than its count");
    for (int index = 0; index < llr_count; index++)
      if (llr_memory[index][63:37] != 0)
        fail("llr.hex is shorter than its count");
    for (int index = 0; index < pass_count; index++)
      if (pass_memory[index][63:58] != 0)
        fail("passes.hex is shorter than its count");
    $display("run %s: %0d sample beats, %0d prior beats, %0d LLR beats expected in %0d passes", test_name,
             sample_count, prior_count, llr_count, pass_count);

    // both resets from the start, clocks running; outputs are judged once both have acted
    idle_inputs();
    repeat (4) @(negedge ring_clk);
    monitors_on = 1'b1;
    repeat (8) @(negedge det_clk);
    det_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    // program
    for (op_index = first_op; op_index < OP_DEPTH; op_index++) begin
      op = ctrl_memory[op_index];
      if (op == '1)
        fail("ctrl.hex ends without an end op");
      code = op[63:56];
      field_a = op[55:48];
      field_b = op[47:32];
      field_c = op[31:0];
      execute();
    end
    fail("ctrl.hex has no end op");
  end

endmodule
