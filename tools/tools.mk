# KIT VIEWS
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
MACRO_MODELS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

# SYNTHESIS
# $(1) is the output folder. BUTTERFLIES, when set, overrides the RTL's value.
synthesize = gatesyn --run-record $(1)/run.json tools/synth.tcl \
	top $(TOP) out $(1) sdc constraints/func.sdc threads $(THREADS) \
	files "$(RTL_FILES)" $(if $(BUTTERFLIES),butterflies $(BUTTERFLIES)) \
	> $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; exit 1; }

# LAYOUT
# $(1) is a stage script, $(2) its log. The scripts read their settings from
# the environment. The router's result depends on the thread count, so the
# stages run on LAYOUT_THREADS whatever THREADS says.
layout = NETLIST=$(abspath $(SYNTH_NET)) RESULTS_DIR=$(abspath $(PNR_DIR)) NUM_CORES=$(LAYOUT_THREADS) \
	laypnr -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# The same with the results in the folder $(3) in place of the layout
# stages' own.
layout_at = NETLIST=$(abspath $(SYNTH_NET)) RESULTS_DIR=$(abspath $(3)) NUM_CORES=$(LAYOUT_THREADS) \
	laypnr -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# The pin stage alone on the floorplan database, with the pin table $(1)
# and the log $(2). It keeps the stage's exit code. $(1) is passed as given,
# so that it may be a shell variable.
pin_stage = PIN_TABLE=$(1) RESULTS_DIR=$(abspath $(PNR_DIR)) NUM_CORES=$(THREADS) \
	laypnr -exit scripts/pin_stage.tcl > $(2) 2>&1

# $(1) is the session (a corner or a mode), $(2) the folder of the hand-off
# views, $(3) the final database, whose folder also holds taps.txt.
layout_views = VIEW=$(1) VIEWS_DIR=$(abspath $(2)) FINAL_DB=$(abspath $(3)) RESULTS_DIR=$(abspath $(dir $(3))) \
	NUM_CORES=$(LAYOUT_THREADS) laypnr -exit flow/views.tcl > $(2)/views_$(1).log 2>&1 || { tail -40 $(2)/views_$(1).log; exit 1; }

# GDS MERGE
# $(1) is the routed DEF, $(2) the GDS, $(3) the log.
merge_gds = klayout -zz -r flow/merge_gds.py -rd routed_def=$(abspath $(1)) -rd gds=$(abspath $(2)) \
	-rd macros="$(MACROS)" > $(3) 2>&1 || { tail -40 $(3); exit 1; }

# SIMULATION
# Four-state run of the bench on the RTL; $(1) is the plusarg word.
simulate = poppy sim --top $(BENCH_TOP) --threads $(THREADS) $(RTL_FILES) $(MACRO_MODELS) \
	$(foreach model,$(CELL_MODELS),-v $(model)) $(BENCH_FILES) $(1)

# The lines of a simulation log that show a failed run: the bench's own
# errors and verdict, and the simulator's message for a failed assertion.
simulation_faults := grep -E '^ERROR|ProcAssertFail|BENCH FAIL'

# Four-state run of the bench on the RTL files $(1), with the bench files $(2)
# after the bench's own; $(3) is the plusarg word.
simulate_with = poppy sim --top $(BENCH_TOP) --threads $(THREADS) $(1) $(MACRO_MODELS) \
	$(foreach model,$(CELL_MODELS),-v $(model)) $(BENCH_FILES) $(2) $(3)

# Four-state run of the bench on the RTL, to which the enable duty script adds
# its probe, the test and the dump file.
duty_simulator = poppy sim --top $(BENCH_TOP) --threads $(THREADS) $(RTL_FILES) $(MACRO_MODELS) \
	$(foreach model,$(CELL_MODELS),-v $(model)) $(BENCH_FILES)

# The same for the register duty script, which adds a second probe. Poppy
# leaves unpacked arrays out of a dump unless +vcd_arrays is given, and the
# script needs every word of a register array.
register_duty_simulator = $(duty_simulator) +vcd_arrays

# The same for the SRAM access script, whose probe binds into the kit's macro
# models.
sram_access_simulator = $(duty_simulator)

# EQUIVALENCE
# $(1) is the check's folder, $(2) the netlist to prove, $(3) the RTL files of
# the reference, $(4) the synthesis stages of that RTL, given as hints, and
# $(5) extra lines of the job and $(6) a command that the checker runs under.
# The checker refuses inputs behind a link and inputs in its working folder, so
# every input is copied one folder below the real path. The scan outputs are
# taken off both sides, and scan_en is held at 0 by the job.
equivalence = rm -rf $(1) && mkdir -p $(1)/in && \
	gatesyn ref --top $(TOP) --lib $(CELL_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
		--remove-port scan_out --findings $(1)/in/ref.found -o $(1)/in/ref.v $(3) \
		> $(1)/ref.log 2>&1 && \
	tclsh tools/remove_port.tcl $(2) $(1)/in/net.v scan_out && \
	cp -r $(4) $(1)/in/stages && \
	cp $(CELL_LIB) $(MACRO_LIBS) $(1)/in/ && \
	{ cat tools/eqcheck.yaml; $(if $(5),printf '%s\n' $(5);) } > $(1)/job.yaml && \
	cd "$$(realpath $(1))" && { $(6) eqcheck --config job.yaml > eqcheck.out 2>&1 || { tail -5 eqcheck.out; exit 1; }; }

# A library clock gate may stand for the enable of the flops behind it. A gate
# is held open while its reset is asserted, so at the edge that ends a reset
# its flops see a clock where an enable would hold their value. That edge
# doesn't count as the clear ends (race: hold), because sign-off's removal
# check times it.
equivalence_gates_as_enables := 'clock_gates: as_enables' 'race: hold'

# True when the job in folder $(1) ended in a proven difference, not in an
# equivalence or without an answer.
equivalence_differs = grep -q 'Verdict: NOT-EQUIVALENT' $(1)/eqcheck.out

# Every difference is named, not the first 16 alone.
equivalence_all_differences := 'max_reported_differences: 256'

# After a difference the checker's diagnosis decides the points that the search
# left open within about three seconds of wall time, which no job key changes.
# Where other work takes the CPU in those seconds, every such point stays
# undecided. A job that must name every point therefore runs at real-time
# priority where the machine allows it, and at normal priority elsewhere.
equivalence_diagnosis_priority := $(shell chrt --rr 1 true 2>/dev/null && echo chrt --rr 1)

# The verdict of the job in folder $(1) (equal, different or none) and the
# points that it names as different, as REGISTER:PIN, followed by the counts
# of points left open and the registers that have no partner. Points are
# named only where the job ended in a difference. It fails with the cause on
# stderr where the job ran out of its budget, or its diagnosis is missing or
# left points undecided.
equivalence_points = tclsh tools/equivalence_points.tcl $(1)

# Synthesis of another RTL for its stages alone; $(1) is the folder that holds
# the RTL, design.json and constraints/func.sdc of that release.
synthesize_release = cd $(1) && mkdir -p synth && gatesyn $(abspath tools/synth.tcl) \
	top $(TOP) out synth sdc constraints/func.sdc threads $(THREADS) \
	files "$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')" \
	> synth/synth.log 2>&1 || { tail -20 synth/synth.log; exit 1; }

# SIGN-OFF SCRIPTS
# Four-state run of the bench on a netlist, with the kit's cell models and no
# timing; $(1) is the netlist, $(2) the plusarg word.
simulate_netlist = poppy sim --top $(BENCH_TOP) --threads $(THREADS) -nospecify $(1) $(MACRO_MODELS) \
	$(foreach model,$(CELL_MODELS),-v $(model)) $(BENCH_FILES) $(2)

# Bench run on a netlist from a random start; $(1) is the netlist, $(2) the
# plusarg word and $(3) the seed. Every flop and every clock gate latch starts
# at a random level, in four states, and the SRAM arrays start unknown.
random_start_four_state = poppy sim --top $(BENCH_TOP) --threads $(THREADS) -nospecify -initreg random:$(3) $(1) \
	$(MACRO_MODELS) $(foreach model,$(CELL_MODELS),-v $(model)) $(BENCH_FILES) $(2)

# The same with the flop cells $(4) in two states from a random start, so that
# the clock gate latches alone start unknown. The two-state part runs on one
# thread whatever --threads says.
random_start_unknown_latches = poppy sim --top $(BENCH_TOP) --threads $(THREADS) -nospecify --two-state=random:$(3) \
	$(foreach cell,$(4),--two-state-module $(cell)) $(1) $(MACRO_MODELS) $(foreach model,$(CELL_MODELS),-v $(model)) \
	$(BENCH_FILES) $(2)

# The scan shift script adds the netlist and its own bench to this command.
scan_simulator = poppy sim --threads $(THREADS) -nospecify $(MACRO_MODELS) $(foreach model,$(CELL_MODELS),-v $(model))

# $(1) is the database or DEF, $(2) the constraints, $(3) the parasitics (none
# for an estimate from placement), $(4) the log. It passes only on the
# script's closing PASS line.
clock_report = CLOCK_DB=$(abspath $(1)) CLOCK_SDC="$(abspath $(2))" CLOCK_SPEF="$(if $(3),$(abspath $(3)))" \
	RESULTS_DIR=$(abspath $(dir $(4))) NUM_CORES=$(THREADS) laypnr -exit scripts/clock_report.tcl > $(4) 2>&1; \
	code=$$?; grep -E '^(PASS|FAIL)' $(4); [ $$code -eq 0 ] && grep -q '^PASS clock report' $(4)

# ROUTE MARGIN
# $(1) is the global-route database, $(2) the output folder and $(3) the log;
# the exit code is the probe's. The probe routes on the stages' thread count,
# since the route is to be the stage's own.
route_margin = MARGIN_DB=$(abspath $(1)) MARGIN_OUT=$(abspath $(2)) RESULTS_DIR=$(abspath $(PNR_DIR)) \
	NUM_CORES=$(LAYOUT_THREADS) laypnr -exit scripts/route_margin.tcl > $(3) 2>&1

# The probe's reading of the congestion report $(1) alone, with the log $(2)
# and the bar $(3), empty for the settings' own.
route_margin_report = MARGIN_REPORT=$(abspath $(1)) MARGIN_LIMIT=$(3) RESULTS_DIR=$(abspath $(PNR_DIR)) NUM_CORES=1 \
	laypnr -exit scripts/route_margin.tcl > $(2) 2>&1

# The router's line on the tightest area of each route (GRT-9011) in the
# probe's log $(1), the flow's capacity first. Any count but two fails.
route_margin_tightest = awk '/^\[INFO GRT-9011\] / { sub(/^\[INFO GRT-9011\] /, ""); line[++count] = $$0 } \
	END { if (count != 2) { print "FAIL route margin: " count + 0 " tightest-area lines from the router, not 2"; exit 1 } \
	print "Router, flow capacity:  " line[1]; print "Router, one track less: " line[2] }' $(1)
