// One correlator lane: despreading, coherent accumulation and the drain register.
module srch_lane (
  input  logic        clk,        // gated lane clock

  input  logic [11:0] sample,     // {q, i} of the lane's half-chip sample
  input  logic        code_i,     // 1 for a chip of -1
  input  logic        code_q,
  input  logic        clear,      // the product of chip 0 follows
  input  logic        capture,    // the sum of the lane group is ready
  input  logic        shift,      // drain towards lane 0

  input  logic [15:0] next_i,     // drain register of the next lane
  input  logic [15:0] next_q,
  output logic [15:0] hold_i,
  output logic [15:0] hold_q
);

  logic signed [6:0]  sample_i;
  logic signed [6:0]  sample_q;
  logic signed [6:0]  term_ii;
  logic signed [6:0]  term_qq;
  logic signed [6:0]  term_qi;
  logic signed [6:0]  term_iq;
  logic signed [7:0]  product_i;
  logic signed [7:0]  product_q;
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;

  // DESPREAD
  // (sI + j sQ)(cI - j cQ) with each chip +1 or -1
  assign sample_i = {sample[5], sample[5:0]};
  assign sample_q = {sample[11], sample[11:6]};
  assign term_ii  = code_i ? -sample_i : sample_i;
  assign term_qq  = code_q ? -sample_q : sample_q;
  assign term_qi  = code_i ? -sample_q : sample_q;
  assign term_iq  = code_q ? sample_i : -sample_i;

  always_ff @(posedge clk) begin
    product_i <= 8'(term_ii) + 8'(term_qq);
    product_q <= 8'(term_qi) + 8'(term_iq);
  end

  // ACCUMULATE
  // The sums are cleared one cycle ahead of chip 0, so the clear does not
  // sit in front of the adder. Outside a group's 256 chips they run freely
  // and only the captured value is used.
  always_ff @(posedge clk) begin
    if (clear) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= sum_i + 16'(product_i);
      sum_q <= sum_q + 16'(product_q);
    end
  end

  // DRAIN REGISTER
  always_ff @(posedge clk) begin
    if (capture) begin
      hold_i <= sum_i;
      hold_q <= sum_q;
    end else if (shift) begin
      hold_i <= next_i;
      hold_q <= next_q;
    end
  end

endmodule
