// Configuration packet decoder. Beats are registered at the north edge, and a
// whole packet is presented to the register file in the cycle after its last
// beat, so that its effect and the status beat are both registered on the
// next edge. A read's data beat follows the status beat. cfg_in_ready drops
// after a packet's last beat and rises again once the host has taken the
// last response beat.
module ec_cfg_decoder (
  input  logic             clk,
  input  logic             reset,
  input  logic             init_done,

  // north stream
  input  logic [31:0]      cfg_in_data,
  input  logic             cfg_in_valid,
  output logic             cfg_in_ready,
  output logic [31:0]      cfg_out_data,
  output logic             cfg_out_valid,
  input  logic             cfg_out_ready,
  output logic             started,

  // register file
  output logic             request,
  output logic [3:0]       opcode,
  output logic [3:0]       index,
  output logic [7:0]       address,
  output logic [31:0]      data,
  input  logic [1:0]       code,
  input  logic [31:0]      read_data,
  input  logic [7:0][31:0] backup_read_data
);

  localparam logic [3:0] OP_REG_WRITE    = 4'd1;
  localparam logic [3:0] OP_REG_READ     = 4'd2;
  localparam logic [3:0] OP_BACKUP_WRITE = 4'd3;
  localparam logic [3:0] OP_BACKUP_READ  = 4'd4;
  localparam logic [1:0] CODE_OK         = 2'd0;
  localparam logic [1:0] CODE_MALFORMED  = 2'd2;

  logic        beat_taken;
  logic        two_beats;
  logic        last_beat;
  logic        expect_data;
  logic [31:0] header;
  logic        packet_valid;
  logic        known_opcode;
  logic        format_ok;
  logic [1:0]  status_code;
  logic        read_packet;
  logic        busy;
  logic        busy_next;
  logic        response_done;
  logic        data_pending;
  logic        data_from_backup;
  logic [31:0] register_data;
  logic [31:0] second_beat;

  // beats at the pins
  assign beat_taken = cfg_in_valid && cfg_in_ready;
  assign two_beats  = cfg_in_data[31:28] == OP_REG_WRITE || cfg_in_data[31:28] == OP_BACKUP_WRITE;
  assign last_beat  = beat_taken && (expect_data || !two_beats);

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_data  <= 1'b0;
      packet_valid <= 1'b0;
    end else begin
      if (beat_taken) begin
        expect_data <= !expect_data && two_beats;
      end
      packet_valid <= last_beat;
    end
  end

  // header and data beats
  always_ff @(posedge clk) begin
    if (beat_taken && !expect_data) begin
      header <= cfg_in_data;
    end
    if (beat_taken && expect_data) begin
      data <= cfg_in_data;
    end
  end

  assign opcode  = header[31:28];
  assign index   = header[27:24];
  assign address = header[23:16];

  // packet format
  assign known_opcode = opcode >= OP_REG_WRITE && opcode <= OP_BACKUP_READ;
  assign format_ok    = known_opcode && header[15:0] == 16'h0000;
  assign request      = packet_valid && format_ok;
  assign status_code  = format_ok ? code : CODE_MALFORMED;
  assign read_packet  = opcode == OP_REG_READ || opcode == OP_BACKUP_READ;

  // response beats
  assign response_done = cfg_out_valid && cfg_out_ready && !data_pending;
  assign second_beat   = data_from_backup ? backup_read_data[index[2:0]] : register_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_out_valid <= 1'b0;
      cfg_out_data  <= '0;
      data_pending  <= 1'b0;
    end else if (packet_valid) begin
      cfg_out_valid <= 1'b1;
      cfg_out_data  <= {header[31:16], 14'h0000, status_code};
      data_pending  <= read_packet;
    end else if (cfg_out_valid && cfg_out_ready) begin
      if (data_pending) begin
        cfg_out_data <= second_beat;
        data_pending <= 1'b0;
      end else begin
        cfg_out_valid <= 1'b0;
      end
    end
  end

  // A backup read's data is taken straight from the SRAM output, which holds
  // it because no other read of that SRAM can start before the packet ends.
  always_ff @(posedge clk) begin
    if (packet_valid) begin
      data_from_backup <= opcode == OP_BACKUP_READ && status_code == CODE_OK;
      register_data    <= (opcode == OP_REG_READ && status_code == CODE_OK) ? read_data : '0;
    end
  end

  // input flow control
  assign busy_next = last_beat || (busy && !response_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy         <= 1'b0;
      cfg_in_ready <= 1'b0;
      started      <= 1'b0;
    end else begin
      busy         <= busy_next;
      cfg_in_ready <= init_done && !busy_next;
      started      <= started || init_done;
    end
  end

endmodule
