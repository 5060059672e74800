// Accesses that the units request of each SRAM port, counted in the RTL.
module srch_request_count;

  // Counting starts when the core reset is first asserted, as the pulse
  // count of the netlist does, and a request counts only while its unit is
  // out of reset, because the select registers are held inactive in reset.
  bit armed = 1'b0;

  always @(negedge srch_tb.core_rst_n) armed <= 1'b1;

  longint cycles = 0;
  longint sbuf0_write = 0;
  longint sbuf1_write = 0;
  longint sbuf0_read = 0;
  longint sbuf1_read = 0;
  longint prev_access = 0;
  longint prof1a_access = 0;
  longint prof1b_access = 0;
  longint prof2a_access = 0;
  longint prof2b_access = 0;

  // SAMPLE BUFFER
  always @(posedge srch_tb.core_clk) begin
    if (armed) cycles++;
    if (armed && srch_tb.dut.u_sample_buffer.rst_n) begin
      if (srch_tb.dut.u_sample_buffer.word_valid && !srch_tb.dut.u_sample_buffer.write_pointer[9]) sbuf0_write++;
      if (srch_tb.dut.u_sample_buffer.word_valid && srch_tb.dut.u_sample_buffer.write_pointer[9]) sbuf1_write++;
      if (srch_tb.dut.u_sample_buffer.rd_valid && !srch_tb.dut.u_sample_buffer.rd_addr[9]) sbuf0_read++;
      if (srch_tb.dut.u_sample_buffer.rd_valid && srch_tb.dut.u_sample_buffer.rd_addr[9]) sbuf1_read++;
    end
  end

  // STTD
  always @(posedge srch_tb.core_clk) begin
    if (armed && srch_tb.dut.u_sttd.rst_n && srch_tb.dut.u_sttd.res_valid) prev_access++;
  end

  // PROFILE BANKS
  always @(posedge srch_tb.core_clk) begin
    if (armed && srch_tb.dut.u_energy.rst_n) begin
      if (srch_tb.dut.u_energy.g_bank[0].scan_take || srch_tb.dut.u_energy.g_bank[0].access1) prof1a_access++;
      if (srch_tb.dut.u_energy.g_bank[1].scan_take || srch_tb.dut.u_energy.g_bank[1].access1) prof1b_access++;
      if (srch_tb.dut.u_energy.g_bank[0].scan_take || srch_tb.dut.u_energy.g_bank[0].access2) prof2a_access++;
      if (srch_tb.dut.u_energy.g_bank[1].scan_take || srch_tb.dut.u_energy.g_bank[1].access2) prof2b_access++;
    end
  end

  // The single-port macros have no port 1 requests, so their clk1 lines are
  // written as 0 to be compared with the tied pins.
  final begin
    $display("CYCLES core_clk %0d", cycles);
    $display("REQUESTS u_sample_buffer.sbuf0.u_macro clk0 %0d", sbuf0_write);
    $display("REQUESTS u_sample_buffer.sbuf0.u_macro clk1 %0d", sbuf0_read);
    $display("REQUESTS u_sample_buffer.sbuf1.u_macro clk0 %0d", sbuf1_write);
    $display("REQUESTS u_sample_buffer.sbuf1.u_macro clk1 %0d", sbuf1_read);
    $display("REQUESTS u_sttd.prev.u_macro clk0 %0d", prev_access);
    $display("REQUESTS u_sttd.prev.u_macro clk1 0");
    $display("REQUESTS u_energy.prof1a.u_macro clk0 %0d", prof1a_access);
    $display("REQUESTS u_energy.prof1a.u_macro clk1 0");
    $display("REQUESTS u_energy.prof1b.u_macro clk0 %0d", prof1b_access);
    $display("REQUESTS u_energy.prof1b.u_macro clk1 0");
    $display("REQUESTS u_energy.prof2a.u_macro clk0 %0d", prof2a_access);
    $display("REQUESTS u_energy.prof2a.u_macro clk1 0");
    $display("REQUESTS u_energy.prof2b.u_macro clk0 %0d", prof2b_access);
    $display("REQUESTS u_energy.prof2b.u_macro clk1 0");
  end

endmodule
