// Backup engine of one lane around its 256 x 32 SRAM. The SRAM serves the
// block-reset clear, the lane's save beats, restore reads and host accesses,
// which the command checks keep apart, so the port needs no arbitration. A
// restore holds restoring, and one cycle later load_active, for 8R + 16
// cycles and reads from the seventh cycle on, so that the lane takes beat k
// eight cycles after it first sees load_active.
module ec_backup (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear_active,
  input  logic [7:0]  clear_address,
  input  logic [1:0]  rate,

  // commands and host access
  input  logic        save_start,
  input  logic        restore_start,
  input  logic        abort,
  input  logic        host_enable,
  input  logic        host_write,
  input  logic [7:0]  host_address,
  input  logic [31:0] host_data,
  output logic [31:0] host_read_data,
  output logic        saving,
  output logic        restoring,

  // lane
  output logic        cfg_save,
  input  logic        save_valid,
  input  logic [6:0]  save_index,
  input  logic [31:0] save_data,
  output logic        load_active,
  output logic        load_valid,
  output logic [6:0]  load_index,
  output logic [31:0] load_data
);

  logic [7:0]  base;
  logic [6:0]  last_index;
  logic [7:0]  read_end;
  logic [7:0]  restore_last;
  logic        save_pending;
  logic        beat_valid;
  logic [6:0]  beat_index;
  logic [31:0] beat_data;
  logic        save_write;
  logic        save_done;
  logic [7:0]  restore_count;
  logic        restore_done;
  logic        read_enable;
  logic [6:0]  read_index;
  logic        read_returning;
  logic [6:0]  returning_index;
  logic [6:0]  word_index;
  logic [7:0]  word_address;
  logic        host_write_enable;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;

  // layout of the current rate
  always_comb begin
    case (rate)
      2'd1: begin
        base           = 8'd32;
        last_index     = 7'd63;
        read_end       = 8'd71;
        restore_last = 8'd79;
      end
      2'd2: begin
        base           = 8'd96;
        last_index     = 7'd127;
        read_end       = 8'd135;
        restore_last = 8'd143;
      end
      default: begin
        base           = 8'd0;
        last_index     = 7'd31;
        read_end       = 8'd39;
        restore_last = 8'd47;
      end
    endcase
  end

  // save beats from the lane
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= save_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_index <= save_index;
    beat_data  <= save_data;
  end

  // Beats that arrive after an abort are dropped, because saving is low.
  assign save_write = saving && beat_valid;
  assign save_done  = save_write && beat_index == last_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      saving       <= 1'b0;
      save_pending <= 1'b0;
      cfg_save     <= 1'b0;
    end else begin
      if (save_start) begin
        saving <= 1'b1;
      end else if (abort || save_done) begin
        saving <= 1'b0;
      end
      save_pending <= save_start;
      cfg_save     <= save_pending;
    end
  end

  // restore sequence
  assign restore_done = restore_count == restore_last;
  assign read_enable  = restoring && restore_count >= 8'd7 && restore_count < read_end;
  assign read_index   = restore_count[6:0] - 7'd7;

  always_ff @(posedge clk) begin
    if (reset) begin
      restoring     <= 1'b0;
      restore_count <= '0;
    end else if (restore_start) begin
      restoring     <= 1'b1;
      restore_count <= '0;
    end else if (abort || restore_done) begin
      restoring <= 1'b0;
    end else if (restoring) begin
      restore_count <= restore_count + 8'd1;
    end
  end

  // load beats to the lane, one cycle after each SRAM read
  always_ff @(posedge clk) begin
    if (reset) begin
      load_active    <= 1'b0;
      read_returning <= 1'b0;
      load_valid     <= 1'b0;
    end else begin
      load_active    <= restoring;
      read_returning <= read_enable;
      load_valid     <= read_returning && restoring;
    end
  end

  always_ff @(posedge clk) begin
    returning_index <= read_index;
    load_index      <= returning_index;
    load_data       <= ram_read_data;
  end

  // SRAM port
  assign word_index        = save_write ? beat_index : read_index;
  assign word_address      = base + {1'b0, word_index};
  assign host_write_enable = host_enable && host_write;
  assign ram_enable        = clear_active || save_write || read_enable || host_enable;
  assign ram_write         = clear_active || save_write || host_write_enable;
  assign ram_address       = clear_active               ? clear_address :
                             save_write || read_enable ? word_address  :
                                                         host_address;
  assign ram_write_data    = save_write ? beat_data : host_write_enable ? host_data : 32'd0;
  assign host_read_data    = ram_read_data;

  ec_backup_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

endmodule
