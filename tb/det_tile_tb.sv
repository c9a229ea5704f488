`timescale 1ns/1ps

module det_tile_tb;

  // LIMITS
  localparam int PROGRAM_DEPTH = 65536;
  localparam int LLR_DELAY = 12;       // feed beat to its LLR on llr_data
  localparam int READ_DELAY = 3;       // cfg_valid to cfg_rdata
  localparam int RESET_DELAY = 2;      // det_rst to the first cleared output
  localparam logic [31:0] MAGIC = 32'h54494C45;

  // RECORD CODES
  localparam logic [7:0] CODE_MAGIC = 8'h01;
  localparam logic [7:0] CODE_WATCHDOG = 8'h03;
  localparam logic [7:0] CODE_SEED = 8'h04;
  localparam logic [7:0] CODE_CYCLE = 8'h10;
  localparam logic [7:0] CODE_IDLE = 8'h11;
  localparam logic [7:0] CODE_PHASE = 8'h41;
  localparam logic [7:0] CODE_END = 8'h7F;

  // DUT
  logic det_clk = 1'b0;
  logic det_rst = 1'b1;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  logic feed_valid = 1'b0;
  logic feed_start = 1'b0;
  logic feed_window0 = 1'b0;
  logic feed_rerun = 1'b0;
  logic feed_blank = 1'b0;
  logic [6:0] feed_sample = '0;
  logic [6:0] feed_previous = '0;
  logic prior_capture = 1'b0;
  logic prior_first = 1'b0;
  logic [29:0] prior_data = '0;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [4:0] cfg_addr = '0;
  logic [7:0] cfg_wdata = '0;
  logic cfg_commit = 1'b0;
  logic [7:0] cfg_scale = '0;
  wire [1:0] scan_out;
  wire [7:0] cfg_rdata;
  wire llr_valid;
  wire [5:0] llr_data;

  det_tile dut (
    .det_clk(det_clk),
    .det_rst(det_rst),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .feed_valid(feed_valid),
    .feed_start(feed_start),
    .feed_window0(feed_window0),
    .feed_rerun(feed_rerun),
    .feed_blank(feed_blank),
    .feed_sample(feed_sample),
    .feed_previous(feed_previous),
    .prior_capture(prior_capture),
    .prior_first(prior_first),
    .prior_data(prior_data),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_commit(cfg_commit),
    .cfg_scale(cfg_scale),
    .llr_valid(llr_valid),
    .llr_data(llr_data)
  );

  // RUN STATE
  string test_name = "";
  bit failed = 1'b0;
  int cycle = 0;
  int record_index = 0;
  int phase = 0;
  int checked_llrs = 0;
  int checked_reads = 0;
  int posedges = 0;
  longint watchdog_cycles = 64'd200000;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (run %s, cycle %0d, record %0d, phase %0d, %0d LLRs checked)", reason, test_name,
               cycle, record_index, phase, checked_llrs);
      $finish;
    end
    forever #1000;
  endtask

  // CLOCK
  initial begin
    real period_ns;
    period_ns = 1.176;
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("no +period_ns given, det_clk period %0.3f ns", period_ns);
    forever #(period_ns / 2.0) det_clk = ~det_clk;
  end

  always @(posedge det_clk) begin
    posedges <= posedges + 1;
    if (longint'(posedges) > watchdog_cycles)
      fail($sformatf("watchdog: no end after %0d cycles", watchdog_cycles));
  end

  // RANDOM FILL
  logic [31:0] fill_state = 32'h2545_F491;

  function automatic logic [31:0] draw();
    fill_state = fill_state ^ (fill_state << 13);
    fill_state = fill_state ^ (fill_state >> 17);
    fill_state = fill_state ^ (fill_state << 5);
    return fill_state;
  endfunction

  // Every input that the record does not qualify in a cycle gets a fresh random value.
  task automatic fill_inputs();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    first = draw();
    second = draw();
    third = draw();
    scan_in = first[1:0];
    feed_start = first[2];
    feed_window0 = first[3];
    feed_rerun = first[4];
    feed_blank = first[5];
    feed_sample = first[12:6];
    feed_previous = first[19:13];
    prior_first = first[20];
    cfg_write = first[21];
    cfg_addr = first[26:22];
    prior_data = second[29:0];
    cfg_wdata = third[7:0];
    cfg_scale = third[15:8];
  endtask

  // EXPECTED OUTPUTS
  int llr_due [$];
  logic [5:0] llr_expected [$];
  int read_due [$];
  logic [7:0] read_expected [$];
  logic [5:0] llr_held = '0;
  logic [7:0] rdata_held = '0;
  int judge_from = PROGRAM_DEPTH * 64;
  int settle_from = -1;
  int settle_to = -1;
  bit reset_before = 1'b0;

  function automatic bit settling();
    return cycle >= settle_from && cycle <= settle_to;
  endfunction

  // det_rst drops every LLR that would reach the pins from RESET_DELAY cycles on.
  task automatic apply_reset();
    if (!reset_before) begin
      settle_from = cycle + RESET_DELAY;
      if (judge_from > settle_from)
        judge_from = settle_from;
    end
    settle_to = cycle + RESET_DELAY;
    while (llr_due.size() != 0 && llr_due[llr_due.size() - 1] >= cycle + RESET_DELAY) begin
      void'(llr_due.pop_back());
      void'(llr_expected.pop_back());
    end
    if (read_due.size() != 0)
      fail("det_rst while a read is in flight (the program must leave the bus quiet)");
  endtask

  task automatic check_outputs();
    bit llr_expected_now;
    if (cycle < judge_from)
      return;

    if (scan_out !== 2'b00)
      fail($sformatf("scan_out is %b, tied low in the RTL", scan_out));

    // LLR stream
    if (llr_due.size() != 0 && llr_due[0] < cycle)
      fail("expected LLR left behind");
    llr_expected_now = llr_due.size() != 0 && llr_due[0] == cycle;
    if (llr_valid !== llr_expected_now)
      fail($sformatf("llr_valid is %b, expected %b", llr_valid, llr_expected_now));
    if (llr_expected_now) begin
      if (llr_data !== llr_expected[0])
        fail($sformatf("LLR %0d: got %0d, expected %0d", checked_llrs, $signed(llr_data),
                       $signed(llr_expected[0])));
      void'(llr_due.pop_front());
      void'(llr_expected.pop_front());
      llr_held = llr_data;
      checked_llrs++;
    end else if (settling()) begin
      llr_held = llr_data;
    end else if (llr_data !== llr_held) begin
      fail($sformatf("llr_data changed from %0d to %0d without llr_valid", $signed(llr_held), $signed(llr_data)));
    end

    // read-back register
    if (read_due.size() != 0 && read_due[0] == cycle) begin
      if (cfg_rdata !== read_expected[0])
        fail($sformatf("cfg_rdata is %02h, expected %02h", cfg_rdata, read_expected[0]));
      rdata_held = read_expected[0];
      void'(read_due.pop_front());
      void'(read_expected.pop_front());
      checked_reads++;
    end else if (settling()) begin
      rdata_held = cfg_rdata;
    end else if (read_due.size() != 0 && read_due[0] - cycle < READ_DELAY) begin
      if (cfg_rdata !== rdata_held && cfg_rdata !== read_expected[0])
        fail($sformatf("cfg_rdata is %02h during a read, neither the held %02h nor the new %02h", cfg_rdata,
                       rdata_held, read_expected[0]));
    end else if (cfg_rdata !== rdata_held) begin
      fail($sformatf("cfg_rdata changed from %02h to %02h without a read", rdata_held, cfg_rdata));
    end
  endtask

  // STIMULUS
  task automatic drive(input logic [95:0] record);
    fill_inputs();
    det_rst = record[87];
    feed_valid = record[86];
    prior_capture = record[60];
    cfg_valid = record[28];
    cfg_commit = record[13];

    // feed beat
    if (feed_valid) begin
      feed_start = record[85];
      feed_blank = record[82];
      if (!feed_blank)
        feed_sample = record[74:68];
      if (feed_start) begin
        feed_window0 = record[84];
        feed_rerun = record[83];
        feed_previous = record[67:61];
        cfg_scale = record[12:5];
      end
      if (record[81]) begin
        llr_due.push_back(cycle + LLR_DELAY);
        llr_expected.push_back(record[80:75]);
      end
    end

    // a-priori row
    if (prior_capture) begin
      prior_first = record[59];
      prior_data = record[58:29];
    end

    // register access
    if (cfg_valid) begin
      cfg_write = record[27];
      cfg_addr = record[26:22];
      if (cfg_write) begin
        cfg_wdata = record[21:14];
      end else begin
        read_due.push_back(cycle + READ_DELAY);
        read_expected.push_back(record[21:14]);
      end
    end

    if (det_rst)
      apply_reset();
    reset_before = det_rst;
  endtask

  task automatic next_cycle(input logic [95:0] record);
    @(negedge det_clk);
    check_outputs();
    drive(record);
    cycle++;
  endtask

  // VECTORS
  logic [95:0] program_memory [PROGRAM_DEPTH];

  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // MAIN
  initial begin
    string path;
    logic [95:0] record;
    logic [95:0] idle_record;
    bit ended;

    for (int index = 0; index < PROGRAM_DEPTH; index++)
      program_memory[index] = '1;
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    path = {"tests/cases/tile/", test_name, "/program.hex"};
    if (!readable(path))
      fail({"vector file missing: ", path});
    $readmemh(path, program_memory);

    // header
    if (program_memory[0][95:88] != CODE_MAGIC || program_memory[0][31:0] != MAGIC
        || program_memory[0][47:32] != 16'd1)
      fail("program.hex does not start with the expected header");
    record_index = 1;
    while (program_memory[record_index][95:88] == CODE_WATCHDOG || program_memory[record_index][95:88] == CODE_SEED)
    begin
      record = program_memory[record_index];
      if (record[95:88] == CODE_WATCHDOG)
        watchdog_cycles = longint'(record[31:0]);
      else if (record[31:0] != 0)
        fill_state = record[31:0];
      record_index++;
    end

    // program
    idle_record = {CODE_CYCLE, 88'd0};
    ended = 1'b0;
    while (!ended) begin
      if (record_index >= PROGRAM_DEPTH)
        fail("program.hex has no end record");
      record = program_memory[record_index];
      case (record[95:88])
        CODE_CYCLE: next_cycle(record);
        CODE_IDLE: repeat (int'(record[31:0])) next_cycle(idle_record);
        CODE_PHASE: begin
          phase = int'(record[31:0]);
          $display("phase %0d from cycle %0d", phase, cycle);
        end
        CODE_END: ended = 1'b1;
        default: fail($sformatf("program.hex: unknown record %024h", record));
      endcase
      if (!ended)
        record_index++;
    end

    // drain
    repeat (LLR_DELAY + 4) next_cycle(idle_record);
    if (llr_due.size() != 0 || read_due.size() != 0)
      fail($sformatf("%0d LLRs and %0d reads still expected at the end", llr_due.size(), read_due.size()));
    if (checked_llrs == 0)
      fail("no LLR was checked");
    $display("checked %0d LLRs and %0d reads in %0d cycles", checked_llrs, checked_reads, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
