// Ring station that forwards packets and performs its own accesses in the det_clk domain.
module det_ring_station #(
  parameter STATION = 1,
  parameter ADDRESS_BITS = 5,
  parameter [7:0] REGISTER_COUNT = 8'd32
) (
  input ring_clk,
  input ring_reset,
  input det_reset_ring,
  input [7:0] in_data,
  input in_valid,
  output reg [7:0] out_data,
  output reg out_valid,

  input det_clk,
  input det_reset,
  output reg cfg_valid,
  output reg cfg_write,
  output reg [ADDRESS_BITS-1:0] cfg_addr,
  output reg [7:0] cfg_wdata,
  input [7:0] cfg_rdata
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] COLLECT = 3'd1;
  localparam [2:0] START = 3'd2;
  localparam [2:0] WAIT = 3'd3;
  localparam [2:0] SEND_COMMAND = 3'd4;
  localparam [2:0] SEND_ADDRESS = 3'd5;
  localparam [2:0] SEND_DATA = 3'd6;
  localparam [2:0] SEND_STATUS = 3'd7;

  localparam [1:0] DONE = 2'd1;
  localparam [1:0] NO_REGISTER = 2'd2;
  localparam [1:0] IN_RESET = 2'd3;

  // RING SIDE
  reg [2:0] state;
  reg [1:0] byte_count;
  reg dropping;
  reg request;                      // held high from START until the acknowledge or an abort
  reg [7:0] packet_command;
  reg [7:0] packet_address;
  reg [7:0] packet_data;
  reg [1:0] packet_status;
  reg [7:0] response_byte;

  // DET SIDE
  reg armed;                        // the request has been seen low since the det_clk reset
  reg acknowledge;
  reg request_stale;
  reg [2:0] read_delay;
  reg [7:0] read_data;

  wire request_synced;
  wire acknowledge_synced;

  // HANDSHAKE SYNCHRONIZERS
  det_sync u_request_sync (
    .clk(det_clk),
    .d(request),
    .q(request_synced)
  );

  det_sync u_acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  // PACKET FRAMING
  wire first_byte = in_valid & (byte_count == 2'd0);
  wire last_byte = in_valid & (byte_count == 2'd3);
  wire holding = state != IDLE;
  wire collecting = state == COLLECT;
  wire sending = state[2];
  wire take_packet = first_byte & ~holding & (in_data[3:0] == STATION[3:0]);
  wire drop_packet = first_byte & holding;
  wire forward = in_valid & ~take_packet & ~drop_packet & ~dropping & ~collecting;

  // ACCESS OUTCOME
  // An address beyond the station's registers is answered with NO_REGISTER at once. It needs no det_clk
  // access, so it takes priority over IN_RESET.
  wire waiting = (state == START) | (state == WAIT);
  wire bad_address = collecting & last_byte & (packet_address >= REGISTER_COUNT);
  wire abort = waiting & det_reset_ring;
  wire finish = (state == WAIT) & ~det_reset_ring & acknowledge_synced;
  wire raise_request = waiting & ~det_reset_ring & ~acknowledge_synced;

  always @(*) begin
    case (state[1:0])
      2'd0: response_byte = packet_command;
      2'd1: response_byte = packet_address;
      2'd2: response_byte = (packet_status == DONE) ? packet_data : 8'd0;   // a write returns its own data
      2'd3: response_byte = {6'd0, packet_status};
    endcase
  end

  // RING CONTROL
  always @(posedge ring_clk) begin
    if (ring_reset) begin
      state <= IDLE;
      byte_count <= 2'd0;
      dropping <= 1'b0;
      request <= 1'b0;
      out_valid <= 1'b0;
      out_data <= 8'd0;
    end else begin
      if (in_valid)
        byte_count <= byte_count + 2'd1;

      if (drop_packet)
        dropping <= 1'b1;
      else if (last_byte)
        dropping <= 1'b0;

      request <= raise_request;

      // Data is zero whenever out_valid is low.
      out_valid <= forward | sending;
      if (forward)
        out_data <= in_data;
      else if (sending)
        out_data <= response_byte;
      else
        out_data <= 8'd0;

      case (state)
        IDLE:
          if (take_packet)
            state <= COLLECT;
        COLLECT:
          if (bad_address)
            state <= SEND_COMMAND;
          else if (last_byte)
            state <= START;
        START:
          if (abort)
            state <= SEND_COMMAND;
          else if (raise_request)
            state <= WAIT;
        WAIT:
          if (abort | finish)
            state <= SEND_COMMAND;
        SEND_COMMAND:
          state <= SEND_ADDRESS;
        SEND_ADDRESS:
          state <= SEND_DATA;
        SEND_DATA:
          state <= SEND_STATUS;
        SEND_STATUS:
          state <= IDLE;
      endcase
    end
  end

  // FORWARD AND RESPONSE CHECK
  // A packet that starts while the station holds its own is dropped, so a forwarded byte never meets a response byte.
`ifndef SYNTHESIS
  // Checks wait for a reset of four cycles, since a simulation may start from any
  // state and the synchronizer may hold a short pulse of its own
  reg [2:0] reset_cycles = 3'd0;
  wire checks_armed = reset_cycles[2];

  always @(posedge ring_clk) begin
    if (ring_reset && !checks_armed)
      reset_cycles <= reset_cycles + 3'd1;
    else if (!ring_reset && !checks_armed)
      reset_cycles <= 3'd0;
  end

  always @(posedge ring_clk) begin
    if (!ring_reset && checks_armed)
      assert (!(forward && sending));
  end
`endif

  // RING PACKET REGISTERS
  // Address and data stay unchanged while the request is high, so an abort leaves them and the answer
  // carries DATA 0x00 for every status but DONE. Read data and the stale flag are taken from the
  // det_clk side only once the acknowledge has passed its synchronizer.
  always @(posedge ring_clk) begin
    if (take_packet)
      packet_command <= in_data;

    if (collecting & in_valid & (byte_count == 2'd1))
      packet_address <= in_data;

    if (collecting & in_valid & (byte_count == 2'd2))
      packet_data <= in_data;
    else if (finish & ~packet_command[7] & ~request_stale)
      packet_data <= read_data;

    if (bad_address)
      packet_status <= NO_REGISTER;
    else if (abort)
      packet_status <= IN_RESET;
    else if (finish)
      packet_status <= request_stale ? IN_RESET : DONE;
  end

  // DET SIDE HANDSHAKE
  // A request seen high before the det_clk side is armed was raised before or during a det_clk reset.
  // It is acknowledged with the stale flag and no access, so the station answers it with IN_RESET.
  wire det_busy = cfg_valid | (read_delay != 3'd0) | acknowledge;
  wire start_access = request_synced & armed & ~det_busy;
  wire reject_request = request_synced & ~armed & ~acknowledge;
  wire read_done = read_delay[2];

  always @(posedge det_clk) begin
    if (det_reset) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
      cfg_valid <= 1'b0;
      read_delay <= 3'd0;
    end else begin
      cfg_valid <= start_access;
      read_delay <= {read_delay[1:0], cfg_valid};

      if (!request_synced)
        armed <= 1'b1;

      if (!request_synced)
        acknowledge <= 1'b0;
      else if (read_done | reject_request)
        acknowledge <= 1'b1;
    end
  end

  // DET SIDE ACCESS REGISTERS
  // The read data is sampled four det_clk cycles after cfg_valid. The request stays low for at least
  // five ring_clk cycles between accesses, which is far longer than an access in flight needs to finish.
  always @(posedge det_clk) begin
    if (start_access) begin
      cfg_write <= packet_command[7];
      cfg_addr <= packet_address[ADDRESS_BITS-1:0];
      cfg_wdata <= packet_data;
    end

    if (read_done)
      read_data <= cfg_rdata;

    if (read_done | reject_request)
      request_stale <= reject_request;
  end

endmodule
