// ============================================================================
// power_bench.sv : workload testbench with switching activity dump
// ============================================================================
`timescale 1ns/1ps

module power_bench;

  geo_assembler_tb bench ();

  string activity_file;

  initial begin
    if (!$value$plusargs("saif=%s", activity_file)) begin
      $display("BENCH FAIL no +saif= given");
      $finish;
    end
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
  end

endmodule
