# Psaltery-TTE build

DESIGN := psaltery_tte
HEADER_BYTES ?=
THREADS ?= 4
RTL ?= $(sort $(wildcard rtl/*.v))
BUILD := build
export BUILD
comma := ,
space := $(subst ,, )
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan_swap global_place scan_chains detail_place clock_tree global_route detail_route final gds picture final_picture cell_census equivalence clean FORCE

all: detail_place picture

# Rebuild a stage only when the content of its inputs changes. Each stage has a stamp that holds a
# digest of its inputs and the tool's version, and the stamp is rewritten only when the digest moves.
define stamp
	@mkdir -p $(dir $@)
	@{ echo "$(2)"; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $@) changed"; fi
endef

include tools/flow.mk
include tools/eco.mk

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan_swap: $(BUILD)/3_scan_swap.odb
global_place: $(BUILD)/4_global_place.odb
scan_chains: $(BUILD)/5_scan_chains.odb
detail_place: $(BUILD)/6_detail_place.odb
clock_tree: $(BUILD)/7_clock_tree.odb
global_route: $(BUILD)/8_global_route.odb
detail_route: $(BUILD)/9_detail_route.odb
final: $(BUILD)/10_final.odb
gds: $(BUILD)/$(DESIGN).gds
picture: $(BUILD)/6_detail_place.png

# Draw the placed layout
$(BUILD)/stamps/picture: $(BUILD)/6_detail_place.odb FORCE
	$(call stamp,$(BUILD)/6_detail_place.def flow/picture.tcl,$(shell openroad -version))

$(BUILD)/6_detail_place.png: $(BUILD)/stamps/picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/6_detail_place.def openroad -no_splash -exit flow/picture.tcl

# Draw the final layout
$(BUILD)/stamps/final_picture: $(BUILD)/10_final.odb FORCE
	$(call stamp,$(BUILD)/10_final.def flow/picture.tcl,$(shell openroad -version))

final_picture: $(BUILD)/10_final.png

$(BUILD)/10_final.png: $(BUILD)/stamps/final_picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/10_final.def openroad -no_splash -exit flow/picture.tcl

# Count the cells of the placed and the final layout by kind
cell_census: $(BUILD)/10_final.odb
	@for stage in 6_detail_place 10_final; do \
		echo "Cells of $$stage"; \
		QT_QPA_PLATFORM=offscreen CENSUS_DEF=$(BUILD)/$$stage.def openroad -no_splash -exit flow/cell_census.tcl \
			| sed -n '/^registers/,$$p'; \
	done

# Merge the final layout with the cells' own layouts
$(BUILD)/stamps/gds: $(BUILD)/10_final.odb FORCE
	$(call stamp,$(BUILD)/10_final.def flow/stream_gds.py,$(shell klayout -v))

$(BUILD)/$(DESIGN).gds: $(BUILD)/stamps/gds
	@echo "Streaming $(DESIGN) to GDS"
	klayout -zz -r flow/stream_gds.py -rd platform=$(PLATFORM_DIR) -rd design=$(DESIGN) -rd macros="$(MACROS)" \
		-rd layout_def=$(BUILD)/10_final.def -rd layout_gds=$@ 2>&1 | tee $(BUILD)/logs/gds.log

clean:
	rm -rf $(BUILD)/*

# Checks
# 'make check' is the test command that CI runs: the sign-off command's function checks with mutants, the
# flow through placement with its equivalence proof, the early sign-off run on the placed layout, and the
# project's own floorplan and scan check with its bad-input test.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 8
PLACED_DEF := $(BUILD)/6_detail_place.def
.PHONY: check function early floorplan_check floorplan_check_test signoff

check:
	tests/check.sh

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

early: $(BUILD)/6_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early

# Build the layout to GDS and run every check of the sign-off command on it, then the project's own
# checks on the final layout, outside CI
signoff: $(BUILD)/$(DESIGN).gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(DESIGN)
	$(MAKE) --no-print-directory final_checks

# Census of the frozen layout on the kit update's copy of the kit, with no repair
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
.PHONY: kit_census

kit_census: $(KIT_UPDATE)/changes.txt $(BUILD)/$(DESIGN).gds
	signoff run $(ECO_CONFIG) --only timing -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/kit_census \
		-D layout=$(BUILD)/10_final.def -D gds=$(BUILD)/$(DESIGN).gds

# The final netlist, DEF and parasitics are written with the final stage's database
$(BUILD)/10_final.v $(BUILD)/10_final.def $(BUILD)/10_final.spef: $(BUILD)/10_final.odb ;

# The project's checks on the final layout
.PHONY: final_checks
final_checks: $(BUILD)/10_final.v $(BUILD)/10_final.def $(BUILD)/10_final.spef
	$(MAKE) --no-print-directory end_utilization_check ROUTED_DEF=$(BUILD)/10_final.def
	$(MAKE) --no-print-directory clock_check CLOCK_TREE_DEF=$(BUILD)/10_final.def CLOCK_SPEF=$(BUILD)/10_final.spef
	$(MAKE) --no-print-directory vt_check banned_cells CELLS_DEF=$(BUILD)/10_final.def
	$(MAKE) --no-print-directory scan_shift SCAN_NETLIST=$(BUILD)/10_final.v
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_STAGE=10_final

floorplan_check: $(BUILD)/6_detail_place.odb
	PLACED_DEF=$(PLACED_DEF) openroad -exit -no_init checks/floorplan.tcl

floorplan_check_test: $(BUILD)/6_detail_place.odb
	PLACED_DEF=$(PLACED_DEF) tests/floorplan_bad_input.sh

# Targets that the sign-off command does not judge: utilization at the end, the Vt mix, the cells that the
# kit update bans and the clock trees. The end utilization and clock tree checks take the layouts of
# later stages as they stand, and fail where none exists yet.
ROUTED_DEF ?= $(BUILD)/10_final.def
CLOCK_TREE_DEF ?= $(BUILD)/7_clock_tree.def
CLOCK_SPEF ?=
CELLS_DEF ?= $(PLACED_DEF)
.PHONY: end_utilization_check end_utilization_check_test vt_check vt_check_test
.PHONY: banned_cells banned_cells_test clock_check clock_check_test

end_utilization_check:
	ROUTED_DEF=$(ROUTED_DEF) openroad -exit -no_init checks/end_utilization.tcl

end_utilization_check_test: $(BUILD)/6_detail_place.odb
	PLACED_DEF=$(PLACED_DEF) ROUTED_DEF=$(ROUTED_DEF) tests/utilization_bad_input.sh

vt_check: $(BUILD)/6_detail_place.odb
	LAYOUT_DEF=$(CELLS_DEF) openroad -exit -no_init checks/vt_share.tcl

vt_check_test: $(BUILD)/6_detail_place.odb
	LAYOUT_DEF=$(CELLS_DEF) tests/vt_share_bad_input.sh

banned_cells: $(BUILD)/6_detail_place.odb
	LAYOUT_DEF=$(CELLS_DEF) openroad -exit -no_init checks/banned_cells.tcl

banned_cells_test: $(BUILD)/6_detail_place.odb
	LAYOUT_DEF=$(CELLS_DEF) tests/banned_cells_bad_input.sh

clock_check:
	CLOCK_TREE_DEF=$(CLOCK_TREE_DEF) CLOCK_SPEF=$(CLOCK_SPEF) openroad -exit -no_init checks/clock_targets.tcl

clock_check_test:
	CLOCK_TREE_DEF=$(CLOCK_TREE_DEF) tests/clock_targets_bad_input.sh
