// Dumps the nets of the block over one window of the virus run.
`timescale 1ns/1ps
module virus_window;

  real from_ns;
  real to_ns;
  string file;

  // The dump stops 1 ps after the window so that every change at its end is written; the script cuts it there.
  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns) ||
        !$value$plusargs("window_vcd=%s", file)) begin
      $fatal(1, "virus_window: +window_from_ns, +window_to_ns and +window_vcd are needed");
    end
    $dumpfile(file);
    #(from_ns);
    $dumpvars(1, pattie_ndc_tb.dut);
    #(to_ns - from_ns + 0.001);
    $dumpoff;
    $display("WINDOW %0.3f %0.3f", from_ns, to_ns);
  end

endmodule
