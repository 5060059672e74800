// Relay and output registers that carry the input samples to the east pins.
module srch_forward (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [5:0] in_i,
  input  logic [5:0] in_q,
  input  logic       in_valid,
  input  logic       in_frame,

  output logic [5:0] fwd_i,
  output logic [5:0] fwd_q,
  output logic       fwd_valid,
  output logic       fwd_frame
);

  logic [5:0] relay1_i;
  logic [5:0] relay1_q;
  logic       relay1_valid;
  logic       relay1_frame;
  logic [5:0] relay2_i;
  logic [5:0] relay2_q;
  logic       relay2_valid;
  logic       relay2_frame;

  // FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relay1_valid <= 1'b0;
      relay1_frame <= 1'b0;
      relay2_valid <= 1'b0;
      relay2_frame <= 1'b0;
      fwd_valid    <= 1'b0;
      fwd_frame    <= 1'b0;
    end else begin
      relay1_valid <= in_valid;
      relay1_frame <= in_frame;
      relay2_valid <= relay1_valid;
      relay2_frame <= relay1_frame;
      fwd_valid    <= relay2_valid;
      fwd_frame    <= relay2_frame;
    end
  end

  // SAMPLES
  always_ff @(posedge clk) begin
    relay1_i <= in_i;
    relay1_q <= in_q;
    relay2_i <= relay1_i;
    relay2_q <= relay1_q;
    fwd_i    <= relay2_i;
    fwd_q    <= relay2_q;
  end

endmodule
