Design review
=============

The plan was reviewed before design work, against the requirements alone, by
working concrete cases through it. A second reading of the plan added cases
S1 to S6. Each finding below holds for the plan as first written. The fix is
in the specification, and the last column names the bench run (``+test=NAME``)
or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The transmitter restarts each symbol's phase and the NCO runs on, so
       an off-centre narrowband turns from symbol to symbol and averaged
       pilots cancel.
     - high
     - The NCO adds a symbol phase step at each symbol start.
     - ``offcentre``, with a planted fault that removes the step
   * - R2
     - A hop loads new timing, cell and narrowband while earlier symbols are
       still in the realigner, FFT and demapper.
     - high
     - A context word travels with each symbol, and the back end uses only
       that.
     - ``inflight``
   * - R3
     - The last symbol before a retune waits for cubic taps that fall in the
       guard.
     - medium
     - The FFT window starts 4 samples inside the cyclic prefix and the
       timing offset is limited to -4 to 2 samples.
     - ``inflight`` at both sizes, offsets 2 + 63/64 and -4
   * - R4
     - Estimates are averaged across dwells, cells and pilot offsets, and
       with unwritten memory after reset.
     - high
     - Address {CRS position, pilot}, and a fresh write for the first CRS
       symbol of each position in a dwell.
     - ``dwells``, ``workload``, and the four-state netlist run of
       ``make signoff``
   * - R5
     - The first hop writes reset values over an entry that the CPU loaded,
       and a second command collides with the first on the state memories.
     - medium
     - A live-state valid flag gates the write-back, and ``hop_ready`` is low
       from E0 to E5.
     - ``hops``, with the hop-latency assertion
   * - R6
     - A long stall on ``m_axis`` fills every buffer, samples lag and the
       guard discards the wrong samples.
     - medium
     - ``s_axis_tready`` stays high, and a symbol without a free buffer is
       dropped whole and flagged.
     - ``backpressure``
   * - R7
     - The centre tap carries about half of each rail's current, so nearby
       follow-pins exceed the current limit and the drop exceeds its budget.
     - high
     - Straps sized from tap currents, a spreader at the centre tap, and no
       follow-pin vias under the tap strap.
     - Sign-off IR (0.23%) and the current-density script on run release-1:
       the rail beside the centre tap at 74% of the limit, every via class
       at 39% or less (see also L1)
   * - R8
     - SRAM inputs need about 1 ns of hold at the slow corner, and the
       512x32 read leaves about 0.65 ns.
     - high
     - SRAM clock pins on their registers' leaf subtree, up to 0.4 ns early,
       and delay cells for the rest of the hold.
     - Sign-off slack at every corner (setup +0.663 ns, hold +0.070 ns) and
       the clock report with the SRAM leads (0.13 to 0.33 ns), run release-1
   * - R9
     - Macros placed from the plan's coordinates end past the core edge.
     - medium
     - Macro places are taken from the measured core edges with 10 um
       clearance.
     - ``make check-floorplan`` in CI, and sign-off's macro check and the
       final floorplan check on run release-1
   * - S1
     - Only the first CRS symbol of a dwell restarts the estimates, so the
       other CRS position averages with the previous dwell, and a dropped
       first symbol loses the restart.
     - high
     - A valid bit for each CRS position, cleared at reset and at each new
       dwell, and the first-of-dwell flag held until a symbol is stored.
     - ``dwells``, ``backpressure``
   * - S2
     - One stored phase step cannot serve both cyclic prefix lengths, so
       estimates turn by 90 degrees a slot.
     - high
     - The state holds the subcarrier offset, and the step is formed from the
       cyclic prefix of the symbol that starts.
     - ``offcentre`` over two slots
   * - S3
     - Nothing sets the symbol framing after a hop, and clock drift moves the
       timing offset out of its range.
     - high
     - The hop command gives the guard length and the first symbol's slot and
       number, and a timing rate slips one sample when the offset leaves its
       range.
     - ``drift``, ``inflight``
   * - S4
     - A sample still in the front-end pipeline at a hop is scaled and fed to
       the loops with the new dwell's state.
     - medium
     - Each sample carries its gain and phase, and the loops update only on
       settling samples.
     - ``inflight`` (hop in the cycle after a symbol's last sample)
   * - S5
     - A reset of one domain during a register access can corrupt or repeat
       a write.
     - medium
     - Payload registers without reset, no replay, and no new access until
       both sides of the handshake are idle.
     - ``core_reset``, ``reg_reset``
   * - S6
     - Power averaged over the whole workload shows the FFT at a seventeenth
       of its burst power, so the IR check passes too easily.
     - high
     - IR and current density use the busiest window of the workload, a
       retune right after a CRS symbol with every SRAM at work.
     - ``workload`` prints the window, which sign-off's power and IR runs
       use (35.98 mW, 0.23%, run release-1; every SRAM at its busy count,
       see L9)

Review of the routed block
--------------------------

The routed block was reviewed once more after the first full sign-off run
(signoff-3, commit c6b636e). Each finding below holds for that layout. The
last column names the run that shows the fix, and the figures are those of the
clean sign-off run signoff-4 (commit ba93938) unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - L1
     - The project's current-density check failed at 123% of the limit on a
       0.26 um Metal1 pin stub 47 um from the centre tap.
     - medium
     - The sign-off command's current table joins each cell's pin shapes
       through terminals that it does not list, so rail current appears in
       dead-end stubs. The script judges current that touches a grid wire
       against that wire. The real current runs in the 0.44 um rail at 74%.
       On the final layout no stub reads over the limit.
     - ``runs/current_density.rst``; ``make current-density`` in signoff-4,
       45 checks, worst Metal1 74%, every via class 39% or less
   * - L2
     - The router narrowed the clock trunk to default width and spacing at
       every buffer pin (10.8 of 1,845 um).
     - medium
     - The clock stage draws the trunk as fixed wire at twice minimum width
       on the routing tracks, with via stacks onto the flipped buffers' pins.
     - ``runs/clock_trunk.rst`` (three routed attempts missed);
       ``make trunk-check`` in signoff-4, no piece below the rule and no
       other metal within 0.42 um
   * - L3
     - No stage repaired the routed design, so hold and limits rested on the
       estimate of global routing.
     - medium
     - ECO stage on the routed database with extracted parasitics: hold,
       slew and capacitance repair, SRAM pin bands, incremental routing.
     - ``runs/eco_stage.rst``; hold +0.070 ns at fast, 0 slew and
       capacitance faults in signoff-4
   * - L4
     - The physical design note listed tap points of an earlier outline.
     - low
     - Tables taken from the final layout and the sign-off configuration,
       each naming its run.
     - ``ir-sources`` script in signoff-4, 10 checks
   * - L5
     - Global routing ended with two edges over capacity at the east mouth of
       the hop controller's channel.
     - medium
     - ``u_state1`` turned MX and 280 um east, so the channel opens north;
       nets routed globally by congestion alone.
     - ``runs/hop_channel.rst``, runs fp-0 to fp-5; no overflow, setup
       +0.663 ns in signoff-4
   * - L6
     - A fixed north-east clock tap drove one register, and 25 buffers padded
       the taps.
     - low
     - Taps from the registers' locations, one a clock gate.
     - ``runs/clock_taps.rst``; 6 taps and 14 padding buffers, clock skew
       0.467 ns in signoff-4
   * - L7
     - Hold at the fast corner was +0.057 ns.
     - low
     - Hold repaired in the ECO stage with a 0.1 ns margin.
     - ``runs/eco_stage.rst``; +0.070 ns fast, +0.184 ns typical, +0.331 ns
       slow in signoff-4
   * - L8
     - Hold cells at the SRAM inputs might crowd the pin channels.
     - low
     - The ECO stage moves cells out of crowded 100 um pieces of each pin
       band where the rows behind have room. The state memories' channel
       stays full.
     - ``runs/sram_pin_channels.rst``
   * - L9
     - Five of the sixteen SRAM ports were below their busy count in the
       peak-power window.
     - medium
     - The workload's hop comes in the cycle after the CRS symbol, so the
       window opens before the realigner reads it.
     - ``runs/power_window.rst``; ``sram-rates`` script in signoff-4, 16
       ports at their busy count, 35.98 mW

Review of the clock gates of release 1.1
----------------------------------------

The clock gates and spare cells of release 1.1 change the clock structure, so
the changed plan (the clocking and spare-cell sections of :doc:`physical`,
``runs/rtl_gating.rst``, the clock gate wrapper, the clock stage and the spare
stage) was reviewed against the requirements by a reviewer who had no part in
it, on commit c799302. The review compared every fine gate's enable with the
load condition of release 1.0 and found them equal. It found the faults below.
Figures are those of signoff-6 (the layout of commit 557ee9c) unless another
run is named.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - G1
     - With ``u_reg_bridge.u_gate_read_data`` held open, ``reg_rdata`` loads
       0 about four ``reg_clk`` edges after ``reg_ack`` rises, while
       ``reg_ack`` is still high, if the CPU holds ``reg_req`` that long. The
       verification notes called this mutant invisible at the ports.
     - medium
     - The notes give its port test: a read that holds ``reg_req`` for five
       cycles and checks ``reg_rdata`` in each. The bench is locked in this
       release, so the test is listed for the next one. The proof against
       release 1.0 holds this gate open in its self-test.
     - ``make equivalence-release``, self-test found NOT-EQUIVALENT in about
       two minutes; :doc:`verification` (second draw, 105)
   * - G2
     - Spare flops take the gated clock of the nearest fine gate, so as
       drawn they capture only when that gate opens. A metal fix that uses
       one as a register must move its clock pin, and the far spares add
       branches to functional gated trees. A used spare is on no scan chain.
       The integration notes still placed them on the ``clk`` tree.
     - medium
     - The integration notes give each spare flop's clock gate and what a fix
       must do with its clock pin, and say that a used spare flop is not
       scanned. A dedicated spare gate with its enable tied low would keep
       the spares off the functional trees, but the timer reads a gate held
       closed by a constant as an unclocked register, which sign-off fails,
       and it was not tried in this release.
     - :doc:`integration`, spare cells; skew 0.457 ns and setup +0.549 ns in
       signoff-6 with the spares on the fine gates
   * - G3
     - The plan's clock figures came from a layout with 30 of the gates,
       and no sign-off had run on the 63-gate layout. The flow's gate-enable
       report listed only ``test_mode`` paths, which sign-off holds by case
       analysis.
     - medium
     - The whole sign-off ran on the 63-gate layout, and :doc:`physical`
       gives its figures. The gate-enable report holds ``test_mode`` as
       sign-off does, so port enables show.
     - signoff-6, SIGNOFF PASS; ``make gate-enables``, worst setup +1.827 ns
       (``hop_valid`` to ``u_hop_ctrl.u_gate_command``), worst hold
       +0.383 ns
   * - G4
     - The release proof's self-test held open a gate in the demapper whose
       difference lies deep behind the reset, and the checker ended without
       an answer, which the self-test accepted.
     - low
     - The self-test holds the bridge's read-data gate open (G1) and
       requires NOT-EQUIVALENT.
     - ``make equivalence-release``
   * - G5
     - The gate-enable budget assumed that a fine gate's clock leads its
       launching registers by 0.6 ns. On the 63-gate layout the lead reaches
       about 1.0 ns, and port inputs end on gate enables.
     - low
     - The budget in :doc:`physical` takes the leads of signoff-6.
     - ``make gate-enables`` on signoff-6's layout
   * - G6
     - A core reset asserted after ``core_ack`` rises and before the port
       side captures ``reg_rdata`` clears ``u_regs.access_read_data`` while
       ``reg_clk`` samples it, so the port can return 0 for an answered read.
       This holds in release 1.0 too.
     - low
     - Fixed in release 1.2 (commits d982079 and 99f51bd): ``core_ack`` and
       ``u_regs.access_read_data`` have no reset, ``core_ack`` holds while
       the request is seen, and the read-data gate no longer opens in reset.
       The fix was reviewed in the table below (H1 to H8), and the layout
       takes it as a metal-only patch from spare cells.
     - ``+test=core_reset`` with the sweep of commit 66e93a9: offsets 9 to 13
       fail on release 1.1 (run g6-1), none on commit becd902, on the RTL and
       on its synthesized netlist from an unknown and two random starts. The
       sweeps of H1 and H7 add state-memory reads and short resets (g6-2).
       Sign-off's gate-level runs pass every run on the patched netlist.

Review of the register-read fix of release 1.2
----------------------------------------------

The fix for G6 (commit d982079, ``dfe_reg_bridge`` and ``dfe_regs``) and the
subsection "Register access across a core reset" of :doc:`specification`
(commits 0cda908, 1902d69 and 538613b) were reviewed against the specification
alone, before layout. Each phase of the handshake was worked through by hand
and then in simulation. A directed testbench, kept outside the repository,
swept the fall of ``rst_n`` in 1 ns steps from 60 ns before the request to 200
ns after it (2 ns steps to 260 ns for the state memories), with the reset low
for 3 ns, one, two and six ``clk`` cycles and 400 ns. It cut reads and writes
of AGC and of state entry 0x104 (engine stopped), and swept ``reg_rst_n``
alone and both resets with either release order. It ran on the RTL of d982079
and of release 1.1 (commit 1902d69), and, for part of the sweeps, on the
synthesized netlist of the fix in zero-delay four-state simulation. Power-up
was run from unknown and random starts, and with ``core_ack`` and the read
data forced high before the resets.

We found these parts correct:

- The edge counts of the subsection agree with the RTL in every sweep. The
  port takes a request at the second ``reg_clk`` edge, the core answers at
  the fifth ``clk`` edge (the second after ``st_done`` for the state
  memories), an answered read returns its data through any reset length, and
  a cut access ends with zero and ``reg_ack`` at the third ``reg_clk`` edge
  after ``rst_n`` fell. Release 1.1 returns zero for about a third of the
  answered reads, of AGC and of the state entry alike.
- No access is performed twice, ``reg_ack`` rises once for each request and
  falls after ``reg_req`` in functional mode, and the port takes no request
  while ``ack_seen`` is high or the core is busy.
- At power-up ``core_ack`` stays unknown while ``rst_n`` is held and clears
  about six ``clk`` edges after ``rst_n`` rises. ``handshake_idle`` stays 0 in
  that time because ``core_live_seen`` is low, so the port takes no false
  acknowledge. The access read data stay unknown until the first access loads
  them, and no unknown reaches ``reg_ack`` or ``reg_rdata``.
- Both declared crossings still hold. ``access_read_data`` is loaded only in
  ``CORE_BUSY`` (``access`` or ``state_pending``), and ``core_ack`` is high
  only in ``CORE_ACK`` or held in ``CORE_WAIT_LOW``. The gate enable does not
  change on reset in either state, so the data are held while ``core_ack``
  is high, now through a core reset too. ``core_ack`` is still a flop into a
  two-flop synchronizer.
- In scan shift ``scan_en`` opens the read-data gate as before, and both
  registers stay on the chains. Sign-off's crossing check does not judge
  reset-domain crossings (H3).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - H1
     - The subsection says that a request which the port takes at or before
       the second ``reg_clk`` edge after ``rst_n`` falls is not performed.
       After a reset of one ``clk`` cycle or less, the core leaves reset and
       sees the request low before the port takes it at that edge, so the core
       performs it after the reset. A write to AGC with ``rst_n`` low for 3
       ns, falling 29.5 ns before the port took it, is answered with zero, and
       AGC then reads the written value, not 0x400. This happens at 18 of 40
       such writes for 3 ns, 7 of 40 for one cycle, and none for two cycles.
       Release 1.1 does the same. The bullet's wording also takes in requests
       taken before the reset fell.
     - low
     - The bullet should name requests taken after ``rst_n`` falls, and say
       that after a reset shorter than two ``clk`` cycles such an access may
       be performed once after the reset ends, still with zero on the port. An
       RTL fix would hold ``CORE_WAIT_LOW`` until the request has been seen
       low for longer than the port takes to see the reset. That does not fit
       a metal-only release. The specification now says so (commit
       6ebcc58).
     - ``core_reset``, the sweeps with ``rst_n`` low for one ``clk`` cycle
       and 3 ns, from seven ``clk`` cycles before the request, with AGC and
       the state word read back against the rule above (commit 01a57e2,
       passes in g6-2)
   * - H2
     - The port chooses between the answer and zero from two synchronizers,
       ``ack_seen`` and ``core_live_seen``. In silicon, ``core_ack`` leaves
       its flop one clock insertion delay (up to 3.0 ns) after the answering
       edge, while ``core_live`` falls through the ``rst_n`` input path alone.
       A reset falling in those first nanoseconds can reach the port one
       ``reg_clk`` edge before the acknowledge does, and an answered read ends
       with zero. The subsection promises the answer "whatever the reset does
       after that edge", with no silicon caveat at this edge.
     - low
     - The subsection should carry the kind of caveat that the port-reset rule
       has. A reset that falls within the clock insertion delay after the
       answering edge may end the access either way. Added in commit
       6ebcc58.
     - not shown by zero-delay simulation. Reasoning only.
   * - H3
     - ``core_ack`` has no reset, but its next value is decoded from
       ``core_state``, which ``rst_n`` clears asynchronously. In ``CORE_ACK``
       the term ``core_state_next == CORE_ACK`` falls and ``ack_hold`` rises
       as the state bits clear, so the flop's input can glitch low. A reset
       asserted just before a ``clk`` edge can then clear the acknowledge, and
       the hold never restores it, which is G6 again in a narrower window. The
       patch stage builds the same hand-over with a mux. Sign-off does not
       judge reset-domain crossings.
     - low
     - In the RTL (not changed by this review), the next value should be
       ``(core_state_next == CORE_ACK) || (core_ack && request_seen)``. This
       is the same function in every reachable state, because ``core_ack`` is
       high only in ``CORE_ACK`` or after a reset in ``CORE_WAIT_LOW``. While
       the port waits, ``request_seen`` is high before and through the reset,
       so the hold term stays at 1 as the state clears. The RTL takes this
       form in commit 99f51bd, and the patch builds it.
     - not shown by zero-delay simulation. After the change, the
       ``core_reset`` sweep passes (g6-2), and in signoff-7 sign-off's
       ``rtl`` and ``equiv`` checks and the release proof find the patched
       netlist equal to the changed RTL.
   * - H4
     - With ``test_mode`` high, ``core_live`` follows the ``rst_n`` pin, so a
       pulse shorter than a ``reg_clk`` period can fall between edges and
       never reach the port. The core then waits in ``CORE_WAIT_LOW`` for the
       request to drop while the port waits for the acknowledge, and
       ``reg_ack`` stays low until ``reg_rst_n``. A read of AGC with ``rst_n``
       low for 3 ns, falling 0.5 ns after the port took it, is not
       acknowledged within 400 ``reg_clk`` cycles. This happens for 73 of 400
       cut accesses at 3 ns, 57 at one cycle, and none at six cycles. Release
       1.1 does the same, and the bridge's comment that a core reset "however
       short" holds ``core_live`` low is true only in functional mode.
     - low
     - The bridge's own copy of the core reset synchronizer drives no reset
       pin, so its ``test_mode`` input can be tied low (RTL). Otherwise the
       scan paragraph must say that in test mode ``rst_n`` stays low for at
       least one ``reg_clk`` period while an access is in progress. The
       specification now asks for two ``reg_clk`` periods (commit 6ebcc58),
       since this release changes no RTL beyond G6.
     - ``test_mode``, reads of AGC cut in every ``clk`` cycle by ``rst_n`` low
       for two ``reg_clk`` periods, each ending with one rise of ``reg_ack``
       (commit f285c4e, passes in g6-2). A 3 ns pulse in a scratch copy of
       the bench leaves reads unanswered.
   * - H5
     - The subsection says that the answered read data and the acknowledge
       "are the only ``clk`` registers that the reset does not clear". The
       bridge's access payload (``access_write``, ``access_address``,
       ``access_write_data``) and many datapath registers also have no reset.
       The read data are also kept after an access cut before its answer, and
       the port ignores them then.
     - low
     - The sentence should say that the reset leaves these two and the access
       payload, which the next access reloads, and make no claim about the
       other registers. Reworded in commit 6ebcc58.
     - none needed, a wording fix
   * - H6
     - For a state-memory write the subsection says "may or may not have been
       performed". With the engine stopped, the RTL performs it exactly when
       ``rst_n`` falls after the sixth ``clk`` edge after the port took it,
       the edge at which the memories write. That held at every offset of the
       sweep. In silicon a reset falling within the macro's setup time of that
       edge clears its enable, address and mask registers while it samples
       them. "The SRAM contents are kept" in the Reset table is then not
       assured for that entry, nor for entry 0, to which the address register
       clears. The hop's write-back edge has the same exposure, which is not
       new in this release.
     - low
     - The subsection should give the sixth edge as the rule for the RTL, and
       the Reset table the silicon exception to "the SRAM contents are kept".
       Both added in commit 6ebcc58. Release 1.8 takes the reset off the
       address and mask registers, whose gate stays closed in reset, so a
       reset near the write's edge changes only its enables and leaves at
       most the entry being written undefined, never entry 0 or another.
     - ``core_reset``, the sweeps over a write of state word 0x104 at four
       reset lengths, which expect the new value exactly when ``rst_n`` fell
       after the sixth edge (commit 01a57e2, passes in g6-2), and ``make
       state-input-hold``, which holds the address, masks and data through
       resets between E1 and E2 and before a STATE write's memory edge
       (rtl-mends-1)
   * - H7
     - The ``core_reset`` sweep covers one reset length (six ``clk`` cycles)
       and AGC only. It does not cut a state-memory read, where release 1.1
       returns zero for 22 of 75 answered reads and the fix passes. It also
       does not cover short resets (H1), both resets together or the test mode
       (H4), so nothing in the bench holds the fix in the state window.
     - low
     - none to the design
     - ``core_reset``, the sweeps over a read of state word 0x104 with the
       engine stopped (answering edge the tenth ``clk`` edge after the take),
       resets of 3 ns and one, six and fifty ``clk`` cycles, and four sweeps
       with ``reg_rst_n`` 30 ns before or after ``rst_n``, either released
       first (commit 01a57e2). They fail at 52 offsets on release 1.1 and
       pass in g6-2.
   * - H8
     - The ``reg_reset`` sweep (commit 66e93a9) still expects every write that
       the port took to be performed, the rule that commit 538613b replaced.
       At offset 4, ``reg_rst_n`` falls 2.2 ns after the port took the write
       and before the next ``clk`` edge, so the write is correctly lost, and
       ``+test=reg_reset`` ends in BENCH FAIL on release 1.1 and on the fix
       (RTL and synthesized netlist). The miss is not in ``signoff/pending``.
     - medium
     - The bench must expect the write when the first ``clk`` edge after the
       take comes before ``reg_rst_n`` falls, and the previous value
       otherwise. Until then the failing run must be listed.
     - ``reg_reset``, ``cut_by_port_reset`` expects the write once the first
       ``clk`` edge after the take has passed (commit 02afd61, passes in
       g6-2)

Review of the clock gates of release 1.4
----------------------------------------

Release 1.4 puts the state memories' data and request registers, every SRAM
output register and the input buffers' data and address registers behind new
gates (:doc:`specification`, "Clock gates"), which changes the clocking of the
hop path. The plan was reviewed on commit 55a48c1 by a reviewer who had no
part in it and was given the specification alone, before the RTL was written.
The reviewer worked through a hop in the first cycle after reset and at each
point of a dwell, back-to-back hops, state reads and writes with the engine
stopped and refused while it runs, a write to the live entry, scan shift and
the return from it, a core reset at each hop edge, mid-dwell and mid-access,
and ``reg_rst_n`` alone. The hop still loads the live registers at E5. The
faults below hold for the plan as first written, and the open points are
places where it said too little to check. Each fix is in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The masks share ``u_gate_request``, which passes E2, while the plan
       said that the gate's enable is exactly the registers' load condition
       and gave the masks no value at E2.
     - low
     - A shared gate's enable is the union of its registers' load
       conditions. The masks keep their value at E2 by their own logic, as
       the table now says.
     - ``make equivalence-1-3``, the final netlist against release 1.3's
       RTL with gates as enables, and ``+test=hops``
   * - P2
     - At 1.92 MS/s the realigner can read input buffer 0 through a whole
       hop, so ``u_gate_address0`` and buffer 0's ``u_gate_read`` pass E3 and
       E5, where the hop table said that no new gate opens.
     - low
     - The hop table is limited to the hop controller and the state
       memories. The input buffers' gates and the other output gates follow
       their own enables during a hop.
     - the gate activity check on every bench run, ``hops`` and
       ``size128`` included
   * - P3
     - The reset table said that the whole ``clk`` domain returns to its
       reset state, but the state memories' write data and every SRAM output
       register have no reset and keep their value through a core reset.
     - low
     - The reset table lists those data registers as kept, because every use
       follows a load. They had no reset in release 1.3 either.
     - ``+test=core_reset`` and ``make equivalence-1-3``
   * - Q1
     - Open point: the plan did not say which register holds the sample
       before for a shortened symbol's second write. If it were
       ``write_data``, the first symbol of a dwell would store a stale
       sample.
     - open point
     - The table names ``previous_sample`` behind its own gate, which loads
       at the second half of every sample out of the gain stage and does not
       change in this release.
     - ``make equivalence-1-3``, and ``+test=drift`` and ``dwells``
   * - Q2
     - Open point: the E1 row set both masks with no live-state condition,
       so the plan did not show which register keeps a reset value from
       being written back.
     - open point
     - The memory enables stay on ``clk`` and take the live-state valid flag
       at E1, as the table now says.
     - ``make equivalence-1-3`` and ``+test=registers``
   * - Q3
     - Open point: gating the SRAM output registers with ``read_pending`` is
       exact only if they were never loaded on other edges.
     - open point
     - The output register loaded only on the edge after a read before this
       release too. The specification says so.
     - ``make equivalence-1-3``, with the SRAMs compared at their pins
   * - Q4
     - Open point: the plan did not say which reset opens a gate, nor whether
       the registers behind it reset asynchronously. A synchronous reset
       behind a gate opened by the pin would miss a short pulse.
     - open point
     - The term is the synchronized core reset (the pin under
       ``test_mode``), and the registers reset asynchronously.
     - ``+test=core_reset`` (resets of 3 ns included) and ``make scan-shift``
   * - Q5
     - Open point: the plan gave no edge numbers for a state access, which
       the rules of a register access across a core reset rely on.
     - open point
     - The gates move no edge of an access, and the specification says so.
     - the ``core_reset`` sweeps over state reads and writes
   * - Q6
     - Open point: the two gates named the taken access in two ways. If
       ``st_req`` stayed high, ``write_data0`` and ``write_data1`` would
       reload on every edge of an access.
     - open point
     - One signal, ``access_taken``, serves both gates, and ``st_req`` is a
       one-cycle request.
     - ``make equivalence-1-3`` and the gate activity check

The reviewer also named what only the layout can show: the setup of each new
gate's enable against the clock arriving earlier at the gate, hold from each
SRAM output into its output register, now one gate deeper than the macro,
and the insertion delay with the deeper branch. Sign-off's slack check and
the clock report cover them on the final layout.

Review of the clock plan of release 1.5
---------------------------------------

Release 1.5 rebuilds the clock below the branch and stitches the scan chains
after the tree (:doc:`physical`, "Clock plan of release 1.5" and "Scan"). The
plan was reviewed as committed in a3c4061, with two group taps, by a reviewer
who had no part in it and was given the specification and the clocking plan
alone. The reviewer worked through a gated group whose registers lie in two
regions, the SRAM leads at the slow and fast corners, scan shift with every
gate open, hold at the fast corner with the new chain order, and a spare flop
used by a later ECO. Shift setup, the domains of the chains, the enable
budgets of the gates and the paths between the two group regions held. The
figures in the last column are those of layout clk15-17 read with sign-off's
parasitics (:doc:`../runs/clock_recovery`) unless a run is named.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R15-1
     - The tap table gave two group taps of 817 and 735 sinks, while the
       setting of 600 registers a tap, applied to 1,496 or more registers,
       gives three or four, up to the branch's fanout limit of 8.
     - medium
     - One group tap, sized by the registers behind its gates
       (``clock_tap_sinks`` 1,600). The table now lists what the clock
       stage builds.
     - The clock stage's tap lines and ``make clock-causes`` in the run
       record: five taps, the group with 1,552 sinks
   * - R15-2
     - The two group regions overlap by 690 by 1,068 um, and the west group's
       corner lies 1,548 um from the branch, farther than the single tap's
       farthest register of release 1.0. The split shortened no tree, and the
       plan did not say which tap an SRAM on the ungated root joins.
     - low
     - One group tap. Two regional taps also drew 0.2 mW more at the 1.92 MS/s
       load (clk15-8 against clk15-12). The SRAM join rule is that of release
       1.4.
     - The clock report on sign-off's extraction in ``make signoff``
   * - R15-3
     - An SRAM clocked 0.3 ns ahead of a tap at 2.25 ns sits at 1.95 ns, and
       with a latest register at 2.46 ns the skew is 0.51 ns. With taps
       0.10 ns apart, which one pad of 0.10 to 0.15 ns can leave, it is still
       0.46 ns.
     - medium
     - Each SRAM takes the net with the smallest lead in its window, at least
       0.08 ns. The ECO stage trims the taps to 50 ps on the routed wires
       extracted as sign-off extracts them.
     - The clock report on sign-off's extraction: skew 0.290 ns, earliest pin
       ``u_state1`` at 2.095 ns, latest register at 2.385 ns
   * - R15-4
     - The SRAM budget gave the inputs' hold at the fast corner alone.
       Sign-off also checks the slow corner, where the memories ask 1.06 ns
       and an input needs 0.48 to 0.68 ns of delay.
     - medium
     - Hold repair runs at both corners in both modes, and every delay cell
       is slower at the slow corner in proportion, so the slow corner needs
       no cells of its own.
     - Sign-off's slack check: hold +0.219 ns at slow, +0.140 typical and
       +0.056 fast in both modes
   * - R15-5
     - With delay cells only, the 20,000 um2 kept for hold cells holds about
       1,300 of them, and release 1.4 used 1,528.
     - medium
     - The count falls with the new chain order and the balanced taps.
     - ``make hold-cells``: 885 cells, 13,737 um2
   * - R15-6
     - A pad in the ECO stage moves a whole tap by 0.10 to 0.15 ns after the
       last setup repair, and hold repair keeps only 0.1 ns of setup, so a
       path launched in that tap can end below zero.
     - medium
     - The ECO stage fails on a setup miss at any scene, as it does on a
       hold miss.
     - The ECO stage's checks, and sign-off's slack check: setup +0.540 ns
   * - R15-7
     - A spare flop hangs behind the nearest fine gate, whose enable has
       nothing to do with a later fix, and the flow has no step that clocks a
       used spare from its new neighbours' net on the routed layout.
     - high
     - The ECO that uses a spare moves its clock pin to the leaf net of the
       registers that it joins, on metal alone, and removes its pads.
     - ``make spare-clock-trial`` (runs spare-clock-1 to spare-clock-3)
   * - R15-8
     - Spare flops are padded on placement estimates, which read a long tree
       0.3 ns early, and nothing checks them again, so a far spare can become
       the clock's latest pin.
     - medium
     - Spares are padded against their own tap's registers, and every spare
       counts in the clock figures.
     - The clock report on sign-off's extraction, over every register, spare
       and SRAM clock pin

Review of the command error flag of release 1.6
-----------------------------------------------

Release 1.6 adds ``STATUS.command_error`` (bit 3), which a hop command with a
start_symbol of 7 or a start_slot above 19 sets at E0 (:doc:`specification`,
"Malformed commands"). The change was reviewed as committed in 85440a6 by a
reviewer who had no part in it and was given the specification and the change
alone. The reviewer worked edge by edge through a malformed command offered in
the first cycle after ``rst_n``, after ``reg_rst_n`` and after ``rst_n`` in
test mode, a set at the edge at which a write of 1 to bit 3 is performed,
STATUS reads taken at each ``clk`` offset around E0, scan shift, and each field
at its boundary (start_symbol 6 and 7, start_slot 19, 20 and 31).

Several cases held. After ``rst_n`` in either mode ``CTRL.run`` is clear and
``hop_ready`` stays low, so no command is accepted and the bit stays clear
until the first command accepted after ``CTRL.run`` is written sets it at its
own E0. After ``reg_rst_n`` alone the ``clk`` domain goes on, the bit is kept,
and a command in the first cycle sets it as in normal use. A malformed command
held on the link while ``hop_ready`` is low sets nothing until it is accepted.
Both documents leave the bit set when the set and a write of 1 fall on the same
edge. The read data are held in the core before they cross back to
``reg_clk``, so a read sees the bit as it was at its holding edge. In scan
shift the bit shifts like every other register, and the core reset clears it
whether it comes through the synchronizer or, in test mode, from the pin.
A start_symbol of 6 and a start_slot of 19 are valid and wrap as before, slots
20 to 31 return to slot 0 after their symbol 6, and c_init stays below 2^28 at
slot 31 as it does for every valid slot.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C16-1
     - At 1.92 MS/s, a command with start_symbol 7, start_slot 3, guard 1,
       and ``tacc`` and ``trate`` zero, makes the second sample after E0
       sample 0 of symbol 7. The sizes table gives the cyclic prefix of
       symbol 0 and of symbols 1 to 6 only, so symbol 0 of slot 4 can start
       137 samples later (a prefix of 9, as the phase step's "else 9"
       implies) or 138 (a prefix of 10, as for a symbol 0). "Exactly those of
       a command with valid fields" settles neither, because no valid command
       frames a symbol 7.
     - medium
     - The specification frames symbol 7 as it frames symbols 1 to 6, with a
       prefix of 9 or 18 samples, the phase step of ncp128 = 9, the
       realigner's window of those symbols and no pilots. The sizes table's
       column reads symbol 0 and every other symbol (Malformed commands,
       b57051c). The RTL and the model already framed it so.
     - ``hops``: a dwell from start_symbol 7 of slot 4 at the 128-point size,
       whose packets, and so the start of symbol 0 of slot 5, equal the
       model's (bench-17). The 256-point size is not run with symbol 7
   * - C16-2
     - The command of C16-1 sends symbol 7 on ``m_axis`` as a packet of 36
       beats with ``m_axis_tuser[2:0]`` at 7, while the interface gives that
       field as 0 to 6. A demodulator built from the interface can take the
       packet as a fault or index a table of seven symbols with it. The
       context word also gives symbol as 0 to 6 and slot as 0 to 19, although
       a malformed command stores 7 and 20 to 31 there.
     - medium
     - No change to the design. The interface gives the symbol field as 0 to
       7, with 7 only in a dwell begun by a malformed command, and the
       context word's ranges become 0 to 7 and 0 to 31 (b57051c and the
       release 1.6 documents).
     - ``hops``: the same dwell's packets carry 7 in ``m_axis_tuser[2:0]``,
       then 0 of the next slot, as the model's do (bench-17)
   * - C16-3
     - Both timing rules cite "edge 4 of the access below", and the edges of
       an access are defined only in "Register access across a core reset",
       several sections on, which adds that in silicon the synchronizer may
       take one ``clk`` edge more. A STATUS read whose fourth ``clk`` edge
       after the take is E0 returns the bit clear in RTL, and set in silicon
       when the synchronizer takes one edge more. The text states neither this
       one-edge window nor a rule in terms of the take, so a firmware writer
       cannot tell from it which read is sure to see the flag.
     - low
     - The subsection names "Register access across a core reset" for its
       edges and states the rule by the take. A read returns the bit set when
       E0 comes before the fourth ``clk`` edge after the take, and clear when
       E0 comes after it. When E0 is that edge, the read returns the bit
       clear in RTL and either value in silicon. Done in b57051c, which
       gives the fourth edge after the take and the one edge more.
     - ``registers``: a STATUS read whose fourth edge is E0 (bit clear) and
       one whose fourth edge follows E0 (bit set), and writes of 1 to bit 3
       whose fourth edge is E0 (the set wins), one edge after E0 (bit clear)
       and one edge before it (bit set), each seen to fail on a faulty copy
       of the flag (bench-17, cmdvar-1). The bench takes the RTL's two-edge
       synchronizer, so the silicon's extra edge is not simulated
   * - C16-4
     - Releases 1.5 and 1.6 both read ID 0x7D0F_E001. After a malformed
       command, release 1.5 reads bit 3 as zero because bits not listed read
       zero, so firmware that serves both releases cannot tell a block
       without the flag from one that has seen no malformed command.
     - low
     - None to the design, since the change keeps every other register bit.
       The interface says that bit 3 exists from release 1.6 on and that the
       ID does not tell releases apart, so the firmware must know its release
       to trust a clear bit. The specification says so (Malformed commands),
       and the integration notes (Taking release 1.6).
     - none, a wording fix
   * - C16-5
     - A command with start_slot 25 is accepted, and a valid one follows. The
       first dwell's CRS estimates use c_init of slot 25, which no cell
       transmits, so they are wrong, yet its packets carry no mark. A read
       after the second hop shows bit 3 set, which names neither the command
       nor its packets.
     - low
     - None to the design, since the streams stay as before. The
       specification says that the flag marks neither the command nor its
       packets, and that the estimates of a dwell begun in slots 20 to 31
       follow a sequence that no cell transmits (b57051c).
     - ``hops``: a dwell from start_symbol 3 of slot 23, whose CRS estimates
       of slots 23 and 0 equal the model's (bench-17)

Setting the bit at E0 places the compare of start_symbol and start_slot
between the hop port and the flag, within the 3.7 ns input budget. Only the
layout can show that this path meets it, and sign-off's port budget check
covers it. In signoff-15 the worst such path, from ``hop_data[12]`` into
the flag, keeps 1.000 ns of setup slack at the slow corner (:doc:`../runs/eco_patch`).

Review of the compact outline of release 1.7
--------------------------------------------

Release 1.7's plan (:doc:`physical`, Compact outline of release 1.7) was
reviewed as drafted in 300622f by a reviewer who was given the specification
and that section alone, with the kit's LEFs for sizes, pins and pitches. The
reviewer worked the bank channels and gaps, the trunk, the pins on the
shorter edges, the IR drop and current density near the taps and the spare
flops' re-clock room, and checked every figure of the plan.

Several cases held. The FFT band's busiest cut needs about 270 of its 772
tracks, since only about 88 nets a bank leave the pin area, and a 60 um gap
carries the 165 or so nets that must cross a bank row even if all took one
gap. The trunk is about 1,657 um to its branch, shorter than 1.6's, with
four buffers at the 700 um step, and the branch 40 um north of the core's
middle leaves the farthest sink 1,597 um away against 1.6's 1,699. The north,
east and west pins keep their order, at least two pitches apart, on the
flow's tracks.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C17-1
     - The estimate channel's Metal3 tracks were counted without the flow's
       0.45 adjustment: 80 um give 104 + 183 = 287 horizontal tracks, not
       373, fewer than the 314 pins if every net left by one end.
     - medium
     - The plan gives 287 tracks, and the demand of the nets that leave
       the channel, about 100, since the averaging logic stands in it.
     - compact-4: no overflow, and the busiest cut across the channel
       carries 102 of 272 tracks on the router's grid
       (:doc:`../runs/compact_floorplan`)
   * - C17-2
     - The band's 40 um offset was justified as leaving no row between
       ``u_est1`` and ``u_bank1`` without it, where 25 um (six rows)
       remain between the halos. The offset trades the south strip
       (45 to 85 um) against the north strip, and no demand was given for
       either. The height table did not add up to the core.
     - medium
     - The plan states the trade, gives the heights as placed (adding up
       to 1,239.84 um) and the measured demand of both strips.
     - compact-4: no overflow; the busiest cut across the south strip
       carries 168 of 297 tracks, across the north strip 258 of 404
   * - C17-3
     - The die's middle moves 81.84 um west while the south pins stay, and
       the plan did not show that every hop pin stays west of it.
     - medium
     - None to the pins: the last hop pin stands at 926.88 um and the first
       register pin at 1,028.64 um, now given in the plan.
     - The floorplan check's pin rule (hop pins in the west half, register
       pins in the east) on the final DEFs of signoff-16 and signoff-17
   * - C17-4
     - The current density beside the centre tap was scaled on the tap's
       current alone. The Metal1 rail there also carries its cells'
       current, which rises 1.1 to 1.4 times per um2 of rows, so 1.6's 58%
       could reach 64 to 83% of the bar.
     - high
     - The plan leaves the figure to the compact layout. No blockage was
       added, since the layout's own figure stays under the bar.
     - ``make current-density`` on sign-off's IR run ir17-1: 55% of the
       bar on the Metal1 rail beside the centre VDD tap, 61% at worst (a
       Via2 array's pad 110 um north of it)
   * - C17-5
     - The IR scaling took 608 um for the farthest distance to a tap,
       where it is about 672 um, so the factor is about 1.0, not 0.95.
     - low
     - The plan's figures are corrected.
     - Sign-off's ``ir`` in ir17-1: 0.197% at the peak window's power
       (24.94 mW), against the limit of 1.6%; higher than the plan's 0.158%
       (:doc:`power`)
   * - C17-6
     - Nothing in the plan gives the leaf nets slew margin for the spare
       clock trial, which 1.6's tree missed at 0.215 ns, and a re-clocked
       spare adds 10 to 20% of load.
     - high
     - The plan says so, and the trial on the new tree decides it.
     - ``make spare-clock-trial`` on the compact tree (spare-clock-5 in
       signoff-16, again in signoff-17): the rule's near and far spares onto
       the leaf net of ``u_sample_in.s_axis_tready``, worst edge 0.082 ns at
       the slow corner (:doc:`../runs/spare_clock_trial`)
   * - C17-7
     - The floorplan check's utilization bar moves from 53 to 63%, while
       the specification's outline of 53% is frozen.
     - medium
     - None to the limits: the specification's outline stays in the
       locked limits, and 1.7 meets its 2,846,206 um2 as well. The
       derivative's die area is a goal of the project's configuration, and
       the floorplan check's bars follow the settings of the release built.
       Releases 1.0 to 1.6 keep theirs at their commits.
     - Sign-off's ``lock`` and ``goals`` in signoff-16: the locked limits
       unchanged, both die-area goals met
   * - C17-8
     - Smaller figures: 203 working pins on a state memory, 10,754 um2 of
       spares, the final fill with the hold cells counted twice, the trunk
       length, the east pins' distance to the buffers and the west edge's
       length.
     - low
     - Corrected in the plan. The final fill is 65.6% by the plan and 65.7%
       by sign-off's count in signoff-16.
     - none, wording fixes
   * - C17-9
     - The plan's track counts assume tracks 0.48 um apart along x and
       0.42 um along y, the reverse of the kit's default on Metal2 to
       Metal5.
     - low
     - The plan states the floorplan stage's own tracks.
     - The pin stage's self-test, whose off-grid table fails
       (``make pin-stage-selftest``), and the pin table generator's
       off-pitch case
