// Energy unit: squares both antenna estimates and accumulates them in the profile banks.
module srch_energy (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               pair_valid,
  input  logic [8:0]         pair_hyp,
  input  logic               pair_first,
  input  logic               pair_bank,
  input  logic signed [16:0] pair_a1_i,
  input  logic signed [16:0] pair_a1_q,
  input  logic signed [16:0] pair_a2_i,
  input  logic signed [16:0] pair_a2_q,

  input  logic               dwell_end,
  input  logic               dwell_end_bank,
  output logic               profile_done,
  output logic               profile_done_bank,

  input  logic               scan_read,
  input  logic               scan_bank,
  input  logic [8:0]         scan_addr,
  output logic [31:0]        scan_e1,
  output logic [31:0]        scan_e2
);

  // Cycles from dwell_end to profile_done. The last result takes 4 cycles
  // through srch_sttd and 8 more to the port registers of its antenna-2
  // write, so the first scan read reaches the macro after that write, also
  // when dwell_end comes in the cycle of the last result.
  localparam int DRAIN = 11;

  // STEP PIPELINE

  logic [7:1] step;   // step[k] is high k cycles after pair_valid

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[6:1], pair_valid};
    end
  end

  // Antenna 1 is read and written by job1, antenna 2 by job2 two cycles
  // later. Each job register is held for four cycles, the shortest spacing
  // of results.
  logic [8:0] job1_hyp;
  logic       job1_first;
  logic       job1_bank;
  logic [8:0] job2_hyp;
  logic       job2_first;
  logic       job2_bank;
  logic       pipeline_clk;

  // The job, square and energy registers are clocked from a result's
  // pair_valid until its antenna-2 energy is taken, and hold otherwise.
  srch_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pair_valid || step[6:1] != '0),
    .scan_enable (scan_en),
    .gclk        (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk) begin
    if (step[1]) begin
      job1_hyp   <= pair_hyp;
      job1_first <= pair_first;
      job1_bank  <= pair_bank;
    end
    if (step[3]) begin
      job2_hyp   <= job1_hyp;
      job2_first <= job1_first;
      job2_bank  <= job1_bank;
    end
  end

  // SQUARES

  // One squarer takes a1.I, a1.Q, a2.I and a2.Q on four successive cycles.
  // Every component lies within +-32768, so its magnitude fits 16 bits.
  logic signed [16:0] operand;
  logic [15:0]        operand_abs;
  logic [15:0]        magnitude;

  always_comb begin
    if (step[1]) begin
      operand = pair_a1_q;
    end else if (step[2]) begin
      operand = pair_a2_i;
    end else if (step[3]) begin
      operand = pair_a2_q;
    end else begin
      operand = pair_a1_i;
    end
  end

  assign operand_abs = operand[16] ? 16'(-operand) : operand[15:0];

  always_ff @(posedge pipeline_clk) begin
    magnitude <= operand_abs;
  end

  // Partial products of the high and low bytes
  logic [15:0] product_hh;
  logic [15:0] product_hl;
  logic [15:0] product_ll;

  always_ff @(posedge pipeline_clk) begin
    product_hh <= magnitude[15:8] * magnitude[15:8];
    product_hl <= magnitude[15:8] * magnitude[7:0];
    product_ll <= magnitude[7:0] * magnitude[7:0];
  end

  logic [31:0] square;

  always_ff @(posedge pipeline_clk) begin
    square <= {product_hh, 16'h0000} + {7'd0, product_hl, 9'd0} + {16'h0000, product_ll};
  end

  // Each estimate's energy fits 32 bits, because it is at most 2^31.
  logic [31:0] square_first;
  logic [31:0] energy;

  always_ff @(posedge pipeline_clk) begin
    if (step[3] || step[5]) begin
      square_first <= square;
    end
    if (step[4] || step[6]) begin
      energy <= square_first + square;
    end
  end

  // PROFILE PORTS

  logic [1:0][8:0]  prof1_addr;
  logic [1:0][8:0]  prof2_addr;
  logic [1:0][31:0] prof1_din;
  logic [1:0][31:0] prof2_din;
  logic [1:0][31:0] prof1_dout;
  logic [1:0][31:0] prof2_dout;
  logic [3:0][31:0] unused_dout1;
  logic [1:0]       prof1_web;
  logic [1:0]       prof2_web;
  logic [1:0]       prof1_csb;
  logic [1:0]       prof2_csb;

  logic read1;
  logic write1;
  logic read2;
  logic write2;

  // The read of the old value and the write of the new one are three cycles
  // apart, so they never meet the next job's read on the same macro.
  assign read1  = step[2] && !job1_first;
  assign write1 = step[5];
  assign read2  = step[4] && !job2_first;
  assign write2 = step[7];

  logic [31:0] old1;
  logic [31:0] old2;
  logic [32:0] total;
  logic [31:0] total_sat;

  // The detector owns the bank it scans, and the energy unit only touches
  // the bank of its job. A scan starts after the bank's last write, and the
  // next dwell on that bank starts more than one symbol after the scan ends.
  // The port registers of all four macros are clocked in the cycles in
  // which any of them is selected.
  logic port_clk;

  srch_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (scan_read || read1 || write1 || read2 || write2),
    .scan_enable (scan_en),
    .gclk        (port_clk)
  );

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic scan_take;
    logic access1;
    logic access2;
    logic select1;
    logic select2;

    assign scan_take = scan_read && (scan_bank == 1'(b));
    assign access1   = (read1 || write1) && (job1_bank == 1'(b));
    assign access2   = (read2 || write2) && (job2_bank == 1'(b));
    assign select1   = scan_take || access1;
    assign select2   = scan_take || access2;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        prof1_csb[b] <= 1'b1;
        prof2_csb[b] <= 1'b1;
      end else begin
        prof1_csb[b] <= !select1;
        prof2_csb[b] <= !select2;
      end
    end

    always_ff @(posedge port_clk) begin
      if (select1) begin
        if (scan_take) begin
          prof1_addr[b] <= scan_addr;
          prof1_web[b]  <= 1'b1;
        end else begin
          prof1_addr[b] <= job1_hyp;
          prof1_web[b]  <= !write1;
        end
      end
      if (select2) begin
        if (scan_take) begin
          prof2_addr[b] <= scan_addr;
          prof2_web[b]  <= 1'b1;
        end else begin
          prof2_addr[b] <= job2_hyp;
          prof2_web[b]  <= !write2;
        end
      end
      if (write1 && job1_bank == 1'(b)) begin
        prof1_din[b] <= total_sat;
      end
      if (write2 && job2_bank == 1'(b)) begin
        prof2_din[b] <= total_sat;
      end
    end
  end

  srch_sram #(
    .READ_PORT (1'b0)
  ) prof1a (
    .clk         (clk),
    .scan_enable (scan_en),
    .csb0        (prof1_csb[0]),
    .web0        (prof1_web[0]),
    .wmask0      (4'hf),
    .addr0       (prof1_addr[0]),
    .din0        (prof1_din[0]),
    .dout0       (prof1_dout[0]),
    .csb1        (1'b1),
    .addr1       (9'd0),
    .dout1       (unused_dout1[0])
  );

  srch_sram #(
    .READ_PORT (1'b0)
  ) prof1b (
    .clk         (clk),
    .scan_enable (scan_en),
    .csb0        (prof1_csb[1]),
    .web0        (prof1_web[1]),
    .wmask0      (4'hf),
    .addr0       (prof1_addr[1]),
    .din0        (prof1_din[1]),
    .dout0       (prof1_dout[1]),
    .csb1        (1'b1),
    .addr1       (9'd0),
    .dout1       (unused_dout1[1])
  );

  srch_sram #(
    .READ_PORT (1'b0)
  ) prof2a (
    .clk         (clk),
    .scan_enable (scan_en),
    .csb0        (prof2_csb[0]),
    .web0        (prof2_web[0]),
    .wmask0      (4'hf),
    .addr0       (prof2_addr[0]),
    .din0        (prof2_din[0]),
    .dout0       (prof2_dout[0]),
    .csb1        (1'b1),
    .addr1       (9'd0),
    .dout1       (unused_dout1[2])
  );

  srch_sram #(
    .READ_PORT (1'b0)
  ) prof2b (
    .clk         (clk),
    .scan_enable (scan_en),
    .csb0        (prof2_csb[1]),
    .web0        (prof2_web[1]),
    .wmask0      (4'hf),
    .addr0       (prof2_addr[1]),
    .din0        (prof2_din[1]),
    .dout0       (prof2_dout[1]),
    .csb1        (1'b1),
    .addr1       (9'd0),
    .dout1       (unused_dout1[3])
  );

  // READ CAPTURE

  // A macro output changes only after an access, so each word register
  // loads in the cycle after its macro's select and follows the output
  // exactly as a free-running register would.
  logic [1:0][31:0] prof1_word;
  logic [1:0][31:0] prof2_word;

  logic [1:0] prof1_accessed;   // macro clocked at the last edge
  logic [1:0] prof2_accessed;
  logic       word_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prof1_accessed <= '0;
      prof2_accessed <= '0;
    end else begin
      prof1_accessed <= ~prof1_csb;
      prof2_accessed <= ~prof2_csb;
    end
  end

  srch_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (|{prof1_accessed, prof2_accessed}),
    .scan_enable (scan_en),
    .gclk        (word_clk)
  );

  for (genvar b = 0; b < 2; b++) begin : g_capture
    always_ff @(posedge word_clk) begin
      if (prof1_accessed[b]) begin
        prof1_word[b] <= prof1_dout[b];
      end
      if (prof2_accessed[b]) begin
        prof2_word[b] <= prof2_dout[b];
      end
    end
  end

  // Constant indices let lint and the simulator split each vector into its
  // two gated registers.
  assign scan_e1 = scan_bank ? prof1_word[1] : prof1_word[0];
  assign scan_e2 = scan_bank ? prof2_word[1] : prof2_word[0];

  // ACCUMULATION

  assign old1      = job1_first ? 32'd0 : job1_bank ? prof1_word[1] : prof1_word[0];
  assign old2      = job2_first ? 32'd0 : job2_bank ? prof2_word[1] : prof2_word[0];
  assign total     = {1'b0, step[5] ? old1 : old2} + {1'b0, energy};
  assign total_sat = total[32] ? 32'hffff_ffff : total[31:0];

  // DRAIN AFTER DWELL END

  logic [3:0] drain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain             <= '0;
      profile_done_bank <= 1'b0;
    end else if (dwell_end) begin
      drain             <= 4'(DRAIN);
      profile_done_bank <= dwell_end_bank;
    end else if (drain != 4'd0) begin
      drain <= drain - 4'd1;
    end
  end

  assign profile_done = (drain == 4'd1);

endmodule
