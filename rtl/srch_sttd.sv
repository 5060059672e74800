// STTD separator: keeps the first symbol of each pair and splits the pair into the two antennas.
module srch_sttd (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               res_valid,
  input  logic [8:0]         res_hyp,
  input  logic signed [15:0] res_i,
  input  logic signed [15:0] res_q,
  input  logic               res_second,
  input  logic               res_sigma,
  input  logic               res_first_pair,
  input  logic               res_bank,

  output logic               pair_valid,
  output logic [8:0]         pair_hyp,
  output logic               pair_first,
  output logic               pair_bank,
  output logic signed [16:0] pair_a1_i,
  output logic signed [16:0] pair_a1_q,
  output logic signed [16:0] pair_a2_i,
  output logic signed [16:0] pair_a2_q
);

  // PREV PORT REGISTERS

  logic        prev_csb;
  logic        prev_web;
  logic [8:0]  prev_addr;
  logic [31:0] prev_din;     // also holds r1 of a second symbol
  logic [31:0] prev_dout;
  logic [31:0] unused_dout1;
  logic        read_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_csb    <= 1'b1;
      read_issued <= 1'b0;
    end else begin
      prev_csb    <= !res_valid;
      read_issued <= res_valid && res_second;
    end
  end

  logic sigma;
  logic first_pair;
  logic bank;
  logic read_done;
  logic separate;
  logic result_clk;

  // The port, capture and pair registers are clocked only in the cycles in
  // which a result, its read word or its separation arrives.
  srch_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (res_valid || read_done || separate),
    .scan_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (res_valid) begin
      prev_web   <= res_second;
      prev_addr  <= res_hyp;
      prev_din   <= {res_q, res_i};
      sigma      <= res_sigma;
      first_pair <= res_first_pair;
      bank       <= res_bank;
    end
  end

  srch_sram #(
    .READ_PORT (1'b0)
  ) prev (
    .clk         (clk),
    .scan_enable (scan_en),
    .csb0        (prev_csb),
    .web0        (prev_web),
    .wmask0      (4'hf),
    .addr0       (prev_addr),
    .din0        (prev_din),
    .dout0       (prev_dout),
    .csb1        (1'b1),
    .addr1       (9'd0),
    .dout1       (unused_dout1)
  );

  // READ CAPTURE

  // The macro takes the address one edge after the port registers, and the
  // word is captured at the edge after that.
  logic [31:0] first_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      separate  <= 1'b0;
    end else begin
      read_done <= read_issued;
      separate  <= read_done;
    end
  end

  // Only the separation in the next cycle uses the word, so the register
  // loads after reads and ignores the macro output after writes.
  always_ff @(posedge result_clk) begin
    if (read_done) begin
      first_symbol <= prev_dout;
    end
  end

  // ANTENNA SEPARATION

  logic signed [16:0] r0_i;
  logic signed [16:0] r0_q;
  logic signed [16:0] r1_i;
  logic signed [16:0] r1_q;

  assign r0_i = 17'(signed'(first_symbol[15:0]));
  assign r0_q = 17'(signed'(first_symbol[31:16]));
  assign r1_i = 17'(signed'(prev_din[15:0]));
  assign r1_q = 17'(signed'(prev_din[31:16]));

  // A negative sign swaps the operands of the difference.
  logic signed [16:0] minuend_i;
  logic signed [16:0] minuend_q;
  logic signed [16:0] subtrahend_i;
  logic signed [16:0] subtrahend_q;

  assign minuend_i    = sigma ? r1_i : r0_i;
  assign minuend_q    = sigma ? r1_q : r0_q;
  assign subtrahend_i = sigma ? r0_i : r1_i;
  assign subtrahend_q = sigma ? r0_q : r1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= separate;
    end
  end

  always_ff @(posedge result_clk) begin
    if (separate) begin
      pair_hyp   <= prev_addr;
      pair_first <= first_pair;
      pair_bank  <= bank;
      pair_a1_i  <= r0_i + r1_i;
      pair_a1_q  <= r0_q + r1_q;
      pair_a2_i  <= minuend_i - subtrahend_i;
      pair_a2_q  <= minuend_q - subtrahend_q;
    end
  end

endmodule
