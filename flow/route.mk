# Clock tree, routing, filler and GDS of the partition. Included by the Makefile.

ROUTE_DIR = $(BUILD)/pimc_part
ROUTE_THREADS = 8

route_env = DESIGN=pimc_part THREADS=$(ROUTE_THREADS) SDC=flow/sdc/pimc_part.sdc REPORT_DIR=$(ROUTE_DIR) \
  LIB_SS_FILES="$(LIB_SS) $(call macro_libs,pimc_part)" LIB_FF_FILES="$(LIB_FF) $(call macro_libs,pimc_part)"
route_run = /usr/bin/time -a -o $(1) -f "elapsed %e s, peak %M kB" \
  $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS)
route_timing = flow/cts/setup.tcl flow/sdc/pimc_part.sdc $(LIB_SS) $(LIB_FF) $(call macro_libs,pimc_part)

# Clock tree and repair at SS and FF
$(ROUTE_DIR)/5_cts.stamp: STAMP_SETTINGS = $(OPENROAD_VERSION) $(ROUTE_THREADS)
$(ROUTE_DIR)/5_cts.stamp: $(ROUTE_DIR)/4_place.odb flow/cts/cts.tcl $(route_timing)

$(ROUTE_DIR)/5_cts.odb: $(ROUTE_DIR)/5_cts.stamp
	@echo "pimc_part: clock tree"
	@$(route_env) DATABASE=$(ROUTE_DIR)/4_place.odb RESULT=$@ \
	  $(call route_run,$(ROUTE_DIR)/5_cts.log) flow/cts/cts.tcl > $(ROUTE_DIR)/5_cts.log 2>&1 \
	  || { tail -n 20 $(ROUTE_DIR)/5_cts.log; exit 1; }
	@grep -E "^(repaired|elapsed)" $(ROUTE_DIR)/5_cts.log | sed 's/^/pimc_part: /'

# Global route
$(ROUTE_DIR)/6_groute.stamp: STAMP_SETTINGS = $(OPENROAD_VERSION) $(ROUTE_THREADS)
$(ROUTE_DIR)/6_groute.stamp: $(ROUTE_DIR)/5_cts.odb flow/route/global_route.tcl $(route_timing)

$(ROUTE_DIR)/6_groute.odb: $(ROUTE_DIR)/6_groute.stamp
	@echo "pimc_part: global route"
	@$(route_env) CLOCK_TREE_BUILT=1 DATABASE=$(ROUTE_DIR)/5_cts.odb RESULT=$@ \
	  $(call route_run,$(ROUTE_DIR)/6_groute.log) flow/route/global_route.tcl > $(ROUTE_DIR)/6_groute.log 2>&1 \
	  || { tail -n 20 $(ROUTE_DIR)/6_groute.log; exit 1; }
	@grep -E "^(repaired|elapsed)|GRT-0096|Total +[0-9]" $(ROUTE_DIR)/6_groute.log | tail -n 5 | sed 's/^/pimc_part: /'

# Detailed route
$(ROUTE_DIR)/6_route.stamp: STAMP_SETTINGS = $(OPENROAD_VERSION) $(ROUTE_THREADS)
$(ROUTE_DIR)/6_route.stamp: $(ROUTE_DIR)/6_groute.odb flow/route/detail_route.tcl

$(ROUTE_DIR)/6_route.odb: $(ROUTE_DIR)/6_route.stamp
	@echo "pimc_part: detailed route"
	@$(route_env) DATABASE=$(ROUTE_DIR)/6_groute.odb RESULT=$@ \
	  $(call route_run,$(ROUTE_DIR)/6_route.log) flow/route/detail_route.tcl > $(ROUTE_DIR)/6_route.log 2>&1 \
	  || { tail -n 20 $(ROUTE_DIR)/6_route.log; exit 1; }
	@grep -E "^(elapsed)|DRT-0199|Total wire length|Total number of violations" $(ROUTE_DIR)/6_route.log | tail -n 4 | sed 's/^/pimc_part: /'

# Filler, DEF and timing on extracted parasitics
$(ROUTE_DIR)/6_final.stamp: STAMP_SETTINGS = $(OPENROAD_VERSION) $(ROUTE_THREADS)
$(ROUTE_DIR)/6_final.stamp: $(ROUTE_DIR)/6_route.odb flow/route/final.tcl $(route_timing) \
  $(PLATFORM_DIR)/rcx_patterns.rules

$(ROUTE_DIR)/6_final.odb: $(ROUTE_DIR)/6_final.stamp
	@echo "pimc_part: filler and extraction"
	@$(route_env) CLOCK_TREE_BUILT=1 DATABASE=$(ROUTE_DIR)/6_route.odb RESULT=$@ \
	  DEF=$(ROUTE_DIR)/6_final.def SPEF=$(ROUTE_DIR)/6_final.spef \
	  $(call route_run,$(ROUTE_DIR)/6_final.log) flow/route/final.tcl > $(ROUTE_DIR)/6_final.log 2>&1 \
	  || { tail -n 20 $(ROUTE_DIR)/6_final.log; exit 1; }
	@grep -E "^(extracted|elapsed)" $(ROUTE_DIR)/6_final.log | sed 's/^/pimc_part: /'

# GDS
# The register files have no layout in the kit and stay empty cells.
GDS_ALLOW_EMPTY = fakeregfile_.*
route_gds = $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
route_lefs = $(TECH_LEF) $(SC_LEFS) $(call macro_lefs,pimc_part)

$(ROUTE_DIR)/6_final.gds.stamp: STAMP_SETTINGS = $(shell klayout -v) $(GDS_ALLOW_EMPTY)
$(ROUTE_DIR)/6_final.gds.stamp: $(ROUTE_DIR)/6_final.odb flow/gds/stream.py $(route_gds) $(route_lefs) \
  $(PLATFORM_DIR)/KLayout/asap7.lyt

$(ROUTE_DIR)/6_final.gds: $(ROUTE_DIR)/6_final.gds.stamp
	@echo "pimc_part: GDS"
	@klayout -zz -rd design=pimc_part -rd def_file=$(ROUTE_DIR)/6_final.def -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(route_lefs)" \
	  -rd gds_files="$(route_gds)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -r flow/gds/stream.py > $(ROUTE_DIR)/6_final_gds.log 2>&1 || { tail -n 20 $(ROUTE_DIR)/6_final_gds.log; exit 1; }
	@tail -n 1 $(ROUTE_DIR)/6_final_gds.log

cts-part: $(ROUTE_DIR)/5_cts.odb
groute-part: $(ROUTE_DIR)/6_groute.odb
route-part: $(ROUTE_DIR)/6_route.odb
final-part: $(ROUTE_DIR)/6_final.gds

.PHONY: cts-part groute-part route-part final-part
