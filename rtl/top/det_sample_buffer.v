// Sample buffer of four single-port banks shared by the packer and the eight feeders.
module det_sample_buffer (
  input det_clk,
  input det_reset,
  input scan_en,

  input [1:0] write_valid,
  input [25:0] write_address,
  input [77:0] write_data,

  input [7:0] read_request,
  input [7:0] read_start,               // one of a window's first three words
  input [7:0] read_urgent,              // the feeder holds less than three words
  input [103:0] read_address,           // 13 bits per feeder
  output [7:0] read_grant,

  output [7:0] return_valid,
  output [311:0] return_data            // 39 bits per feeder
);

  // BANK MAP
  // Words 16 apart fall in neighbouring banks, so the eight running windows read two per bank.
  wire [1:0] write_bank0 = write_address[1:0] + write_address[5:4];
  wire [1:0] write_bank1 = write_address[14:13] + write_address[18:17];

  wire [31:0] request_bank;             // feeder f asks bank b at [4*f+b]

  genvar feeder;
  generate
    for (feeder = 0; feeder < 8; feeder = feeder + 1) begin : g_request
      wire [1:0] bank = read_address[13*feeder +: 2] + read_address[13*feeder+4 +: 2];
      assign request_bank[4*feeder +: 4] = read_request[feeder] ? (4'b0001 << bank) : 4'b0000;
    end
  endgenerate

  wire [31:0] grant_matrix;             // feeder f granted by bank b at [8*b+f]
  wire [155:0] bank_rdata;
  wire [3:0] reading;
  wire [11:0] reading_feeder;

  // BANKS
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      wire write_hit0 = write_valid[0] & (write_bank0 == bank);
      wire write_hit1 = write_valid[1] & (write_bank1 == bank);
      wire write_hit = write_hit0 | write_hit1;

      wire [7:0] asking;
      genvar f;
      for (f = 0; f < 8; f = f + 1) begin : g_asking
        assign asking[f] = request_bank[4*f + bank];
      end

      // ROUND ROBIN
      // Search starts one past the last feeder served. A write takes the bank for the cycle.
      // A window's first words go first, then urgent requests, because a steady prefetch has
      // many cycles of slack and a start has almost none.
      reg [2:0] last_served;
      wire [7:0] start_asking = asking & read_start;
      wire [7:0] urgent_asking = asking & read_urgent;
      wire [7:0] candidates = (|start_asking) ? start_asking : ((|urgent_asking) ? urgent_asking : asking);
      wire [15:0] asking_twice = {candidates, candidates};
      wire [7:0] window = 8'(asking_twice >> (last_served + 3'd1));
      reg [2:0] offset;
      integer k;

      always @(*) begin
        offset = 3'd0;
        for (k = 7; k >= 0; k = k - 1) begin
          if (window[k]) begin
            offset = k[2:0];
          end
        end
      end

      wire read_go = (|asking) & ~write_hit;
      wire [2:0] winner = last_served + 3'd1 + offset;

      assign grant_matrix[8*bank +: 8] = read_go ? (8'b0000_0001 << winner) : 8'b0000_0000;

      always @(posedge det_clk) begin
        if (det_reset) begin
          last_served <= 3'd0;
        end else if (read_go) begin
          last_served <= winner;
        end
      end

      // MACRO PINS
      wire [10:0] read_word = read_address[13*winner+2 +: 11];
      wire [10:0] write_word = write_hit0 ? write_address[12:2] : write_address[25:15];
      wire [38:0] write_word_data = write_hit0 ? write_data[38:0] : write_data[77:39];

      det_sram_2048x39 u_ram (
        .clk(det_clk),
        .ce(write_hit | read_go),
        .we(write_hit),
        .addr(write_hit ? write_word : read_word),
        .wdata(write_word_data),
        .rdata(bank_rdata[39*bank +: 39])
      );

      reg read_out;
      reg [2:0] read_out_feeder;

      always @(posedge det_clk) begin
        if (det_reset) begin
          read_out <= 1'b0;
        end else begin
          read_out <= read_go;
        end
        read_out_feeder <= winner;
      end

      assign reading[bank] = read_out;
      assign reading_feeder[3*bank +: 3] = read_out_feeder;
    end
  endgenerate

  generate
    for (feeder = 0; feeder < 8; feeder = feeder + 1) begin : g_grant
      assign read_grant[feeder] = grant_matrix[feeder] | grant_matrix[8 + feeder] | grant_matrix[16 + feeder] | grant_matrix[24 + feeder];
    end
  endgenerate

  // RETURN REGISTERS
  // The macro output is X outside a read cycle, so only the bank that read for this feeder is taken.
  generate
    for (feeder = 0; feeder < 8; feeder = feeder + 1) begin : g_return
      wire [3:0] hit;
      genvar b;
      for (b = 0; b < 4; b = b + 1) begin : g_hit
        assign hit[b] = reading[b] & (reading_feeder[3*b +: 3] == feeder);
      end

      wire [38:0] selected = ({39{hit[0]}} & bank_rdata[38:0]) | ({39{hit[1]}} & bank_rdata[77:39]) | ({39{hit[2]}} & bank_rdata[116:78]) | ({39{hit[3]}} & bank_rdata[155:117]);
      wire return_clk;
      reg [38:0] word;

      det_clock_gate u_gate (
        .clk(det_clk),
        .enable(|hit),
        .scan_en(scan_en),
        .gated_clk(return_clk)
      );

      always @(posedge return_clk) begin
        word <= selected;
      end

      reg word_valid;

      always @(posedge det_clk) begin
        if (det_reset) begin
          word_valid <= 1'b0;
        end else begin
          word_valid <= |hit;
        end
      end

      assign return_valid[feeder] = word_valid;
      assign return_data[39*feeder +: 39] = word;
    end
  endgenerate

endmodule
