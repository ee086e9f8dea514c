// Dump of every clock gate's inputs for the enable duty script.

module enable_duty_probe (
  input logic clk,
  input logic rst_n,
  input logic enable,
  input logic scan_en
);

  // Wait one step so that enable_duty_dump has opened the file.
  initial begin
    #0 $dumpvars(1, u_enable_duty_probe);
  end

endmodule

module enable_duty_dump (
  input logic clk,
  input logic rst_n
);

  string path;

  initial begin
    if (!$value$plusargs("enable_duty_vcd=%s", path))
      $fatal(1, "no +enable_duty_vcd=FILE for the clock gate dump");
    $dumpfile(path);
    $dumpvars(1, u_enable_duty_dump);
  end

endmodule

// BINDS
// Every instance of the wrapper gets a probe, whatever its name and depth.
bind dfe_clock_gate enable_duty_probe u_enable_duty_probe (
  .clk     (clk),
  .rst_n   (rst_n),
  .enable  (enable),
  .scan_en (scan_en)
);

bind tobago_dfe enable_duty_dump u_enable_duty_dump (
  .clk   (clk),
  .rst_n (rst_n)
);
