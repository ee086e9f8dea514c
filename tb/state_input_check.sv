`timescale 1ns / 1ps

package state_input_pkg;
  int checkers = 0;
  int hop_resets = 0;
  int access_resets = 0;
  int changes = 0;
endpackage

// A write waits for its memory edge from E1 to E2 of a hop that writes back
// the live state, and from the edge that takes a register write to STATE0 or
// STATE1 to the next one. In that window the state memories' address, mask
// and write data inputs may not change, a core reset included.
module state_input_check (
  input logic        clk,
  input logic        rst_n,
  input logic [2:0]  hop_step,
  input logic        live_valid,
  input logic        access_taken,
  input logic        st_we,
  input logic [5:0]  memory_address,
  input logic        mask_low,
  input logic        mask_high,
  input logic [63:0] write_data0,
  input logic [63:0] write_data1
);

  typedef enum int {WINDOW_NONE, WINDOW_HOP, WINDOW_ACCESS} window_t;

  window_t window = WINDOW_NONE;
  realtime last_edge = 0.0;
  bit      reported = 1'b0;

  initial state_input_pkg::checkers++;

  // The values before the edge tell what the edge loads.
  always @(posedge clk) begin
    last_edge = $realtime;
    if (rst_n !== 1'b1) window = WINDOW_NONE;
    else if (hop_step === 3'd1 && live_valid === 1'b1) window = WINDOW_HOP;
    else if (access_taken === 1'b1 && st_we === 1'b1) window = WINDOW_ACCESS;
    else window = WINDOW_NONE;
  end

  always @(negedge rst_n) begin
    if (window == WINDOW_HOP) state_input_pkg::hop_resets++;
    if (window == WINDOW_ACCESS) state_input_pkg::access_resets++;
  end

  always @(memory_address or mask_low or mask_high or write_data0 or write_data1) begin
    if (window != WINDOW_NONE && $realtime != last_edge) begin
      state_input_pkg::changes++;
      if (!reported)
        $display("ERROR at %0t: %m: the state memories' inputs changed between the load and the memory edge of a %s: address %h, masks %b%b",
                 $realtime, window == WINDOW_HOP ? "write-back" : "STATE write", memory_address, mask_high, mask_low);
      reported = 1'b1;
    end
  end

endmodule

module state_input_report;
  final begin
    $display("SUMMARY state memory inputs: %0d core resets between E1 and E2 of a hop that writes back, %0d before the memory edge of a STATE write, %0d changes of address, masks or write data in those windows",
             state_input_pkg::hop_resets, state_input_pkg::access_resets, state_input_pkg::changes);
    if (state_input_pkg::checkers == 0) $display("STATE INPUT HOLD FAIL: no checker was bound");
    else if (state_input_pkg::hop_resets == 0 || state_input_pkg::access_resets == 0)
      $display("STATE INPUT HOLD FAIL: a window had no core reset");
    else if (state_input_pkg::changes != 0) $display("STATE INPUT HOLD FAIL");
    else $display("STATE INPUT HOLD PASS");
  end
endmodule

bind dfe_hop_ctrl state_input_check u_state_input_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .hop_step       (hop_step),
  .live_valid     (live_valid),
  .access_taken   (access_taken),
  .st_we          (st_we),
  .memory_address (memory_address),
  .mask_low       (mask_low),
  .mask_high      (mask_high),
  .write_data0    (write_data0),
  .write_data1    (write_data1)
);

bind tobago_dfe_tb state_input_report u_state_input_report ();
