// Extra top module of the activity runs: dumps the switching of the design under the bench.
module power_dump;
  timeunit 1ps;
  timeprecision 1ps;

  string dump_file;

  // The dump starts at the first valid input word after the first reset and ends with the run
  initial begin
    if (!$value$plusargs("dump=%s", dump_file)) begin
      dump_file = "power.vcd";
    end
    @(posedge prach_tb.dut.rst_n);
    wait (prach_tb.dut.bin0_valid | prach_tb.dut.bin1_valid | prach_tb.dut.bin2_valid
          | prach_tb.dut.bin3_valid | prach_tb.dut.desc_valid);
    $display("POWER dump starts at %0d ps", $time);
    $dumpfile(dump_file);
    $dumpvars(0, prach_tb.dut);
  end
endmodule
