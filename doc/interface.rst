Tobago-DFE interface
====================

The block has two clocks. ``clk`` (122.88 MHz) runs the whole data path, the
hop link, the stream ports and the register file. ``reg_clk`` (50 MHz,
asynchronous to ``clk``) runs only the register port's side of the bridge.
Every port is registered inside the block, ready signals included.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 8.138 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, released through a synchronizer
   * - ``s_axis_tdata``
     - in
     - 24
     - ``clk``
     - sample, {Q[11:0], I[11:0]}
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - sample valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - high whenever ``clk`` is out of reset
   * - ``hop_data``
     - in
     - 32
     - ``clk``
     - hop command, fields below
   * - ``hop_valid``
     - in
     - 1
     - ``clk``
     - hop command valid
   * - ``hop_ready``
     - out
     - 1
     - ``clk``
     - high while the engine runs and no hop is in progress
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - two 32-bit words, the first in bits 31:0
   * - ``m_axis_tuser``
     - out
     - 8
     - ``clk``
     - beat kind and symbol, fields below
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a symbol
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - demodulator ready
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 20 ns
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - access request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 10
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizers, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - both
     - chain inputs (chain 7 on ``reg_clk``)
   * - ``scan_out``
     - out
     - 8
     - both
     - chain outputs, held low while ``test_mode`` is 0

Streams
-------

Both streams follow AXI4-Stream. A beat moves on a rising edge of ``clk`` with
valid and ready high. ``s_axis_tready`` is high whenever the core is out of
reset, so the source is never stalled. Samples must be at least 16 cycles
apart (see the specification, normal operation). ``m_axis`` holds a beat
stable until it is taken.

.. list-table:: ``m_axis_tuser``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - symbol
     - symbol number 0 to 6, or 7 after a hop command with a start_symbol
       of 7 (see Hop command)
   * - 4:3
     - kind
     - 0 data REs, 1 port 0 estimates, 2 port 1 estimates
   * - 5
     - dropped
     - one or more symbols were dropped just before this one
   * - 6
     - first
     - first stored symbol of a dwell
   * - 7
     - size256
     - 256-point symbol

All fields but kind are the same on every beat of a symbol. ``m_axis_tlast``
marks the symbol's last beat.

Hop command
-----------

.. list-table:: ``hop_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - narrowband
     - narrowband 0 to 15
   * - 5:4
     - cell
     - cell 0 to 3
   * - 8:6
     - start_symbol
     - symbol number of the first symbol after the guard, 0 to 6
   * - 13:9
     - start_slot
     - slot number of that symbol, 0 to 19
   * - 23:14
     - guard
     - samples discarded from E0 on, 0 to 1023
   * - 31:24
     - settle
     - last guard samples that update the loops, 0 to 255

The command's fields are taken as given. A start_symbol of 7 or a start_slot
above 19 gives framing that wraps at the next symbol or slot, and sets
``STATUS.command_error`` at E0, the edge at which the command is accepted.

Registers
---------

Registers are 32 bits wide at word addresses. Unlisted addresses read zero and
ignore writes. Bits not listed read zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x7D0F_E001
     - constant
   * - 0x001
     - CTRL
     - RW
     - 0
     - [0] run: hop engine running; [1] size256: FFT size of later dwells
   * - 0x002
     - STATUS
     - RW1C, RO
     - 0
     - [0] overflow: a symbol was dropped; [1] state_error: a state memory
       access while the engine ran; [2] sample_overrun; [3] command_error: a
       hop command was accepted with a start_symbol of 7 or a start_slot
       above 19; [8] busy (RO): a hop is in progress or the engine is
       running; [9] live_valid (RO)
   * - 0x003
     - AGC
     - RW
     - 0x0000_0400
     - [11:0] target; [17:16] shift
   * - 0x004
     - FREQ
     - RW
     - 0
     - [3:0] shift
   * - 0x005
     - AVG
     - RW
     - 1
     - [2:0] shift
   * - 0x006
     - CARRIER
     - RW
     - 100
     - [6:0] n_rb, PRBs of the carrier, 6 to 110
   * - 0x008 to 0x00B
     - CELL_ID0 to 3
     - RW
     - 0
     - [8:0] physical cell identity of cells 0 to 3
   * - 0x010 to 0x01F
     - NB_PRB0 to 15
     - RW
     - 0
     - [6:0] first PRB of narrowbands 0 to 15
   * - 0x020
     - SYMBOLS
     - RO
     - 0
     - [15:0] symbols stored, counted when the last sample is written;
       [31:16] symbols dropped, counted at the start decision (both wrap)
   * - 0x021
     - FFT_CYCLES
     - RO
     - 0
     - [10:0] butterfly issue cycles of the last transform, from the first
       issue of its first stage to the last issue of its last stage
   * - 0x100 to 0x17F
     - STATE0
     - RW
     - kept
     - entry e of ``u_state0`` at 0x100 + 2e (bits 31:0) and 0x101 + 2e
       (bits 63:32)
   * - 0x180 to 0x1FF
     - STATE1
     - RW
     - kept
     - entry e of ``u_state1`` at 0x180 + 2e and 0x181 + 2e

.. list-table:: State entry e = {cell, narrowband}
   :header-rows: 1

   * - Memory
     - Bits
     - Field
   * - ``u_state0``
     - 31:0
     - inc, phase increment
   * - ``u_state0``
     - 51:32
     - gain_acc, gain integrator
   * - ``u_state0``
     - 62:52
     - dk, signed subcarrier offset of the narrowband
   * - ``u_state0``
     - 63
     - zero when written back
   * - ``u_state1``
     - 23:0
     - tacc, timing integrator
   * - ``u_state1``
     - 39:24
     - trate, timing rate
   * - ``u_state1``
     - 63:40
     - freq, frequency integrator

Register handshake
------------------

The CPU raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable. The block performs the access on ``clk``, raises ``reg_ack`` with
``reg_rdata`` valid for a read, the CPU drops ``reg_req`` and the block drops
``reg_ack``. The CPU keeps the payload stable until ``reg_ack`` rises and
raises no new request until ``reg_ack`` has fallen. The bridge's payload
registers have no reset and hold the payload until the core has finished with
it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Register access to STATE0 or STATE1 while ``STATUS.busy`` is set
     - acknowledged, writes nothing, reads zero, sets ``STATUS.state_error``
   * - Register write to the live entry while the engine is stopped
     - performed, and clears the live-state valid flag, so the next hop does
       not write the old live state over it
   * - Write-back and read of the same state entry (hop back to the same
       cell and narrowband)
     - the write at E1 comes first, the read at E2 returns it
   * - Hop command while a hop is in progress
     - not accepted, ``hop_ready`` is low from E0 until E5
   * - Hop command while ``CTRL.run`` is clear
     - not accepted, ``hop_ready`` is low
   * - Write of CTRL.size256 during a dwell
     - takes effect at the next hop
   * - Writes to CELL_ID, NB_PRB, CARRIER, AVG while symbols are in flight
     - order is free: a symbol whose demapping has started may use the old or
       the new value
   * - Writes to AGC or FREQ during settling
     - order is free: each settling sample uses the old or the new value of
       the whole register. One accepted up to 10 cycles before the write is
       performed may already use the new value, and every one accepted after
       that edge uses it.
   * - FFT bank read and write of one index
     - never in the same cycle: a stage reads an index at least 15 cycles
       after the stage before wrote it
   * - Realigner load and demapper unload of the FFT banks
     - on different slots and ports, never the same address
   * - Input or output buffer read and write
     - on different buffers, a buffer is read only when full
   * - Malformed hop command (start_symbol 7, start_slot 20 to 31)
     - accepted and framed as given, sets ``STATUS.command_error``
   * - STATUS write 1 to clear and a new event in the same cycle
     - the event wins, the bit stays set
