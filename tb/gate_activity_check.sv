`timescale 1ns / 1ps

package gate_activity_pkg;
  int gates = 0;
  longint edges = 0;
  int violations = 0;
endpackage

// A clock gate may pass a rising edge only after a low phase of its clock in
// which its enable, its reset term or scan_en was high at some time.
module gate_activity_check (
  input logic clk,
  input logic rst_n,
  input logic enable,
  input logic scan_en,
  input logic gclk
);

  logic open_term;
  bit   closed = 1'b0;                  // every term low since clk fell
  bit   reported = 1'b0;

  assign open_term = enable !== 1'b0 || rst_n !== 1'b1 || scan_en !== 1'b0;

  initial gate_activity_pkg::gates++;

  always @(negedge clk) closed = !open_term;

  always @(open_term)
    if (clk === 1'b0 && open_term) closed = 1'b0;

  always @(posedge gclk) begin
    gate_activity_pkg::edges++;
    if (closed) begin
      gate_activity_pkg::violations++;
      if (!reported)
        $display("ERROR at %0t: %m: the clock gate rose after a low phase of its clock with enable, reset and scan_en low",
                 $realtime);
      reported = 1'b1;
    end
  end

endmodule

module gate_activity_report;
  final begin
    $display("SUMMARY gate activity: %0d clock gates, %0d rising edges, %0d after a low phase with every term low",
             gate_activity_pkg::gates, gate_activity_pkg::edges, gate_activity_pkg::violations);
    if (gate_activity_pkg::gates == 0) $display("GATE ACTIVITY FAIL: no clock gate was bound");
    else if (gate_activity_pkg::violations != 0) $display("GATE ACTIVITY FAIL");
    else $display("GATE ACTIVITY PASS");
  end
endmodule

bind dfe_clock_gate gate_activity_check u_activity_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .enable  (enable),
  .scan_en (scan_en),
  .gclk    (gclk)
);

bind tobago_dfe_tb gate_activity_report u_gate_activity_report ();
