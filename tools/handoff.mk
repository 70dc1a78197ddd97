# Hand-off views of the frozen, ECO, grade, compact and compact MISS_TUNNEL layouts: rules that run laypnr on the flow/handoff_* scripts
# and KLayout on the GDS

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := flow/handoff_layout.tcl flow/handoff_constraints.tcl flow/handoff_timing.tcl \
	flow/handoff_read_back.tcl flow/handoff_gds.py flow/settings.tcl $(CHECKED_CONSTRAINTS) constraints/shift.sdc

# Warnings that the read-back may give, each by design: the boundary library's cells have no LEF view, the
# macros' one typical view is read for every corner, and a mode with several corners times the first by default
HANDOFF_ALLOWED_WARNINGS := ORD-2056 STA-1140.*fakeram STA-1556

.PHONY: handoff handoff_frozen handoff_eco handoff_fast handoff_compact handoff_compact_eco handoff_read_back handoff_bad_input

handoff: handoff_frozen handoff_eco handoff_fast handoff_compact handoff_compact_eco
handoff_frozen: $(HANDOFF_DIR)/frozen/work/passed
handoff_eco: $(HANDOFF_DIR)/eco/work/passed
handoff_fast: $(HANDOFF_DIR)/fast/work/passed
handoff_compact: $(HANDOFF_DIR)/compact/work/passed
handoff_compact_eco: $(HANDOFF_DIR)/compact_eco/work/passed

# Read a folder of views back: folder, kit folder, the layout's DEF, which gives the die, and the environment. Any error, any
# warning outside the list above, or a view that the tools do not read fails the rule.
define handoff_read_back
	@echo "Reading the views of $(1) back"
	@mkdir -p $(1)/work
	$(4) PLATFORM_DIR=$(2) HANDOFF_DIR=$(1) $(LAYPNR) -log $(1)/work/read_back.log flow/handoff_read_back.tcl > /dev/null \
		|| { grep -E '^(Error|\[ERROR|Read-back)' $(1)/work/read_back.log | head -20; exit 1; }
	@! grep -E '^\[(ERROR|WARNING) ' $(1)/work/read_back.log | grep -v -E '$(subst $(space),|,$(HANDOFF_ALLOWED_WARNINGS))' \
		|| { echo "Error: the read-back of $(1) gave the messages above"; exit 1; }
	klayout -zz -r flow/handoff_gds.py -rd gds=$(1)/$(DESIGN).gds -rd design=$(DESIGN) -rd layout_def=$(3) \
		> $(1)/work/gds.log 2>&1 || { cat $(1)/work/gds.log; exit 1; }
	@grep -h -E '^(Reading|Netlist|Abstract|Timing model|Found|Mode|Read-back)' $(1)/work/read_back.log
	@cat $(1)/work/gds.log
endef

HANDOFF_VIEWS ?= $(HANDOFF_DIR)/frozen
HANDOFF_KIT ?= $(PLATFORM_DIR)
HANDOFF_DEF ?= $(BUILD)/10_final.def

handoff_read_back:
	$(call handoff_read_back,$(HANDOFF_VIEWS),$(HANDOFF_KIT),$(HANDOFF_DEF))

# Read broken copies of the frozen views back, each of which must fail
handoff_bad_input: $(HANDOFF_DIR)/frozen/work/passed
	MAKE="$(MAKE)" HANDOFF_VIEWS=$(HANDOFF_DIR)/frozen HANDOFF_DEF=$(BUILD)/10_final.def tests/handoff_bad_input.sh

# Views of one layout: name, database, DEF, GDS, kit folder, the kit files that the views depend on and the
# environment that the constraints read (the grade's period).
# The timing models take a run-time copy of the functional constraints without set_driving_cell, because
# the model would count the clock port's driver into every arc.
define handoff_views
$(BUILD)/stamps/handoff_$(1): $(2) $(4) FORCE
	$$(call stamp,$(2) $(4) $(HANDOFF_SCRIPTS) $(6),$(LAYPNR_VERSION) $(shell klayout -v) $(5)$(if $(7), $(7)))

$(HANDOFF_DIR)/$(1)/work/passed: $(BUILD)/stamps/handoff_$(1)
	@rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)/work
	@echo "Writing the hand-off views of the $(1) layout"
	cp $(4) $(HANDOFF_DIR)/$(1)/$(DESIGN).gds
	$(7) PLATFORM_DIR=$(5) HANDOFF_DATABASE=$(2) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) \
		$(LAYPNR) -log $(HANDOFF_DIR)/$(1)/work/layout.log flow/handoff_layout.tcl > /dev/null \
		|| { tail -20 $(HANDOFF_DIR)/$(1)/work/layout.log; exit 1; }
	for corner in $(filter-out SS,$(HANDOFF_CORNERS)); do \
		cp $(HANDOFF_DIR)/$(1)/$(DESIGN)_SS.spef $(HANDOFF_DIR)/$(1)/$(DESIGN)_$$$$corner.spef || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
		echo "Writing the $$$$mode constraints"; \
		$(7) PLATFORM_DIR=$(5) HANDOFF_DATABASE=$(2) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_MODE=$$$$mode \
			$(LAYPNR) -log $(HANDOFF_DIR)/$(1)/work/$$$$mode.log flow/handoff_constraints.tcl > /dev/null \
			|| { tail -20 $(HANDOFF_DIR)/$(1)/work/$$$$mode.log; exit 1; }; \
	done
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' constraints/func.sdc > $(HANDOFF_DIR)/$(1)/work/func_model.sdc
	for corner in $(HANDOFF_CORNERS); do \
		echo "Writing the $$$$corner timing model"; \
		$(7) PLATFORM_DIR=$(5) HANDOFF_DATABASE=$(2) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_CORNER=$$$$corner \
		HANDOFF_MODEL_SDC=$(HANDOFF_DIR)/$(1)/work/func_model.sdc \
			$(LAYPNR) -log $(HANDOFF_DIR)/$(1)/work/$$$$corner.log flow/handoff_timing.tcl > /dev/null \
			|| { tail -20 $(HANDOFF_DIR)/$(1)/work/$$$$corner.log; exit 1; }; \
	done
	$$(call handoff_read_back,$(HANDOFF_DIR)/$(1),$(5),$(3),$(7))
	touch $$@
endef

$(eval $(call handoff_views,frozen,$(BUILD)/10_final.odb,$(BUILD)/10_final.def,$(BUILD)/$(DESIGN).gds,$(PLATFORM_DIR),$(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl))
$(eval $(call handoff_views,eco,$(ECO_BUILD)/3_route.odb,$(ECO_BUILD)/3_route.def,$(ECO_GDS),$(abspath $(KIT_UPDATE)),$(KIT_UPDATE_FILES)))
$(eval $(call handoff_views,fast,$(FAST_BUILD)/eco/3_route.odb,$(FAST_BUILD)/eco/3_route.def,$(FAST_BUILD)/eco/$(DESIGN)_eco.gds,$(abspath $(FAST_BUILD)/kit_update),$(addprefix $(FAST_BUILD)/kit_update/,changes.txt setRC.tcl rcx_patterns.rules),CORE_PERIOD=833))
$(eval $(call handoff_views,compact,$(COMPACT_BUILD)/10_final.odb,$(COMPACT_BUILD)/10_final.def,$(COMPACT_BUILD)/$(DESIGN).gds,$(abspath $(COMPACT_BUILD)/kit_update),$(addprefix $(COMPACT_BUILD)/kit_update/,changes.txt setRC.tcl rcx_patterns.rules)))
$(eval $(call handoff_views,compact_eco,$(COMPACT_ECO_BUILD)/10_final.odb,$(COMPACT_ECO_BUILD)/10_final.def,$(COMPACT_ECO_BUILD)/$(DESIGN).gds,$(abspath $(COMPACT_ECO_BUILD)/kit_update),$(addprefix $(COMPACT_ECO_BUILD)/kit_update/,changes.txt setRC.tcl rcx_patterns.rules)))
