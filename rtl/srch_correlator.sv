// Correlator bank: shared delay line, registered code and control copies, result drain.
module srch_correlator #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Group stream from the sequencer and the sample buffer
  input  logic        rd_valid,
  input  logic [23:0] rd_data,        // word read three cycles earlier
  input  logic        lane_first,
  input  logic        lane_last,
  input  logic        chip_i,
  input  logic        chip_q,
  input  logic [3:0]  tag_group,
  input  logic        tag_second,
  input  logic        tag_sigma,
  input  logic        tag_first_pair,
  input  logic        tag_bank,
  input  logic        tag_dwell_last,

  // Results
  output logic        res_valid,
  output logic [8:0]  res_hyp,
  output logic [15:0] res_i,
  output logic [15:0] res_q,
  output logic        res_second,
  output logic        res_sigma,
  output logic        res_first_pair,
  output logic        res_bank,
  output logic        dwell_end,
  output logic        dwell_end_bank
);

  if (LANES % 2 != 0 || LANES < 24 || LANES > 32) begin : g_lanes_check
    $fatal(1, "srch_correlator: LANES must be even and within 24 to 32");
  end

  localparam int HALF   = LANES / 2;
  localparam int COPIES = (LANES + 3) / 4;   // one copy per four lanes

  // CONTROL TIMING
  // A word read in cycle T is at the line input in T + 3. The taps of chip c
  // line up in T + 4 of the read that carries chip c, the product follows in
  // T + 5 and the lane group's sum is captured in T + 6. The sums are cleared
  // in T + 4 of chip 0.
  logic [2:0] first_delay;
  logic [4:0] last_delay;
  logic       capture_now;
  logic [3:0] stream_hold;
  logic       line_enable;
  logic       lane_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_delay <= '0;
      last_delay  <= '0;
      capture_now <= 1'b0;
      stream_hold <= '0;
      line_enable <= 1'b0;
    end else begin
      first_delay <= {first_delay[1:0], rd_valid && lane_first};
      last_delay  <= {last_delay[3:0], rd_valid && lane_last};
      capture_now <= last_delay[4];
      if (rd_valid) begin
        stream_hold <= 4'd15;
      end else if (stream_hold != 4'd0) begin
        stream_hold <= stream_hold - 4'd1;
      end
      line_enable <= rd_valid || stream_hold != 4'd0;
    end
  end

  // DRAIN CONTROL
  logic [5:0]  drain_left;
  logic [1:0]  drain_phase;
  logic [8:0]  drain_hyp;
  logic        drain_tick;     // a result leaves in this cycle
  logic        end_pending;
  logic        drain_second;
  logic        drain_sigma;
  logic        drain_first_pair;
  logic        drain_bank;
  logic [15:0] lane0_i;
  logic [15:0] lane0_q;

  assign lane_enable = stream_hold != 4'd0 || drain_left != 6'd0 || capture_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_left       <= '0;
      drain_phase      <= '0;
      drain_hyp        <= '0;
      drain_tick       <= 1'b0;
      end_pending      <= 1'b0;
      drain_second     <= 1'b0;
      drain_sigma      <= 1'b0;
      drain_first_pair <= 1'b0;
      drain_bank       <= 1'b0;
      res_valid        <= 1'b0;
      dwell_end        <= 1'b0;
      dwell_end_bank   <= 1'b0;
    end else begin
      res_valid <= 1'b0;
      dwell_end <= 1'b0;
      if (capture_now) begin
        drain_left       <= 6'(LANES);
        drain_phase      <= 2'd0;
        drain_tick       <= 1'b1;
        drain_hyp        <= 9'(tag_group * LANES);
        end_pending      <= tag_dwell_last && tag_group == 4'd15;
        drain_second     <= tag_second;
        drain_sigma      <= tag_sigma;
        drain_first_pair <= tag_first_pair;
        drain_bank       <= tag_bank;
      end else if (drain_left != 6'd0 || end_pending) begin
        drain_phase <= drain_phase + 2'd1;
        drain_tick  <= drain_phase == 2'd3 && drain_left != 6'd0;
        if (drain_tick) begin
          drain_left <= drain_left - 6'd1;
          drain_hyp  <= drain_hyp + 9'd1;
          res_valid  <= 1'b1;
        end else if (drain_phase == 2'd0 && end_pending) begin
          end_pending    <= 1'b0;
          dwell_end      <= 1'b1;
          dwell_end_bank <= drain_bank;
        end
      end
    end
  end

  logic result_clk;

  srch_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (drain_tick),
    .scan_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_hyp        <= drain_hyp;
    res_i          <= lane0_i;
    res_q          <= lane0_q;
    res_second     <= drain_second;
    res_sigma      <= drain_sigma;
    res_first_pair <= drain_first_pair;
    res_bank       <= drain_bank;
  end

  // DELAY LINE
  // Tap t holds chip word A + c + t of the lane group when chip c is
  // despread, so lane l reads sample l mod 2 of tap l / 2.
  logic        line_clk;
  logic [23:0] line [HALF];

  srch_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_enable),
    .scan_enable (scan_en),
    .gclk        (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line[HALF-1] <= rd_data;
    for (int t = 0; t < HALF - 1; t++) begin
      line[t] <= line[t+1];
    end
  end

  // DISTRIBUTION
  // Code chips and lane controls are registered once per four lanes, so no
  // net drives more than four lanes. Synthesis keeps these copies apart.
  // Each copy is one bit of a packed vector, bit q for lanes 4q to 4q + 3,
  // so that a register's name means the same copy in every tool that reads
  // the RTL (an unpacked array is flattened with element 0 at the top bit by
  // some readers and named by element by others).
  logic [COPIES-1:0] code_i_copy;
  logic [COPIES-1:0] code_q_copy;
  logic [COPIES-1:0] clear_copy;
  logic [COPIES-1:0] capture_copy;
  logic [COPIES-1:0] shift_copy;
  logic [COPIES-1:0] enable_copy;
  logic [COPIES-1:0] lane_clk;

  for (genvar q = 0; q < COPIES; q++) begin : g_copy
    always_ff @(posedge clk) begin
      code_i_copy[q] <= chip_i;
      code_q_copy[q] <= chip_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        clear_copy[q]   <= 1'b0;
        capture_copy[q] <= 1'b0;
        shift_copy[q]   <= 1'b0;
        enable_copy[q]  <= 1'b0;
      end else begin
        clear_copy[q]   <= first_delay[2];
        capture_copy[q] <= last_delay[4];
        shift_copy[q]   <= drain_tick;
        enable_copy[q]  <= lane_enable || line_enable;
      end
    end

    srch_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (enable_copy[q]),
      .scan_enable (scan_en),
      .gclk        (lane_clk[q])
    );
  end

  // LANES
  logic [15:0] hold_i [LANES+1];
  logic [15:0] hold_q [LANES+1];

  assign hold_i[LANES] = '0;
  assign hold_q[LANES] = '0;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    srch_lane u_lane (
      .clk     (lane_clk[l/4]),
      .sample  (line[l/2][12*(l%2) +: 12]),
      .code_i  (code_i_copy[l/4]),
      .code_q  (code_q_copy[l/4]),
      .clear   (clear_copy[l/4]),
      .capture (capture_copy[l/4]),
      .shift   (shift_copy[l/4]),
      .next_i  (hold_i[l+1]),
      .next_q  (hold_q[l+1]),
      .hold_i  (hold_i[l]),
      .hold_q  (hold_q[l])
    );
  end

  assign lane0_i = hold_i[0];
  assign lane0_q = hold_q[0];

endmodule
