# Tool rules: synthesis by gatesyn, layout by laypnr, equivalence by eqcheck

GATESYN_VERSION := $(shell gatesyn --version)
LAYPNR_VERSION := $(shell laypnr --version)
EQCHECK_VERSION := $(shell eqcheck --version)
LAYPNR := laypnr -threads $(THREADS) -no_splash -exit
LIBRARY_DIR := $(PLATFORM_DIR)/lib/NLDM
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_64x21

# Synthesis
$(BUILD)/stamps/synth: $(KIT_FILES) FORCE
	$(call stamp,$(RTL) tools/synth.tcl constraints/func.sdc constraints/crossings.sdc $(KIT_FILES),$(GATESYN_VERSION) $(HEADER_BYTES) $(RTL)$(GRADE_STAMP))

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/1_synth $(BUILD)/logs
	@echo "Synthesizing $(DESIGN)$(if $(HEADER_BYTES), at HEADER_BYTES=$(HEADER_BYTES))"
	DESIGN_TOP=$(DESIGN) DESIGN_SOURCES="$(RTL)" DESIGN_SDC=constraints/func.sdc HEADER_BYTES=$(HEADER_BYTES) \
	SYNTH_DIR=$(BUILD)/1_synth THREADS=$(THREADS) gatesyn tools/synth.tcl 2>&1 | tee $(BUILD)/logs/1_synth.log
	cp $(BUILD)/1_synth/$(DESIGN).v $@

# Layout stages, each from the database of the one before
define layout_stage
$(BUILD)/stamps/$(1): $(3) FORCE
	$$(call stamp,$(3) flow/$(2).tcl flow/settings.tcl $(4) $(KIT_FILES),$(LAYPNR_VERSION)$(GRADE_STAMP)$(if $(filter 7_clock_tree,$(1)),$(CLUSTER_STAMP)))

$(BUILD)/$(1).odb: $(BUILD)/stamps/$(1)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "Running stage $(1)"
	$(LAYPNR) -log $(BUILD)/logs/$(1).log flow/$(2).tcl > /dev/null || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
endef

CHECKED_CONSTRAINTS := constraints/func.sdc constraints/crossings.sdc flow/read_constraints.tcl
$(eval $(call layout_stage,2_floorplan,floorplan,$(BUILD)/1_synth.v,$(CHECKED_CONSTRAINTS) flow/power_grid.tcl))
$(eval $(call layout_stage,3_scan_swap,scan_swap,$(BUILD)/2_floorplan.odb,))
$(eval $(call layout_stage,4_global_place,global_place,$(BUILD)/3_scan_swap.odb,$(CHECKED_CONSTRAINTS) flow/checks.tcl))
$(eval $(call layout_stage,5_scan_chains,scan_chains,$(BUILD)/4_global_place.odb,$(CHECKED_CONSTRAINTS)$(if $(filter 1,$(SPARE_CELLS)), flow/spare_cells.tcl)))
$(eval $(call layout_stage,6_detail_place,detail_place,$(BUILD)/5_scan_chains.odb,$(CHECKED_CONSTRAINTS) flow/checks.tcl))
$(eval $(call layout_stage,7_clock_tree,clock_tree,$(BUILD)/6_detail_place.odb,$(CHECKED_CONSTRAINTS) flow/checks.tcl flow/figures.tcl flow/scan_reorder.tcl flow/hold_classes.tcl))
$(eval $(call layout_stage,8_global_route,global_route,$(BUILD)/7_clock_tree.odb,$(CHECKED_CONSTRAINTS) flow/checks.tcl flow/figures.tcl))
$(eval $(call layout_stage,9_detail_route,detail_route,$(BUILD)/8_global_route.odb,$(CHECKED_CONSTRAINTS) flow/checks.tcl flow/figures.tcl))
$(eval $(call layout_stage,10_final,final,$(BUILD)/9_detail_route.odb,$(BUILD)/9_detail_route.spef $(CHECKED_CONSTRAINTS) flow/checks.tcl flow/figures.tcl))

# Equivalence of a layout stage's netlist to the RTL, by default the last. The checker refuses links and
# inputs in its own folder, so it runs in the real folder behind the build link with its inputs one below.
# EQUIVALENCE_NETLIST takes another netlist, such as the ECO's.
EQUIVALENCE_STAGE ?= 6_detail_place
EQUIVALENCE_NETLIST ?= $(BUILD)/$(EQUIVALENCE_STAGE).v
EQCHECK_DIR = $(realpath $(BUILD))/eqcheck
EQCHECK_LIBS := $(foreach vt,LVT SLVT,$(foreach group,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz,$(LIBRARY_DIR)/asap7sc7p5t_$(group))) \
	$(foreach macro,$(MACROS),$(LIBRARY_DIR)/$(macro).lib)
EQUIVALENCE_SOURCE := $(if $(filter $(BUILD)/$(EQUIVALENCE_STAGE).v,$(EQUIVALENCE_NETLIST)),$(BUILD)/$(EQUIVALENCE_STAGE).odb,$(EQUIVALENCE_NETLIST))

$(BUILD)/stamps/eqcheck: $(EQUIVALENCE_SOURCE) FORCE
	$(call stamp,$(RTL) $(EQUIVALENCE_NETLIST) $(BUILD)/1_synth.v tools/eqcheck.yaml checks/merge_gate_copies.py,$(GATESYN_VERSION) $(EQCHECK_VERSION) $(HEADER_BYTES))

equivalence: $(BUILD)/eqcheck/passed

$(BUILD)/eqcheck/passed: $(BUILD)/stamps/eqcheck
	@test -n "$(realpath $(BUILD))" || { echo "Error: $(BUILD) does not resolve to a folder"; exit 1; }
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	@echo "Writing the reference without the scan outputs"
	gatesyn ref --top $(DESIGN) $(if $(HEADER_BYTES),-G HEADER_BYTES=$(HEADER_BYTES)) $(addprefix --lib ,$(EQCHECK_LIBS)) \
		--remove-port scan_out --findings $(EQCHECK_DIR)/in/reference.findings -o $(EQCHECK_DIR)/in/reference.v $(RTL)
	cp -r $(BUILD)/1_synth/stages $(EQCHECK_DIR)/in/stages
	@echo "Taking the scan outputs off a copy of $(EQUIVALENCE_NETLIST)"
	perl -0pe 's/,\s*scan_out\);/);/; s/\boutput \[15:0\] scan_out;/wire [15:0] scan_out;/' \
		$(EQUIVALENCE_NETLIST) > $(EQCHECK_DIR)/in/layout.v
	@echo "Merging the clock gate copies of the tree back into their gates"
	python3 checks/merge_gate_copies.py $(EQCHECK_DIR)/in/layout.v $(EQCHECK_DIR)/in/netlist.v
	sed -e "s|@LIBRARIES@|$(subst $(space),$(comma) ,$(foreach library,$(EQCHECK_LIBS),'$(library)'))|" tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	@echo "Proving $(EQUIVALENCE_NETLIST) equal to the RTL"
	cd $(EQCHECK_DIR) && eqcheck --config job.yaml
	touch $@

# Equivalence of a mutant of the RTL to the RTL itself, for a mutant that no test at the ports can catch. The
# mutant comes from a patch in tests/cases/ and is synthesized from a patched copy. Registers are free and the
# designs are compared from both resets, with the registers that no reset sets starting alike in both.
MUTANT_PATCH ?=
MUTANT_BUDGET_S ?= 3600
MUTANT_DIR = $(realpath $(BUILD))/mutant_equivalence/$(basename $(notdir $(MUTANT_PATCH)))
.PHONY: mutant_equivalence

mutant_equivalence:
	@test -n "$(MUTANT_PATCH)" || { echo "Error: give MUTANT_PATCH=tests/cases/NAME.patch"; exit 1; }
	@test -n "$(realpath $(BUILD))" || { echo "Error: $(BUILD) does not resolve to a folder"; exit 1; }
	rm -rf $(MUTANT_DIR) && mkdir -p $(MUTANT_DIR)/in
	cp -r rtl $(MUTANT_DIR)/rtl
	patch -p1 -d $(MUTANT_DIR) < $(MUTANT_PATCH)
	@echo "Synthesizing the mutant of $(notdir $(MUTANT_PATCH))"
	DESIGN_TOP=$(DESIGN) DESIGN_SOURCES="$(addprefix $(MUTANT_DIR)/,$(RTL))" DESIGN_SDC=constraints/func.sdc \
	HEADER_BYTES=$(HEADER_BYTES) SYNTH_DIR=$(MUTANT_DIR)/synth THREADS=$(THREADS) gatesyn tools/synth.tcl \
		> $(MUTANT_DIR)/synth.log 2>&1 || { tail -20 $(MUTANT_DIR)/synth.log; exit 1; }
	@echo "Writing the reference of the RTL without the scan outputs"
	gatesyn ref --top $(DESIGN) $(if $(HEADER_BYTES),-G HEADER_BYTES=$(HEADER_BYTES)) $(addprefix --lib ,$(EQCHECK_LIBS)) \
		--remove-port scan_out --findings $(MUTANT_DIR)/in/reference.findings -o $(MUTANT_DIR)/in/reference.v $(RTL)
	cp -r $(MUTANT_DIR)/synth/stages $(MUTANT_DIR)/in/stages
	perl -0pe 's/,\s*scan_out\);/);/; s/\boutput \[15:0\] scan_out;/wire [15:0] scan_out;/' \
		$(MUTANT_DIR)/synth/$(DESIGN).v > $(MUTANT_DIR)/in/netlist.v
	sed -e "s|@LIBRARIES@|$(subst $(space),$(comma) ,$(foreach library,$(EQCHECK_LIBS),'$(library)'))|" \
		-e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(MUTANT_BUDGET_S)|" tools/mutant_eqcheck.yaml > $(MUTANT_DIR)/job.yaml
	@echo "Proving the mutant equal to the RTL, within $(MUTANT_BUDGET_S) s"
	cd $(MUTANT_DIR) && eqcheck --config job.yaml

# Simulation checks by poppy: the RTL's four-state start-up and a scan shift through the placed netlist
SIM_BUILD ?= $(BUILD)/simchecks
POPPY_SIM := poppy sim --timescale 1ns/1ps --threads $(THREADS)
SCAN_NETLIST ?= $(BUILD)/6_detail_place.v
SCAN_REFERENCE ?= $(SCAN_NETLIST)
SCAN_DIR = $(SIM_BUILD)/scan_shift
.PHONY: four_state four_state_bad_input scan_shift scan_shift_broken

# Release 1.3's RTL also has MISS_TUNNEL checked inside
FOUR_STATE_DEFINES := $(if $(filter compact_eco,$(GRADE)),-D MISS_TUNNEL)

four_state:
	@mkdir -p $(SIM_BUILD)/four_state
	$(POPPY_SIM) --top four_state_tb $(FOUR_STATE_DEFINES) $(RTL) $(wildcard tb/models/*.v) tests/four_state_tb.sv \
		2>&1 | tee $(SIM_BUILD)/four_state/simulation.log

four_state_bad_input:
	GRADE=$(GRADE) SIM_BUILD=$(SIM_BUILD) tests/four_state_bad_input.sh

# Bench runs with a check bound into every walker level: label, check file, list of runs and log folder.
# A run is a test name with further plusargs after commas. A run fails on the simulator's status, on a
# missing BENCH PASS or on any ERROR line.
define bound_check
	@mkdir -p $(4)
	@for test in $(3); do \
		echo "$(1): running test $$test"; \
		$(POPPY_SIM) --top tte_tb $(wildcard tb/models/*.v) $(RTL) model/tte_model.sv tb/tte_tb.sv \
			$(2) +test=$$(echo $$test | sed 's/,/ +/g') > $(4)/$$test.log 2>&1; \
		status=$$?; \
		grep '^$(1)' $(4)/$$test.log; \
		if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(4)/$$test.log || grep -q 'ERROR' $(4)/$$test.log; then \
			grep -m 4 'ERROR' $(4)/$$test.log; \
			echo "$(1): FAIL in test $$test (see $(4)/$$test.log)"; \
			exit 1; \
		fi; \
	done
	@echo "$(1): PASS"
endef

# Clock gating of the walker levels' result registers
RESULT_GATE_TESTS ?= workload registers core-reset
RESULT_GATE_DIR = $(SIM_BUILD)/result_gate
.PHONY: result_gate_check result_gate_bad_input

result_gate_check:
	$(call bound_check,result gate check,tests/result_gate_check.sv,$(RESULT_GATE_TESTS),$(RESULT_GATE_DIR))

result_gate_bad_input:
	SIM_BUILD=$(SIM_BUILD) tests/result_gate_bad_input.sh

# Priority of the walker levels' entries
# Only the random programs give entries that match together with different types, and which entries meet
# depends on the seed and the clock period.
WINNER_TESTS ?= workload near-miss random-program random-program,seed=2 random-program,period_ns=0.833
WINNER_DIR = $(SIM_BUILD)/winner_check
.PHONY: winner_check winner_check_bad_input

winner_check:
	$(call bound_check,winner check,tests/winner_check.sv,$(WINNER_TESTS),$(WINNER_DIR))

winner_check_bad_input:
	SIM_BUILD=$(SIM_BUILD) tests/winner_check_bad_input.sh

# Register accesses that the parse tables serve, each once per request
# The reset tests are in the list because the core half holds an access through a core reset and drops it
# on a register reset, which must not count as a fault.
SERVED_TESTS ?= registers register-map random-program core-reset register-reset
SERVED_DIR = $(SIM_BUILD)/served_check
.PHONY: served_check served_check_bad_input

served_check:
	$(call bound_check,served check,tests/served_check.sv,$(SERVED_TESTS),$(SERVED_DIR))

served_check_bad_input:
	SIM_BUILD=$(SIM_BUILD) tests/served_check_bad_input.sh

# The placed netlist is written with the stage's database
$(BUILD)/6_detail_place.v: $(BUILD)/6_detail_place.odb ;

# Chains are traced from SCAN_REFERENCE, so that a broken copy given as SCAN_NETLIST is held to the intact lengths
scan_shift: $(SCAN_NETLIST) $(SCAN_REFERENCE)
	@mkdir -p $(SCAN_DIR)
	tests/cell_models.sh $(SCAN_DIR)/cells.v
	tclsh tests/scan_chains.tcl $(SCAN_REFERENCE) $(SCAN_DIR)/chains.f
	$(POPPY_SIM) -nospecify --top scan_shift_tb $(SCAN_DIR)/cells.v $(wildcard tb/models/fakeram*.v) $(SCAN_NETLIST) \
		tests/scan_shift_tb.sv -f $(SCAN_DIR)/chains.f 2>&1 | tee $(SCAN_DIR)/simulation.log

scan_shift_broken: $(SCAN_NETLIST)
	SIM_BUILD=$(SIM_BUILD) tests/scan_shift_broken.sh $(SCAN_NETLIST)

# The team's tools, which every check needs on the path
.PHONY: tools_present
tools_present:
	@for tool in gatesyn laypnr eqcheck poppy; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present: gatesyn, laypnr, eqcheck, poppy"

# Worst setup paths by unit on a placed or later database, without parasitics from extraction
UNIT_PATHS_STAGE ?= 6_detail_place
.PHONY: unit_paths

unit_paths: $(BUILD)/$(UNIT_PATHS_STAGE).odb
	UNIT_PATHS_STAGE=$(UNIT_PATHS_STAGE) $(LAYPNR) -log $(BUILD)/logs/unit_paths_$(UNIT_PATHS_STAGE).log flow/unit_paths.tcl > /dev/null \
		|| { tail -20 $(BUILD)/logs/unit_paths_$(UNIT_PATHS_STAGE).log; exit 1; }
	sed -n '/^Worst setup slack by unit/,$$p' $(BUILD)/logs/unit_paths_$(UNIT_PATHS_STAGE).log
