// Reset synchronizers for the det_clk and ring_clk domains, and the det_clk reset shown to the stations.
module det_reset (
  input det_clk,
  input det_rst_n,
  input ring_clk,
  input ring_rst_n,
  output det_reset,
  output ring_reset,
  output det_reset_ring,
  output station_reset
);

  wire det_running;
  wire ring_running;
  wire echo_det;

  // PIN SYNCHRONIZERS
  det_sync u_det_sync (
    .clk(det_clk),
    .d(det_rst_n),
    .q(det_running)
  );

  det_sync u_ring_sync (
    .clk(ring_clk),
    .d(ring_rst_n),
    .q(ring_running)
  );

  assign det_reset = ~det_running;
  assign ring_reset = ~ring_running;

  // RESET ANNOUNCEMENT
  // A det_clk reset stays announced to the ring side until the ring side has echoed it, and the
  // stations' det_clk side stays in reset until then. A pulse shorter than a ring_clk cycle then still
  // aborts every waiting access before a station can make one. An echo left high by an earlier reset
  // must fall first, or it would end the new announcement before the ring side has seen it.
  reg announce;
  reg clearing;
  reg echo;

  always @(posedge det_clk) begin
    if (!det_running) begin
      announce <= ~(echo_det & ~announce);
      clearing <= echo_det & ~announce;
    end else if (clearing && !echo_det) begin
      announce <= 1'b1;
      clearing <= 1'b0;
    end else if (announce && echo_det) begin
      announce <= 1'b0;
    end
  end

  det_sync u_announce_sync (
    .clk(ring_clk),
    .d(announce),
    .q(det_reset_ring)
  );

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      echo <= 1'b0;
    end else begin
      echo <= det_reset_ring;
    end
  end

  det_sync u_echo_sync (
    .clk(det_clk),
    .d(echo),
    .q(echo_det)
  );

  // det_reset itself too, since announce rises one cycle after it and a station must not start an
  // access in the cycle in which the registers it writes are reset
  assign station_reset = det_reset | announce | clearing;

endmodule
