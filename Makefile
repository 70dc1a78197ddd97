# Psaltery-TTE build

DESIGN := psaltery_tte
HEADER_BYTES ?=
THREADS ?= 4
RTL ?= $(sort $(wildcard rtl/*.v))

# Folders of the grade, of the compact derivative and of release 1.0's ECO layout, whose footprint the grade keeps
FAST_BUILD := build/fast
COMPACT_BUILD := build/compact
COMPACT_ECO_BUILD := build/compact_eco
RELEASE_ECO_DEF := build/eco/3_route.def

# Speed grade. By default the build is release 1.0: core_clk at 941 ps on the installed kit, in build/, with the
# kit update's ECO on top. GRADE=fast builds the 1.2 GHz grade in a folder of its own: core_clk at 833 ps on
# the kit update's copy from synthesis on. GRADE=compact builds the compact derivative in a folder of its own:
# core_clk at 941 ps on the kit update's copy, in a smaller outline and with spare cells. The period, the kit and
# the folder can also be given one by one. GRADE=compact_eco builds the derivative with the CTRL[1] MISS_TUNNEL
# bit of release 1.3 in a folder of its own, from the patched RTL, in the derivative's outline.
GRADE ?=
CORE_SITES := 4502
CORE_ROWS := 718
TARGET_UTILIZATION := 48
GRID_UPPER_PITCH := 21.6
CLOCK_TREE_BUFFERS :=
SPARE_CELLS := 0
ifeq ($(GRADE),)
BUILD := build
CORE_PERIOD := 941
KIT := installed
else ifeq ($(GRADE),fast)
BUILD := $(FAST_BUILD)
CORE_PERIOD := 833
KIT := update
else ifeq ($(GRADE),compact)
BUILD := $(COMPACT_BUILD)
CORE_PERIOD := 941
KIT := update
CORE_SITES := 4081
CORE_ROWS := 653
TARGET_UTILIZATION := 58.8
GRID_UPPER_PITCH := 10.8
CLOCK_TREE_BUFFERS := $(foreach size,3 4f 5 6f 10 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
SPARE_CELLS := 1
else ifeq ($(GRADE),compact_eco)
BUILD := $(COMPACT_ECO_BUILD)
CORE_PERIOD := 941
KIT := update
CORE_SITES := 4081
CORE_ROWS := 653
TARGET_UTILIZATION := 58.8
GRID_UPPER_PITCH := 10.8
CLOCK_TREE_BUFFERS := $(foreach size,3 4f 5 6f 10 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
SPARE_CELLS := 1
RTL := $(addprefix $(COMPACT_ECO_BUILD)/src/,$(RTL))
else
$(error GRADE is empty for release 1.0, fast for the 1.2 GHz grade, compact for the compact derivative or compact_eco for the derivative with MISS_TUNNEL, not "$(GRADE)")
endif
export BUILD
# The floorplan takes the core's size in sites and rows and the pitch of the M7 and M8 straps, and the scan chain
# stage adds spare cells where asked
export CORE_SITES CORE_ROWS GRID_UPPER_PITCH SPARE_CELLS
# The clock tree takes the buffers that the build names, or chooses its own
export CLOCK_TREE_BUFFERS
# The constraints take core_clk's period, and the crossing bounds with it, from CORE_PERIOD
export CORE_PERIOD

comma := ,
space := $(subst ,, )
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export FLOW_HOME ?= /opt/orfs/flow
INSTALLED_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# The kit: the installed one, or the kit update's copy, which the kit_update rule builds in the build folder
KIT_UPDATE := $(BUILD)/kit_update
KIT_UPDATE_FILES := $(KIT_UPDATE)/changes.txt $(KIT_UPDATE)/setRC.tcl $(KIT_UPDATE)/rcx_patterns.rules
ifeq ($(KIT),installed)
export PLATFORM_DIR := $(INSTALLED_PLATFORM_DIR)
KIT_FILES :=
else ifeq ($(KIT),update)
export PLATFORM_DIR := $(abspath $(KIT_UPDATE))
KIT_FILES := $(KIT_UPDATE_FILES)
else
$(error KIT is installed or update, not "$(KIT)")
endif

# Registers for each clock gate copy at most, 24 by default
GATE_CLUSTER_LIMIT ?= 24
export GATE_CLUSTER_LIMIT

# What a stage's stamp holds beside its inputs: nothing for release 1.0, else the period and the kit, the outline,
# the grid and the spare cells where they are not release 1.0's, and for the clock tree stage the cluster size and
# the tree buffers where they are not the default
GRADE_STAMP := $(if $(filter-out 941,$(CORE_PERIOD))$(filter-out installed,$(KIT)), period $(CORE_PERIOD) kit $(KIT))
GRADE_STAMP += $(if $(filter-out 4502x718x21.6x0,$(CORE_SITES)x$(CORE_ROWS)x$(GRID_UPPER_PITCH)x$(SPARE_CELLS)),outline $(CORE_SITES) by $(CORE_ROWS) grid $(GRID_UPPER_PITCH) spares $(SPARE_CELLS))
CLUSTER_STAMP := $(if $(filter-out 24,$(GATE_CLUSTER_LIMIT)), gate clusters $(GATE_CLUSTER_LIMIT))$(if $(CLOCK_TREE_BUFFERS), tree buffers $(CLOCK_TREE_BUFFERS))

.DELETE_ON_ERROR:
.PHONY: patched_sources all synth floorplan scan_swap global_place scan_chains detail_place clock_tree global_route detail_route final gds picture final_picture congestion_picture cell_census equivalence clean FORCE

all: detail_place picture

# Rebuild a stage only when the content of its inputs changes. Each stage has a stamp that holds a
# digest of its inputs and the tool's version, and the stamp is rewritten only when the digest moves.
# The new digest goes to a file of the make process's own, since two makes may weigh one stamp at once.
define stamp
	@mkdir -p $(dir $@)
	@new=$$(mktemp $@.XXXXXX) && { echo "$(2)"; cat $(1); } | sha256sum > $$new && \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "Inputs of $(notdir $@) changed"; fi
endef

# The MISS_TUNNEL bit's change to the RTL, the reference model and the bench, as patches applied to copies. Only
# the compact level with MISS_TUNNEL carries the bit, so the other levels build from the files as they are.
ECO_PATCHES := eco/miss_tunnel_rtl.patch eco/miss_tunnel_model.patch eco/miss_tunnel_tb.patch
PATCHED_SOURCES := $(COMPACT_ECO_BUILD)/src/patched

$(PATCHED_SOURCES): $(ECO_PATCHES) $(sort $(wildcard rtl/*.v)) model/tte_model.sv tb/tte_tb.sv
	@echo "Applying the release 1.3 patches to copies of the RTL, the model and the bench"
	rm -rf $(COMPACT_ECO_BUILD)/src && mkdir -p $(COMPACT_ECO_BUILD)/src
	cp -r rtl model tb $(COMPACT_ECO_BUILD)/src/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(COMPACT_ECO_BUILD)/src --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

patched_sources: $(PATCHED_SOURCES)
ifeq ($(GRADE),compact_eco)
$(BUILD)/stamps/synth: $(PATCHED_SOURCES)
four_state four_state_bad_input: $(PATCHED_SOURCES)
endif

include tools/flow.mk
include tools/eco.mk
include tools/handoff.mk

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

# Draw the gcell edges that the global routing stage left over capacity, beside the macros
congestion_picture: $(BUILD)/8_global_route.odb
	klayout -zz -r flow/congestion_picture.py -rd layout_def=$(BUILD)/6_detail_place.def \
		-rd report=$(BUILD)/reports/8_global_route.congestion.rpt -rd lefs="$(wildcard $(PLATFORM_DIR)/lef/fakeram*.lef)" \
		-rd picture=$(BUILD)/8_global_route.congestion.png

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
FINAL_STAGE := 10_final

$(BUILD)/stamps/gds: $(BUILD)/$(FINAL_STAGE).odb FORCE
	$(call stamp,$(BUILD)/$(FINAL_STAGE).def flow/stream_gds.py,$(shell klayout -v))

$(BUILD)/$(DESIGN).gds: $(BUILD)/stamps/gds
	@echo "Streaming $(DESIGN) to GDS"
	klayout -zz -r flow/stream_gds.py -rd platform=$(PLATFORM_DIR) -rd design=$(DESIGN) -rd macros="$(MACROS)" \
		-rd layout_def=$(BUILD)/$(FINAL_STAGE).def -rd layout_gds=$@ 2>&1 | tee $(BUILD)/logs/gds.log

clean:
	rm -rf $(BUILD)/*

# Checks
# 'make check' is the test command that CI runs: the sign-off command's function checks with mutants, the
# flow through placement with its equivalence proof, the early sign-off run on the placed layout, and the
# project's own floorplan and scan check with its bad-input test. For the 1.2 GHz grade it runs the bench at
# the grade's clock, the flow through placement, the early sign-off run and the floorplan check.
SIGNOFF_CONFIG := signoff/$(DESIGN)$(if $(GRADE),_$(GRADE)).toml
SIGNOFF_CORES ?= 8
PLACED_DEF := $(BUILD)/6_detail_place.def
.PHONY: check function early floorplan_check floorplan_check_test signoff

check:
	tests/check.sh

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# The grade's corners name the kit update's copy, which the function checks read too
function: $(KIT_FILES) $(if $(filter compact_eco,$(GRADE)),$(PATCHED_SOURCES))
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

early: $(BUILD)/6_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early

# Census of the frozen layout on the kit update's copy of the kit, with no repair
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
.PHONY: kit_census

kit_census: $(KIT_UPDATE)/changes.txt $(BUILD)/$(DESIGN).gds
	signoff run $(ECO_CONFIG) --only timing -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/kit_census \
		-D layout=$(BUILD)/10_final.def -D gds=$(BUILD)/$(DESIGN).gds

# The final netlist, DEF and parasitics are written with the final stage's database
$(BUILD)/10_final.v $(BUILD)/10_final.def $(BUILD)/10_final.spef: $(BUILD)/10_final.odb ;

# Run one part of a group of checks and add its result to the group's list, so that a failing part
# hides none of the parts after it. The arguments are the list, the part, the part that must have
# passed before it (or nothing) and the command.
define run_part
@echo "=== $(2): started $$(date -u +%T)"
@if [ -n "$(3)" ] && ! grep -qx "$(3) PASS" $(1); then echo "=== $(2): not run, because $(3) did not pass"; echo "$(2) FAIL" >> $(1); elif $(4); then echo "$(2) PASS" >> $(1); else echo "$(2) FAIL" >> $(1); fi
endef

# Start a group's list of results, and end the group with its results, failing if any part failed
define start_parts
@mkdir -p $(dir $(1)) && rm -f $(1) && touch $(1)
endef

define end_parts
@echo "$(2):" && awk '{ printf "  %-28s %s\n", $$1, $$2 }' $(1)
@! grep -q ' FAIL$$' $(1)
endef

CHECK_RESULTS := $(BUILD)/checks

# The project's checks on the final layout
FINAL_RESULTS := $(CHECK_RESULTS)/final_checks.txt
.PHONY: final_checks
final_checks: $(BUILD)/10_final.v $(BUILD)/10_final.def $(BUILD)/10_final.spef
	$(call start_parts,$(FINAL_RESULTS))
	$(call run_part,$(FINAL_RESULTS),end_utilization,,$(MAKE) --no-print-directory end_utilization_check ROUTED_DEF=$(BUILD)/10_final.def)
	$(call run_part,$(FINAL_RESULTS),clock_targets,,$(MAKE) --no-print-directory clock_check CLOCK_TREE_DEF=$(BUILD)/10_final.def CLOCK_SPEF=$(BUILD)/10_final.spef)
	$(call run_part,$(FINAL_RESULTS),vt_share,,$(MAKE) --no-print-directory vt_check CELLS_DEF=$(BUILD)/10_final.def)
	$(call run_part,$(FINAL_RESULTS),banned_cells,,$(MAKE) --no-print-directory banned_cells CELLS_DEF=$(BUILD)/10_final.def)
	$(call run_part,$(FINAL_RESULTS),scan_shift,,$(MAKE) --no-print-directory scan_shift SCAN_NETLIST=$(BUILD)/10_final.v)
	$(call run_part,$(FINAL_RESULTS),equivalence,,$(MAKE) --no-print-directory equivalence EQUIVALENCE_STAGE=10_final)
	$(call run_part,$(FINAL_RESULTS),gate_copies_bad_input,,$(MAKE) --no-print-directory gate_copies_test GATE_COPIES_NETLIST=$(BUILD)/10_final.v)
	$(call end_parts,$(FINAL_RESULTS),Checks of the final layout)

# The project's checks on a layout that may hold no banned cell and whose macros must stand as in an earlier
# layout, each followed by its bad-input test on the same inputs. The arguments are the results list, the
# DEF, the netlist, the SPEF, the earlier layout's DEF, the kit folder whose Liberty times the clock tree,
# the folder for simulations and the make command that runs each part.
define layout_checks
	$(call start_parts,$(1))
	$(call run_part,$(1),banned_cells,,$(8) banned_cells CELLS_DEF=$(2) BANNED_MAX=0)
	$(call run_part,$(1),banned_cells_bad_input,,$(8) banned_cells_test CELLS_DEF=$(2) BANNED_MAX=0)
	$(call run_part,$(1),macro_placement,,$(8) macro_check MACRO_DEF=$(2) FROZEN_DEF=$(5))
	$(call run_part,$(1),macro_placement_bad_input,,$(8) macro_check_test MACRO_DEF=$(2) FROZEN_DEF=$(5))
	$(call run_part,$(1),vt_share,,$(8) vt_check CELLS_DEF=$(2))
	$(call run_part,$(1),vt_share_bad_input,,$(8) vt_check_test CELLS_DEF=$(2))
	$(call run_part,$(1),end_utilization,,$(8) end_utilization_check ROUTED_DEF=$(2))
	$(call run_part,$(1),end_utilization_bad_input,,$(8) end_utilization_check_test ROUTED_DEF=$(2))
	$(call run_part,$(1),clock_targets,,$(8) clock_check CLOCK_TREE_DEF=$(2) CLOCK_SPEF=$(4) CLOCK_PLATFORM_DIR=$(6))
	$(call run_part,$(1),clock_targets_bad_input,,$(8) clock_check_test CLOCK_TREE_DEF=$(2) CLOCK_SPEF=$(4) CLOCK_PLATFORM_DIR=$(6))
	$(call run_part,$(1),scan_shift,,$(8) scan_shift SCAN_NETLIST=$(3) SCAN_REFERENCE=$(3) SIM_BUILD=$(7))
	$(call run_part,$(1),scan_shift_broken,,$(8) scan_shift_broken SCAN_NETLIST=$(3) SIM_BUILD=$(7))
	$(call run_part,$(1),equivalence,,$(8) equivalence EQUIVALENCE_NETLIST=$(3))
	$(call run_part,$(1),gate_copies_bad_input,,$(8) gate_copies_test GATE_COPIES_NETLIST=$(3))
endef

# The ECO layout, held to the frozen layout's macros, with its clock tree timed with the kit update's Liberty
ECO_DEF := $(ECO_BUILD)/3_route.def
ECO_NETLIST := $(ECO_BUILD)/3_route.v
ECO_SPEF := $(ECO_BUILD)/3_route.spef
FROZEN_DEF := $(BUILD)/10_final.def
ECO_RESULTS := $(CHECK_RESULTS)/eco_checks.txt
.PHONY: eco_checks

eco_checks: $(ECO_NETLIST) $(ECO_DEF) $(ECO_SPEF) $(FROZEN_DEF) $(KIT_UPDATE)/changes.txt
	$(call layout_checks,$(ECO_RESULTS),$(ECO_DEF),$(ECO_NETLIST),$(ECO_SPEF),$(FROZEN_DEF),$(abspath $(KIT_UPDATE)),$(ECO_BUILD)/simchecks,$(MAKE) --no-print-directory)
	$(call end_parts,$(ECO_RESULTS),Checks of the ECO layout)

# The grade's layout, held to the macros of release 1.0's ECO layout, and the four-state start-up of its RTL.
# The grade's layout is the one that the ECO stages give on its final database: they move a macro clock tap
# that sizing alone cannot bring into the window, since the kit update bans BUFx2. Its parts run in the
# grade's own build.
FAST_RESULTS := $(CHECK_RESULTS)/fast_checks.txt
FAST_MAKE := $(MAKE) --no-print-directory GRADE=fast
FAST_LAYOUT := $(FAST_BUILD)/eco/3_route
.PHONY: fast_gds fast_checks

fast_gds:
	$(FAST_MAKE) eco

fast_checks:
	$(call layout_checks,$(FAST_RESULTS),$(FAST_LAYOUT).def,$(FAST_LAYOUT).v,$(FAST_LAYOUT).spef,$(RELEASE_ECO_DEF),$(abspath $(FAST_BUILD)/kit_update),$(FAST_BUILD)/simchecks,$(FAST_MAKE))
	$(call run_part,$(FAST_RESULTS),four_state,,$(FAST_MAKE) four_state)
	$(call run_part,$(FAST_RESULTS),four_state_bad_input,,$(FAST_MAKE) four_state_bad_input)
	$(call end_parts,$(FAST_RESULTS),Checks of the 1.2 GHz grade's layout)

# The compact derivative's layout, held to its own macro table, with its floorplan checked on its placed layout and
# the four-state start-up of its RTL. It closes in its own flow, so its layout is the final stage's. Its parts run in
# the derivative's own build.
COMPACT_RESULTS := $(CHECK_RESULTS)/compact_checks.txt
COMPACT_MAKE := $(MAKE) --no-print-directory GRADE=compact
COMPACT_LAYOUT := $(COMPACT_BUILD)/10_final
COMPACT_MACRO_TABLE := checks/compact_macro_table.txt
.PHONY: compact_gds compact_checks macro_table

compact_gds:
	$(COMPACT_MAKE) gds

compact_checks:
	$(call layout_checks,$(COMPACT_RESULTS),$(COMPACT_LAYOUT).def,$(COMPACT_LAYOUT).v,$(COMPACT_LAYOUT).spef,$(RELEASE_ECO_DEF),$(abspath $(COMPACT_BUILD)/kit_update),$(COMPACT_BUILD)/simchecks,$(COMPACT_MAKE) MACRO_TABLE=$(COMPACT_MACRO_TABLE))
	$(call run_part,$(COMPACT_RESULTS),floorplan,,$(COMPACT_MAKE) floorplan_check)
	$(call run_part,$(COMPACT_RESULTS),floorplan_bad_input,,$(COMPACT_MAKE) floorplan_check_test)
	$(call run_part,$(COMPACT_RESULTS),four_state,,$(COMPACT_MAKE) four_state)
	$(call run_part,$(COMPACT_RESULTS),four_state_bad_input,,$(COMPACT_MAKE) four_state_bad_input)
	$(call end_parts,$(COMPACT_RESULTS),Checks of the compact derivative's layout)

# The derivative with MISS_TUNNEL, held to the derivative's macro table, with its floorplan checked on its placed
# layout, the four-state start-up of its patched RTL and the hand mutants of the MISS_TUNNEL change. Its parts run
# in its own build.
COMPACT_ECO_RESULTS := $(CHECK_RESULTS)/compact_eco_checks.txt
COMPACT_ECO_MAKE := $(MAKE) --no-print-directory GRADE=compact_eco
COMPACT_ECO_LAYOUT := $(COMPACT_ECO_BUILD)/10_final
.PHONY: compact_eco_gds compact_eco_checks miss_tunnel_mutants

compact_eco_gds:
	$(COMPACT_ECO_MAKE) gds

compact_eco_checks:
	$(call layout_checks,$(COMPACT_ECO_RESULTS),$(COMPACT_ECO_LAYOUT).def,$(COMPACT_ECO_LAYOUT).v,$(COMPACT_ECO_LAYOUT).spef,$(RELEASE_ECO_DEF),$(abspath $(COMPACT_ECO_BUILD)/kit_update),$(COMPACT_ECO_BUILD)/simchecks,$(COMPACT_ECO_MAKE) MACRO_TABLE=$(COMPACT_MACRO_TABLE))
	$(call run_part,$(COMPACT_ECO_RESULTS),floorplan,,$(COMPACT_ECO_MAKE) floorplan_check)
	$(call run_part,$(COMPACT_ECO_RESULTS),floorplan_bad_input,,$(COMPACT_ECO_MAKE) floorplan_check_test)
	$(call run_part,$(COMPACT_ECO_RESULTS),four_state,,$(COMPACT_ECO_MAKE) four_state)
	$(call run_part,$(COMPACT_ECO_RESULTS),four_state_bad_input,,$(COMPACT_ECO_MAKE) four_state_bad_input)
	$(call run_part,$(COMPACT_ECO_RESULTS),miss_tunnel_mutants,,$(MAKE) --no-print-directory miss_tunnel_mutants)
	$(call end_parts,$(COMPACT_ECO_RESULTS),Checks of the layout with MISS_TUNNEL)

# Bench runs on hand mutants of the MISS_TUNNEL change, each of which must fail
miss_tunnel_mutants: $(PATCHED_SOURCES)
	SIM_BUILD=$(COMPACT_ECO_BUILD)/simchecks tests/miss_tunnel_mutants.sh

# Write the macro placement table of a layout, such as the derivative's, for the macro check
macro_table:
	@test -r "$(MACRO_DEF)" || { echo "Error: give MACRO_DEF, a layout to read"; exit 1; }
	@echo "# Macro placement of the compact derivative, written by make macro_table from $(notdir $(MACRO_DEF))"
	@echo "# Instance, master, lower left x and y in um, and DEF orientation (FN is MY, S is R180, FS is MX)"
	@sed -n -E 's/^ *- (\S+) (fakeram\S+) \+ (FIXED|FIRM|PLACED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+) ;/\1 \2 \4 \5 \6/p' $(MACRO_DEF) \
		| sed 's/\\//g' | awk '{ printf "%-32s %-16s %8.3f %8.3f %s\n", $$1, $$2, $$3 / 1000, $$4 / 1000, $$5 }'

# Build the five databases to GDS (release 1.0's frozen block and ECO, the 1.2 GHz grade, the compact derivative and
# the derivative with MISS_TUNNEL), run the sign-off command and the project's checks on each and write the hand-off
# views, outside CI. The flows of the frozen block, the grade and both compact levels run side by side first, at
# their own thread counts, and the database parts after them only check that each database stands. The routed
# layouts are compared with the digests of run LEVEL_DIGESTS_RUN. The project's checks and the hand-off views then
# run in the background while the sign-off runs go SIGNOFF_PARALLEL at a time, each on SIGNOFF_CORES cores. A part
# runs even when an earlier one failed, unless its database did not build, and only SIGNOFF PASS counts as a pass.
# SIGNOFF_FLAGS adds options to every run (such as --release).
FAST_CONFIG := signoff/$(DESIGN)_fast.toml
COMPACT_CONFIG := signoff/$(DESIGN)_compact.toml
COMPACT_ECO_CONFIG := signoff/$(DESIGN)_compact_eco.toml
SIGNOFF_FLAGS ?=
SIGNOFF_PARALLEL ?= 2
SIGNOFF_RESULTS := $(BUILD)/signoff/results.txt
LEVEL_DIGESTS_RUN := r21_reset_edges
LEVEL_DIGESTS := runs/$(LEVEL_DIGESTS_RUN)/digests.sha256
PROJECT_RESULTS := $(BUILD)/signoff/project_checks.txt
PROJECT_PID := $(BUILD)/signoff/project_checks.pid
LEVEL_SIGNOFFS := frozen_signoff eco_signoff fast_signoff compact_signoff compact_eco_signoff
.PHONY: project_checks level_signoffs $(LEVEL_SIGNOFFS)

project_checks:
	$(call start_parts,$(PROJECT_RESULTS))
	$(call run_part,$(PROJECT_RESULTS),final_checks,,$(MAKE) --no-print-directory final_checks)
	$(call run_part,$(PROJECT_RESULTS),eco_checks,,$(MAKE) --no-print-directory eco_checks)
	$(call run_part,$(PROJECT_RESULTS),fast_checks,,$(MAKE) --no-print-directory fast_checks)
	$(call run_part,$(PROJECT_RESULTS),compact_checks,,$(MAKE) --no-print-directory compact_checks)
	$(call run_part,$(PROJECT_RESULTS),compact_eco_checks,,$(MAKE) --no-print-directory compact_eco_checks)
	$(call run_part,$(PROJECT_RESULTS),handoff,,$(MAKE) --no-print-directory handoff handoff_bad_input)
	$(call end_parts,$(PROJECT_RESULTS),The project's checks and the hand-off views)

# One level's sign-off run: the part, the database part that must have passed, the configuration and the folder
define level_signoff
$(1):
	$$(call run_part,$(SIGNOFF_RESULTS),$(1),$(2),signoff run $(3) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(4) > $(BUILD)/signoff/$(1).log 2>&1 && tail -n 1 $(BUILD)/signoff/$(1).log | grep -q '^SIGNOFF PASS')
	@echo "=== $(1): $$$$(tail -n 1 $(BUILD)/signoff/$(1).log) $$$$(date -u +%T)"
endef

$(eval $(call level_signoff,frozen_signoff,frozen_database,$(SIGNOFF_CONFIG),$(DESIGN)))
$(eval $(call level_signoff,eco_signoff,eco_database,$(ECO_CONFIG),$(DESIGN)_eco))
$(eval $(call level_signoff,fast_signoff,fast_database,$(FAST_CONFIG),$(DESIGN)_fast))
$(eval $(call level_signoff,compact_signoff,compact_database,$(COMPACT_CONFIG),$(DESIGN)_compact))
$(eval $(call level_signoff,compact_eco_signoff,compact_eco_database,$(COMPACT_ECO_CONFIG),$(DESIGN)_compact_eco))

level_signoffs: $(LEVEL_SIGNOFFS)

signoff:
	$(call start_parts,$(SIGNOFF_RESULTS))
	@rm -f $(FINAL_RESULTS) $(ECO_RESULTS) $(FAST_RESULTS) $(COMPACT_RESULTS) $(COMPACT_ECO_RESULTS) $(PROJECT_RESULTS) $(BUILD)/signoff/*_signoff.log
	$(call run_part,$(SIGNOFF_RESULTS),level_flows,,$(MAKE) --no-print-directory -j 4 gds fast_gds compact_gds compact_eco_gds)
	$(call run_part,$(SIGNOFF_RESULTS),frozen_database,,$(MAKE) --no-print-directory gds)
	$(call run_part,$(SIGNOFF_RESULTS),eco_database,,$(MAKE) --no-print-directory eco)
	$(call run_part,$(SIGNOFF_RESULTS),fast_database,,$(MAKE) --no-print-directory fast_gds)
	$(call run_part,$(SIGNOFF_RESULTS),compact_database,,$(MAKE) --no-print-directory compact_gds)
	$(call run_part,$(SIGNOFF_RESULTS),compact_eco_database,compact_database,$(MAKE) --no-print-directory compact_eco_gds)
	$(call run_part,$(SIGNOFF_RESULTS),digests,compact_eco_database,sha256sum --strict -c $(LEVEL_DIGESTS))
	@echo "=== project checks: started in the background $$(date -u +%T), log in $(BUILD)/signoff/project_checks.log"
	@$(MAKE) --no-print-directory project_checks > $(BUILD)/signoff/project_checks.log 2>&1 & echo $$! > $(PROJECT_PID)
	@echo "=== sign-off runs: $(SIGNOFF_PARALLEL) at a time on $(SIGNOFF_CORES) cores each, from $$(date -u +%T)"
	-@$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) level_signoffs
	@echo "=== project checks: waiting for the background run"; while kill -0 $$(cat $(PROJECT_PID)) 2> /dev/null; do sleep 20; done
	@tail -n 30 $(BUILD)/signoff/project_checks.log
	@cat $(PROJECT_RESULTS) >> $(SIGNOFF_RESULTS)
	@grep -qx "handoff PASS" $(PROJECT_RESULTS) || echo "project_checks FAIL" >> $(SIGNOFF_RESULTS)
	@echo "Sign-off summary:"; while read -r part result; do \
		printf '  %-28s %s\n' "$$part" "$$result"; \
		if [ -f $(BUILD)/signoff/$$part.log ]; then tail -n 1 $(BUILD)/signoff/$$part.log | sed 's/^/    /'; fi; \
		if [ -f $(CHECK_RESULTS)/$$part.txt ]; then awk '{ printf "    %-26s %s\n", $$1, $$2 }' $(CHECK_RESULTS)/$$part.txt; fi; \
	done < $(SIGNOFF_RESULTS)
	@! grep -q ' FAIL$$' $(SIGNOFF_RESULTS)

floorplan_check: $(BUILD)/6_detail_place.odb
	PLACED_DEF=$(PLACED_DEF) TARGET_UTILIZATION=$(TARGET_UTILIZATION) openroad -exit -no_init checks/floorplan.tcl

floorplan_check_test: $(BUILD)/6_detail_place.odb
	PLACED_DEF=$(PLACED_DEF) TARGET_UTILIZATION=$(TARGET_UTILIZATION) tests/floorplan_bad_input.sh

# Targets that the sign-off command does not judge: utilization at the end, the Vt mix, the cells that the
# kit update bans and the clock trees. The end utilization and clock tree checks take the layouts of
# later stages as they stand, and fail where none exists yet.
ROUTED_DEF ?= $(BUILD)/10_final.def
CLOCK_TREE_DEF ?= $(BUILD)/7_clock_tree.def
CLOCK_SPEF ?=
CLOCK_PLATFORM_DIR ?= $(PLATFORM_DIR)
CELLS_DEF ?= $(PLACED_DEF)
BANNED_MAX ?=
.PHONY: end_utilization_check end_utilization_check_test vt_check vt_check_test
.PHONY: banned_cells banned_cells_test clock_check clock_check_test

end_utilization_check:
	ROUTED_DEF=$(ROUTED_DEF) openroad -exit -no_init checks/end_utilization.tcl

end_utilization_check_test: $(BUILD)/6_detail_place.odb
	PLACED_DEF=$(PLACED_DEF) ROUTED_DEF=$(ROUTED_DEF) TARGET_UTILIZATION=$(TARGET_UTILIZATION) tests/utilization_bad_input.sh

vt_check: $(BUILD)/6_detail_place.odb
	LAYOUT_DEF=$(CELLS_DEF) openroad -exit -no_init checks/vt_share.tcl

vt_check_test: $(BUILD)/6_detail_place.odb
	LAYOUT_DEF=$(CELLS_DEF) tests/vt_share_bad_input.sh

banned_cells: $(BUILD)/6_detail_place.odb
	LAYOUT_DEF=$(CELLS_DEF) BANNED_MAX=$(BANNED_MAX) openroad -exit -no_init checks/banned_cells.tcl

banned_cells_test: $(BUILD)/6_detail_place.odb
	LAYOUT_DEF=$(CELLS_DEF) BANNED_MAX=$(BANNED_MAX) tests/banned_cells_bad_input.sh

clock_check:
	PLATFORM_DIR=$(CLOCK_PLATFORM_DIR) CLOCK_TREE_DEF=$(CLOCK_TREE_DEF) CLOCK_SPEF=$(CLOCK_SPEF) \
		openroad -exit -no_init checks/clock_targets.tcl

clock_check_test:
	PLATFORM_DIR=$(CLOCK_PLATFORM_DIR) CLOCK_TREE_DEF=$(CLOCK_TREE_DEF) tests/clock_targets_bad_input.sh

# Merge of the tree's clock gate copies ahead of the equivalence proof, on broken copies of a netlist
GATE_COPIES_NETLIST ?= $(BUILD)/10_final.v
.PHONY: gate_copies_test

gate_copies_test:
	GATE_COPIES_NETLIST=$(GATE_COPIES_NETLIST) tests/gate_copies_bad_input.sh

# Macros of a later layout against the frozen one: the same set, each of the same master, location and
# orientation
MACRO_DEF ?= $(ECO_BUILD)/3_route.def
.PHONY: macro_check macro_check_test

MACRO_TABLE ?=

macro_check:
	LAYOUT_DEF=$(MACRO_DEF) FROZEN_DEF=$(FROZEN_DEF) MACRO_TABLE=$(MACRO_TABLE) openroad -exit -no_init checks/macro_placement.tcl

macro_check_test:
	LAYOUT_DEF=$(MACRO_DEF) FROZEN_DEF=$(FROZEN_DEF) MACRO_TABLE=$(MACRO_TABLE) tests/macro_placement_bad_input.sh
