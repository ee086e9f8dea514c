RTL reopened for the register read across a core reset
======================================================

The RTL of release 1.1 (7357cdf) was reopened for design review item G6
alone: a core reset that falls after the core has raised its acknowledge, and
before the register port has taken the read data, cleared
``u_regs.access_read_data`` and ``u_reg_bridge.core_ack`` while ``reg_clk``
still sampled them. The port then returned zero, or a word caught while it
changed, for a read that the core had answered.

We first stated the rule at the level of clock edges (the specification's
subsection "Register access across a core reset", commits 0cda908 and
1902d69), then swept the reset over a read and a write in the ``core_reset``
run of the testbench. Run g6-1 (:doc:`core_reset_sweep`) ran the sweep on the
unchanged 1.1 RTL and failed on a read cut at offsets 9 to 13, from the core's
answering edge to the port's capture.

The changes, merged after g6-1:

- d982079: ``access_read_data`` has no reset, its gate ``u_gate_read_data``
  no longer opens while the reset is asserted, and ``core_ack`` has no reset
  and holds while the core waits for the request to drop.
- 99f51bd: the hold term is ``core_ack && request_seen``, with no state
  term. Review item H3 showed that the state bits, which the reset clears at
  any moment of the cycle, could make the acknowledge's input glitch low at
  the next edge. The function is the same in every reachable state.

No other line of function changed. The specification gained the rules that
the review of the fix asked for (6ebcc58, items H1, H2 and H4 to H6 of the
design review), and the port-reset rule was corrected after g6-1 (538613b).

The patch stage written for release 1.2 (``flow/patch.tcl``, f00fdda) was
drafted and tried on a copy of release 1.1's layout while the review of
d982079 was under way. The layout of release 1.2 was built only after the
review, from the RTL of 99f51bd.

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.1
     - Release 1.2
   * - ``u_reg_bridge.core_ack``
     - cleared by the core reset, next value ``core_state_next == CORE_ACK``
     - no reset, next value ``core_state_next == CORE_ACK || (core_ack &&
       request_seen)``
   * - ``u_regs.access_read_data[31:0]``
     - cleared by the core reset, gate open during the reset
     - no reset, gate follows the load condition alone
