// ============================================================================
// activity_probe.sv  --  SAIF of one window of a bench run
// ============================================================================

`timescale 1ns/1ps

module activity_probe;

  string   path;
  realtime from_ns;
  realtime to_ns;

  // A window ends the run at its close, because Verilator keeps tracing
  // after $dumpoff. Without a window the whole run is traced.
  initial begin
    if ($value$plusargs("saif=%s", path)) begin
      if (!$value$plusargs("saif_from_ns=%f", from_ns)) from_ns = 0.0;
      #(from_ns);
      $dumpfile(path);
      $dumpvars(0, dsirx_tb.dut);
      if ($value$plusargs("saif_to_ns=%f", to_ns)) begin
        #(to_ns - from_ns);
        $display("SAIF_WINDOW %0.3f %0.3f", from_ns, to_ns);
        $finish(0);
      end
    end
  end

endmodule

bind dsirx_tb activity_probe u_activity_probe ();
