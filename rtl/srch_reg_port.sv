// Register-port front end on reg_clk, one four-phase request at a time.
module srch_reg_port (
  input  logic        clk,
  input  logic        rst_n,

  // Host side
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  // Core side
  output logic        request,       // level into the core_clk domain
  output logic        held_we,
  output logic [7:0]  held_addr,
  output logic [31:0] held_wdata,
  input  logic        acknowledge,   // level from the core_clk domain
  input  logic [31:0] read_data
);

  logic ready;
  logic acknowledge_seen;
  logic take;
  logic complete;
  logic take_recent;
  logic acknowledge_low;   // low seen in a sample taken since the request rose

  // ACKNOWLEDGE CROSSING
  // Not reset: a reset of this domain alone must not make a high acknowledge
  // look low. The synchronizer keeps sampling through the reset, so from the
  // first edge at which a request can be taken it shows the core's level, and
  // a request waits until the core has dropped the acknowledge of an access
  // taken before the reset, however long its clock is stopped.
  srch_sync #(
    .RESET (1'b0)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // A new request waits until the core has dropped the previous acknowledge,
  // and until one cycle after reset so that the held fields never change
  // under an access that the core may still be taking. An access completes
  // only on an acknowledge that was low at or after the edge that raised the
  // request, so an acknowledge left high from before a reset of this domain
  // cannot complete it.
  assign take     = ready && reg_req && !request && !reg_ack && !acknowledge_seen;
  assign complete = request && acknowledge_seen && acknowledge_low && !reg_ack;

  // HANDSHAKE LEVELS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready           <= 1'b0;
      request         <= 1'b0;
      reg_ack         <= 1'b0;
      take_recent     <= 1'b0;
      acknowledge_low <= 1'b0;
    end else begin
      ready       <= 1'b1;
      take_recent <= take;
      if (take) begin
        acknowledge_low <= 1'b0;
      end else if (request && !take_recent && !acknowledge_seen) begin
        acknowledge_low <= 1'b1;
      end
      if (take) begin
        request <= 1'b1;
      end else if (reg_ack && !reg_req) begin
        request <= 1'b0;
      end
      if (complete) begin
        reg_ack <= 1'b1;
      end else if (!request && !acknowledge_seen) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // HELD REQUEST
  // No reset, so a reset of this domain alone cannot tear an access that
  // the core has already seen.
  always_ff @(posedge clk) begin
    if (take) begin
      held_we    <= reg_we;
      held_addr  <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (complete) begin
      reg_rdata <= read_data;
    end
  end

endmodule
