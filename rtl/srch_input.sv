// West input register and pairing of samples into chip words.
module srch_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // West pins
  input  logic [5:0]  smp_i,
  input  logic [5:0]  smp_q,
  input  logic        smp_valid,
  input  logic        smp_frame,

  // Input register, shared with the forward path
  output logic [5:0]  in_i,
  output logic [5:0]  in_q,
  output logic        in_valid,
  output logic        in_frame,

  // Chip words
  output logic        word_valid,
  output logic [23:0] word_data,
  output logic        word_frame,
  output logic        word_misphase,

  // A strobe whose half word the next strobe discarded
  output logic        lost_frame,
  output logic        lost_misphase
);

  logic        strobe;
  logic        half_pending;   // first sample of a word is held
  logic [11:0] half_data;
  logic        half_frame;
  logic        half_misphase;

  // INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_frame <= 1'b0;
    end else begin
      in_valid <= smp_valid;
      in_frame <= smp_frame;
    end
  end

  always_ff @(posedge clk) begin
    in_i <= smp_i;
    in_q <= smp_q;
  end

  // PAIRING
  // The strobe's sample always opens a word, so a pending half word is
  // dropped and the word is marked as misphased. A dropped half word that
  // carried a strobe is passed on as lost_frame, so that its strobe still
  // aligns or realigns.
  assign strobe = in_valid && in_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_pending  <= 1'b0;
      half_frame    <= 1'b0;
      half_misphase <= 1'b0;
      word_valid    <= 1'b0;
      word_frame    <= 1'b0;
      word_misphase <= 1'b0;
      lost_frame    <= 1'b0;
      lost_misphase <= 1'b0;
    end else begin
      word_valid <= 1'b0;
      lost_frame <= 1'b0;
      if (in_valid) begin
        if (half_pending && !strobe) begin
          half_pending  <= 1'b0;
          word_valid    <= 1'b1;
          word_frame    <= half_frame;
          word_misphase <= half_misphase;
        end else begin
          half_pending  <= 1'b1;
          half_frame    <= strobe;
          half_misphase <= strobe && half_pending;
          lost_frame    <= strobe && half_pending && half_frame;
          lost_misphase <= half_misphase;
        end
      end
    end
  end

  // The word registers are clocked only with a sample.
  logic sample_clk;

  srch_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (in_valid),
    .scan_enable (scan_en),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (half_pending && !strobe) begin
      word_data <= {in_q, in_i, half_data};
    end else begin
      half_data <= {in_q, in_i};
    end
  end

endmodule
