Tobago-DFE specification
========================

Tobago-DFE is the downlink front end of an LTE-M modem. It takes 12-bit I/Q
samples from the decimation chain, retunes at each frequency hop with loops that
restart from stored state, realigns the samples to the symbol grid, runs a
128-point or 256-point FFT and sends data resource elements (REs) and CRS
channel estimates to the demodulator. It is one flat block in IHP SG13G2 with
twelve SRAMs, clocked at 122.88 MHz.

The ports, registers, hop command and output beat format are given in
:doc:`interface`. This document gives the behaviour behind them, bit-exact, and
the physical plan. The reference model (``model/tobago_model.py``) follows this
text and is the golden output for the testbench.

Normal operation
----------------

We work in dwells. The modem CPU loads the state memories, sets ``CTRL.run``
and the scheduler sends a hop command for each dwell. The hop command names the
cell and narrowband, the length of the guard that covers the retune, how many
guard samples the loops may use to settle, and the slot and symbol number of
the first symbol after the guard. From then on the block frames the sample
stream itself. Each complete symbol goes through the realigner, the FFT and the
demapper, and leaves on ``m_axis`` as one packet.

.. list-table:: Sizes by sample rate
   :header-rows: 1

   * - Setting (``CTRL.size256``)
     - Sample rate
     - FFT size N
     - Cyclic prefix Ncp (symbol 0 / every other)
     - PRBs
     - Occupied subcarriers Nsc
     - Pilots a port P
   * - 0
     - 1.92 MS/s, one sample every 64 cycles
     - 128
     - 10 / 9
     - 6
     - 72
     - 12
   * - 1
     - 3.84 MS/s, one sample every 32 cycles
     - 256
     - 20 / 18
     - 15
     - 180
     - 30

A slot has seven symbols (normal cyclic prefix) and a frame 20 slots. A symbol
is Ncp + N samples long, so a slot is 960 samples at 1.92 MS/s and 1920 at
3.84 MS/s.

Accepted samples must be at least 16 cycles apart. The front end handles one
sample at a time, and every sample has finished all of its state updates
before the next one enters. With ``m_axis_tready`` held high, no symbol is
dropped at any sample spacing of 16 cycles or more. A sample that arrives
earlier than 16 cycles after the last sample kept is accepted on the port,
dropped, and sets ``STATUS.sample_overrun``. This holds for every sample on
the port, whether or not a dwell takes it.

Hop sequence
------------

The hop controller accepts a command at clock edge E0, when ``hop_valid`` and
``hop_ready`` are both high. ``hop_ready`` falls at E0 and rises again at E5, so
a second command can be accepted at E6 at the earliest.

.. list-table:: Hop timeline
   :header-rows: 1

   * - Edge
     - Action
   * - E0
     - Command registered. Every sample accepted from E0 on belongs to the new
       dwell. A symbol that is not complete is abandoned.
   * - E1
     - Write-back request registered at the state memories' inputs: the live
       state to entry {old cell, old narrowband} of both memories, only if the
       live-state valid flag is set.
   * - E2
     - The memories write. Read request for entry {new cell, new narrowband}
       registered at their inputs.
   * - E3
     - The memories read.
   * - E4
     - Read data registered at the memories' outputs.
   * - E5
     - The live registers (NCO, gain, loops, timing) are loaded, the phase
       accumulator is cleared, the live-state valid flag is set and
       ``hop_ready`` rises. A sample accepted at E5 or later is rotated and
       scaled with the loaded state.

The state address is {cell[1:0], narrowband[3:0]}. A hop back to the same cell
and narrowband reads at E2 the entry written at E1. The live-state valid flag
is cleared by reset and by a register write to the entry that is live, so a
reset value or a stale copy never overwrites an entry that the CPU loaded.
The state written back at E1 is the state after every sample accepted before
E0, because data samples do not change loop state and the timing integrator
moves in the cycle after a symbol start (see the one exception for a hop
during settling below).

Dwell framing
~~~~~~~~~~~~~

Counting from E0, the first ``guard`` accepted samples are discarded, and a
guard of 0 is taken as 1. The last ``settle`` of them pass the rotator and gain
and update the AGC and frequency loops, but are not stored. A ``settle`` of
``guard`` or more acts as ``guard`` - 1, so the first sample after E0, which
may arrive before the state is loaded at E5, is never a settling sample, and
the second one arrives at least 16 cycles after E0. The sample after the
guard is sample 0 of symbol ``start_symbol`` of slot ``start_slot``.
The symbol number then counts 0 to 6 and the slot 0 to 19, both wrapping.

Malformed commands
~~~~~~~~~~~~~~~~~~

A command with a start_symbol of 7 or a start_slot of 20 to 31 is malformed.
The block still takes it as given: guard, framing, timing, both streams,
``hop_ready`` and every other register bit are exactly those of a command
with valid fields. Symbol 7 is framed and demapped as symbols 1 to 6 are
(the shorter cyclic prefix, no CRS), carries 7 in ``m_axis_tuser[2:0]``, and
is followed by symbol 0 of the next slot. A slot above 19 lasts until its
symbol 6 and is followed by slot 0. Its CRS symbols are descrambled with that
slot number, which no cell transmits, so their estimates are of no use. A
start_symbol of 6 and a start_slot of 19 are valid.

At E0 a malformed command sets ``STATUS.command_error`` (bit 3). The bit is
cleared only by a write of 1 to bit 3 of STATUS and by the core reset, like
bits 0 to 2. A write of 0 leaves it. Where a malformed command is accepted
at the same ``clk`` edge at which a write of 1 to bit 3 is performed, the
bit stays set. A STATUS read returns the bit set when the core holds its
read data after E0, and clear when it holds them at E0 or before. A write
is performed, and read data are held, at the fourth ``clk`` edge after the
``reg_clk`` edge at which the register port takes the access (see Register
access across a core reset), and in silicon the synchronizer may take one
``clk`` edge more, so a read or write within one edge of E0 may fall either
side of it. The register port's reset alone does not clear the bit.

The bit says that some malformed command was accepted since it was last
cleared, not which one, and no packet is marked. Release 1.5 reads bit 3 as
zero and has the same ID, so software that must tell the two apart cannot
rely on the bit alone.

If no hop has been accepted since reset, or ``CTRL.run`` is clear, every
sample is discarded. Clearing ``CTRL.run`` ends the dwell. The engine finishes
a hop that is in progress, and samples are discarded until the next hop.

Sample path
-----------

Every number below is a two's-complement integer. ``>>>`` is an arithmetic
shift right (rounding toward minus infinity), ``sat_k`` clamps to the signed
k-bit range, and ``usat_k`` to 0 to 2^k - 1.

NCO and rotator
~~~~~~~~~~~~~~~

The live state holds the phase increment ``inc`` (32 bits), the narrowband's
subcarrier offset from the carrier centre ``dk`` (signed, 11 bits) and the
frequency loop integrator ``freq`` (signed, 24 bits). The phase accumulator
``acc`` (32 bits) is cleared at E5. It advances by one step for every sample
accepted in the dwell from the second one on, guard samples included, so it
is zero for the second sample after E0:

::

   phase = acc + (starts_symbol ? step : 0)        (mod 2^32)
   acc  <= phase + inc + sign_extend(freq)         (mod 2^32, one cycle)

``starts_symbol`` is true for the sample at which a symbol's framing is
decided (sample 0, sample 1 of a shortened symbol, or the discarded sample of
a lengthened symbol, see timing). The symbol phase step is formed from
``dk`` and the cyclic prefix of the symbol that starts, counted at 1.92 MS/s:

::

   step = dk * ncp128 * 2^25  (mod 2^32),  ncp128 = 10 for symbol 0, else 9

The transmitter restarts each symbol's phase, and this step keeps a tone on the
narrowband's subcarriers at a constant phase from symbol to symbol and slot to
slot, with either cyclic prefix length.

The sine and cosine come from the top ten bits of the phase,
``k = phase[31:22]``:

::

   cos_k = round(2047 * cos(2*pi*k/1024)),   sin_k = round(2047 * sin(2*pi*k/1024))

where ``round`` rounds half away from zero. The rotator output is

::

   r_i = sat_12((x_i*cos_k - x_q*sin_k + 1024) >>> 11)
   r_q = sat_12((x_i*sin_k + x_q*cos_k + 1024) >>> 11)

with ``x_i = s_axis_tdata[11:0]`` and ``x_q = s_axis_tdata[23:12]``.

Gain and loops
~~~~~~~~~~~~~~

The gain integrator ``gain_acc`` is unsigned, 20 bits. The applied gain is
``g = gain_acc[19:8]`` (unsigned, eight fraction bits), and

::

   y_i = sat_12((r_i * g + 128) >>> 8),   y_q likewise

Each sample carries the gain and phase that it was given on entry, so a sample
still in the pipeline when a new state is loaded is finished with the old
values.

The AGC and frequency loops update only on settling samples. Data samples
never change them, so the gain and frequency are constant over a dwell's
symbols.

::

   m        = |y_i| + |y_q|
   err      = AGC.target - m
   gain_acc = usat_20(gain_acc + err * 2^AGC.shift)

   e        = r_q[n]*r_i[n-1] - r_i[n]*r_q[n-1]
   freq     = sat_24(freq + (e >>> (8 + FREQ.shift)))

``r[n-1]`` is the previous settling sample of the same dwell, and zero for the
first one, so ``e`` is zero there. The loop updates of a settling sample are
seen by the next sample, so its ``freq`` first moves the accumulator step
that forms the phase of the sample after next. The frequency update lands 8
cycles and the gain update 9 cycles after the sample is accepted. A hop
accepted before an update lands drops that update, so that it never
overwrites the restored state, and the state written back then lacks it.
This happens only for a hop during another dwell's settling.

Timing
~~~~~~

The live state holds the timing integrator ``tacc`` (signed, 24 bits, unit
2^-16 sample) and its rate ``trate`` (signed, 16 bits, same unit, per symbol).
The rate is set by the CPU from the clock error it measures, so the offset
follows the drift between hops.

At every symbol start decision:

::

   tacc    = tacc + trate
   tau     = tacc >>> 10                (unit 1/64 sample)
   tau_int = tau >>> 6,   mu = tau[5:0]

- If ``tau_int`` > 2, the symbol is lengthened: this sample is discarded, the
  next accepted sample is its sample 0, and ``tacc`` is reduced by 2^16.
- If ``tau_int`` < -4, the symbol is shortened: the previous accepted sample
  (the last one of the symbol before) is stored again as this symbol's sample
  0, this sample becomes sample 1, and ``tacc`` is increased by 2^16.
- Otherwise this sample is sample 0.

``tau_int`` and ``mu`` are then taken again from the corrected ``tacc`` and
latched in the symbol's context word. After correction -4 <= ``tau_int`` <= 2
for any ``|trate|`` up to 2^15. The restored ``tacc`` must lie in that range
too. A shortened first symbol of a dwell stores the last guard sample as its
sample 0.

Context word
~~~~~~~~~~~~

Each stored symbol carries a context word from its first sample on. Every unit
behind the front end uses it and never the live hop registers, so a hop does
not change symbols that are still in the realigner, FFT or demapper.

.. list-table:: Context word
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - cell_index
     - 2
     - cell of the dwell
   * - narrowband
     - 4
     - narrowband of the dwell
   * - size256
     - 1
     - FFT size of the dwell
   * - tau_int
     - 4
     - integer timing offset, -4 to 2
   * - mu
     - 6
     - fractional timing offset in 1/64 sample
   * - slot
     - 5
     - slot number 0 to 19, or up to 31 after a malformed command
   * - symbol
     - 3
     - symbol number 0 to 6, or 7 after a malformed command
   * - first
     - 1
     - first stored symbol of the dwell
   * - dropped
     - 1
     - one or more symbols were dropped just before this one

``first`` is held pending from E0 until a symbol of the dwell is actually
stored, so it survives a dropped first symbol. ``dropped`` likewise waits,
across hops and past a stored symbol that a hop abandons, for the next symbol
whose last sample is stored.

Input buffers
~~~~~~~~~~~~~

Two 512x32 buffers are used in turn. Each holds the Ncp + N samples of one
symbol as {8'b0, y_q, y_i} at addresses 0 to Ncp + N - 1. A symbol is stored
only if a buffer is free at its start decision. Otherwise the whole symbol is
dropped, framing, guard counting and timing go on, ``STATUS.overflow`` is set,
and the next stored symbol has ``dropped`` set. ``s_axis_tready`` never falls
out of reset, so back-pressure on ``m_axis`` never moves the framing.

Realigner
~~~~~~~~~

The realigner reads a full buffer and writes N samples to the FFT. Output
sample m (0 to N-1) interpolates between buffer samples ``a, b, c, d`` at
indices ``base + m - 1`` to ``base + m + 2``, with
``base = Ncp - 4 + tau_int``. The FFT window thus starts 4 samples before the
end of the cyclic prefix, and for -4 <= ``tau_int`` <= 2 every tap lies inside
the symbol's own samples. The cubic Lagrange interpolator is evaluated in
Farrow form, for I and Q alike:

::

   v3 = -a + 3*b - 3*c + d
   v2 = 3*(a - 2*b + c)
   v1 = -2*a - 3*b + 6*c - d
   w3 = (v3 * mu) >>> 6
   w2 = ((v2 + w3) * mu) >>> 6
   w1 = ((v1 + w2) * mu) >>> 6
   y  = sat_12(((6*b + w1) * 10923 + 32768) >>> 16)

The result goes to the FFT as a 16-bit value ``y * 16``.

FFT
~~~

The FFT is radix-2, decimation in time, in place, on four two-port 256x32
banks. Index ``a`` of the transform has eight bits (the top one zero at
N = 128). Input sample n is written to index ``bitrev(n)`` over log2(N) bits,
and after the last stage index k holds bin k in natural order.

Stage s (0 to log2(N) - 1) pairs ``a`` with ``a ^ 2^s`` for every ``a`` whose
bit s is zero. The twiddle of that butterfly is ``W^j`` with
``j = (a mod 2^s) * 256 / 2^(s+1)`` at both sizes, and

::

   W^j = (round(16384*cos(2*pi*j/256)), -round(16384*sin(2*pi*j/256)))

Each butterfly computes, with ``A`` and ``B`` the values at ``a`` and
``a ^ 2^s``:

::

   p_re = B_re*W_re - B_im*W_im,   p_im = B_re*W_im + B_im*W_re
   q    = (p + 8192) >>> 14                      (each part)
   A'   = sat_16((A + q + 1) >>> 1)
   B'   = sat_16((A - q + 1) >>> 1)

Each stage therefore scales by one half, and bin k holds
``16 * X[k] / N`` of the realigned samples, apart from rounding.

With ``BUTTERFLIES`` = 2, two butterflies issue each cycle. Let t = 1 for an
even s and t = 0 for an odd s. Counter g runs from 0 to N/4 - 1, and the
butterflies of that cycle take ``a = g`` with zeros inserted at bits s and t,
and ``a ^ 2^t``. The bank of an index is
{parity of its odd bits, parity of its even bits} and its address in the bank
is {1'b0, slot, a[7:2]}, so the four reads and four writes of a cycle fall in
four different banks. Each bank's port A reads and port B writes during a
transform. A 256-point transform issues for exactly 512 cycles and a 128-point
one for 224, with no stall between stages. In this order an index written in
stage s is read in stage s+1 at least 31 cycles later (15 at N = 128), so the
butterfly pipeline from read to write must be shorter than 15 cycles.

With ``BUTTERFLIES`` = 1 the counter runs to N/2 - 1 with a zero inserted at
bit s only, and a transform takes twice as long (1024 cycles at N = 256). The
result is the same. The block is built with one butterfly, the count that
came nearer the planned 32,000 instances at the first synthesis. A 256-point
symbol lasts 8,768 cycles at 3.84 MS/s, so the transform still takes less
than an eighth of it. The throughput goal is at most 1,024 issue cycles for a
256-point transform, the one-butterfly figure.

The banks have two slots (address bit 6). The realigner loads one slot on the
B ports while the demapper unloads the other on the A ports. A transform uses
both ports of every bank and runs alone.

CRS demapper
~~~~~~~~~~~~

The demapper reads the bins of the narrowband's subcarriers. Subcarrier j
(0 to Nsc - 1) of the narrowband is bin ``(j - Nsc/2) mod N``. Its absolute
subcarrier is ``k = 12*p0 + j``, with ``p0 = NB_PRB[narrowband]``.

CRS symbols are symbols 0 and 4 of each slot. With ``vs = CELL_ID[cell] mod 6``:

.. list-table:: Pilot positions
   :header-rows: 1

   * - Symbol
     - Port 0 pilots
     - Port 1 pilots
     - CRS position
   * - 0
     - k mod 6 = vs
     - k mod 6 = (vs + 3) mod 6
     - 0
   * - 4
     - k mod 6 = (vs + 3) mod 6
     - k mod 6 = vs
     - 1

Pilot i of a port (0 to P - 1) is the one with ``floor(j/6) = i``. Its
reference is element ``m' = 2*p0 + i + 110 - CARRIER.n_rb`` of the LTE CRS
sequence, ``r = ((1 - 2c(2m')) + j(1 - 2c(2m'+1))) / sqrt(2)``, where ``c`` is
the length-31 Gold sequence with ``Nc = 1600`` and

::

   c_init = 2^10 * (7*(slot + 1) + symbol + 1) * (2*N_ID + 1) + 2*N_ID + 1

with ``N_ID = CELL_ID[cell]``. The raw estimate of a pilot with FFT value
``Y`` is ``Y * conj(r) * sqrt(2)``:

::

   s0 = 1 - 2c(2m'),  s1 = 1 - 2c(2m'+1)
   h_re = s0*Y_re + s1*Y_im,   h_im = s0*Y_im - s1*Y_re      (18 bits)

Port 0 estimates are kept in ``u_est0`` and port 1 in ``u_est1``, as
{est_im, est_re} (24 bits each) at address {CRS position, i[4:0]}. A valid bit
for each CRS position is cleared by reset and by a symbol whose ``first`` bit
is set, before that symbol is processed. A CRS symbol whose position is not
valid writes its estimates and sets the bit. A later one averages:

::

   est = valid ? sat_24(est + (((h << 6) - est) >>> AVG.shift)) : (h << 6)

so each CRS position starts afresh in each dwell and after reset.

Output
~~~~~~

Each stored symbol leaves as one packet of 64-bit beats, each beat two 32-bit
words, the first word in ``m_axis_tdata[31:0]``.

1. Data REs: each subcarrier j in ascending order, as
   {sat_16 Y_im, Y_re}. In a CRS symbol the subcarriers of both ports' pilots
   (``k mod 3 = vs mod 3``) are left out.
2. In a CRS symbol only: the P estimates of port 0 as updated by this symbol,
   then those of port 1, each
   as {sat_16(est_im >>> 7), sat_16(est_re >>> 7)}.

.. list-table:: Beats a symbol
   :header-rows: 1

   * - FFT size
     - Other symbol
     - CRS symbol (data, port 0, port 1)
   * - 128
     - 36
     - 24 + 6 + 6 = 36
   * - 256
     - 90
     - 60 + 15 + 15 = 90

Two 512x32 output buffers are used in turn. When both are full, the demapper
waits, then the FFT, then the realigner, and finally a symbol is dropped at the
input buffers as described above.

Reset
-----

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through
two-stage synchronizers on their own clocks. While a domain is in reset, no
port of that domain accepts a transfer.

.. list-table:: Reset of one domain
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The whole ``clk`` domain returns to its reset state. Registers take
       their reset values (the answered read data and acknowledge of a register
       access aside, see below), ``CTRL.run`` clears, buffers and FFT slots are
       emptied, the live-state valid flag and both estimate valid bits clear,
       and ``s_axis_tready``, ``hop_ready`` and ``m_axis_tvalid`` are low until
       the reset is released. The data registers without a reset keep their
       value, because every use follows a load: the state memories' write
       data, address and masks, and every SRAM output register. The SRAM
       contents are kept. A hop's write-back is performed only if ``rst_n``
       falls after E2. At most the entry being written when the reset falls
       may be left undefined (see below). A packet in progress
       on ``m_axis`` is cut short without ``m_axis_tlast``. A register access
       in progress is completed on the register port, with read data zero
       unless the core had already answered, and is performed at most once.
   * - ``reg_rst_n`` alone
     - Only the register port's ``reg_clk`` side resets. ``reg_ack`` falls and
       ``reg_rdata`` clears. The ``clk`` domain goes on. An access whose
       request had reached the core is performed once with its payload
       unchanged, and the port takes no new request until both sides of the
       internal handshake are idle.

Register access across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule "read data zero unless the core had already answered" of the table
above is stated here at the level of clock edges. Edges are rising edges, and
a ``clk`` edge is counted after a ``reg_clk`` edge when it comes strictly later.

- The port *takes* a request at the second ``reg_clk`` edge at which it samples
  ``reg_req`` high, provided the internal handshake is idle then; otherwise at
  the first edge after it has become idle (it is idle, for instance, once a
  core reset has ended and the core has dropped its acknowledge of the access
  before).
- The core *answers* an access outside the state-memory window at the fifth
  ``clk`` edge after the ``reg_clk`` edge at which the port took it: the request
  passes a two-stage synchronizer (edges 1 and 2), the access starts at edge 3,
  a write is performed and the read data are held at edge 4, and the core's
  acknowledge rises at edge 5. For the state-memory window the core answers at
  the second ``clk`` edge after the hop controller has finished the state
  access, which with no hop in progress is edge 10. In silicon the
  synchronizer may take one ``clk`` edge more. ``reg_ack`` rises at the third
  ``reg_clk`` edge after the core's answering edge (in silicon, possibly the
  fourth).
- The core *had already answered* when ``rst_n`` falls after its answering
  edge. The port then completes the access with the answered data for a read
  (zero for a write), whatever the reset does after that edge, for however long
  it lasts. Edges are those at the registers' clock pins, so in silicon a
  reset that falls within the clock's insertion delay after the edge at the
  ``clk`` pin (at most 3.0 ns) can still end an answered read with zero.
- When ``rst_n`` falls before the answering edge, the port completes the
  access with read data zero: ``reg_ack`` rises at the third ``reg_clk`` edge
  after ``rst_n`` fell (in silicon, possibly the fourth). A write outside the
  state-memory window is performed if ``rst_n`` falls after its fourth edge,
  and is then cleared by the reset with every other register. A state-memory
  write is performed if ``rst_n`` falls after the sixth edge, when the hop
  controller takes it at once. No access is performed a second time after the
  reset: the core takes no request until it has seen the port's request
  low.
- The port sees the core reset from just after the second ``reg_clk`` edge
  after ``rst_n`` falls. A request that it takes at or before that edge is
  completed with read data zero. After a reset short enough to have ended by
  then, the core still performs it once if the port takes it after the third
  ``clk`` edge after ``rst_n`` rises, since the core has then left reset and
  seen the request low; otherwise it is not performed. A request that the
  port has not taken by the second edge waits until the core has left reset
  and is then performed as a new access, on the registers' reset values.
- In every case ``reg_ack`` rises once for the request and falls after
  ``reg_req`` falls.

The core keeps the answered read data and its acknowledge through a core
reset, which does not clear them. The acknowledge falls once the core has
seen the port's request low after the reset has ended, and the read data are
replaced by the next access's. In silicon, a reset that falls close to the
clock edge at which a state-memory write reaches the SRAM may leave at most
the entry being written undefined, because the write's enables change as the
SRAM samples them. The write's address, masks and data have no reset and
hold their value, so every other entry is kept.

Under ``reg_rst_n`` alone, the request has reached the core once the first
``clk`` edge after the port took it has passed, since the port reset drops the
request at once. An access whose request had reached the core is performed
once, with its payload unchanged, and the port takes the next request only
once the core has answered it and dropped its acknowledge. An access cut
before that edge is not performed (in silicon, an access cut within the
synchronizer's setup time of that edge may go either way).

Scan test holds ``test_mode`` high, which bypasses both synchronizers. Each
reset pin then acts on its domain directly. The ports are in reset, as in the
table above, from the moment the pin falls, and the domain leaves reset on the
first rising edge of its own clock after the pin rises, so ``s_axis_tready`` is
high after the first ``clk`` edge. Once both pins are high, register accesses
complete as in functional use. In functional use the port sees every core
reset for at least two ``reg_clk`` cycles, however short the pulse. In scan
test the port samples the pin itself, so ``rst_n`` must stay low for at least
two ``reg_clk`` periods while a register access is in progress. A shorter
pulse can reset the core unseen by the port, and the access is then left
unanswered until ``reg_rst_n``.

Clock gates
-----------

Registers that load the same value on most edges sit behind a clock gate,
``dfe_clock_gate``, whose enable is the condition under which they load. A
gated register therefore takes the same value on the same edges as it would
with that condition as a load enable, and the gate changes power only. Where
registers share a gate, the enable is the union of their load conditions, and
a register that does not load on an edge that the gate passes keeps its value
by its own logic. The gate samples its enable while the clock is low and
passes the next rising edge, so the enable is the one that the register's own
load condition had in the cycle before that edge. ``scan_en`` opens every
gate, so that every register behind one shifts in scan test. A gate in front
of registers with a reset also opens while the core reset is asserted. That
is the synchronized ``rst_n`` (the pin itself under ``test_mode``), and those
registers reset asynchronously. A gate in front of registers without a reset
stays closed in reset unless its enable is high, so those registers keep
their value through a core reset, as they would with the enable as a load
enable.

The four back-end units (realigner, FFT, demapper, output) each have a unit
gate that is open while the unit works, and finer gates stand in most units,
behind the unit gate or on ``clk``. Release 1.4 adds the gates below, for
the registers that loaded on every edge at low load. Each SRAM's macro clock
pin stays on its unit's clock, above these gates, because the memory must
see the edge of every access and every read. The memory enables and write
enables of every SRAM stay on that clock as well.

.. list-table:: Gates added in release 1.4
   :header-rows: 1

   * - Gate
     - Registers
     - Enable (high in the cycle before the loading edge)
     - Reset
   * - ``u_hop_ctrl.u_gate_write_data``
     - ``write_data0``, ``write_data1`` (128 bits), the state memories' data
       inputs
     - the hop's write-back step (``hop_step`` = 1, so the edge is E1), or a
       register access to the state memories that is taken
       (``access_taken``: ``st_req``, a one-cycle request, and not refused)
     - none, stays closed
   * - ``u_hop_ctrl.u_gate_request``
     - ``memory_address`` (6 bits), ``mask_low``, ``mask_high``
     - ``hop_step`` = 1 or 2 (edges E1 and E2), or ``access_taken``. The
       masks load at E1 and at a taken access only, and keep their value at
       E2.
     - none, stays closed
   * - ``u_gate_read`` in each SRAM wrapper (12 instances)
     - the memory's output register (64 bits for a state memory, 32 for a
       symbol buffer or FFT bank, 48 for an estimate memory)
     - ``read_pending``, the wrapper's register of a read at the last edge,
       so the edge is the one after the read. The output register loaded
       only on that edge before this release as well, so what the macro's
       output shows on other edges is never taken.
     - none, stays closed
   * - ``u_in_buffer.u_gate_write_data``
     - ``write_data`` (the input buffers' data input)
     - a sample write (``write_request``) or the second write of a shortened
       symbol (``second_write``). The second write takes the sample before
       from ``previous_sample``, which stays behind its own gate
       (``u_gate_previous``, the second half of every sample out of the gain
       stage).
     - opens
   * - ``u_in_buffer.u_gate_address0``, ``u_gate_address1``
     - ``address0``, ``address1`` (9 bits each)
     - a write to that buffer (``write_request`` or ``second_write`` while it
       fills), or a realigner read of it (``ib_rd_en`` with that buffer
       selected)
     - opens

In a hop the gates of the hop controller and of the two state memories open
on these edges, and every other edge leaves their registers unchanged. The
input buffers' gates and the other memories' output gates follow their own
enables during a hop, since the samples and the realigner go on.

.. list-table:: Gated registers of the hop controller in the hop timeline
   :header-rows: 1

   * - Edge
     - Gate open
     - Registers loaded
   * - E1
     - ``u_gate_write_data``, ``u_gate_request``
     - live state into ``write_data0`` and ``write_data1``, the live entry
       into ``memory_address``, both masks set. The memory enables (on
       ``clk``) take the live-state valid flag, so the write at E2 happens
       only while the flag is set.
   * - E2
     - ``u_gate_request``
     - the new entry into ``memory_address``. The masks keep their value.
       ``write_data0`` and ``write_data1`` hold the live state through the
       memories' write at E2.
   * - E3
     - none
     - the memories read, ``read_pending`` is set
   * - E4
     - ``u_gate_read`` of both state memories
     - the read data into the state memories' output registers
   * - E5
     - none
     - the live registers load from the output registers, which hold since E4

A register access to the state memories takes the same path. The edge that
takes the request loads ``write_data0``, ``write_data1``, the address and the
masks, the memory works at the next edge, and ``u_gate_read`` loads the read
data one edge later, as in the access steps of the hop controller. The gates
move none of these edges, so the edges of a register access and the rules of
"Register access across a core reset" stay as they are. The other registers
of the hop controller, the NCO, rotator, gain and loops keep the gates that
they had.

Physical plan
-------------

See :doc:`physical` for the floorplan, clock tree, power grid and test
structure, with the derivation of their sizes.
