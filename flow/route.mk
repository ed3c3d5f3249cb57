# Clock tree, routing, filler and GDS of both levels. Included by the Makefile.
# The partition goes first: the top reads its views (Liberty at SS and FF,
# LEF) and streams its GDS into the top's.

# Threads of each level's stages, fixed so that runs repeat exactly. The
# top's detailed route runs with nothing beside it.
pimc_part_ROUTE_THREADS = 8
pimc_top_ROUTE_THREADS = 12

# Clock tree settings of each level beyond those in flow/cts/cts.tcl. The
# top's tree is built without the builder's latency balancing, which put
# about 180 ps of delay buffers ahead of the top's register tree; the
# top's hooks (flow/cts/pimc_top.tcl) balance the partitions and strips.
pimc_part_CTS_ARGS =
pimc_top_CTS_ARGS = -distance_between_buffers 60 -no_insertion_delay

# Timing views of the partition for the top
pimc_top_ROUTE_LIBS_SS = $(PART_VIEWS)/pimc_part_SS.lib
pimc_top_ROUTE_LIBS_FF = $(PART_VIEWS)/pimc_part_FF.lib
pimc_top_ROUTE_LIBS_TT = $(PART_VIEWS)/pimc_part_TT.lib
# The partition's layout in the top's GDS
pimc_top_ROUTE_GDS = $(BUILD)/pimc_part/6_final.gds
pimc_top_ROUTE_BLOCKS = pimc_part

# Constraints of the routing stages: the level's SDC, or for the top a file
# that adds an allowance for what the partition's views leave out
pimc_part_ROUTE_SDC = flow/sdc/pimc_part.sdc
pimc_top_ROUTE_SDC = flow/sdc/pimc_top_route.sdc flow/sdc/pimc_top.sdc

route_env = DESIGN=$(1) THREADS=$($(1)_ROUTE_THREADS) SDC=$(firstword $($(1)_ROUTE_SDC)) REPORT_DIR=$(BUILD)/$(1) \
  TOP_LAYER=$($(1)_TOP_LAYER) CTS_ARGS="$($(1)_CTS_ARGS)" \
  LIB_SS_FILES="$(LIB_SS) $(call macro_libs,$(1)) $($(1)_ROUTE_LIBS_SS)" \
  LIB_FF_FILES="$(LIB_FF) $(call macro_libs,$(1)) $($(1)_ROUTE_LIBS_FF)"
route_run = /usr/bin/time -a -o $(2) -f "elapsed %e s, peak %M kB" \
  $(OPENROAD) -no_init -no_splash -exit -threads $($(1)_ROUTE_THREADS)
route_timing = flow/cts/setup.tcl $($(1)_ROUTE_SDC) $(LIB_SS) $(LIB_FF) $(call macro_libs,$(1)) \
  $($(1)_ROUTE_LIBS_SS) $($(1)_ROUTE_LIBS_FF)

# The register files have no layout in the kit and stay empty cells.
GDS_ALLOW_EMPTY = fakeregfile_.*
route_gds = $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
route_lefs = $(TECH_LEF) $(SC_LEFS) $(call macro_lefs,$(1)) $($(1)_LAYOUT_LEFS)

# Clock slew target of the clock ECO at TT, 5 ps under sign-off's limit
CLOCK_SLEW_TARGET_PS = 55
route_libs_tt = $(LIB_TT) $(call macro_libs,$(1)) $($(1)_ROUTE_LIBS_TT)
clock_eco = $(call route_env,$(1)) LIB_TT_FILES="$(call route_libs_tt,$(1))" CLOCK_SLEW_TARGET_PS=$(CLOCK_SLEW_TARGET_PS) \
  CLOCK_ECO_STEP=$(2) DATABASE=$(BUILD)/$(1)/$(3).odb RESULT=$(BUILD)/$(1)/$(4).odb \
  $(call route_run,$(1),$(BUILD)/$(1)/6_eco.log) flow/route/clock_eco.tcl

# Port skew ECO: sign-off's limit is 5% of the period; the ECO aims 6 ps
# inside it, since sign-off extracts on its own.
PORT_SKEW_PCT = 5
PORT_SKEW_MARGIN_PS = 6
skew_eco = $(call route_env,$(1)) CLOCK_TREE_BUILT=1 PORT_SKEW_PCT=$(PORT_SKEW_PCT) PORT_SKEW_MARGIN_PS=$(PORT_SKEW_MARGIN_PS) \
  SKEW_ECO_STEP=$(2) DATABASE=$(BUILD)/$(1)/$(3).odb RESULT=$(BUILD)/$(1)/$(4).odb \
  $(call route_run,$(1),$(BUILD)/$(1)/6_eco.log) flow/route/skew_eco.tcl
# Levels whose port registers the tree stage balances by pads
SKEW_ECO_LEVELS = pimc_top

define route_level
# Clock tree and repair at SS and FF
$(BUILD)/$(1)/5_cts.stamp: STAMP_SETTINGS = $$(OPENROAD_VERSION) $($(1)_ROUTE_THREADS) $($(1)_TOP_LAYER) $($(1)_CTS_ARGS)
$(BUILD)/$(1)/5_cts.stamp: $(BUILD)/$(1)/4_place.odb flow/cts/cts.tcl $(wildcard flow/cts/$(1)*.tcl) $(call route_timing,$(1))

$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/5_cts.stamp
	@echo "$(1): clock tree"
	@$(call route_env,$(1)) DATABASE=$(BUILD)/$(1)/4_place.odb RESULT=$$@ \
	  $(call route_run,$(1),$(BUILD)/$(1)/5_cts.log) flow/cts/cts.tcl > $(BUILD)/$(1)/5_cts.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/5_cts.log; exit 1; }
	@grep -E "^(repaired|elapsed)" $(BUILD)/$(1)/5_cts.log | sed 's/^/$(1): /'

# Global route
$(BUILD)/$(1)/6_groute.stamp: STAMP_SETTINGS = $$(OPENROAD_VERSION) $($(1)_ROUTE_THREADS) $($(1)_TOP_LAYER)
$(BUILD)/$(1)/6_groute.stamp: $(BUILD)/$(1)/5_cts.odb flow/route/global_route.tcl $(call route_timing,$(1))

$(BUILD)/$(1)/6_groute.odb: $(BUILD)/$(1)/6_groute.stamp
	@echo "$(1): global route"
	@$(call route_env,$(1)) CLOCK_TREE_BUILT=1 DATABASE=$(BUILD)/$(1)/5_cts.odb RESULT=$$@ \
	  $(call route_run,$(1),$(BUILD)/$(1)/6_groute.log) flow/route/global_route.tcl > $(BUILD)/$(1)/6_groute.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/6_groute.log; exit 1; }
	@grep -E "^(repaired|elapsed)|GRT-0096|Total +[0-9]" $(BUILD)/$(1)/6_groute.log | tail -n 5 | sed 's/^/$(1): /'

# Detailed route
$(BUILD)/$(1)/6_route.stamp: STAMP_SETTINGS = $$(OPENROAD_VERSION) $($(1)_ROUTE_THREADS) $($(1)_TOP_LAYER)
$(BUILD)/$(1)/6_route.stamp: $(BUILD)/$(1)/6_groute.odb flow/route/detail_route.tcl

$(BUILD)/$(1)/6_route.odb: $(BUILD)/$(1)/6_route.stamp
	@echo "$(1): detailed route"
	@$(call route_env,$(1)) DATABASE=$(BUILD)/$(1)/6_groute.odb RESULT=$$@ \
	  $(call route_run,$(1),$(BUILD)/$(1)/6_route.log) flow/route/detail_route.tcl > $(BUILD)/$(1)/6_route.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/6_route.log; exit 1; }
	@grep -E "^(elapsed)|DRT-0199|Total wire length|Total number of violations" $(BUILD)/$(1)/6_route.log | tail -n 4 | sed 's/^/$(1): /'

# Clock slew ECO at TT, at the top a port skew ECO at SS and FF, then timing
# ECO on the extracted routed database, incremental routes; a copy where
# nothing misses. The clock ECO aims 5 ps under sign-off's 60 ps, since
# sign-off extracts on its own. A second round
# of the timing ECO checks the first's result afresh: the first routed top's
# single round left a hold miss of 5.4 ps that its own estimate had closed
# (runs/signoff_top_r2.rst).
$(BUILD)/$(1)/6_eco.stamp: STAMP_SETTINGS = $$(OPENROAD_VERSION) $($(1)_ROUTE_THREADS) $($(1)_TOP_LAYER) $(CLOCK_SLEW_TARGET_PS) \
  $(if $(filter $(1),$(SKEW_ECO_LEVELS)),$(PORT_SKEW_PCT) $(PORT_SKEW_MARGIN_PS))
$(BUILD)/$(1)/6_eco.stamp: $(BUILD)/$(1)/6_route.odb flow/route/eco.tcl flow/route/clock_eco.tcl flow/route/extraction.tcl flow/route/reroute.tcl \
  $(if $(filter $(1),$(SKEW_ECO_LEVELS)),flow/route/skew_eco.tcl flow/cts/pimc_top.tcl flow/cts/pimc_top_fanout.tcl) $(call route_timing,$(1)) \
  $(call route_libs_tt,$(1)) $(PLATFORM_DIR)/rcx_patterns.rules

$(BUILD)/$(1)/6_eco.odb: $(BUILD)/$(1)/6_eco.stamp
	@echo "$(1): clock slew and timing ECO"
	@rm -f $$@ $(BUILD)/$(1)/6_eco_0.odb $(BUILD)/$(1)/6_eco_1.odb
	@$(call clock_eco,$(1),check,6_route,6_eco_0) > $(BUILD)/$(1)/6_eco.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/6_eco.log; exit 1; }
	@[ -f $(BUILD)/$(1)/6_eco_0.odb ] || { $(call clock_eco,$(1),repair,6_route,6_eco_0) >> $(BUILD)/$(1)/6_eco.log 2>&1 \
	  && $(call clock_eco,$(1),report,6_eco_0,6_eco_0) >> $(BUILD)/$(1)/6_eco.log 2>&1; } \
	  || { tail -n 20 $(BUILD)/$(1)/6_eco.log; exit 1; }
	@$(if $(filter $(1),$(SKEW_ECO_LEVELS)),rm -f $(BUILD)/$(1)/6_eco_p.odb && \
	  { $(call skew_eco,$(1),check,6_eco_0,6_eco_p) >> $(BUILD)/$(1)/6_eco.log 2>&1 \
	  && { [ -f $(BUILD)/$(1)/6_eco_p.odb ] || { $(call skew_eco,$(1),repair,6_eco_0,6_eco_p) >> $(BUILD)/$(1)/6_eco.log 2>&1 \
	  && $(call skew_eco,$(1),report,6_eco_p,6_eco_p) >> $(BUILD)/$(1)/6_eco.log 2>&1; }; } \
	  && mv $(BUILD)/$(1)/6_eco_p.odb $(BUILD)/$(1)/6_eco_0.odb; } \
	  || { tail -n 20 $(BUILD)/$(1)/6_eco.log; exit 1; },true)
	@$(call route_env,$(1)) CLOCK_TREE_BUILT=1 DATABASE=$(BUILD)/$(1)/6_eco_0.odb RESULT=$$@ ECO_STEP=check \
	  $(call route_run,$(1),$(BUILD)/$(1)/6_eco.log) flow/route/eco.tcl >> $(BUILD)/$(1)/6_eco.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/6_eco.log; exit 1; }
	@[ -f $$@ ] || { $(call route_env,$(1)) CLOCK_TREE_BUILT=1 DATABASE=$(BUILD)/$(1)/6_eco_0.odb RESULT=$(BUILD)/$(1)/6_eco_1.odb ECO_STEP=repair \
	  $(call route_run,$(1),$(BUILD)/$(1)/6_eco.log) flow/route/eco.tcl >> $(BUILD)/$(1)/6_eco.log 2>&1 \
	  && $(call route_env,$(1)) CLOCK_TREE_BUILT=1 DATABASE=$(BUILD)/$(1)/6_eco_1.odb RESULT=$$@ ECO_STEP=check \
	  $(call route_run,$(1),$(BUILD)/$(1)/6_eco.log) flow/route/eco.tcl >> $(BUILD)/$(1)/6_eco.log 2>&1 \
	  && { [ -f $$@ ] || $(call route_env,$(1)) CLOCK_TREE_BUILT=1 DATABASE=$(BUILD)/$(1)/6_eco_1.odb RESULT=$$@ ECO_STEP=repair \
	  $(call route_run,$(1),$(BUILD)/$(1)/6_eco.log) flow/route/eco.tcl >> $(BUILD)/$(1)/6_eco.log 2>&1; }; } \
	  || { tail -n 20 $(BUILD)/$(1)/6_eco.log; exit 1; }
	@rm -f $(BUILD)/$(1)/6_eco_0.odb $(BUILD)/$(1)/6_eco_1.odb
	@touch $$@
	@grep -E "^(routed|eco|clock eco|skew eco|elapsed)" $(BUILD)/$(1)/6_eco.log | sed 's/^/$(1): /'

# Filler, DEF and timing on extracted parasitics
$(BUILD)/$(1)/6_final.stamp: STAMP_SETTINGS = $$(OPENROAD_VERSION) $($(1)_ROUTE_THREADS)
$(BUILD)/$(1)/6_final.stamp: $(BUILD)/$(1)/6_eco.odb flow/route/final.tcl flow/route/port_net_names.tcl $(call route_timing,$(1)) \
  $(PLATFORM_DIR)/rcx_patterns.rules

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/6_final.stamp
	@echo "$(1): filler and extraction"
	@$(call route_env,$(1)) CLOCK_TREE_BUILT=1 DATABASE=$(BUILD)/$(1)/6_eco.odb RESULT=$$@ \
	  DEF=$(BUILD)/$(1)/6_final.def SPEF=$(BUILD)/$(1)/6_final.spef NETLIST=$(BUILD)/$(1)/6_final.v \
	  $(call route_run,$(1),$(BUILD)/$(1)/6_final.log) flow/route/final.tcl > $(BUILD)/$(1)/6_final.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/6_final.log; exit 1; }
	@grep -E "^(extracted|elapsed)" $(BUILD)/$(1)/6_final.log | sed 's/^/$(1): /'

$(BUILD)/$(1)/6_final.spef $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v: $(BUILD)/$(1)/6_final.odb ;

# GDS
$(BUILD)/$(1)/6_final.gds.stamp: STAMP_SETTINGS = $$(shell klayout -v) $(GDS_ALLOW_EMPTY) $($(1)_ROUTE_BLOCKS)
$(BUILD)/$(1)/6_final.gds.stamp: $(BUILD)/$(1)/6_final.odb flow/gds/stream.py $(route_gds) $(call route_lefs,$(1)) \
  $($(1)_ROUTE_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.gds.stamp
	@echo "$(1): GDS"
	@klayout -zz -rd design=$(1) -rd def_file=$(BUILD)/$(1)/6_final.def -rd out_file=$$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(call route_lefs,$(1))" \
	  -rd gds_files="$(route_gds) $($(1)_ROUTE_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd block_cells="$($(1)_ROUTE_BLOCKS)" \
	  -r flow/gds/stream.py > $(BUILD)/$(1)/6_final_gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/6_final_gds.log; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/6_final_gds.log
endef

$(foreach level,$(LEVELS),$(eval $(call route_level,$(level))))

cts-part: $(BUILD)/pimc_part/5_cts.odb
groute-part: $(BUILD)/pimc_part/6_groute.odb
route-part: $(BUILD)/pimc_part/6_route.odb
eco-part: $(BUILD)/pimc_part/6_eco.odb
final-part: $(BUILD)/pimc_part/6_final.gds
cts-top: $(BUILD)/pimc_top/5_cts.odb
groute-top: $(BUILD)/pimc_top/6_groute.odb
route-top: $(BUILD)/pimc_top/6_route.odb
eco-top: $(BUILD)/pimc_top/6_eco.odb
final-top: $(BUILD)/pimc_top/6_final.gds

.PHONY: cts-part groute-part route-part eco-part final-part cts-top groute-top route-top eco-top final-top
