// Testbench with the netlist's switching activity recorded, for the idle power check
module power_trace;

  mimo_bank_tb bench ();

  initial begin
    string file_name;
    if (!$value$plusargs("activity=%s", file_name))
      file_name = "activity.saif";
    $dumpfile(file_name);
    $dumpvars(0, bench.dut);
  end

endmodule
