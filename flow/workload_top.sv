module workload_top;
  image_pipeline_tb bench ();

  string file = "workload.vcd";

  initial begin
    void'($value$plusargs("vcd=%s", file));
    $dumpfile(file);
    $dumpvars(0, bench.dut);
  end
endmodule
