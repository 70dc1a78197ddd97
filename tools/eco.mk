# Kit update ECO on the frozen layout: rules that run the layout tool on the eco/ scripts

ECO_BUILD := $(BUILD)/eco
ECO_GDS := $(ECO_BUILD)/$(DESIGN)_eco.gds

# The router's result depends on the thread count, so the ECO stages run at this count whatever THREADS is
ECO_THREADS := 4

ECO_SHARED := eco/common.tcl eco/banned_families.tcl eco/banned_cells.txt flow/settings.tcl flow/figures.tcl $(CHECKED_CONSTRAINTS)

.PHONY: eco kit_update eco_swap eco_repair eco_route eco_gds

eco: $(ECO_GDS)
kit_update: $(KIT_UPDATE)/changes.txt
eco_swap: $(ECO_BUILD)/1_swap.odb
eco_repair: $(ECO_BUILD)/2_repair.odb
eco_route: $(ECO_BUILD)/3_route.odb
eco_gds: $(ECO_GDS)

# Copy the installed kit with the update applied
$(BUILD)/stamps/kit_update: FORCE
	$(call stamp,eco/kit_update.py eco/banned_cells.txt,$(INSTALLED_PLATFORM_DIR))

$(KIT_UPDATE)/changes.txt: $(BUILD)/stamps/kit_update
	@echo "Building the kit update copy"
	python3 eco/kit_update.py --platform $(INSTALLED_PLATFORM_DIR) $(KIT_UPDATE)

$(KIT_UPDATE)/setRC.tcl $(KIT_UPDATE)/rcx_patterns.rules: $(KIT_UPDATE)/changes.txt ;

# ECO stages, each from the database of the one before, with the updated Liberty and wire values
define eco_stage
$(BUILD)/stamps/eco_$(1): $(2) $(KIT_UPDATE_FILES) FORCE
	$$(call stamp,$(2) eco/$(1).tcl $(ECO_SHARED) $(KIT_UPDATE_FILES),$(LAYPNR_VERSION) $(ECO_THREADS))

$(ECO_BUILD)/$(3).odb: $(BUILD)/stamps/eco_$(1)
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@echo "Running ECO stage $(3)"
	ECO_THREADS=$(ECO_THREADS) PLATFORM_DIR=$(abspath $(KIT_UPDATE)) $(LAYPNR) -log $(ECO_BUILD)/logs/$(3).log eco/$(1).tcl > /dev/null \
		|| { tail -20 $(ECO_BUILD)/logs/$(3).log; exit 1; }

$(ECO_BUILD)/$(3).def: $(ECO_BUILD)/$(3).odb ;
endef

$(eval $(call eco_stage,swap,$(BUILD)/10_final.odb,1_swap))
$(eval $(call eco_stage,repair,$(ECO_BUILD)/1_swap.odb $(ECO_BUILD)/1_swap.spef,2_repair))
$(eval $(call eco_stage,route,$(ECO_BUILD)/2_repair.odb,3_route))

# The routed stages write their extraction, and the last one the ECO netlist, with the database
$(ECO_BUILD)/1_swap.spef: $(ECO_BUILD)/1_swap.odb ;
$(ECO_BUILD)/3_route.spef $(ECO_BUILD)/3_route.v: $(ECO_BUILD)/3_route.odb ;

# Merge the ECO layout with the cells' own layouts
$(BUILD)/stamps/eco_gds: $(ECO_BUILD)/3_route.odb FORCE
	$(call stamp,$(ECO_BUILD)/3_route.def flow/stream_gds.py,$(shell klayout -v))

$(ECO_GDS): $(BUILD)/stamps/eco_gds
	@echo "Streaming the ECO layout to GDS"
	klayout -zz -r flow/stream_gds.py -rd platform=$(abspath $(KIT_UPDATE)) -rd design=$(DESIGN) -rd macros="$(MACROS)" \
		-rd layout_def=$(ECO_BUILD)/3_route.def -rd layout_gds=$@ 2>&1 | tee $(ECO_BUILD)/logs/gds.log
