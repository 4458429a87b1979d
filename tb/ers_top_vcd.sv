module ers_top_vcd;

  ers_top_tb bench ();

  initial begin
    string path;
    if (!$value$plusargs("vcd=%s", path)) path = "workload.vcd";
    $dumpfile(path);
    $dumpvars(0, bench);
  end

endmodule
