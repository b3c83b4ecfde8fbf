// Lane control. In the clk_mac cycle after each clk_sym edge we decide
// whether the captured word is dropped, ignored, shifted into the history
// only, or run as a pass. A pass reads row slot ^ P in slot order, P being
// the parity of the word it updates, so its own rows are read on odd cycles
// and written back three cycles later on clk_upd. A tag pipeline follows
// every read through the datapath, and the SRAM clear and restore writes
// are sequenced here too.
module ec_lane_ctrl (
  input  logic        clk_mac,
  input  logic        clk_sym,
  input  logic        rst,
  input  logic [1:0]  phase,
  input  logic        realign,

  // captured word and configuration
  input  logic        word_valid,
  input  logic [1:0]  rate,
  input  logic        adapt_en,
  input  logic        soft_reset,
  input  logic        load_active,
  input  logic        load_valid,
  input  logic        flush,

  input  logic        save_read_request,
  input  logic [3:0]  save_read_row,

  output logic        word_edge,
  output logic        ignoring,
  output logic        realign_pending,

  output logic        history_clear,
  output logic        history_shift,
  output logic        pass_start,
  output logic [2:0]  update_word,
  output logic        pass_started,

  output logic        read_enable,
  output logic [3:0]  read_row,
  output logic [15:0] window_select,
  output logic        sample_valid,
  output logic [3:0]  sample_row,
  output logic        update_write,
  output logic        acc_valid,
  output logic        acc_first,
  output logic        result_valid,
  output logic [2:0]  result_word,

  output logic        clear_write,
  output logic [5:0]  clear_row,
  output logic        restore_write,

  output logic        sts_clearing,
  output logic        sts_overrun
);

  // word admission and epoch state
  logic [2:0]  since_taken;
  logic [3:0]  flush_count;
  logic [5:0]  ignore_count;
  logic [2:0]  epoch_count;
  logic        epoch_wrapped;
  logic [4:0]  history_count;
  logic        overrun_flag;

  // pass state
  logic        pass_reading;
  logic [3:0]  slot;
  logic [3:0]  pass_last;
  logic        parity;
  logic        do_update;
  logic [2:0]  pass_word;

  // read port and tag pipeline, stage k for the read made k-1 edges ago
  logic        read_pass;
  logic        read_spec;
  logic        read_engine;
  logic        tag0_first;
  logic        tag0_last;
  logic        tag0_own;
  logic [6:1]  tag_valid;
  logic [5:1]  tag_first;
  logic [6:1]  tag_last;
  logic [2:1]  tag_own;
  logic [2:1]  tag_read;
  logic [3:0]  tag_row [1:2];
  logic [15:0] tag_select;
  logic [2:0]  tag_word [1:6];

  logic        clear_active;
  logic [5:0]  clear_count;
  logic [1:0]  last_phase;

  logic        kill;
  logic        word_seen;
  logic        spacing_ok;
  logic        admitted;
  logic        overrun;
  logic        take;
  logic        history_only;
  logic        pass_now;
  logic [2:0]  delay_less_one;
  logic [3:0]  rows_less_one;
  logic        epoch_ready;
  logic        history_ready;
  logic        spec_allowed;
  logic        spec_parity;
  logic        upd_seen;

  // clk_sym edge seen, phase 3 meaning one comes next
  always_ff @(posedge clk_mac) begin
    if (rst) begin
      word_edge  <= 1'b0;
      last_phase <= 2'd0;
    end else begin
      word_edge  <= (phase == 2'd3);
      last_phase <= phase;
    end
  end

  // clk_upd edge just passed (phase left 1 or 3)
  assign upd_seen = last_phase[0] && (phase != last_phase);

  // rate decode
  always_comb begin
    if (rate[1]) begin
      delay_less_one = 3'd2;
      rows_less_one  = 4'd15;
    end else if (rate[0]) begin
      delay_less_one = 3'd3;
      rows_less_one  = 4'd7;
    end else begin
      delay_less_one = 3'd4;
      rows_less_one  = 4'd3;
    end
  end

  // word decision, in the cycle after the clk_sym edge
  assign ignoring     = soft_reset || (ignore_count != 6'd0);
  assign kill         = realign || (word_edge && soft_reset);
  assign word_seen    = word_edge && word_valid;
  assign spacing_ok   = !(rate[1] ? (since_taken < 3'd4) : (rate[0] && since_taken < 3'd2));
  assign admitted     = word_seen && spacing_ok;
  assign overrun      = word_seen && !spacing_ok;
  assign take         = admitted && !ignoring;
  assign history_only = flush || load_active || (flush_count != 4'd0);
  assign pass_now     = take && !history_only && read_spec && !realign;

  assign epoch_ready   = epoch_wrapped || (epoch_count >= delay_less_one);
  assign history_ready = history_count >= (5'd24 + 5'(delay_less_one));

  assign history_clear = word_edge && soft_reset;
  assign history_shift = take;
  assign pass_start    = pass_now;
  assign update_word   = epoch_count - delay_less_one;

  always_ff @(posedge clk_mac) begin
    if (rst) begin
      since_taken   <= 3'd4;
      flush_count   <= '0;
      ignore_count  <= 6'd40;
      epoch_count   <= '0;
      epoch_wrapped <= 1'b0;
      history_count <= '0;
      overrun_flag  <= 1'b0;
      pass_started  <= 1'b0;
    end else if (word_edge) begin
      if (admitted) begin
        since_taken <= 3'd1;
      end else if (since_taken != 3'd4) begin
        since_taken <= since_taken + 3'd1;
      end

      if (load_active) begin
        flush_count <= 4'd8;
      end else if (flush) begin
        flush_count <= 4'd7;
      end else if (flush_count != 4'd0) begin
        flush_count <= flush_count - 4'd1;
      end

      if (soft_reset) begin
        ignore_count <= 6'd39;
      end else if (ignore_count != 6'd0) begin
        ignore_count <= ignore_count - 6'd1;
      end

      if (ignoring || history_only) begin
        epoch_count   <= '0;
        epoch_wrapped <= 1'b0;
      end else if (pass_now) begin
        epoch_count <= epoch_count + 3'd1;
        if (epoch_count == 3'd7) begin
          epoch_wrapped <= 1'b1;
        end
      end

      if (ignoring) begin
        history_count <= '0;
      end else if (take && history_count != 5'd31) begin
        history_count <= history_count + 5'd1;
      end

      overrun_flag <= overrun;
      pass_started <= pass_now;
    end
  end

  // The first row of a pass is addressed on the clk_sym edge, before the
  // word is known, unless a pass is still reading or no pass can start.
  assign spec_allowed = !pass_reading && !load_active && (ignore_count == 6'd0) &&
                        (flush_count == 4'd0);
  assign spec_parity  = epoch_count[0] ^ (rate == 2'd1);

  always_ff @(posedge clk_mac) begin
    if (rst || kill) begin
      pass_reading <= 1'b0;
      read_pass    <= 1'b0;
      read_spec    <= 1'b0;
      read_engine  <= 1'b0;
      tag0_first   <= 1'b0;
      tag0_last    <= 1'b0;
      tag0_own     <= 1'b0;
      slot         <= '0;
      read_row     <= '0;
    end else if (pass_now) begin
      pass_reading <= 1'b1;
      read_pass    <= 1'b1;
      read_spec    <= 1'b0;
      read_engine  <= 1'b0;
      tag0_first   <= 1'b0;
      tag0_last    <= 1'b0;
      tag0_own     <= 1'b0;
      slot         <= 4'd1;
      read_row     <= 4'd1 ^ {3'd0, parity};
    end else if (pass_reading) begin
      pass_reading <= (slot + 4'd1 != pass_last);
      read_pass    <= 1'b1;
      read_spec    <= 1'b0;
      read_engine  <= 1'b0;
      tag0_first   <= 1'b0;
      tag0_last    <= (slot + 4'd1 == pass_last);
      tag0_own     <= slot[0];
      slot         <= slot + 4'd1;
      read_row     <= (slot + 4'd1) ^ {3'd0, parity};
    end else if (phase == 2'd3 && spec_allowed) begin
      read_pass    <= 1'b0;
      read_spec    <= 1'b1;
      read_engine  <= 1'b0;
      tag0_first   <= 1'b1;
      tag0_last    <= 1'b0;
      tag0_own     <= 1'b1;
      slot         <= '0;
      read_row     <= {3'd0, spec_parity};
    end else if (save_read_request) begin
      read_pass    <= 1'b0;
      read_spec    <= 1'b0;
      read_engine  <= 1'b1;
      tag0_first   <= 1'b0;
      tag0_last    <= 1'b0;
      tag0_own     <= 1'b0;
      read_row     <= save_read_row;
    end else begin
      read_pass    <= 1'b0;
      read_spec    <= 1'b0;
      read_engine  <= 1'b0;
      tag0_first   <= 1'b0;
      tag0_last    <= 1'b0;
      tag0_own     <= 1'b0;
    end
  end

  // pass parameters, fixed at the start of the pass
  always_ff @(posedge clk_mac) begin
    if (rst) begin
      parity    <= 1'b0;
      pass_last <= 4'd3;
      do_update <= 1'b0;
      pass_word <= '0;
    end else begin
      if (phase == 2'd3 && spec_allowed && !pass_reading) begin
        parity <= spec_parity;
      end
      if (pass_now) begin
        pass_last <= rows_less_one;
        do_update <= adapt_en && epoch_ready && history_ready;
        pass_word <= epoch_count;
      end
    end
  end

  // The engine's own reads stay off clk_upd edges (odd phase before the
  // edge), so they never meet a write of any writer.
  assign read_enable = read_pass || read_spec || (read_engine && !phase[0]);

  // tag pipeline
  always_ff @(posedge clk_mac) begin
    if (rst || kill) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[5:1], read_spec ? pass_now : read_pass};
    end
  end

  always_ff @(posedge clk_mac) begin
    if (rst) begin
      tag_read <= '0;
    end else begin
      tag_read <= {tag_read[1], read_enable};
    end
  end

  always_ff @(posedge clk_mac) begin
    tag_first   <= {tag_first[4:1], tag0_first};
    tag_last    <= {tag_last[5:1], tag0_last};
    tag_own     <= {tag_own[1], tag0_own};
    tag_row[1]  <= read_row;
    tag_select  <= 16'd1 << read_row;
    tag_row[2]  <= tag_row[1];
    tag_word[1] <= pass_word;
    for (int stage = 2; stage <= 6; stage++) begin
      tag_word[stage] <= tag_word[stage - 1];
    end
  end

  assign window_select = tag_select;
  assign sample_valid = tag_read[2];
  assign sample_row   = tag_row[2];
  assign update_write = tag_valid[2] && tag_own[2] && do_update && !kill;
  assign acc_valid    = tag_valid[5];
  assign acc_first    = tag_first[5];
  assign result_valid = tag_valid[6] && tag_last[6];
  assign result_word  = tag_word[6];

  // SRAM clear, one row per clk_upd edge, after a block or soft reset
  always_ff @(posedge clk_mac) begin
    if (rst) begin
      clear_active <= 1'b1;
      clear_count  <= '0;
    end else begin
      clear_active <= clear_write;
      clear_count  <= clear_row;
    end
  end

  // The write port register is loaded with the counter's next value, one
  // cycle ahead of the clk_upd edge that writes it.
  always_comb begin
    if (word_edge && soft_reset) begin
      clear_write = 1'b1;
      clear_row   = '0;
    end else if (clear_active && upd_seen) begin
      clear_write = (clear_count != 6'd63);
      clear_row   = clear_count + 6'd1;
    end else begin
      clear_write = clear_active;
      clear_row   = clear_count;
    end
  end

  assign restore_write = load_valid && load_active && !ignoring && !clear_active;

  // realignment, flushed at the next clk_sym edge
  always_ff @(posedge clk_mac) begin
    if (rst) begin
      realign_pending <= 1'b0;
    end else if (realign) begin
      realign_pending <= 1'b1;
    end else if (phase == 2'd3) begin
      realign_pending <= 1'b0;
    end
  end

  // status outputs
  always_ff @(posedge clk_sym) begin
    if (rst) begin
      sts_clearing <= 1'b1;
      sts_overrun  <= 1'b0;
    end else begin
      sts_clearing <= (ignore_count != 6'd0);
      sts_overrun  <= overrun_flag;
    end
  end

endmodule
