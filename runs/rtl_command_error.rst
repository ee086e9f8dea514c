RTL reopened for the command error flag
=======================================

The RTL of release 1.5 (fafe620) was reopened for one change: a sticky STATUS
bit that tells the CPU that a hop command with a start_symbol of 7 or a
start_slot above 19 was accepted. Such a command was taken as given before,
and the framing then wrapped at the next symbol or slot with nothing to show
for it but wrong symbols downstream. The rule stands in the specification's
subsection "Malformed commands", and the review of it, items C16-1 to C16-5,
in :doc:`../doc/design_review`.

The bench's new phases in ``registers``, ``core_reset``, ``reg_reset``,
``hops`` and ``test_mode`` were merged before the RTL changed, and failed on
the RTL of release 1.5 (:doc:`bench_command_error`).

The change, in the commit that adds this record:

- ``dfe_hop_ctrl`` gives ``evt_command_error``, the accepting condition
  (``hop_valid`` and ``hop_ready``) with start_symbol 7 or start_slot above
  19 on ``hop_data``.
- ``dfe_regs`` holds ``command_error`` beside the other STATUS flags, on the
  same clock and reset, set by the event and cleared by a write of 1 to bit
  3, with the event winning. STATUS reads it at bit 3.
- ``tobago_dfe`` joins the two.

No other line of function changed. Framing, guard, timing, the streams and
``hop_ready`` take the command as before, for valid and malformed commands
alike.

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.5
     - Release 1.6
   * - ``u_regs.command_error``
     - none
     - cleared by the core reset, next value ``evt_command_error ||
       (command_error && !(status_write && access_write_data[3]))``
   * - ``u_regs.access_read_data[3]``
     - loads 0 on a STATUS read
     - loads ``command_error`` on a STATUS read
