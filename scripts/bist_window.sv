// Times of the first march in a testbench run of the RTL, for the power comparison
module bist_window;

  initial begin
    @(posedge spm_cache_tb.dut.u_mbist.running);
    $display("FIGURE march_start_ns %0.3f", $realtime);
    @(negedge spm_cache_tb.dut.u_mbist.running);
    $display("FIGURE march_end_ns %0.3f", $realtime);
  end

endmodule
