// Top of the power simulations: the testbench with a counting monitor beside it.
module power_top;

  srch_tb srch_tb ();

  `POWER_MONITOR monitor ();

  // ACTIVITY FILE
  initial begin
    string path;
    if ($value$plusargs("saif=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, srch_tb.dut);
    end
  end

endmodule
