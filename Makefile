TOP := tobago_dfe
CONFIG := signoff/$(TOP).toml
THREADS := 4
LAYOUT_THREADS := 8
BUTTERFLIES :=

BUILD := build
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
SYNTH_NET := $(SYNTH_DIR)/$(TOP).v
PNR_DIR := $(BUILD)/pnr

design = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
RTL_FILES := $(call design,["files"])
MACROS := $(call design,["macros"])
BENCH_TOP := $(call design,["bench"]["top"].split())
BENCH_FILES := $(call design,["bench"]["files"])

include tools/tools.mk

.PHONY: all ci model-test synth ci-flow early bench gate-activity state-input-hold equivalence check-floorplan picture routed-picture \
	pin-table pin-compare pin-stage-selftest \
	signoff signoff-timing sim clean FORCE
.DELETE_ON_ERROR:

all: ci-flow

# STAMPS
# A stamp holds the md5 sums of a stage's inputs and settings, and is written
# only when they change, so a stage reruns when its inputs' content changes and
# not when their dates do.
stamp = @mkdir -p $(@D) && { md5sum $(1) && echo '$(2)'; } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES) design.json constraints/func.sdc tools/synth.tcl tools/tools.mk,BUTTERFLIES=$(BUTTERFLIES))

$(SYNTH_NET): $(STAMPS)/synth
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR))

synth: $(SYNTH_NET)

# LAYOUT
# Each stage script reads the database of the stage before and writes its own.
# $(1) script in flow/, $(2) database it writes, $(3) file it reads.
LAYOUT_COMMON := flow/settings.tcl flow/load.tcl constraints/func.sdc constraints/shift.sdc tools/tools.mk
PIN_TABLE := constraints/pins.tsv

define layout_stage
$(STAMPS)/$(1): $(3) FORCE
	$$(call stamp,$(3) $(LAYOUT_COMMON) flow/$(1).tcl)

$(PNR_DIR)/$(2).odb: $(STAMPS)/$(1)
	@mkdir -p $(PNR_DIR)
	$$(call layout,flow/$(1).tcl,$(PNR_DIR)/$(1).log)

.PHONY: $(1)
$(1): $(PNR_DIR)/$(2).odb
endef

$(eval $(call layout_stage,floorplan,1_floorplan,$(SYNTH_NET)))
$(eval $(call layout_stage,macros,2_macros,$(PNR_DIR)/1_floorplan.odb flow/pins.tcl $(PIN_TABLE)))
$(eval $(call layout_stage,scan_swap,3_scan_swap,$(PNR_DIR)/2_macros.odb))
$(eval $(call layout_stage,pdn,4_grid,$(PNR_DIR)/3_scan_swap.odb))
$(eval $(call layout_stage,place,5_global_place,$(PNR_DIR)/4_grid.odb))
$(eval $(call layout_stage,spares,6_1_spares,$(PNR_DIR)/5_global_place.odb))
$(eval $(call layout_stage,detail_place,7_detail_place,$(PNR_DIR)/6_1_spares.odb))
$(eval $(call layout_stage,cts,8_cts,$(PNR_DIR)/7_detail_place.odb))
$(eval $(call layout_stage,scan_stitch,8_1_scan_stitch,$(PNR_DIR)/8_cts.odb))
$(eval $(call layout_stage,global_route,9_global_route,$(PNR_DIR)/8_1_scan_stitch.odb))
$(eval $(call layout_stage,detail_route,10_detail_route,$(PNR_DIR)/9_global_route.odb))
$(eval $(call layout_stage,eco,10_1_eco,$(PNR_DIR)/10_detail_route.odb))
$(eval $(call layout_stage,finish,11_final,$(PNR_DIR)/10_1_eco.odb))

# The continuous flow ends at the scan stitch, the first stage with chains.
PLACED := $(PNR_DIR)/8_1_scan_stitch

# Lists that the stages write beside their databases.
$(PNR_DIR)/taps.txt: $(PNR_DIR)/4_grid.odb ;
$(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/8_1_scan_stitch.odb ;
$(PNR_DIR)/spares.txt: $(PNR_DIR)/6_1_spares.odb ;

# RELEASE LAYOUT
# Every stage from synthesis to the ECO stage and finish, on the present RTL,
# in the compact outline of release 1.7.
FINAL := $(PNR_DIR)/11_final
FINAL_DEF := $(PNR_DIR)/final.def
FINAL_GDS := $(PNR_DIR)/final.gds

$(FINAL_GDS): $(FINAL).odb flow/merge_gds.py
	$(call merge_gds,$(FINAL_DEF),$@,$(PNR_DIR)/gds.log)

.PHONY: reimplement layout gds views route
reimplement: $(FINAL).odb
layout: $(FINAL_GDS)
gds: $(FINAL_GDS)
route: detail_route

# RELEASE 1.6
# Release 1.6's final layout, rebuilt by that release's own make file from
# its commit, is the source of the pin table. Its make file takes release
# 1.5 from the repository by git archive, so that build gets this
# repository's GIT_DIR, since its folder may lie outside the checkout.
# MAKEFLAGS is cleared so that no variable from this command line, such as
# BUILD or LAYOUT_THREADS, reaches it.
RELEASE_1_6 := 95da7a5
RELEASE_1_6_DIR := $(BUILD)/release_1_6
START_THREADS := 8

$(RELEASE_1_6_DIR)/build/eco/final.def:
	rm -rf $(RELEASE_1_6_DIR) && mkdir -p $(RELEASE_1_6_DIR)
	git archive $(RELEASE_1_6) | tar -x -C $(RELEASE_1_6_DIR)
	GIT_DIR=$(abspath $(shell git rev-parse --git-common-dir)) MAKEFLAGS= $(MAKE) -j1 -C $(RELEASE_1_6_DIR) views \
		THREADS=$(START_THREADS) LAYOUT_THREADS=$(START_THREADS) \
		> $(RELEASE_1_6_DIR)/make.log 2>&1 || { tail -20 $(RELEASE_1_6_DIR)/make.log; exit 1; }

# RELEASE 1.7
# The start of the frozen check: release 1.7's final layout, rebuilt by that
# release's own make file from its commit. Its abstract, timing models and
# scan chain view must equal the ones committed with release 1.7 before its
# DEF serves as the start. Release 1.8 is a new layout of new RTL in 1.7's
# outline, so the check keeps the ports, the pins and the outline.
RELEASE_1_7 := 2622214
RELEASE_1_7_DIR := $(BUILD)/release_1_7
START_DIR := $(BUILD)/start
START_DEF := $(START_DIR)/start.def
START_VIEWS := $(TOP).lef $(TOP)_slow.lib $(TOP)_typ.lib $(TOP)_fast.lib $(TOP)_scan_chains.txt

$(RELEASE_1_7_DIR)/build/pnr/final.def:
	rm -rf $(RELEASE_1_7_DIR) && mkdir -p $(RELEASE_1_7_DIR)
	git archive $(RELEASE_1_7) | tar -x -C $(RELEASE_1_7_DIR)
	GIT_DIR=$(abspath $(shell git rev-parse --git-common-dir)) MAKEFLAGS= $(MAKE) -j1 -C $(RELEASE_1_7_DIR) views \
		THREADS=$(START_THREADS) LAYOUT_THREADS=$(START_THREADS) \
		> $(RELEASE_1_7_DIR)/make.log 2>&1 || { tail -20 $(RELEASE_1_7_DIR)/make.log; exit 1; }

# The self-test moves one pin of the committed abstract by a grid step.
$(START_DIR)/start_views.txt: $(RELEASE_1_7_DIR)/build/pnr/final.def
	@mkdir -p $(START_DIR)
	@awk '{ if (!done && $$1 == "RECT") { $$3 = $$3 + 0.005; done = 1 } print }' \
		$(RELEASE_1_7_DIR)/views/$(TOP).lef > $(START_DIR)/moved_pin.lef
	@if cmp -s $(START_DIR)/moved_pin.lef $(RELEASE_1_7_DIR)/build/views/$(TOP).lef; then \
		echo "FAIL self-test: an abstract with a moved pin equals the rebuilt one"; exit 1; \
	else echo "PASS self-test: an abstract with a moved pin differs from the rebuilt one"; fi
	@status=0; for view in $(START_VIEWS); do \
		if [ -f $(RELEASE_1_7_DIR)/views/$$view ] && cmp -s $(RELEASE_1_7_DIR)/views/$$view $(RELEASE_1_7_DIR)/build/views/$$view; \
		then echo "PASS $$view rebuilt from release 1.7 equals the one committed with it"; \
		else echo "FAIL $$view rebuilt from release 1.7 differs from the one committed with it"; status=1; fi; \
	done; exit $$status
	@for view in $(START_VIEWS); do md5sum $(RELEASE_1_7_DIR)/views/$$view; done > $@

$(START_DEF): $(START_DIR)/start_views.txt
	cp $(RELEASE_1_7_DIR)/build/pnr/final.def $@

.PHONY: start start-views
start: $(START_DEF)
start-views: $(START_DIR)/start_views.txt

VIEWS_DIR := $(BUILD)/views


# HAND-OFF VIEWS
# Each corner's timing model and each mode's constraints are written in a
# session of their own, all from the final database. The slow session comes
# first, since it writes the parasitics that the constraint sessions read, the
# netlist, the DEF and the abstract. The scan session traces the chains on the
# final database and writes their order, which must equal the stitch stage's
# list. The GDS is merged from that DEF.
VIEW_INPUTS := $(FINAL).odb $(PNR_DIR)/taps.txt $(PNR_DIR)/scan_chains.txt flow/views.tcl flow/settings.tcl \
	flow/load.tcl constraints/func.sdc constraints/shift.sdc

$(VIEWS_DIR)/$(TOP).lef: $(VIEW_INPUTS)
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	$(call layout_views,slow,$(VIEWS_DIR),$(FINAL).odb)
	$(call layout_views,typ,$(VIEWS_DIR),$(FINAL).odb)
	$(call layout_views,fast,$(VIEWS_DIR),$(FINAL).odb)
	$(call layout_views,func,$(VIEWS_DIR),$(FINAL).odb)
	$(call layout_views,shift,$(VIEWS_DIR),$(FINAL).odb)
	$(call layout_views,scan,$(VIEWS_DIR),$(FINAL).odb)
	@grep -E '^(PASS|FAIL)' $(VIEWS_DIR)/views_scan.log
	$(call merge_gds,$(VIEWS_DIR)/$(TOP).def,$(VIEWS_DIR)/$(TOP).gds,$(VIEWS_DIR)/gds.log)

views: $(VIEWS_DIR)/$(TOP).lef

# CHECKS
# The continuous flow runs synthesis through the clock tree and the scan
# stitch, with the checks of the placement stage (unconstrained endpoints,
# constraints that match nothing, macros, supplies) and the stitch stage's
# own, then the early sign-off run and the floorplan check, chains included,
# on the stitched design.
ci-flow: $(PLACED).odb early check-floorplan

early: $(PLACED).odb
	signoff run $(CONFIG) --early $(PLACED).def --out $(BUILD)/signoff_early -j $(THREADS)

bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_bench -j $(THREADS)

model-test:
	python3 model/test_model.py

# Everything that runs on each landing, in order of cost.
ci: model-test pin-stage-selftest bench gate-activity state-input-hold ci-flow equivalence

equivalence: $(PLACED).odb
	$(call equivalence,$(BUILD)/equivalence,$(PLACED).v,$(RTL_FILES),$(SYNTH_DIR)/stages)

check-floorplan: $(PLACED).odb
	python3 scripts/check_floorplan.py --selftest --def $(PLACED).def
	python3 scripts/check_floorplan.py --def $(PLACED).def

# PINS
# Every build places its pins from the committed table, which is taken from
# a released layout's DEF. PIN_SOURCE names that layout in the table's header.
PIN_SOURCE_DEF := $(RELEASE_1_6_DIR)/build/eco/final.def
PIN_SOURCE := the final layout of release 1.6
PIN_MOVES := constraints/pin_moves.tsv
PIN_CASES := tests/cases/pin_table
PIN_STAGE_OUT := $(BUILD)/pin_stage

pin-table: $(PIN_SOURCE_DEF)
	python3 scripts/pin_table.py --selftest
	python3 scripts/pin_table.py --def $(PIN_SOURCE_DEF) --layout "$(PIN_SOURCE)" --moves $(PIN_MOVES) --out $(PIN_TABLE)

# The pins of this build's macro stage against those of the table's layout.
pin-compare: $(PNR_DIR)/2_macros.odb $(PIN_SOURCE_DEF)
	python3 scripts/pin_table.py --selftest
	python3 scripts/pin_table.py --compare $(PNR_DIR)/2_macros.def $(PIN_SOURCE_DEF)

# The pin stage must place the committed table and refuse each bad table,
# which the case's awk script makes from the committed one, with the message
# that stage_faults.txt gives beside it.
pin-stage-selftest: $(PNR_DIR)/1_floorplan.odb
	@mkdir -p $(PIN_STAGE_OUT)
	@python3 scripts/pin_table.py --selftest
	@status=0; \
	if $(call pin_stage,$(PIN_TABLE),$(PIN_STAGE_OUT)/committed.log); then \
		echo "PASS the pin stage takes the committed table, $$(grep -m1 '^Placed' $(PIN_STAGE_OUT)/committed.log)"; \
	else echo "FAIL the pin stage refuses the committed table, $$(grep -m1 -o 'pin table .*' $(PIN_STAGE_OUT)/committed.log)"; \
		status=1; fi; \
	while IFS='|' read -r script message; do \
		table=$(PIN_STAGE_OUT)/$${script%.awk}.tsv; log=$(PIN_STAGE_OUT)/$${script%.awk}.log; \
		awk -f $(PIN_CASES)/$$script $(PIN_TABLE) > $$table; \
		if cmp -s $$table $(PIN_TABLE); then echo "FAIL self-test: $$script left the table as it was"; status=1; \
		elif $(call pin_stage,$$table,$$log); then echo "FAIL self-test: the pin stage took the table of $$script"; status=1; \
		elif grep -qF "$$message" $$log; then echo "PASS self-test: the table of $$script fails, $$(grep -m1 -o 'pin table .*' $$log)"; \
		else echo "FAIL self-test: the table of $$script fails on another fault, $$(tail -1 $$log)"; status=1; fi; \
	done < $(PIN_CASES)/stage_faults.txt; \
	exit $$status

picture: $(PNR_DIR)/7_detail_place.odb
	QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1

routed-picture: $(FINAL).odb
	PICTURE_DEF=$(abspath $(FINAL_DEF)) PICTURE=$(abspath runs/routed.png) QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/picture.tcl > $(PNR_DIR)/routed_picture.log 2>&1

sim:
	$(call simulate,+test=workload)

# CLOCK GATE ACTIVITY
# Every bench run on the RTL in the simulator, with a checker bound to each
# clock gate. It fails when a gate's output rises after a low phase of its
# clock in which its enable, its reset term and scan_en were all low, which no
# port shows while the registers behind the gate keep their own load
# condition. Sign-off's design check refuses a bench that binds into the
# design, so the checker stays out of the bench's files and runs here. The
# self-test holds every gate open in a copy of the gate's RTL.
GATE_CHECK := tb/gate_activity_check.sv
GATE_OUT := $(BUILD)/gate_activity
BENCH_RUNS := $(call design,["bench"]["plusargs"])
OPEN_GATE_RTL := $(subst rtl/dfe_clock_gate.sv,$(GATE_OUT)/dfe_clock_gate_open.sv,$(RTL_FILES))

gate-activity:
	@mkdir -p $(GATE_OUT)
	@status=0; \
	sed 's/assign open_gate = .*;/assign open_gate = 1'\''b1;/' rtl/dfe_clock_gate.sv > $(GATE_OUT)/dfe_clock_gate_open.sv; \
	$(call simulate_with,$(OPEN_GATE_RTL),$(GATE_CHECK),+test=registers) > $(GATE_OUT)/open_gate.log 2>&1; \
	flagged=$$(grep -c 'the clock gate rose' $(GATE_OUT)/open_gate.log); \
	if grep -q "open_gate = 1'b1;" $(GATE_OUT)/dfe_clock_gate_open.sv && grep -q '^GATE ACTIVITY FAIL$$' $(GATE_OUT)/open_gate.log && \
		[ $$flagged -gt 0 ]; then echo "PASS self-test: with every gate held open, $$flagged gates are flagged in test=registers"; \
	else echo "FAIL self-test: the gates held open were not caught"; status=1; fi; \
	for run in $(BENCH_RUNS); do \
		log=$(GATE_OUT)/$${run#+test=}.log; \
		$(call simulate_with,$(RTL_FILES),$(GATE_CHECK),$$run) > $$log 2>&1; \
		if grep -q '^GATE ACTIVITY PASS$$' $$log && ! grep -q 'the clock gate rose' $$log; then \
			echo "PASS gate activity $$run,$$(grep -m1 '^SUMMARY gate activity' $$log | cut -d: -f2)"; \
		else echo "FAIL gate activity $$run: $$(grep -m1 -E 'the clock gate rose|^GATE ACTIVITY FAIL' $$log || echo 'no verdict')"; \
			status=1; fi; \
	done; exit $$status

# STATE MEMORY INPUTS ACROSS A CORE RESET
# The state_reset case on the RTL in the simulator, with a checker bound to
# the hop controller. A core reset falls between E1 and E2 of hops that write
# back, and in every clk cycle of STATE writes. The address, mask and write
# data inputs of the state memories must not change between the edge that
# loads a write and the memory edge, which no port shows in a simulation
# without delays. The check fails when no reset fell in either window. The
# self-test puts an asynchronous reset back on the address and masks in a
# copy of the hop controller. Like the gate activity check, it binds into the
# design and so stays out of the bench's files.
STATE_CHECK := tb/state_input_check.sv
STATE_OUT := $(BUILD)/state_input_hold
RESET_ADDRESS_RTL := $(subst rtl/dfe_hop_ctrl.sv,$(STATE_OUT)/dfe_hop_ctrl_reset.sv,$(RTL_FILES))

state-input-hold:
	@mkdir -p $(STATE_OUT)
	@status=0; \
	sed "s/always_ff @(posedge request_clk) begin/always_ff @(posedge request_clk or negedge rst_n) begin if (!rst_n) begin memory_address <= '0; mask_low <= 1'b0; mask_high <= 1'b0; end else/" \
		rtl/dfe_hop_ctrl.sv > $(STATE_OUT)/dfe_hop_ctrl_reset.sv; \
	$(call simulate_with,$(RESET_ADDRESS_RTL),$(STATE_CHECK),+test=state_reset) > $(STATE_OUT)/reset_address.log 2>&1; \
	flagged=$$(grep -m1 '^SUMMARY state memory inputs' $(STATE_OUT)/reset_address.log | sed -n 's/.*, \([0-9]*\) changes.*/\1/p'); \
	if ! cmp -s rtl/dfe_hop_ctrl.sv $(STATE_OUT)/dfe_hop_ctrl_reset.sv && \
		grep -q '^STATE INPUT HOLD FAIL$$' $(STATE_OUT)/reset_address.log && [ "$${flagged:-0}" -gt 0 ]; then \
		echo "PASS self-test: with the address and masks reset asynchronously, $$flagged changes are flagged in test=state_reset"; \
	else echo "FAIL self-test: the address and masks reset asynchronously were not caught"; status=1; fi; \
	log=$(STATE_OUT)/state_reset.log; \
	$(call simulate_with,$(RTL_FILES),$(STATE_CHECK),+test=state_reset) > $$log 2>&1; \
	if grep -q '^STATE INPUT HOLD PASS$$' $$log; then \
		echo "PASS state input hold,$$(grep -m1 '^SUMMARY state memory inputs' $$log | cut -d: -f2)"; \
	else echo "FAIL state input hold: $$(grep -m1 -E 'inputs changed|^STATE INPUT HOLD FAIL' $$log || echo 'no verdict')"; \
		status=1; fi; \
	if grep -q '^BENCH PASS$$' $$log && ! $(simulation_faults) $$log > /dev/null; then \
		echo "PASS bench run state_reset"; \
	else echo "FAIL bench run state_reset: $$($(simulation_faults) $$log | sort | uniq -c | sed 's/^ *//' | paste -sd ';' - | sed 's/;/; /g')"; \
		status=1; fi; \
	exit $$status

# SIGN-OFF
# The sign-off command runs first on the final layout and the project's own
# scripts follow. Every script runs even where the command or another script
# fails, and each first shows that it fails on its hand-made bad inputs.
SIGNOFF_OUT := $(BUILD)/signoff_full
SCRIPTS_OUT := $(BUILD)/signoff_scripts
SCRIPT_CASES := tests/cases/signoff_scripts
FINAL_NETLIST := $(FINAL).v
CLOCK_DB := $(FINAL).odb
SIGNOFF_SLOW_SPEF := $(SIGNOFF_OUT)/parasitics/slow*.spef
SIGNOFF_FAST_SPEF := $(SIGNOFF_OUT)/parasitics/fast*.spef
SCAN_CHAINS := $(PNR_DIR)/scan_chains.txt
SPARES := $(PNR_DIR)/spares.txt
TAPS := $(PNR_DIR)/taps.txt
RESET_TESTS := registers size128

.PHONY: signoff-scripts signoff-scripts-beside equivalence-release equivalence-1-1 equivalence-1-5 scan-shift reset-sim random-start clock-report \
	trunk-check current-density ir-sources sram-rates final-floorplan enable-duty clock-power register-duty power-lowload \
	sram-rates-lowload spare-table \
	gate-enables view-changes hold-cells

# The clock report and the hold cell count read sign-off's extractions. Each
# must be one file, newer than the final DEF, because a sign-off folder left
# from an earlier layout holds nets that no longer exist. $(1) is the file or
# a pattern for it, $(2) the DEF and $(3) the script's name for the FAIL line.
fresh_extraction = { set -- $(1); \
	if [ ! -f $(2) ]; then echo "FAIL $(3): no DEF at $(2)"; false; \
	elif [ ! -f "$$1" ]; then echo "FAIL $(3): no extraction matches $(1)"; false; \
	elif [ -n "$$2" ]; then echo "FAIL $(3): more than one extraction matches $(1)"; false; \
	elif [ -z "$$(find "$$1" -newer $(2))" ]; then echo "FAIL $(3): the extraction $$1 is older than $(2)"; false; \
	fi; }

# The views come first, since sign-off holds the committed ones to them.
# SIGNOFF_FLAGS passes --record or --release to the sign-off command.
SIGNOFF_FLAGS :=
# The release proof can take as long as the sign-off command, so it runs
# beside it and its lines follow the other scripts'. The low-load window's
# power and goals follow the command's own run. Synthesis comes first,
# since the sign-off command reads its netlist and the proof would otherwise
# write it while the command runs. The scripts get sign-off's own extractions
# whatever the command line says.
signoff: $(FINAL_GDS) views $(START_DEF) $(SYNTH_NET)
	@mkdir -p $(SCRIPTS_OUT)
	status=0; \
	{ $(MAKE) --no-print-directory equivalence-release > $(SCRIPTS_OUT)/equivalence_release.txt 2>&1; \
		echo $$? > $(SCRIPTS_OUT)/equivalence_release.status; } & \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory power-lowload || status=1; \
	$(MAKE) --no-print-directory -k signoff-scripts-beside CLOCK_SPEF='$(SIGNOFF_SLOW_SPEF)' \
		HOLD_SPEF='$(SIGNOFF_FAST_SPEF)' || status=1; \
	wait; grep -E '^(PASS|FAIL)' $(SCRIPTS_OUT)/equivalence_release.txt; \
	[ "$$(cat $(SCRIPTS_OUT)/equivalence_release.status)" = 0 ] || { echo "FAIL equivalence-release"; status=1; }; \
	exit $$status

# Release 1.8 changes the RTL of release 1.7 on purpose, so its release
# proof is against the present RTL alone.
SCRIPTS_BESIDE := gate-activity state-input-hold scan-shift reset-sim random-start clock-report hold-cells trunk-check \
	current-density ir-sources sram-rates final-floorplan spare-clock-trial route-margin
signoff-scripts: equivalence-release $(SCRIPTS_BESIDE)
signoff-scripts-beside: $(SCRIPTS_BESIDE)

# The final netlist against the present RTL, with the stages of its own
# synthesis as hints. A library gate may stand for the enable of its flops.
# The self-test holds the bridge's read-data gate open in a copy of the
# netlist, which reloads reg_rdata while reg_ack is still high, and must be
# found different.
equivalence-release: $(SYNTH_NET)
	@mkdir -p $(SCRIPTS_OUT)/equivalence_release
	@awk 'BEGIN {done = 0} /sg13g2_slgcp_1 .*u_reg_bridge\.u_gate_read_data/ {open_gate = !done} \
		open_gate && /\.GATE\(/ {sub(/\.GATE\([^)]*\)/, ".GATE(1\x27b1)"); open_gate = 0; done = 1} {print} \
		END {if (!done) exit 1}' $(FINAL_NETLIST) > $(SCRIPTS_OUT)/equivalence_release/open_gate.v || \
		{ echo "FAIL self-test: no gate u_reg_bridge.u_gate_read_data in $(FINAL_NETLIST)"; exit 1; }
	@( $(call equivalence,$(SCRIPTS_OUT)/equivalence_release/selftest,$(SCRIPTS_OUT)/equivalence_release/open_gate.v,$(RTL_FILES),$(SYNTH_DIR)/stages,$(equivalence_gates_as_enables)) ) > /dev/null 2>&1; \
	if $(call equivalence_differs,$(SCRIPTS_OUT)/equivalence_release/selftest); \
	then echo "PASS self-test: the netlist with the bridge's read-data gate held open differs from the RTL"; \
	else echo "FAIL self-test: the netlist with the bridge's read-data gate held open was not found different"; exit 1; fi
	@( $(call equivalence,$(SCRIPTS_OUT)/equivalence_release/final,$(FINAL_NETLIST),$(RTL_FILES),$(SYNTH_DIR)/stages,$(equivalence_gates_as_enables)) ) && \
		echo "PASS equivalence of the final netlist to the RTL, clock gates as enables" || \
		{ echo "FAIL equivalence of the final netlist to the RTL"; exit 1; }

# Retired from make signoff with release 1.4. The job pairs registers one to
# one and compares their data inputs. A register behind one of 1.4's gates
# takes another data input while its gate is closed, so the job names 124
# points against the list's 35, 58 of them at those registers. The proof
# against the previous release's RTL, with gates as enables, takes its place.
# The target stays so that the 124 points can be shown.
#
# The final netlist against the RTL of release 1.1, from which it differs by
# the read-data fix alone. The checker must name exactly the points listed in
# the expected file and leave none open. The self-test takes the reset off
# u_nco.acc[0] in a copy of the netlist, which must then differ at a point
# outside that list.
RELEASE_1_1 := 7357cdf
RELEASE_1_1_RTL_DIR := $(BUILD)/release_1_1_rtl
RELEASE_1_1_RTL = $(addprefix $(RELEASE_1_1_RTL_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(RELEASE_1_1_RTL_DIR)/design.json"))["files"]))'))
EXPECTED_1_1 := tests/cases/equivalence_1_1/expected_points.txt
EQUIVALENCE_1_1_OUT := $(SCRIPTS_OUT)/equivalence_1_1

$(RELEASE_1_1_RTL_DIR)/synth/stages:
	rm -rf $(RELEASE_1_1_RTL_DIR) && mkdir -p $(RELEASE_1_1_RTL_DIR)
	git archive $(RELEASE_1_1) rtl design.json constraints/func.sdc | tar -x -C $(RELEASE_1_1_RTL_DIR)
	$(call synthesize_release,$(RELEASE_1_1_RTL_DIR))

# $(1) is the job's folder, $(2) the netlist. The points found go to
# $(1)/points.txt and their difference from the expected list to
# $(1)/points.diff. Where the job has no complete answer, because it ran out of
# its budget or left points undecided, the cause goes to $(1)/points.err. The
# checker's diagnosis has a fixed wall time, so a job whose diagnosis did not
# finish is run again, up to EQUIVALENCE_1_1_RUNS times in all, and
# $(1).runs keeps a line for each run. The run that counts must still name
# every point and leave none undecided.
EQUIVALENCE_1_1_RUNS := 3
compare_1_1 = rm -f $(1).runs; \
	for run in $$(seq $(EQUIVALENCE_1_1_RUNS)); do \
		( $(call equivalence,$(1),$(2),$(RELEASE_1_1_RTL),$(RELEASE_1_1_RTL_DIR)/synth/stages,$(equivalence_all_differences),$(equivalence_diagnosis_priority)) ) \
			> $(1).log 2>&1; \
		$(call equivalence_points,$(1)) > $(1)/points.txt 2> $(1)/points.err; \
		points_status=$$?; \
		echo "run $$run: exit $$points_status $$(head -1 $(1)/points.err)" >> $(1).runs; \
		[ $$points_status -eq 2 ] || break; \
	done; \
	grep -v '^\#' $(EXPECTED_1_1) | diff - $(1)/points.txt > $(1)/points.diff

# The first line of the cause in $(1)/points.err, if any.
incomplete_1_1 = [ -s $(1)/points.err ] && echo "$$(head -1 $(1)/points.err) (job runs $$(wc -l < $(1).runs), log $(1).log)"

# How many runs of the job the answer took, where more than one.
runs_1_1 = $$([ $$(wc -l < $(1).runs) -gt 1 ] && echo ", at run $$(wc -l < $(1).runs) of the job")

equivalence-1-1: $(RELEASE_1_1_RTL_DIR)/synth/stages
	@mkdir -p $(EQUIVALENCE_1_1_OUT)
	@if [ ! -f $(FINAL_NETLIST) ]; then echo "FAIL equivalence against release 1.1: no netlist at $(FINAL_NETLIST)"; exit 1; fi; \
	sed -f tests/cases/equivalence_1_1/acc_without_reset.sed $(FINAL_NETLIST) > $(EQUIVALENCE_1_1_OUT)/acc_without_reset.v; \
	if cmp -s $(FINAL_NETLIST) $(EQUIVALENCE_1_1_OUT)/acc_without_reset.v; then \
		echo "FAIL self-test: no reset of u_nco.acc[0] in $(FINAL_NETLIST)"; exit 1; fi; \
	$(call compare_1_1,$(EQUIVALENCE_1_1_OUT)/selftest,$(EQUIVALENCE_1_1_OUT)/acc_without_reset.v); \
	if cause="$$($(call incomplete_1_1,$(EQUIVALENCE_1_1_OUT)/selftest))"; then \
		echo "FAIL self-test: no complete answer on the copy with u_nco.acc[0] out of reset: $$cause"; exit 1; \
	elif [ -s $(EQUIVALENCE_1_1_OUT)/selftest/points.diff ] && \
		grep -qx '> differs u_nco.acc\[0\]:clear' $(EQUIVALENCE_1_1_OUT)/selftest/points.diff; then \
		echo "PASS self-test: the copy with u_nco.acc[0] out of reset differs at a point outside the list$(call runs_1_1,$(EQUIVALENCE_1_1_OUT)/selftest)"; \
	else echo "FAIL self-test: the copy with u_nco.acc[0] out of reset was not named at u_nco.acc[0]"; exit 1; fi
	@$(call compare_1_1,$(EQUIVALENCE_1_1_OUT)/final,$(FINAL_NETLIST)); \
	if cause="$$($(call incomplete_1_1,$(EQUIVALENCE_1_1_OUT)/final))"; then \
		echo "FAIL the final netlist against release 1.1's RTL: no complete answer: $$cause"; exit 1; \
	elif [ -f $(EQUIVALENCE_1_1_OUT)/final/points.diff ] && [ ! -s $(EQUIVALENCE_1_1_OUT)/final/points.diff ]; then \
		echo "PASS the final netlist differs from release 1.1's RTL at exactly the $$(grep -c '^differs' $(EXPECTED_1_1)) listed points$(call runs_1_1,$(EQUIVALENCE_1_1_OUT)/final)"; \
	else echo "FAIL the final netlist against release 1.1's RTL: $$(head -c 300 $(EQUIVALENCE_1_1_OUT)/final/points.diff 2>/dev/null | tr '\n' ' ')"; \
		exit 1; fi

# Retired from make signoff with release 1.7, whose RTL is 1.6's: the release
# proof covers the previous release's RTL. On the compact layout's netlist
# the job ended without a verdict in each of its five runs, with no pairing
# of registers found.
#
# The final netlist against the RTL of release 1.5, with clock gates as
# enables. Release 1.6 adds the command error flag to 1.5's layout by metal
# alone, so the checker must name exactly the points of the expected list, all
# in the cone of u_regs.command_error, and leave none open. The reference is
# taken from 1.5's commit and synthesized on its own for the stages that serve
# as hints. The self-test takes the reset off u_regs.sample_overrun, the flag
# beside the new one, in a copy of the netlist, which must then differ at a
# point outside the list.
RELEASE_1_5_RTL_DIR := $(BUILD)/release_1_5_rtl
RELEASE_1_5_RTL = $(addprefix $(RELEASE_1_5_RTL_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(RELEASE_1_5_RTL_DIR)/design.json"))["files"]))' 2>/dev/null))
EXPECTED_1_5 := tests/cases/equivalence_1_5/expected_points.txt
EQUIVALENCE_1_5_CASE := tests/cases/equivalence_1_5/overrun_without_reset.sed
EQUIVALENCE_1_5_OUT := $(SCRIPTS_OUT)/equivalence_1_5
EQUIVALENCE_1_5_RUNS := 5

$(RELEASE_1_5_RTL_DIR)/synth/stages:
	rm -rf $(RELEASE_1_5_RTL_DIR) && mkdir -p $(RELEASE_1_5_RTL_DIR)
	git archive $(RELEASE_1_5) rtl design.json constraints/func.sdc | tar -x -C $(RELEASE_1_5_RTL_DIR)
	$(call synthesize_release,$(RELEASE_1_5_RTL_DIR))

# As compare_1_1, with clock gates as enables. $(1) is the job's folder, $(2)
# the netlist. The witness of the change is some 2,000 cycles deep, and the
# checker's search can miss it and end without a verdict. Such a job is run
# again like one whose diagnosis did not finish, up to EQUIVALENCE_1_5_RUNS
# times in all. Three of thirteen jobs by hand ended so, which five runs
# bring to well under one call in a hundred.
compare_1_5 = rm -f $(1).runs; \
	for run in $$(seq $(EQUIVALENCE_1_5_RUNS)); do \
		( $(call equivalence,$(1),$(2),$(RELEASE_1_5_RTL),$(RELEASE_1_5_RTL_DIR)/synth/stages,$(equivalence_gates_as_enables) $(equivalence_all_differences),$(equivalence_diagnosis_priority)) ) \
			> $(1).log 2>&1; \
		$(call equivalence_points,$(1)) > $(1)/points.txt 2> $(1)/points.err; \
		points_status=$$?; \
		echo "run $$run: exit $$points_status $$(head -1 $(1)/points.err)" >> $(1).runs; \
		[ $$points_status -eq 2 ] || break; \
	done; \
	grep -v '^\#' $(EXPECTED_1_5) | diff - $(1)/points.txt > $(1)/points.diff

equivalence-1-5: $(RELEASE_1_5_RTL_DIR)/synth/stages
	@mkdir -p $(EQUIVALENCE_1_5_OUT)
	@if [ ! -f $(FINAL_NETLIST) ]; then echo "FAIL equivalence against release 1.5: no netlist at $(FINAL_NETLIST)"; exit 1; fi; \
	if [ ! -f $(EXPECTED_1_5) ]; then echo "FAIL equivalence against release 1.5: no expected list at $(EXPECTED_1_5)"; exit 1; fi; \
	sed -f $(EQUIVALENCE_1_5_CASE) $(FINAL_NETLIST) > $(EQUIVALENCE_1_5_OUT)/overrun_without_reset.v; \
	if cmp -s $(FINAL_NETLIST) $(EQUIVALENCE_1_5_OUT)/overrun_without_reset.v; then \
		echo "FAIL self-test: no reset of u_regs.sample_overrun in $(FINAL_NETLIST)"; exit 1; fi; \
	$(call compare_1_5,$(EQUIVALENCE_1_5_OUT)/selftest,$(EQUIVALENCE_1_5_OUT)/overrun_without_reset.v); \
	if cause="$$($(call incomplete_1_1,$(EQUIVALENCE_1_5_OUT)/selftest))"; then \
		echo "FAIL self-test: no complete answer on the copy with u_regs.sample_overrun out of reset: $$cause"; exit 1; \
	elif grep -qx '> differs u_regs.sample_overrun:clear' $(EQUIVALENCE_1_5_OUT)/selftest/points.diff; then \
		echo "PASS self-test: the copy with u_regs.sample_overrun out of reset differs at a point outside the list$(call runs_1_1,$(EQUIVALENCE_1_5_OUT)/selftest)"; \
	else echo "FAIL self-test: the copy with u_regs.sample_overrun out of reset was not named at u_regs.sample_overrun"; exit 1; fi
	@$(call compare_1_5,$(EQUIVALENCE_1_5_OUT)/final,$(FINAL_NETLIST)); \
	if cause="$$($(call incomplete_1_1,$(EQUIVALENCE_1_5_OUT)/final))"; then \
		echo "FAIL the final netlist against release 1.5's RTL: no complete answer: $$cause"; exit 1; \
	elif [ -f $(EQUIVALENCE_1_5_OUT)/final/points.diff ] && [ ! -s $(EQUIVALENCE_1_5_OUT)/final/points.diff ]; then \
		echo "PASS the final netlist differs from release 1.5's RTL at exactly the listed points ($$(grep -c '^differs' $(EXPECTED_1_5))), clock gates as enables$(call runs_1_1,$(EQUIVALENCE_1_5_OUT)/final)"; \
	else echo "FAIL the final netlist against release 1.5's RTL: $$(head -c 300 $(EQUIVALENCE_1_5_OUT)/final/points.diff 2>/dev/null | tr '\n' ' ')"; \
		exit 1; fi

# Every chain shifts with scan_en high, through the clock gates in front of its
# flops, and every flop behind a gate must be on a chain (spares aside).
scan-shift:
	@mkdir -p $(SCRIPTS_OUT)
	python3 scripts/scan_shift_sim.py --selftest --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) --spares $(SPARES) \
		--simulator "$(scan_simulator)" --work $(SCRIPTS_OUT)/scan_shift_selftest
	python3 scripts/scan_shift_sim.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) --spares $(SPARES) \
		--simulator "$(scan_simulator)" --work $(SCRIPTS_OUT)/scan_shift

# No control output may be unknown after reset, in four states, on the RTL and
# on the final netlist. The self-test leaves hop_ready undriven in a copy of
# the netlist.
judge_bench = if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $(1) && \
		! grep -v 'warning:' $(1) | grep -Eq 'BENCH FAIL|^ERROR|unknown'; then echo "PASS $(2)"; \
	else echo "FAIL $(2): $$(grep -v 'warning:' $(1) | grep -Em1 'unknown|^ERROR|BENCH FAIL' || echo "exit $$code, no BENCH PASS")"; \
		status=1; fi

reset-sim:
	@mkdir -p $(SCRIPTS_OUT)/reset
	@status=0; \
	if [ ! -f $(FINAL_NETLIST) ]; then echo "FAIL reset simulation: no netlist at $(FINAL_NETLIST)"; exit 1; fi; \
	sed -f $(SCRIPT_CASES)/open_hop_ready.sed $(FINAL_NETLIST) > $(SCRIPTS_OUT)/reset/open_hop_ready.v; \
	$(call simulate_netlist,$(SCRIPTS_OUT)/reset/open_hop_ready.v,+test=registers) \
		> $(SCRIPTS_OUT)/reset/open_hop_ready.log 2>&1; \
	if grep -q 'unknown control output.*hop_ready [xz]' $(SCRIPTS_OUT)/reset/open_hop_ready.log; then \
		echo "PASS self-test: the copy with hop_ready undriven fails on an unknown control output"; \
	else echo "FAIL self-test: the copy with hop_ready undriven was not caught"; status=1; fi; \
	for test in $(RESET_TESTS); do \
		$(call simulate,+test=$$test) > $(SCRIPTS_OUT)/reset/rtl_$$test.log 2>&1; code=$$?; \
		$(call judge_bench,$(SCRIPTS_OUT)/reset/rtl_$$test.log,RTL test=$$test); \
		$(call simulate_netlist,$(FINAL_NETLIST),+test=$$test) > $(SCRIPTS_OUT)/reset/netlist_$$test.log 2>&1; code=$$?; \
		$(call judge_bench,$(SCRIPTS_OUT)/reset/netlist_$$test.log,netlist test=$$test); \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS reset simulation"; else echo "FAIL reset simulation"; fi; exit $$status

# RANDOM STARTS
# The final netlist from random start states, once in four states and once
# with the flops alone in two states, so that the clock gate latches start
# unknown. The self-test cuts the reset of the stored-symbol counter in a copy
# of the netlist, and the registers run must then read back its random start.
RANDOM_TESTS := workload registers core_reset reg_reset hops test_mode
RANDOM_SEEDS := 1 2 3
# The runs go side by side, RANDOM_JOBS at a time on two threads each, since
# the two-state part runs on one thread.
RANDOM_JOBS := 6
random-start: THREADS := 2
random-start: SHELL := /bin/bash
FLOP_CELLS = $(sort $(shell grep -o '^ *sg13g2_s\?df[a-z0-9_]*' $(FINAL_NETLIST) 2>/dev/null))

random-start:
	@mkdir -p $(SCRIPTS_OUT)/random_start
	@status=0; out=$(SCRIPTS_OUT)/random_start; \
	if [ ! -f $(FINAL_NETLIST) ]; then echo "FAIL random starts: no netlist at $(FINAL_NETLIST)"; exit 1; fi; \
	sed -f $(SCRIPT_CASES)/stored_count_without_reset.sed $(FINAL_NETLIST) > $$out/no_count_reset.v; \
	cut=$$(diff $(FINAL_NETLIST) $$out/no_count_reset.v | grep -c '^>'); \
	$(call random_start_four_state,$$out/no_count_reset.v,+test=registers,1) > $$out/no_count_reset_four_state.log 2>&1; \
	$(call random_start_unknown_latches,$$out/no_count_reset.v,+test=registers,1,$(FLOP_CELLS)) \
		> $$out/no_count_reset_unknown_latches.log 2>&1; \
	for form in four_state unknown_latches; do \
		log=$$out/no_count_reset_$$form.log; \
		if [ $$cut -gt 0 ] && ! grep -q '^BENCH PASS' $$log && grep -q '^ERROR.*register 020 reads' $$log; then \
			echo "PASS self-test, $$form: the copy with $$cut counter flops out of reset fails, $$(grep -m1 '^ERROR' $$log)"; \
		else echo "FAIL self-test, $$form: the copy with $$cut counter flops out of reset was not caught"; status=1; fi; \
	done; \
	rm -f $$out/verdict_*.txt; \
	for seed in $(RANDOM_SEEDS); do for test in $(RANDOM_TESTS); do \
		while [ $$(jobs -rp | wc -l) -ge $(RANDOM_JOBS) ]; do sleep 1; done; \
		{ log=$$out/four_state_$${test}_$$seed.log; \
		$(call random_start_four_state,$(FINAL_NETLIST),+test=$$test,$$seed) > $$log 2>&1; code=$$?; \
		$(call judge_bench,$$log,four states from random start $$seed test=$$test); \
		log=$$out/unknown_latches_$${test}_$$seed.log; \
		$(call random_start_unknown_latches,$(FINAL_NETLIST),+test=$$test,$$seed,$(FLOP_CELLS)) > $$log 2>&1; code=$$?; \
		$(call judge_bench,$$log,latches unknown from random start $$seed test=$$test); \
		} > $$out/verdict_$${test}_$$seed.txt 2>&1 & \
	done; done; wait; \
	for seed in $(RANDOM_SEEDS); do for test in $(RANDOM_TESTS); do \
		verdict=$$out/verdict_$${test}_$$seed.txt; \
		if [ $$(grep -c '^PASS' $$verdict 2>/dev/null) -ne 2 ]; then status=1; fi; \
		cat $$verdict 2>/dev/null || echo "FAIL random start $$seed test=$$test: no verdict"; \
	done; done; \
	if [ $$status -eq 0 ]; then echo "PASS random starts"; else echo "FAIL random starts"; fi; exit $$status

# The clock report reads sign-off's slow extraction of the final layout.
# Outside make signoff CLOCK_SPEF may name other parasitics, such as the
# flow's build/pnr/final_slow.spef, which must also be newer than the final
# DEF. The self-test takes a two-flop clock that passes on its own extraction
# and fails where that extraction is older than its DEF or missing, a copy
# whose second flop is clocked through twelve more buffers, which must fail on
# skew, and a trunk whose branch is reached too slowly.
CLOCK_SPEF := $(SIGNOFF_SLOW_SPEF)
CLOCK_CASE := $(SCRIPTS_OUT)/clock/extraction

clock-report:
	@rm -rf $(CLOCK_CASE) && mkdir -p $(CLOCK_CASE)/fresh $(CLOCK_CASE)/stale $(CLOCK_CASE)/missing
	@for case in fresh stale missing; do cp $(SCRIPT_CASES)/trunk/good.def $(CLOCK_CASE)/$$case/good.def; done
	@for case in fresh stale; do cp $(SCRIPT_CASES)/clock/trunk_good.spef $(CLOCK_CASE)/$$case/slow_case.spef; done
	@touch -d '1 minute ago' $(CLOCK_CASE)/fresh/good.def $(CLOCK_CASE)/stale/slow_case.spef
	@$(call fresh_extraction,$(CLOCK_CASE)/fresh/slow*.spef,$(CLOCK_CASE)/fresh/good.def,clock report) > /dev/null && \
		{ $(call clock_report,$(CLOCK_CASE)/fresh/good.def,$(SCRIPT_CASES)/clock/clock.sdc,$(CLOCK_CASE)/fresh/slow_case.spef,$(SCRIPTS_OUT)/clock/good.log); } \
		> /dev/null && grep -q '^Slow corner .*extracted (slow_case.spef)' $(SCRIPTS_OUT)/clock/good.log && \
		echo "PASS self-test: the balanced clock passes on its own extraction" || \
		{ echo "FAIL self-test: the balanced clock fails on its own extraction"; exit 1; }
	@! $(call fresh_extraction,$(CLOCK_CASE)/stale/slow*.spef,$(CLOCK_CASE)/stale/good.def,clock report) > $(CLOCK_CASE)/stale.txt && \
		grep -q '^FAIL clock report: the extraction .* is older than' $(CLOCK_CASE)/stale.txt && \
		echo "PASS self-test: the extraction older than its DEF fails, $$(cat $(CLOCK_CASE)/stale.txt)" || \
		{ echo "FAIL self-test: the extraction older than its DEF was taken"; exit 1; }
	@! $(call fresh_extraction,$(CLOCK_CASE)/missing/slow*.spef,$(CLOCK_CASE)/missing/good.def,clock report) > $(CLOCK_CASE)/missing.txt && \
		grep -q '^FAIL clock report: no extraction matches' $(CLOCK_CASE)/missing.txt && \
		echo "PASS self-test: the missing extraction fails, $$(cat $(CLOCK_CASE)/missing.txt)" || \
		{ echo "FAIL self-test: the report ran without an extraction"; exit 1; }
	@! { $(call clock_report,$(SCRIPT_CASES)/clock/detour.def,$(SCRIPT_CASES)/clock/clock.sdc,,$(SCRIPTS_OUT)/clock/detour.log); } \
		> /dev/null && echo "PASS self-test: the detour fails, $$(grep -m1 '^FAIL clk skew' $(SCRIPTS_OUT)/clock/detour.log)" || \
		{ echo "FAIL self-test: the detour was not caught"; exit 1; }
	@! { $(call clock_report,$(SCRIPT_CASES)/clock/slow_branch.def,$(SCRIPT_CASES)/clock/clock.sdc,,$(SCRIPTS_OUT)/clock/slow_branch.log); } \
		> /dev/null && grep -q '^FAIL clk trunk' $(SCRIPTS_OUT)/clock/slow_branch.log && \
		echo "PASS self-test: the slow branch fails, $$(grep -m1 '^FAIL clk trunk' $(SCRIPTS_OUT)/clock/slow_branch.log)" || \
		{ echo "FAIL self-test: the slow branch was not caught"; exit 1; }
	@$(call fresh_extraction,$(CLOCK_SPEF),$(FINAL_DEF),clock report) || exit 1; \
	$(call clock_report,$(CLOCK_DB),constraints/func.sdc,$(wildcard $(CLOCK_SPEF)),$(SCRIPTS_OUT)/clock/clock_report.log)

trunk-check:
	python3 scripts/trunk_check.py --selftest
	python3 scripts/trunk_check.py --def $(FINAL_DEF)

current-density:
	python3 scripts/current_density.py --selftest
	python3 scripts/current_density.py --ir-dir $(SIGNOFF_OUT)/ir --def $(FINAL_DEF) --taps $(TAPS)

ir-sources:
	python3 scripts/ir_sources_check.py --selftest
	python3 scripts/ir_sources_check.py --config $(CONFIG) --taps $(TAPS) --def $(FINAL_DEF) --signoff-out $(SIGNOFF_OUT)

sram-rates:
	python3 scripts/sram_rates.py --selftest
	python3 scripts/sram_rates.py --signoff-out $(SIGNOFF_OUT)

final-floorplan:
	python3 scripts/check_floorplan.py --selftest --def $(FINAL_DEF)
	python3 scripts/check_floorplan.py --def $(FINAL_DEF)

# The worst enable paths into the clock gates on the final layout, in each
# mode under its own constraints.
gate-enables: $(FINAL).odb
	for mode in func shift; do \
		GATE_MODE=$$mode GATE_DB=$(abspath $(FINAL).odb) GATE_SPEF=$(abspath $(PNR_DIR)/final_slow.spef) \
		$(call layout,scripts/gate_enables.tcl,$(PNR_DIR)/gate_enables_$$mode.log) && \
		grep -A24 '^Mode' $(PNR_DIR)/gate_enables_$$mode.log || exit 1; \
	done

# HOLD CELLS
# Hold cells of the final layout by the class of the endpoints that they
# serve, at the fast corner on sign-off's fast extraction, which must be
# newer than the final DEF as the clock report's must. HOLD_SPEF may name
# other parasitics outside make signoff. The self-test gives the judgement a table
# over the bar and one without its Total line, which must fail, and one at
# the bar, which must pass.

# Release 1.3's count in release-5, which is the bar of release 1.5.
HOLD_CELL_LIMIT := 1082
HOLD_SPEF := $(SIGNOFF_FAST_SPEF)
HOLD_OUT := $(SCRIPTS_OUT)/hold_cells
HOLD_CASES := $(SCRIPT_CASES)/hold_cells
hold_cell_bar = awk -v limit=$(HOLD_CELL_LIMIT) -f scripts/hold_cell_bar.awk $(1)

hold-cells: $(FINAL).odb
	@mkdir -p $(HOLD_OUT)
	@! $(call hold_cell_bar,$(HOLD_CASES)/over.log) > $(HOLD_OUT)/over.txt && \
		grep -q '^FAIL hold cells: .* above the bar' $(HOLD_OUT)/over.txt && \
		echo "PASS self-test: the table over the bar fails, $$(grep '^FAIL' $(HOLD_OUT)/over.txt)" || \
		{ echo "FAIL self-test: the table over the bar was not caught"; exit 1; }
	@! $(call hold_cell_bar,$(HOLD_CASES)/no_total.log) > $(HOLD_OUT)/no_total.txt && \
		grep -q '^FAIL hold cells: no Total line' $(HOLD_OUT)/no_total.txt && \
		echo "PASS self-test: the table without its total fails, $$(grep '^FAIL' $(HOLD_OUT)/no_total.txt)" || \
		{ echo "FAIL self-test: the table without its total was not caught"; exit 1; }
	@$(call hold_cell_bar,$(HOLD_CASES)/at_bar.log) > $(HOLD_OUT)/at_bar.txt && \
		echo "PASS self-test: the table at the bar passes, $$(grep '^PASS' $(HOLD_OUT)/at_bar.txt)" || \
		{ echo "FAIL self-test: the table at the bar fails, $$(grep '^FAIL' $(HOLD_OUT)/at_bar.txt)"; exit 1; }
	@$(call fresh_extraction,$(HOLD_SPEF),$(FINAL_DEF),hold cells) || exit 1; \
	HOLD_DB=$(abspath $(FINAL).odb) HOLD_SPEF=$(abspath $(wildcard $(HOLD_SPEF))) \
		$(call layout,scripts/hold_cells.tcl,$(HOLD_OUT)/hold_cells.log)
	@$(call hold_cell_bar,$(HOLD_OUT)/hold_cells.log)

# CLOCK CAUSES
# Where the clock's time goes on a layout: each tap's sinks, gate levels,
# span and arrivals, the delay from the branch by kind of stage, the path to
# each tap's latest sink, the scan-shift hold cells by launching and capturing
# tap, and each SRAM's hold cells, lead and read slack. It reads the final
# database and sign-off's extraction by default; CAUSES_DB and the two
# CAUSES_*_SPEF name another layout. It judges nothing.
CAUSES_DB := $(FINAL).odb
CAUSES_SLOW_SPEF = $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/slow*.spef))
CAUSES_FAST_SPEF = $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/fast*.spef))

.PHONY: clock-causes
clock-causes:
	CAUSES_DB=$(abspath $(CAUSES_DB)) CAUSES_SLOW_SPEF=$(abspath $(CAUSES_SLOW_SPEF)) \
		CAUSES_FAST_SPEF=$(abspath $(CAUSES_FAST_SPEF)) \
		$(call layout,scripts/clock_causes.tcl,$(BUILD)/clock_causes.log)
	@sed -n '/^TAPS/,$$p' $(BUILD)/clock_causes.log

# ROUTE MARGIN
# The final placement of the global-route stage is routed as the stage routes
# it, which must leave no edge over, and again with one track less on every
# layer. An edge over capacity in the second route had no spare track in the
# route found there. MARGIN_DB may name another layout, such as release 1.4's
# rebuilt one (make route-margin MARGIN_DB=$(RELEASE_1_4_DIR)/build/pnr/9_global_route.odb
# MARGIN_OUT=$(BUILD)/route_margin_1_4). The self-test gives the probe a
# missing database and a report with a cut line, and each must fail.
MARGIN_DB := $(PNR_DIR)/9_global_route.odb
MARGIN_OUT := $(BUILD)/route_margin
MARGIN_CASES := tests/cases/route_margin

.PHONY: route-margin
route-margin:
	@mkdir -p $(MARGIN_OUT)/selftest
	@! { $(call route_margin,$(MARGIN_CASES)/missing.odb,$(MARGIN_OUT)/selftest,$(MARGIN_OUT)/selftest/missing.log); } && \
		grep -q '^FAIL route margin: no database' $(MARGIN_OUT)/selftest/missing.log && \
		echo "PASS self-test: $$(grep -m1 '^FAIL' $(MARGIN_OUT)/selftest/missing.log)" || \
		{ echo "FAIL self-test: the probe took a missing database"; exit 1; }
	@! { $(call route_margin_report,$(MARGIN_CASES)/cut_line.rpt,$(MARGIN_OUT)/selftest/cut_line.log); } && \
		grep -q '^FAIL route margin: unparsed line' $(MARGIN_OUT)/selftest/cut_line.log && \
		echo "PASS self-test: $$(grep -m1 '^FAIL' $(MARGIN_OUT)/selftest/cut_line.log)" || \
		{ echo "FAIL self-test: the probe took a report with a cut line"; exit 1; }
	@$(call route_margin_report,$(MARGIN_CASES)/two_edges.rpt,$(MARGIN_OUT)/selftest/two_edges.log) && \
		grep -q '^Read 2 edges' $(MARGIN_OUT)/selftest/two_edges.log && \
		echo "PASS self-test: the probe reads both edges of a whole report" || \
		{ echo "FAIL self-test: the probe misread a whole report"; exit 1; }
	@! { $(call route_margin_report,$(MARGIN_CASES)/two_edges.rpt,$(MARGIN_OUT)/selftest/over_bar.log,1); } && \
		grep -q '^FAIL route margin: 2 gcell edges over with one track less, above the bar of 1' \
			$(MARGIN_OUT)/selftest/over_bar.log && \
		echo "PASS self-test: $$(grep -m1 '^FAIL' $(MARGIN_OUT)/selftest/over_bar.log)" || \
		{ echo "FAIL self-test: two edges over passed a bar of one"; exit 1; }
	@$(call route_margin,$(MARGIN_DB),$(MARGIN_OUT),$(MARGIN_OUT)/route_margin.log) || \
		{ grep -m1 '^FAIL' $(MARGIN_OUT)/route_margin.log || tail -20 $(MARGIN_OUT)/route_margin.log; exit 1; }
	@cat $(MARGIN_OUT)/route_margin.txt
	@$(call route_margin_tightest,$(MARGIN_OUT)/route_margin.log)
	@grep '^PASS route margin' $(MARGIN_OUT)/route_margin.log

# What a chip team takes from this release: release 1.6's committed abstract
# and timing models against the ones just built, arc by arc.
view-changes: $(VIEWS_DIR)/$(TOP).lef $(START_DIR)/start_views.txt
	python3 scripts/view_changes.py --selftest
	python3 scripts/view_changes.py --old $(RELEASE_1_7_DIR)/views --new $(VIEWS_DIR) --views $(filter %.lef %.lib,$(START_VIEWS))

# POWER FIGURES
# These read synthesis and a finished sign-off run, and never start the
# sign-off command. The enable duty table runs the bench twice on the RTL, the
# register duty table once.
enable-duty: $(SYNTH_NET)
	python3 scripts/enable_duty.py --selftest --out $(BUILD)/enable_duty
	python3 scripts/enable_duty.py --netlist $(SYNTH_NET) --simulator "$(duty_simulator)" --out $(BUILD)/enable_duty

clock-power:
	python3 scripts/clock_power.py --selftest --out $(BUILD)/clock_power
	python3 scripts/clock_power.py --signoff-out $(SIGNOFF_OUT) --def $(FINAL_DEF) --out $(BUILD)/clock_power

# Load duty and flop power of every RTL register in the 128-point run, from
# the reset's release to the end, with the power of the low-load sign-off run.
register-duty: $(SYNTH_NET)
	python3 scripts/register_duty.py --selftest --out $(BUILD)/register_duty
	python3 scripts/register_duty.py --netlist $(SYNTH_NET) --simulator "$(register_duty_simulator)" \
		--test size128 --instances $(LOWLOAD_OUT)/power/instances.tsv --out $(BUILD)/register_duty

# LOW-LOAD POWER
# Sign-off's power check on the 128-point run at 1.92 MS/s instead of the peak
# window, with the goals of that window, and the clock power by tap and unit
# from that run. The bench and placement checks run too, because they give the
# other goals their figures.
LOWLOAD_OUT := $(BUILD)/signoff_lowload

power-lowload: $(FINAL_GDS)
	signoff run $(CONFIG) -D power_window=lowload --only bench,placement,power,goals -j $(THREADS) --out $(LOWLOAD_OUT)
	python3 scripts/clock_power.py --selftest --out $(BUILD)/clock_power_lowload
	python3 scripts/clock_power.py --signoff-out $(LOWLOAD_OUT) --def $(FINAL_DEF) --out $(BUILD)/clock_power_lowload
	$(MAKE) --no-print-directory sram-rates-lowload

# Each SRAM's figure in that run beside the one from the accesses that the
# simulator counts at every edge of its clock pins in the same test on the
# RTL, and the run's total on that basis. The goal stays on sign-off's figure.
sram-rates-lowload:
	python3 scripts/sram_accesses.py --selftest --out $(BUILD)/sram_accesses
	python3 scripts/sram_accesses.py --simulator "$(sram_access_simulator)" --test size128 --out $(BUILD)/sram_accesses
	python3 scripts/sram_rates.py --selftest
	python3 scripts/sram_rates.py --signoff-out $(LOWLOAD_OUT) --counts $(BUILD)/sram_accesses/size128.json \
		--goal signoff/power/lowload.toml

# The spare sites of the final layout, into the integration notes. RUN names
# the run that built it, for the table's caption (make spare-table RUN=spare-1).
RUN :=
spare-table: $(FINAL).odb
	python3 scripts/spare_table.py --def $(FINAL_DEF) --run "$(RUN)" --doc doc/integration.rst

# SPARE CLOCK TRIAL
# Two spare flops of the final layout, one near and one far, go onto the
# leaf net of an ungated register of clk by metal alone, and are timed on
# sign-off's extraction. The spares and registers are chosen by rule unless
# named, as in make spare-clock-trial SPARE_NEAR=spare_4_9_dfrbpq_0
# 'SPARE_FAR_TARGET=u_gain.gain[8]$$_DFF_PN0_' (make reads $$ as $). The trial
# reads the final database and writes only to its own folder. It is no layout
# stage, so it runs on THREADS, and it does not build the layout it reads.
# The self-test names a register that does not exist, which must fail.
SPARE_TRIAL_OUT := $(BUILD)/spare_clock_trial
SPARE_NEAR :=
SPARE_FAR :=
SPARE_NEAR_TARGET :=
SPARE_FAR_TARGET :=
# $(1) is the output folder, $(2) the near spare's target register.
spare_clock_trial = TRIAL_DB=$(abspath $(FINAL).odb) TRIAL_OUT=$(abspath $(1)) \
	TRIAL_RINGS=$(abspath $(PNR_DIR)/trunk_rings.txt) \
	TRIAL_NEAR_SPARE='$(SPARE_NEAR)' TRIAL_FAR_SPARE='$(SPARE_FAR)' \
	TRIAL_NEAR_TARGET='$(2)' TRIAL_FAR_TARGET='$(SPARE_FAR_TARGET)' \
	$(call layout,scripts/spare_clock_trial.tcl,$(1)/spare_clock_trial.log)

.PHONY: spare-clock-trial
spare-clock-trial: LAYOUT_THREADS := $(THREADS)
spare-clock-trial:
	@case "$(abspath $(SPARE_TRIAL_OUT))/" in "$(abspath $(PNR_DIR))/"*) \
		echo "FAIL spare clock trial: $(SPARE_TRIAL_OUT) lies in $(PNR_DIR)"; exit 1;; esac
	@mkdir -p $(SPARE_TRIAL_OUT)/selftest
	@! ( $(call spare_clock_trial,$(SPARE_TRIAL_OUT)/selftest,no_such_register) ) > /dev/null && \
		grep -q '^FAIL spare clock trial: no target register no_such_register' \
			$(SPARE_TRIAL_OUT)/selftest/spare_clock_trial.log && \
		echo "PASS self-test: $$(grep -m1 '^FAIL' $(SPARE_TRIAL_OUT)/selftest/spare_clock_trial.log)" || \
		{ echo "FAIL self-test: no failure for a target register that does not exist," \
			"$$(grep -m1 '^FAIL' $(SPARE_TRIAL_OUT)/selftest/spare_clock_trial.log || echo 'no FAIL line')"; exit 1; }
	@$(call spare_clock_trial,$(SPARE_TRIAL_OUT),$(SPARE_NEAR_TARGET))
	@sed -n '/^Case /p' $(SPARE_TRIAL_OUT)/spare_clock_trial.log
	@cat $(SPARE_TRIAL_OUT)/spare_clock_trial.rpt
	@grep '^PASS spare clock trial' $(SPARE_TRIAL_OUT)/spare_clock_trial.log

# Slack and limits alone, between layouts.
signoff-timing: $(FINAL_GDS)
	signoff run $(CONFIG) --only slack,electrical -j $(THREADS) --out $(BUILD)/signoff_timing

clean:
	rm -rf $(BUILD)/*

FORCE:
