`timescale 1ns / 1ps

module srch_reset_x_tb;

  // CLOCKS
  localparam real CORE_PERIOD = 13.333;
  localparam real REG_PERIOD  = 20.0;
  localparam real RESET_NS    = 4 * REG_PERIOD;   // minimum length of either reset

  logic core_clk = 1'b0;
  logic reg_clk  = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // DESIGN
  // Inputs are known from the start; the state inside is unknown until the
  // resets act.
  logic        core_rst_n = 1'b1;
  logic        reg_rst_n  = 1'b1;
  logic [5:0]  smp_i      = '0;
  logic [5:0]  smp_q      = '0;
  logic        smp_valid  = 1'b0;
  logic        smp_frame  = 1'b0;
  logic        rpt_ready  = 1'b0;
  logic        reg_req    = 1'b0;
  logic        reg_we     = 1'b0;
  logic [7:0]  reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  wire  [5:0]  fwd_i;
  wire  [5:0]  fwd_q;
  wire         fwd_valid;
  wire         fwd_frame;
  wire  [31:0] rpt_data;
  wire         rpt_valid;
  wire  [31:0] reg_rdata;
  wire         reg_ack;
  wire  [7:0]  scan_out;

  srch dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_valid  (smp_valid),
    .smp_frame  (smp_frame),
    .fwd_i      (fwd_i),
    .fwd_q      (fwd_q),
    .fwd_valid  (fwd_valid),
    .fwd_frame  (fwd_frame),
    .rpt_data   (rpt_data),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // CHECKS
  int errors  = 0;
  int samples = 0;
  bit core_armed = 1'b0;
  bit reg_armed  = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("RESET X FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic bit known(logic [31:0] value, int width);
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(negedge core_clk) begin
    if (core_armed) begin
      samples++;
      if (!known(rpt_valid, 1)) fail($sformatf("rpt_valid is %b", rpt_valid));
      if (!known(fwd_valid, 1)) fail($sformatf("fwd_valid is %b", fwd_valid));
      if (!known(fwd_frame, 1)) fail($sformatf("fwd_frame is %b", fwd_frame));
      if (!known(scan_out, 8))  fail($sformatf("scan_out is %b", scan_out));
    end
  end

  always @(negedge reg_clk) begin
    if (reg_armed && !known(reg_ack, 1)) fail($sformatf("reg_ack is %b", reg_ack));
  end

  // REGISTER READ
  task automatic read_register(logic [7:0] address, logic [31:0] expected);
    int wait_cycles;
    @(negedge reg_clk);
    reg_addr = address;
    reg_we   = 1'b0;
    reg_req  = 1'b1;
    wait_cycles = 0;
    while (reg_ack !== 1'b1 && wait_cycles < 40) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for a read of %02h", address));
    end else if (reg_rdata !== expected) begin
      fail($sformatf("read of %02h returned %08h, expected %08h", address, reg_rdata, expected));
    end
    reg_req = 1'b0;
    wait_cycles = 0;
    while (reg_ack !== 1'b0 && wait_cycles < 40) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stayed high after a read of %02h", address));
  endtask

  // SEQUENCE
  // Both resets are asserted together at the minimum length. Their outputs
  // must be known from the first edge of their own clock under reset on.
  initial begin
    #40;
    $display("before reset: rpt_valid %b fwd_valid %b fwd_frame %b reg_ack %b scan_out %b",
             rpt_valid, fwd_valid, fwd_frame, reg_ack, scan_out);
    #1;
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    fork
      begin
        @(negedge core_clk);
        core_armed = 1'b1;
      end
      begin
        @(negedge reg_clk);
        reg_armed = 1'b1;
      end
      #(RESET_NS);
    join
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;

    repeat (20) @(posedge core_clk);
    read_register(8'h02, 32'd1);           // DWELL
    read_register(8'h04, 32'd2);           // DIVERSITY
    read_register(8'h10, 32'd0);           // STATUS
    read_register(8'h00, 32'd0);           // CODE
    read_register(8'h20, 32'd0);           // unlisted address
    repeat (50) @(posedge core_clk);

    $display("%0d core cycles checked", samples);
    if (samples < 50) fail("too few cycles checked");
    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL %0d errors", errors);
      $error("reset X check failed");
    end
    $finish;
  end

endmodule
