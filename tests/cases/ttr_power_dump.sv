// Value dump of the design under ttr_tb, for the power activity

module ttr_power_dump;

  string path;

  initial begin
    if (!$value$plusargs("vcd=%s", path))
      path = "ttr_power.vcd";
    $dumpfile(path);
    $dumpvars(0, ttr_tb.dut);
  end

endmodule

bind ttr_tb ttr_power_dump u_power_dump ();
