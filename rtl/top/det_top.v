// Detector top level: eight tiles, the sample buffer and its feeders, the output reorder and the ring.
module det_top (
  input det_clk,
  input det_rst_n,
  input ring_clk,
  input ring_rst_n,

  input [41:0] sample_data,
  input sample_valid,
  input [29:0] prior_data,
  input prior_valid,
  output [35:0] llr_data,
  output llr_valid,
  output llr_sector_end,

  input [7:0] ring_in_data,
  input ring_in_valid,
  output [7:0] ring_out_data,
  output ring_out_valid,

  input scan_en,
  input [16:0] scan_in,
  output [16:0] scan_out
);

  // RESETS
  wire det_reset;
  wire ring_reset;
  wire det_reset_ring;
  wire station_reset;

  det_reset u_reset (
    .det_clk(det_clk),
    .det_rst_n(det_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .det_reset(det_reset),
    .ring_reset(ring_reset),
    .det_reset_ring(det_reset_ring),
    .station_reset(station_reset)
  );

  // RING
  wire [7:0] tile_cfg_valid;
  wire [7:0] tile_cfg_write;
  wire [39:0] tile_cfg_addr;
  wire [63:0] tile_cfg_wdata;
  wire [63:0] tile_cfg_rdata;
  wire [8:0] sector_len_pending;
  wire [8:0] sector_len_committed;
  wire [7:0] scale_committed;
  wire commit_request;
  wire commit_take;
  wire status_prior_dropped;
  wire status_sample_dropped;
  wire status_pass_running;
  wire status_sector_stored;

  det_ring u_ring (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .det_reset_ring(det_reset_ring),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .det_clk(det_clk),
    .det_reset(det_reset),
    .station_reset(station_reset),
    .tile_cfg_valid(tile_cfg_valid),
    .tile_cfg_write(tile_cfg_write),
    .tile_cfg_addr(tile_cfg_addr),
    .tile_cfg_wdata(tile_cfg_wdata),
    .tile_cfg_rdata(tile_cfg_rdata),
    .sector_len_pending(sector_len_pending),
    .sector_len_committed(sector_len_committed),
    .scale_committed(scale_committed),
    .commit_request(commit_request),
    .commit_take(commit_take),
    .status_prior_dropped(status_prior_dropped),
    .status_sample_dropped(status_sample_dropped),
    .status_pass_running(status_pass_running),
    .status_sector_stored(status_sector_stored)
  );

  // INPUT AND PACKER
  wire sample_beat_valid;
  wire prior_beat_valid;
  wire [29:0] prior_beat_data;
  wire sample_take;
  wire sector_first;
  wire sector_last;
  wire [1:0] write_valid;
  wire [25:0] write_address;
  wire [77:0] write_data;
  wire [15:0] written_limit;
  wire [12:0] write_pointer;

  det_input u_input (
    .det_clk(det_clk),
    .det_reset(det_reset),
    .sample_data(sample_data),
    .sample_valid(sample_valid),
    .prior_data(prior_data),
    .prior_valid(prior_valid),
    .sample_beat_valid(sample_beat_valid),
    .prior_beat_valid(prior_beat_valid),
    .prior_beat_data(prior_beat_data),
    .sample_take(sample_take),
    .sector_first(sector_first),
    .sector_last(sector_last),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_data(write_data),
    .written_limit(written_limit),
    .write_pointer(write_pointer)
  );

  // SCHEDULER
  wire prior_take;
  wire rerun_first;
  wire [8:0] pass_windows;
  wire [2:0] pass_tile;
  wire cfg_commit;
  wire win_valid;
  wire [2:0] win_tile;
  wire win_last;
  wire win_done;
  wire [7:0] command_valid;
  wire command_window0;
  wire command_rerun;
  wire [3:0] command_tag;
  wire [12:0] command_word;
  wire [2:0] command_offset;
  wire [15:0] command_position;
  wire [15:0] command_last;
  wire [7:0] go;
  wire [3:0] view_tag;
  wire fetch_open;
  wire [3:0] step_tag;
  wire step_open;
  wire [15:0] step_limit;

  det_scheduler u_scheduler (
    .det_clk(det_clk),
    .det_reset(det_reset),
    .sample_beat_valid(sample_beat_valid),
    .prior_beat_valid(prior_beat_valid),
    .write_pointer(write_pointer),
    .written_limit(written_limit),
    .sample_take(sample_take),
    .sector_first(sector_first),
    .sector_last(sector_last),
    .prior_take(prior_take),
    .rerun_first(rerun_first),
    .pass_windows(pass_windows),
    .pass_tile(pass_tile),
    .sector_len_pending(sector_len_pending),
    .sector_len_committed(sector_len_committed),
    .commit_request(commit_request),
    .commit_take(commit_take),
    .cfg_commit(cfg_commit),
    .status_prior_dropped(status_prior_dropped),
    .status_sample_dropped(status_sample_dropped),
    .status_pass_running(status_pass_running),
    .status_sector_stored(status_sector_stored),
    .win_valid(win_valid),
    .win_tile(win_tile),
    .win_last(win_last),
    .win_done(win_done),
    .command_valid(command_valid),
    .command_window0(command_window0),
    .command_rerun(command_rerun),
    .command_tag(command_tag),
    .command_word(command_word),
    .command_offset(command_offset),
    .command_position(command_position),
    .command_last(command_last),
    .go(go),
    .view_tag(view_tag),
    .fetch_open(fetch_open),
    .step_tag(step_tag),
    .step_open(step_open),
    .step_limit(step_limit)
  );

  // SAMPLE BUFFER
  wire [7:0] read_request;
  wire [7:0] read_start;
  wire [7:0] read_urgent;
  wire [103:0] read_address;
  wire [7:0] read_grant;
  wire [7:0] return_valid;
  wire [311:0] return_data;

  det_sample_buffer u_buffer (
    .det_clk(det_clk),
    .det_reset(det_reset),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_data(write_data),
    .read_request(read_request),
    .read_start(read_start),
    .read_urgent(read_urgent),
    .read_address(read_address),
    .read_grant(read_grant),
    .return_valid(return_valid),
    .return_data(return_data)
  );

  // PRIOR DISTRIBUTION
  wire [29:0] prior_broadcast;
  wire [7:0] prior_capture;
  wire [7:0] prior_first;

  det_prior_dist u_prior (
    .det_clk(det_clk),
    .det_reset(det_reset),
    .prior_take(prior_take),
    .rerun_first(rerun_first),
    .prior_beat_data(prior_beat_data),
    .pass_windows(pass_windows),
    .pass_tile(pass_tile),
    .prior_data(prior_broadcast),
    .prior_capture(prior_capture),
    .prior_first(prior_first)
  );

  // SCALE
  // The committed scale changes only on a commit, so one register ahead of the tile repeaters suffices.
  reg [7:0] scale;

  always @(posedge det_clk) begin
    scale <= scale_committed;
  end

  // TILES
  // Every tile input leaves the south strip through one repeater register placed near the tile,
  // so all tiles see equal latency. The configuration bus is not repeated because the stations
  // sample read data at a fixed count of cycles.
  wire [7:0] tile_llr_valid;
  wire [47:0] tile_llr_data;

  genvar tile;
  generate
    for (tile = 0; tile < 8; tile = tile + 1) begin : g_tile
      wire feed_valid;
      wire feed_start;
      wire feed_window0;
      wire feed_rerun;
      wire feed_blank;
      wire [6:0] feed_sample;
      wire [6:0] feed_previous;

      det_feeder u_feeder (
        .det_clk(det_clk),
        .det_reset(det_reset),
        .scan_en(scan_en),
        .command_valid(command_valid[tile]),
        .command_window0(command_window0),
        .command_rerun(command_rerun),
        .command_tag(command_tag),
        .command_word(command_word),
        .command_offset(command_offset),
        .command_position(command_position),
        .command_last(command_last),
        .go(go[tile]),
        .view_tag(view_tag),
        .fetch_open(fetch_open),
        .fetch_limit(written_limit),
        .step_tag(step_tag),
        .step_open(step_open),
        .step_limit(step_limit),
        .read_request(read_request[tile]),
        .read_start(read_start[tile]),
        .read_urgent(read_urgent[tile]),
        .read_address(read_address[13*tile +: 13]),
        .read_grant(read_grant[tile]),
        .return_valid(return_valid[tile]),
        .return_data(return_data[39*tile +: 39]),
        .feed_valid(feed_valid),
        .feed_start(feed_start),
        .feed_window0(feed_window0),
        .feed_rerun(feed_rerun),
        .feed_blank(feed_blank),
        .feed_sample(feed_sample),
        .feed_previous(feed_previous)
      );

      // REPEATERS
      reg reset_repeat;
      reg feed_valid_repeat;
      reg feed_start_repeat;
      reg feed_window0_repeat;
      reg feed_rerun_repeat;
      reg feed_blank_repeat;
      reg [6:0] feed_sample_repeat;
      reg [6:0] feed_previous_repeat;
      reg prior_capture_repeat;
      reg prior_first_repeat;
      reg [29:0] prior_data_repeat;
      reg cfg_commit_repeat;
      reg [7:0] cfg_scale_repeat;

      always @(posedge det_clk) begin
        reset_repeat <= det_reset;
      end

      always @(posedge det_clk) begin
        if (det_reset) begin
          feed_valid_repeat <= 1'b0;
          prior_capture_repeat <= 1'b0;
          prior_first_repeat <= 1'b0;
          cfg_commit_repeat <= 1'b0;
        end else begin
          feed_valid_repeat <= feed_valid;
          prior_capture_repeat <= prior_capture[tile];
          prior_first_repeat <= prior_first[tile];
          cfg_commit_repeat <= cfg_commit;
        end
      end

      always @(posedge det_clk) begin
        feed_start_repeat <= feed_start;
        feed_window0_repeat <= feed_window0;
        feed_rerun_repeat <= feed_rerun;
        feed_blank_repeat <= feed_blank;
        feed_sample_repeat <= feed_sample;
        feed_previous_repeat <= feed_previous;
        prior_data_repeat <= prior_broadcast;
        cfg_scale_repeat <= scale;
      end

      det_tile u_tile (
        .det_clk(det_clk),
        .det_rst(reset_repeat),
        .scan_en(scan_en),
        .scan_in(scan_in[2*tile +: 2]),
        .scan_out(scan_out[2*tile +: 2]),
        .feed_valid(feed_valid_repeat),
        .feed_start(feed_start_repeat),
        .feed_window0(feed_window0_repeat),
        .feed_rerun(feed_rerun_repeat),
        .feed_blank(feed_blank_repeat),
        .feed_sample(feed_sample_repeat),
        .feed_previous(feed_previous_repeat),
        .prior_capture(prior_capture_repeat),
        .prior_first(prior_first_repeat),
        .prior_data(prior_data_repeat),
        .cfg_valid(tile_cfg_valid[tile]),
        .cfg_write(tile_cfg_write[tile]),
        .cfg_addr(tile_cfg_addr[5*tile +: 5]),
        .cfg_wdata(tile_cfg_wdata[8*tile +: 8]),
        .cfg_rdata(tile_cfg_rdata[8*tile +: 8]),
        .cfg_commit(cfg_commit_repeat),
        .cfg_scale(cfg_scale_repeat),
        .llr_valid(tile_llr_valid[tile]),
        .llr_data(tile_llr_data[6*tile +: 6])
      );
    end
  endgenerate

  // OUTPUT
  det_output u_output (
    .det_clk(det_clk),
    .det_reset(det_reset),
    .scan_en(scan_en),
    .tile_llr_valid(tile_llr_valid),
    .tile_llr_data(tile_llr_data),
    .win_valid(win_valid),
    .win_tile(win_tile),
    .win_last(win_last),
    .llr_data(llr_data),
    .llr_valid(llr_valid),
    .llr_sector_end(llr_sector_end),
    .win_done(win_done)
  );

  // SCAN
  // The ring_clk chain is stitched by the flow, so its RTL input has no reader and its output is tied low.
  /* verilator lint_off UNUSEDSIGNAL */
  wire ring_scan_in = scan_in[16];
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out[16] = 1'b0;

endmodule
