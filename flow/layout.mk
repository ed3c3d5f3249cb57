# Layout stages of both levels: floorplan with scan flops, supply grid,
# placement with stitched chains. Included by the Makefile.

# Routing layers of each level, held to signoff/*.limits.toml by the floorplan check
pimc_part_TOP_LAYER = M5
pimc_top_TOP_LAYER = M7

pimc_part_PLACE_DENSITY = 0.62
pimc_top_PLACE_DENSITY = 0.60

# Partition views for the top: the view step's, or an abstract of the
# partition's grid until those exist
PART_VIEWS = $(BUILD)/pimc_part/views
PART_LEF = $(or $(wildcard $(PART_VIEWS)/pimc_part.lef),$(BUILD)/pimc_part/abstract/pimc_part.lef)
PART_LIB = $(wildcard $(PART_VIEWS)/pimc_part_SS.lib)
pimc_top_LAYOUT_LEFS = $(PART_LEF)
pimc_top_LAYOUT_LIBS = $(PART_LIB)

layout_env = DESIGN=$(1) THREADS=$(THREADS) \
  LEF_FILES="$(call macro_lefs,$(1)) $($(1)_LAYOUT_LEFS)" \
  LIB_FILES="$(LIB_SS) $(call macro_libs,$(1)) $($(1)_LAYOUT_LIBS)" \
  SDC=$(LAYOUT_SDC_DIR)/$(1).sdc TOP_LAYER=$($(1)_TOP_LAYER) PLACE_DENSITY=$($(1)_PLACE_DENSITY)

# The floorplan check reads the placed database unless told otherwise (CI
# stops after global placement).
CHECK_STAGE ?= 4_place

# Constraints are the flow SDC, read with SIGNOFF_MODE=func
LAYOUT_SDC_DIR ?= flow/sdc

openroad_run = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
openroad_python = PYTHONDONTWRITEBYTECODE=1 $(OPENROAD) -python

# Each stage reruns when the content of its inputs or its settings changes
# (content stamps, see the Makefile), not when only their dates do.
define layout_level
# Floorplan, then the flops' scan twins
$(BUILD)/$(1)/2_floorplan.stamp: STAMP_SETTINGS = $$(OPENROAD_VERSION) $(1) $($(1)_TOP_LAYER) $(ASAP7_USE_VT)
$(BUILD)/$(1)/2_floorplan.stamp: $(BUILD)/$(1)/1_synth.v $($(1)_LAYOUT_LEFS) \
  flow/floorplan/floorplan.tcl flow/floorplan/read_kit.tcl flow/floorplan/pins.tcl flow/floorplan/$(1).tcl \
  flow/phy/pin_order.txt flow/scan/scan_cells.py flow/scan/scan_swap.py

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.stamp
	@echo "$(1): floorplan and scan swap"
	@$(call layout_env,$(1)) NETLIST=$(BUILD)/$(1)/1_synth.v RESULT=$(BUILD)/$(1)/2_1_floorplan.odb \
	  $(openroad_run) flow/floorplan/floorplan.tcl > $(BUILD)/$(1)/2_1_floorplan.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/2_1_floorplan.log; exit 1; }
	@$(openroad_python) flow/scan/scan_swap.py $(BUILD)/$(1)/2_1_floorplan.odb $$@ > $(BUILD)/$(1)/2_2_scan_swap.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/2_2_scan_swap.log; exit 1; }

# Supply grid
$(BUILD)/$(1)/3_pdn.stamp: STAMP_SETTINGS = $$(OPENROAD_VERSION) $(1)
$(BUILD)/$(1)/3_pdn.stamp: $(BUILD)/$(1)/2_floorplan.odb flow/pdn/pdn.tcl flow/pdn/$(1).tcl

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/3_pdn.stamp
	@echo "$(1): supply grid"
	@$(call layout_env,$(1)) FLOORPLAN=$(BUILD)/$(1)/2_floorplan.odb RESULT=$$@ \
	  $(openroad_run) flow/pdn/pdn.tcl > $(BUILD)/$(1)/3_pdn.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/3_pdn.log; exit 1; }

# Placement: a wirelength-driven pass for the chain order and the stitch,
# then the timing-driven pass, repair and legalization
$(BUILD)/$(1)/4_2_scan.stamp: STAMP_SETTINGS = $$(OPENROAD_VERSION) $(1) $($(1)_PLACE_DENSITY) $(THREADS)
$(BUILD)/$(1)/4_2_scan.stamp: $(BUILD)/$(1)/3_pdn.odb $(LAYOUT_SDC_DIR)/$(1).sdc flow/place/setup.tcl \
  flow/place/global_place.tcl flow/place/port_strips.tcl flow/scan/scan_cells.py flow/scan/scan_stitch.py \
  $($(1)_LAYOUT_LIBS)

$(BUILD)/$(1)/4_2_scan.odb: $(BUILD)/$(1)/4_2_scan.stamp
	@echo "$(1): global placement and scan stitch"
	@$(call layout_env,$(1)) DATABASE=$(BUILD)/$(1)/3_pdn.odb RESULT=$(BUILD)/$(1)/4_1_global.odb \
	  $(openroad_run) flow/place/global_place.tcl > $(BUILD)/$(1)/4_1_global.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/4_1_global.log; exit 1; }
	@$(openroad_python) flow/scan/scan_stitch.py $(1) $(BUILD)/$(1)/4_1_global.odb $$@ \
	  > $(BUILD)/$(1)/4_2_scan_stitch.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/4_2_scan_stitch.log; exit 1; }

$(BUILD)/$(1)/4_place.stamp: STAMP_SETTINGS = $$(OPENROAD_VERSION) $(1) $(THREADS)
$(BUILD)/$(1)/4_place.stamp: $(BUILD)/$(1)/4_2_scan.odb flow/place/place.tcl

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_place.stamp
	@echo "$(1): timing-driven placement"
	@$(call layout_env,$(1)) DATABASE=$(BUILD)/$(1)/4_2_scan.odb RESULT=$$@ \
	  $(openroad_run) flow/place/place.tcl > $(BUILD)/$(1)/4_place.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/4_place.log; exit 1; }
	@$(openroad_python) flow/check/layout_png.py $$@ $(BUILD)/$(1)/4_place.png > /dev/null 2>&1
	@grep -E "^(Design area|tns max|wns max)" $(BUILD)/$(1)/4_place.log | sed 's/^/$(1): /'

check-floorplan-$(1): $(BUILD)/$(1)/$(CHECK_STAGE).odb
	@TOP_LAYER=$($(1)_TOP_LAYER) $(openroad_python) flow/check/floorplan_check.py $(1) $$< 2>&1 \
	  | grep -E "^(PASS|FAIL|NOTE|[0-9]+ passed)"; exit $$$${PIPESTATUS[0]}
endef

$(foreach level,$(LEVELS),$(eval $(call layout_level,$(level))))

# Abstract of the partition for the top's floorplan
$(BUILD)/pimc_part/abstract/pimc_part.lef: $(BUILD)/pimc_part/3_pdn.odb flow/floorplan/write_abstract.tcl
	@mkdir -p $(@D)
	@DATABASE=$< RESULT=$@ $(openroad_run) flow/floorplan/write_abstract.tcl > $(@D)/write_abstract.log 2>&1

# Bump feed points of the top, for the signoff configuration
$(BUILD)/pimc_top/power_sources.toml: $(BUILD)/pimc_top/3_pdn.odb flow/pdn/power_sources.tcl
	DATABASE=$< RESULT=$@ $(openroad_run) flow/pdn/power_sources.tcl

power-sources: $(BUILD)/pimc_top/power_sources.toml
	cp $< flow/pdn/power_sources.toml

# The top is checked on its routed database before the filler, so that the
# keep-out test sees the wires.
check-floorplan: check-floorplan-pimc_part
	$(MAKE) check-floorplan-pimc_top CHECK_STAGE=6_eco

# Bad input for the keep-out test on routed wires: a copy of the routed top
# with one net wired across the keep-out, on which the floorplan check must
# fail on keepout:wires and on nothing else
KEEPOUT_FAULT = $(BUILD)/pimc_top/keepout_fault

check-floorplan-fault: $(BUILD)/pimc_top/6_eco.odb flow/check/keepout_fault.py flow/check/floorplan_check.py
	@$(openroad_python) flow/check/keepout_fault.py $< $(KEEPOUT_FAULT).odb 2>&1 | grep "^keepout_fault"; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || exit 1
	@TOP_LAYER=$(pimc_top_TOP_LAYER) $(openroad_python) flow/check/floorplan_check.py pimc_top $(KEEPOUT_FAULT).odb \
	  > $(KEEPOUT_FAULT).rpt 2>&1; status=$$?; \
	  grep -E "^(FAIL|[0-9]+ passed)" $(KEEPOUT_FAULT).rpt; \
	  if [ $$status -ne 0 ] && [ "$$(grep -c '^FAIL' $(KEEPOUT_FAULT).rpt)" = 1 ] \
	     && grep -q '^FAIL keepout:wires: [1-9]' $(KEEPOUT_FAULT).rpt; then \
	    echo "check-floorplan-fault: the check fails on keepout:wires alone"; \
	  else \
	    echo "check-floorplan-fault: FAIL, the check did not fail on keepout:wires alone (exit $$status)"; exit 1; \
	  fi

.PHONY: check-floorplan check-floorplan-fault power-sources $(foreach level,$(LEVELS),check-floorplan-$(level))
