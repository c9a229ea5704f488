// det_tile in functional mode, fed as the Interface allows after a reset.
module det_tile_legal (
  input det_clk,
  input det_rst,
  input [1:0] scan_in,
  output [1:0] scan_out,
  input feed_valid,
  input feed_start,
  input feed_window0,
  input feed_rerun,
  input feed_blank,
  input [6:0] feed_sample,
  input [6:0] feed_previous,
  input prior_capture,
  input prior_first,
  input [29:0] prior_data,
  input cfg_valid,
  input cfg_write,
  input [4:0] cfg_addr,
  input [7:0] cfg_wdata,
  output [7:0] cfg_rdata,
  input cfg_commit,
  input [7:0] cfg_scale,
  output llr_valid,
  output [5:0] llr_data
);

  // A reset ends the window, so the first feed beat after it starts one, and a
  // window never starts on a blank step. Any input sequence is mapped onto one
  // that keeps these rules, and a sequence that keeps them passes unchanged.
  reg waiting = 1'b0;

  always @(posedge det_clk) begin
    if (det_rst) begin
      waiting <= 1'b1;
    end else if (feed_valid) begin
      waiting <= 1'b0;
    end
  end

  wire start = feed_start | (waiting & feed_valid);

  det_tile tile (
    .det_clk(det_clk),
    .det_rst(det_rst),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .feed_valid(feed_valid),
    .feed_start(start),
    .feed_window0(feed_window0),
    .feed_rerun(feed_rerun),
    .feed_blank(feed_blank & ~start),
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

endmodule
