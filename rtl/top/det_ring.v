// Configuration ring of nine stations, station 0 for the top registers and 1 to 8 for the tiles.
module det_ring (
  input ring_clk,
  input ring_reset,
  input det_reset_ring,
  input [7:0] ring_in_data,
  input ring_in_valid,
  output [7:0] ring_out_data,
  output ring_out_valid,

  input det_clk,
  input det_reset,
  input station_reset,                  // held until the ring side has seen the det_clk reset
  output [7:0] tile_cfg_valid,
  output [7:0] tile_cfg_write,
  output [39:0] tile_cfg_addr,
  output [63:0] tile_cfg_wdata,
  input [63:0] tile_cfg_rdata,

  output [8:0] sector_len_pending,
  output [8:0] sector_len_committed,
  output [7:0] scale_committed,
  output commit_request,
  input commit_take,
  input status_prior_dropped,
  input status_sample_dropped,
  input status_pass_running,
  input status_sector_stored
);

  // Station k drives chain slot k+1.
  wire [79:0] chain_data;
  wire [9:0] chain_valid;

  wire top_cfg_valid;
  wire top_cfg_write;
  wire [2:0] top_cfg_addr;
  wire [7:0] top_cfg_wdata;
  wire [7:0] top_cfg_rdata;

  assign chain_data[7:0] = ring_in_data;
  assign chain_valid[0] = ring_in_valid;

  // STATION 0
  det_ring_station #(
    .STATION(0),
    .ADDRESS_BITS(3),
    .REGISTER_COUNT(8'd5)
  ) u_top_station (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .det_reset_ring(det_reset_ring),
    .in_data(chain_data[7:0]),
    .in_valid(chain_valid[0]),
    .out_data(chain_data[15:8]),
    .out_valid(chain_valid[1]),
    .det_clk(det_clk),
    .det_reset(station_reset),
    .cfg_valid(top_cfg_valid),
    .cfg_write(top_cfg_write),
    .cfg_addr(top_cfg_addr),
    .cfg_wdata(top_cfg_wdata),
    .cfg_rdata(top_cfg_rdata)
  );

  det_top_regs u_top_regs (
    .det_clk(det_clk),
    .det_reset(det_reset),
    .cfg_valid(top_cfg_valid),
    .cfg_write(top_cfg_write),
    .cfg_addr(top_cfg_addr),
    .cfg_wdata(top_cfg_wdata),
    .cfg_rdata(top_cfg_rdata),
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

  // TILE STATIONS
  genvar tile;
  generate
    for (tile = 0; tile < 8; tile = tile + 1) begin : g_tile_station
      det_ring_station #(
        .STATION(tile + 1),
        .ADDRESS_BITS(5),
        .REGISTER_COUNT(8'd32)
      ) u_station (
        .ring_clk(ring_clk),
        .ring_reset(ring_reset),
        .det_reset_ring(det_reset_ring),
        .in_data(chain_data[8*tile+15:8*tile+8]),
        .in_valid(chain_valid[tile+1]),
        .out_data(chain_data[8*tile+23:8*tile+16]),
        .out_valid(chain_valid[tile+2]),
        .det_clk(det_clk),
        .det_reset(station_reset),
        .cfg_valid(tile_cfg_valid[tile]),
        .cfg_write(tile_cfg_write[tile]),
        .cfg_addr(tile_cfg_addr[5*tile+4:5*tile]),
        .cfg_wdata(tile_cfg_wdata[8*tile+7:8*tile]),
        .cfg_rdata(tile_cfg_rdata[8*tile+7:8*tile])
      );
    end
  endgenerate

  assign ring_out_data = chain_data[79:72];
  assign ring_out_valid = chain_valid[9];

endmodule
