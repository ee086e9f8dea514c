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
     - None in this release, whose RTL is reopened for clock gating and
       spare cells only. The test is a ``core_reset`` case with the reset
       timed between ``core_ack`` and the port's capture, listed for the next
       release with the fix.
     - open; :doc:`verification`, not covered
