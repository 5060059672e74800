// Frame alignment, dwell and symbol scheduling, and lane-group read control.
module srch_sequencer #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Chip words
  input  logic        word_valid,
  input  logic        word_frame,
  input  logic        word_misphase,
  input  logic        lost_frame,      // a strobe whose half word was discarded
  input  logic        lost_misphase,
  input  logic [9:0]  write_pointer,

  // Settings
  input  logic [15:0] cfg_window,
  input  logic [7:0]  cfg_dwell,
  input  logic [31:0] cfg_threshold,
  input  logic [3:0]  cfg_ratio,

  // Code generator
  input  logic        code_keep,
  input  logic [12:0] code_prepared,
  input  logic        code_ready,
  output logic        code_dwell_start,
  output logic        code_load,
  output logic [7:0]  code_jumps,
  output logic        code_symbol,
  output logic        code_restart,
  output logic        code_group,

  // Sample buffer reads
  output logic        rd_valid,
  output logic [9:0]  rd_addr,

  // Correlator
  output logic        lane_first,
  output logic        lane_last,
  output logic [3:0]  tag_group,
  output logic        tag_second,
  output logic        tag_sigma,
  output logic        tag_first_pair,
  output logic        tag_bank,
  output logic        tag_dwell_last,

  // Dwell context
  output logic        ctx_valid,
  output logic        ctx_bank,
  output logic [12:0] ctx_code,
  output logic [15:0] ctx_window,
  output logic [7:0]  ctx_pairs,
  output logic [31:0] ctx_threshold,
  output logic [3:0]  ctx_ratio,

  // Status
  output logic        st_aligned,
  output logic [12:0] st_active_code,
  output logic [15:0] st_realigns,
  output logic [15:0] st_symbol_cycles
);

  // LANES must be even, so every lane group starts on the first sample of a
  // chip word and the fixed lane taps hold.
  if (LANES % 2 != 0 || LANES < 24 || LANES > 32) begin : g_lanes_check
    $fatal(1, "srch_sequencer: LANES must be even and within 24 to 32");
  end

  localparam int HALF  = LANES / 2;
  localparam int READS = 256 + HALF - 1;       // words read per lane group
  localparam logic signed [17:0] LEAD = 18'(8 * LANES + 254);
  localparam logic [16:0] FRAME = 17'd38400;

  // FRAME COUNT
  logic        strobe;
  logic        in_line;
  logic        restart_dwell;
  logic        lost_realign;
  logic        dwell_aligned;  // a strobe's word has completed since reset
  logic [15:0] frame_count;   // frame position of the last word
  logic        frame_last;    // frame_count is 38,399

  assign strobe        = word_valid && word_frame;
  assign in_line       = st_aligned && frame_last && !word_misphase;
  assign restart_dwell = strobe && !in_line;
  // A strobe whose word never completes aligns or realigns all the same. The
  // strobe that discarded its half word restarts the dwell when its own word
  // completes (or is itself lost).
  assign lost_realign  = lost_frame && !(st_aligned && frame_last && !lost_misphase);

  // DWELL CLOCK
  // The frame count, the dwell-start arithmetic, the next symbol, the dwell
  // settings and the status registers hold between chip words, symbol starts
  // and dwell starts, so they share one gated clock.
  logic dwell_clk;
  logic dwell_enable;

  srch_clock_gate u_dwell_gate (
    .clk         (clk),
    .enable      (dwell_enable),
    .scan_enable (scan_en),
    .gclk        (dwell_clk)
  );

  always_ff @(posedge dwell_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      frame_last  <= 1'b0;
    end else if (word_valid) begin
      if (restart_dwell || frame_last) begin
        frame_count <= '0;
        frame_last  <= 1'b0;
      end else begin
        frame_count <= frame_count + 16'd1;
        frame_last  <= frame_count == 16'd38398;
      end
    end
  end

  // A lost aligning strobe shows in STATUS at once, but symbols start only
  // after the dwell start that the next strobe's word brings. Until then the
  // next symbol's state is that of the reset.
  always_ff @(posedge dwell_clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_aligned <= 1'b0;
    end else if (restart_dwell) begin
      dwell_aligned <= 1'b1;
    end
  end

  always_ff @(posedge dwell_clk or negedge rst_n) begin
    if (!rst_n) begin
      st_aligned  <= 1'b0;
      st_realigns <= '0;
    end else if (restart_dwell || lost_realign) begin
      st_aligned <= 1'b1;
      if (st_aligned && st_realigns != 16'hffff) begin
        st_realigns <= st_realigns + 16'd1;
      end
    end
  end

  // NEXT SYMBOL
  // The next symbol to process is held as its buffer address, its frame
  // position, its index in the frame and the number of words still to be
  // written before its last chip is in the buffer, minus one.
  logic [9:0]         next_address;
  logic [15:0]        next_position;
  logic [7:0]         next_symbol;
  logic signed [17:0] next_wait;
  logic [7:0]         pairs_left;
  logic               pair_first;
  logic               dwell_bank;
  logic               symbol_second;       // tags of the symbol being read
  logic               symbol_sigma;
  logic               symbol_first_pair;
  logic               symbol_bank;
  logic               symbol_dwell_last;

  logic        running;
  logic        start;
  logic        start_last;     // the starting symbol ends its dwell
  logic        advance;        // move to the symbol after the one started
  logic        dwell_trigger;  // a dwell starts, its settings are taken now
  logic        dwell_by_strobe;
  logic [2:0]  calc_stage;     // dwell-start arithmetic, 0 when idle
  logic        apply;
  logic signed [17:0] wait_step;   // added to the wait count in the next cycle

  // DWELL-START ARITHMETIC
  // Symbols lie on chips F + W + 256 j. The first symbol of a dwell is the
  // first one with an even j at or after the bound, which is at most 511
  // chips after it. Because a frame is 75 times 512 chips, the distance
  // follows from the bound's frame position alone.
  logic [15:0] window_mod;     // window start modulo a frame
  logic [8:0]  delta;          // bound to first symbol, in chips
  logic [8:0]  delta_less;     // delta - 1
  logic [16:0] position_sum;
  logic [15:0] position_new;
  logic signed [17:0] symbol_offset;
  logic [7:0]  symbol_new;

  assign start_last = next_symbol[0] && pairs_left == 8'd1;
  assign start      = dwell_aligned && calc_stage == 3'd0 && !dwell_trigger && !running
                      && !code_load && code_ready && next_wait[17] && !restart_dwell;
  assign apply      = calc_stage == 3'd6 && !dwell_trigger && !restart_dwell;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_trigger   <= 1'b0;
      dwell_by_strobe <= 1'b0;
      advance         <= 1'b0;
    end else begin
      dwell_trigger   <= restart_dwell || (start && start_last);
      dwell_by_strobe <= restart_dwell;
      advance         <= start && !restart_dwell;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      calc_stage <= '0;
    end else if (dwell_trigger) begin
      calc_stage <= 3'd1;
    end else if (calc_stage == 3'd6) begin
      calc_stage <= '0;
    end else if (calc_stage != 3'd0) begin
      calc_stage <= calc_stage + 3'd1;
    end
  end

  // Stage 1 takes the distance to the first symbol, stages 2 to 5 derive its
  // frame position and index, and stage 6 moves the next symbol there.
  always_ff @(posedge dwell_clk) begin
    if (calc_stage == 3'd1) begin
      window_mod <= (ctx_window >= 16'd38400) ? ctx_window - 16'd38400 : ctx_window;
      delta      <= ctx_window[8:0] - next_position[8:0];
    end
    if (calc_stage == 3'd2) begin
      delta_less   <= delta - 9'd1;
      position_sum <= {1'b0, next_position} + {8'd0, delta};
    end
    if (calc_stage == 3'd3) begin
      if (position_sum >= FRAME) begin
        position_new <= 16'(position_sum - FRAME);
      end else begin
        position_new <= position_sum[15:0];
      end
    end
    if (calc_stage == 3'd4) begin
      symbol_offset <= $signed({2'b00, position_new}) - $signed({2'b00, window_mod});
    end
    if (calc_stage == 3'd5) begin
      if (symbol_offset[17]) begin
        symbol_new <= 8'((symbol_offset + 18'sd38400) >>> 8);
      end else begin
        symbol_new <= 8'(symbol_offset >>> 8);
      end
    end
  end

  // Words keep arriving while the arithmetic runs, so each change of the
  // wait count is registered with the word of its cycle and added one cycle
  // later. A start in that cycle is held off by code_load or running.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_step <= '0;
    end else if (restart_dwell) begin
      wait_step <= '0;
    end else if (apply) begin
      wait_step <= $signed({9'd0, word_valid ? delta_less : delta});
    end else if (advance) begin
      wait_step <= word_valid ? 18'sd255 : 18'sd256;
    end else begin
      wait_step <= word_valid ? -18'sd1 : 18'sd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_wait <= '0;
    end else if (restart_dwell) begin
      next_wait <= LEAD;
    end else begin
      next_wait <= next_wait + wait_step;
    end
  end

  always_ff @(posedge dwell_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_address  <= '0;
      next_position <= '0;
      next_symbol   <= '0;
    end else if (restart_dwell) begin
      next_address  <= write_pointer;
      next_position <= '0;
    end else if (apply) begin
      next_address  <= next_address + {1'b0, delta};
      next_position <= position_new;
      next_symbol   <= symbol_new;
    end else if (advance) begin
      next_address  <= next_address + 10'd256;
      next_position <= (next_position >= 16'd38144) ? next_position - 16'd38144 : next_position + 16'd256;
      next_symbol   <= (next_symbol == 8'd149) ? 8'd0 : next_symbol + 8'd1;
    end
  end

  // DWELL START
  // Settings are taken in the cycle after the trigger, together with the
  // code generator, which reads the same code_keep. A dwell started by a
  // strobe reuses the bank of the dwell that it ends, because that dwell
  // sends no dwell end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_bank <= 1'b0;
      ctx_valid  <= 1'b0;
    end else begin
      ctx_valid <= dwell_trigger && !restart_dwell;
      if (dwell_trigger && !dwell_by_strobe) begin
        dwell_bank <= !dwell_bank;
      end
    end
  end

  always_ff @(posedge dwell_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_code      <= '0;
      ctx_window    <= '0;
      ctx_pairs     <= 8'd1;
      ctx_threshold <= '0;
      ctx_ratio     <= 4'd2;
    end else if (dwell_trigger && !code_keep) begin
      ctx_code      <= code_prepared;
      ctx_window    <= cfg_window;
      ctx_pairs     <= (cfg_dwell == 8'd0) ? 8'd1 : cfg_dwell;
      ctx_threshold <= cfg_threshold;
      ctx_ratio     <= cfg_ratio;
    end
  end

  assign code_dwell_start = dwell_trigger;
  assign ctx_bank         = dwell_bank;
  assign st_active_code = ctx_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs_left <= 8'd1;
      pair_first <= 1'b1;
    end else if (calc_stage == 3'd1) begin
      pairs_left <= ctx_pairs;
      pair_first <= 1'b1;
    end else if (code_symbol && symbol_second) begin
      pairs_left <= pairs_left - 8'd1;
      pair_first <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_load  <= 1'b0;
      code_jumps <= '0;
    end else begin
      code_load <= apply;
      if (apply) begin
        code_jumps <= symbol_new;
      end
    end
  end

  // SYMBOL TAGS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_second     <= 1'b0;
      symbol_sigma      <= 1'b0;
      symbol_first_pair <= 1'b0;
      symbol_bank       <= 1'b0;
      symbol_dwell_last <= 1'b0;
      code_symbol       <= 1'b0;
      code_restart      <= 1'b0;
    end else begin
      code_symbol <= start;
      if (start) begin
        symbol_second     <= next_symbol[0];
        symbol_sigma      <= next_symbol[1];
        symbol_first_pair <= pair_first;
        symbol_bank       <= dwell_bank;
        symbol_dwell_last <= start_last;
        code_restart      <= next_symbol == 8'd149;
      end
    end
  end

  // GROUP READS
  // Sixteen lane groups per symbol, each reading 256 + LANES/2 - 1 words
  // back to back, group g starting LANES/2 chips after group g - 1.
  logic [8:0]  read_index;
  logic [3:0]  read_group;
  logic [9:0]  group_next;   // first address of the following group
  logic [12:0] symbol_count;

  assign running = rd_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid   <= 1'b0;
      lane_first <= 1'b0;
      lane_last  <= 1'b0;
      read_index <= '0;
      read_group <= '0;
      code_group <= 1'b0;
    end else begin
      code_group <= rd_valid && lane_first;
      if (start) begin
        rd_valid   <= 1'b1;
        read_index <= '0;
        read_group <= '0;
        lane_first <= 1'b0;
        lane_last  <= 1'b0;
      end else if (rd_valid) begin
        if (lane_last) begin
          read_index <= '0;
          read_group <= read_group + 4'd1;
          lane_first <= 1'b0;
          lane_last  <= 1'b0;
          if (read_group == 4'd15) begin
            rd_valid <= 1'b0;
          end
        end else begin
          read_index <= read_index + 9'd1;
          lane_first <= read_index == 9'(HALF - 2);
          lane_last  <= read_index == 9'(READS - 2);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rd_addr    <= next_address;
      group_next <= next_address + 10'(HALF);
    end else if (rd_valid) begin
      if (lane_last) begin
        rd_addr    <= group_next;
        group_next <= group_next + 10'(HALF);
      end else begin
        rd_addr <= rd_addr + 10'd1;
      end
    end
  end

  // Tags of the group whose last word was just read, held for the drain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_group      <= '0;
      tag_second     <= 1'b0;
      tag_sigma      <= 1'b0;
      tag_first_pair <= 1'b0;
      tag_bank       <= 1'b0;
      tag_dwell_last <= 1'b0;
    end else if (rd_valid && lane_last) begin
      tag_group      <= read_group;
      tag_second     <= symbol_second;
      tag_sigma      <= symbol_sigma;
      tag_first_pair <= symbol_first_pair;
      tag_bank       <= symbol_bank;
      tag_dwell_last <= symbol_dwell_last;
    end
  end

  // SYMBOL CYCLES
  assign dwell_enable = word_valid || lost_frame || dwell_trigger || calc_stage != 3'd0 || advance
                        || (rd_valid && lane_last && read_group == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= '0;
    end else if (start) begin
      symbol_count <= 13'd1;
    end else if (rd_valid) begin
      symbol_count <= symbol_count + 13'd1;
    end
  end

  always_ff @(posedge dwell_clk or negedge rst_n) begin
    if (!rst_n) begin
      st_symbol_cycles <= '0;
    end else if (rd_valid && lane_last && read_group == 4'd15) begin
      st_symbol_cycles <= {3'd0, symbol_count};
    end
  end

endmodule
