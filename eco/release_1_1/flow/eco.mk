# Release 1.1: functional ECO of the routed top. Included by the Makefile.
# The frozen RTL, bench and scripts of release 1.0 stay as they are. The
# patches in eco/ are applied to a copy of the sources, the copy is
# synthesized, and the difference is built into release 1.0's routed top.

ECO_SRC = $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = $(pimc_top_RTL) $(pimc_top_BLACKBOX_RTL) tb/pimc_tb.sv

# Files that the patches change, and the level's lists with them swapped in
ECO_CHANGED = $(sort $(shell sed -n 's|^+++ b/||p' $(ECO_PATCHES)))
eco_file = $(if $(filter $(1),$(ECO_CHANGED)),$(ECO_SRC)/$(1),$(1))
pimc_top_eco_RTL = $(foreach file,$(pimc_top_RTL),$(call eco_file,$(file)))
pimc_top_eco_BENCH = $(call eco_file,tb/pimc_tb.sv)

# Patched sources
$(ECO_SRC).stamp: STAMP_SETTINGS = $(ECO_PATCHES)
$(ECO_SRC).stamp: $(ECO_PATCHES) $(ECO_COPIED)

$(ECO_SRC)/applied: $(ECO_SRC).stamp
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_COPIED) $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@echo "eco: $(words $(ECO_PATCHES)) patches applied to $(ECO_SRC): $(ECO_CHANGED)"
	@touch $@

eco-src: $(ECO_SRC)/applied


$(addprefix $(ECO_SRC)/,$(ECO_CHANGED)): $(ECO_SRC)/applied ;

# Synthesis of the patched top, as the top's own
pimc_top_eco_TOP = pimc_top
pimc_top_eco_UNITS = $(pimc_top_UNITS)
pimc_top_eco_BLACKBOX_RTL = $(pimc_top_BLACKBOX_RTL)
pimc_top_eco_BLACKBOX_MODULES = $(pimc_top_BLACKBOX_MODULES)
pimc_top_eco_KEEP_EQUAL_FLOPS = $(pimc_top_KEEP_EQUAL_FLOPS)
$(eval $(call synth_level,pimc_top_eco))

# Connectivity of the start and of the new netlist
ECO_START = $(BUILD)/pimc_top/6_final.odb
ECO_PYTHON = PYTHONDONTWRITEBYTECODE=1 $(OPENROAD) -python

# The ECO's folder may not exist yet: this runs before the patched sources,
# in a make of its own order.
$(ECO)/start.json: $(ECO_START) flow/eco/dump_netlist.py
	@mkdir -p $(@D)
	@$(ECO_PYTHON) flow/eco/dump_netlist.py $< $@ > $(ECO)/start_dump.log 2>&1 || { tail -n 5 $(ECO)/start_dump.log; exit 1; }

$(ECO)/start_cells.txt: $(ECO)/start.json flow/eco/start_cells.py
	@$(PYTHON) flow/eco/start_cells.py $< $@

$(ECO)/1_synth.odb: $(ECO)/1_synth.v flow/eco/link_netlist.tcl $(PART_LEF)
	@DESIGN=pimc_top NETLIST=$< RESULT=$@ LEF_FILES="$(call macro_lefs,pimc_top) $(PART_LEF)" \
	  $(OPENROAD) -no_init -no_splash -exit flow/eco/link_netlist.tcl > $(ECO)/1_synth_link.log 2>&1 \
	  || { tail -n 20 $(ECO)/1_synth_link.log; exit 1; }

$(ECO)/1_synth.json: $(ECO)/1_synth.odb flow/eco/dump_netlist.py
	@$(ECO_PYTHON) flow/eco/dump_netlist.py $< $@ > $(ECO)/1_synth_dump.log 2>&1 || { tail -n 5 $(ECO)/1_synth_dump.log; exit 1; }

# Netlist edits. scan_en is held at 0, since the chains are the layout's
# own and their outputs are not compared. test_mode is left free: both
# netlists read it the same way, and the patch then keeps the test-mode
# bypass of the FIFOs' new reset synchronizer.
ECO_LIBS = $(LIB_SS) $(call macro_libs,pimc_top) $(PART_VIEWS)/pimc_part_SS.lib

$(ECO)/6_patch_edits.tcl: $(ECO)/start.json $(ECO)/1_synth.json flow/eco/netlist_patch.py $(ECO_LIBS)
	@$(PYTHON) flow/eco/netlist_patch.py --old $(ECO)/start.json --new $(ECO)/1_synth.json --liberty $(ECO_LIBS) \
	  --hold scan_en --inserted 'scan_out*' --tcl $@.tmp --report $(ECO)/6_patch_edits.rpt
	@mv $@.tmp $@

# Layout stages of the patch: edits, placement and routing of the touched
# nets, timing repair, filler and extraction, GDS
$(ECO)/6_patch.stamp: STAMP_SETTINGS = $(OPENROAD_VERSION) $(pimc_top_ROUTE_THREADS) $(pimc_top_TOP_LAYER)
$(ECO)/6_patch.stamp: $(ECO_START) $(ECO)/6_patch_edits.tcl flow/eco/patch.tcl flow/eco/route.tcl $(call route_timing,pimc_top)

$(ECO)/6_patch.odb: $(ECO)/6_patch.stamp
	@echo "pimc_top eco: netlist patch and routing"
	@$(call route_env,pimc_top) REPORT_DIR=$(ECO) CLOCK_TREE_BUILT=1 DATABASE=$(ECO_START) EDITS=$(ECO)/6_patch_edits.tcl \
	  RESULT=$@ $(call route_run,pimc_top,$(ECO)/6_patch.log) flow/eco/patch.tcl > $(ECO)/6_patch.log 2>&1 \
	  || { tail -n 20 $(ECO)/6_patch.log; exit 1; }
	@grep -E "^(patch|elapsed)|Total number of violations" $(ECO)/6_patch.log | tail -n 3

# Hold as sign-off reads it: one corner and one mode a session, on the
# patch's extraction, with the top's own SDC (flow/eco/hold_check.tcl). The
# sessions of a corner run side by side. Endpoints under ECO_HOLD_LIST_PS
# are listed; the repair session takes those under zero to its margin with
# ECO_HOLD_BUFFER.
ECO_HOLD_CORNERS = SS TT FF
ECO_HOLD_MODES = func shift
ECO_HOLD_LIST_PS = 30
ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
ECO_HOLD_THREADS = 6
# Inputs of the core interface, budgeted from core_clk's reference register
# (flow/sdc/pimc_top.sdc); scan_en is held in both modes.
ECO_HOLD_PORTS = tx_tdata* tx_tvalid* sysref
ECO_HOLD_LISTS = $(foreach corner,$(ECO_HOLD_CORNERS),$(foreach mode,$(ECO_HOLD_MODES),$(ECO)/6_eco_hold_$(corner)_$(mode).txt))

$(ECO)/6_eco.stamp: STAMP_SETTINGS = $(OPENROAD_VERSION) $(pimc_top_ROUTE_THREADS) $(pimc_top_TOP_LAYER) \
  $(ECO_HOLD_LIST_PS) $(ECO_HOLD_BUFFER) $(ECO_HOLD_THREADS) $(ECO_HOLD_PORTS)
$(ECO)/6_eco.stamp: $(ECO)/6_patch.odb $(ECO)/start_cells.txt flow/eco/repair.tcl flow/eco/size.tcl flow/eco/route.tcl \
  flow/eco/hold_check.tcl flow/sdc/pimc_top.sdc $(LIB_TT) $(PART_VIEWS)/pimc_part_TT.lib \
  $(call route_timing,pimc_top) $(PLATFORM_DIR)/rcx_patterns.rules

$(ECO)/6_eco.odb: $(ECO)/6_eco.stamp
	@echo "pimc_top eco: timing repair"
	@$(call route_env,pimc_top) REPORT_DIR=$(ECO) CLOCK_TREE_BUILT=1 DATABASE=$(ECO)/6_patch.odb RESULT=$@ \
	  START_CELLS=$(ECO)/start_cells.txt ECO_STEP=extract \
	  $(call route_run,pimc_top,$(ECO)/6_eco.log) flow/eco/repair.tcl > $(ECO)/6_eco.log 2>&1 \
	  || { tail -n 20 $(ECO)/6_eco.log; exit 1; }
	@rm -f $(ECO_HOLD_LISTS)
	@for corner in $(ECO_HOLD_CORNERS); do \
	  pids=; \
	  for mode in $(ECO_HOLD_MODES); do \
	    CORNER=$$corner MODE=$$mode DATABASE=$(ECO)/6_patch.odb SPEF=$(ECO)/6_eco_before.spef SDC=flow/sdc/pimc_top.sdc \
	    LIB_FILES="$(call corner_libs,$${corner}) $(call macro_libs,pimc_top) $(PART_VIEWS)/pimc_part_$${corner}.lib" \
	    HOLD_LIST_PS=$(ECO_HOLD_LIST_PS) HOLD_PORTS="$(ECO_HOLD_PORTS)" THREADS=$(ECO_HOLD_THREADS) RESULT=$(ECO)/6_eco_hold_$${corner}_$$mode.txt \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(ECO_HOLD_THREADS) flow/eco/hold_check.tcl \
	      > $(ECO)/6_eco_hold_$${corner}_$$mode.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || { tail -n 20 $(ECO)/6_eco_hold_$${corner}_*.log; exit 1; }; done; \
	done
	@grep -h "^eco hold check: .* endpoints under" $(ECO_HOLD_LISTS:.txt=.log)
	@$(call route_env,pimc_top) REPORT_DIR=$(ECO) CLOCK_TREE_BUILT=1 DATABASE=$(ECO)/6_patch.odb RESULT=$@ \
	  START_CELLS=$(ECO)/start_cells.txt ECO_STEP=repair HOLD_LISTS="$(ECO_HOLD_LISTS)" HOLD_LIST_PS=$(ECO_HOLD_LIST_PS) \
	  HOLD_BUFFER=$(ECO_HOLD_BUFFER) \
	  $(call route_run,pimc_top,$(ECO)/6_eco.log) flow/eco/repair.tcl >> $(ECO)/6_eco.log 2>&1 \
	  || { tail -n 20 $(ECO)/6_eco.log; exit 1; }
	@grep -E "^(eco|elapsed)" $(ECO)/6_eco.log

$(ECO)/6_final.stamp: STAMP_SETTINGS = $(OPENROAD_VERSION) $(pimc_top_ROUTE_THREADS)
$(ECO)/6_final.stamp: $(ECO)/6_eco.odb flow/route/final.tcl flow/route/port_net_names.tcl $(call route_timing,pimc_top) \
  $(PLATFORM_DIR)/rcx_patterns.rules

$(ECO)/6_final.odb: $(ECO)/6_final.stamp
	@echo "pimc_top eco: filler and extraction"
	@$(call route_env,pimc_top) REPORT_DIR=$(ECO) CLOCK_TREE_BUILT=1 DATABASE=$(ECO)/6_eco.odb RESULT=$@ \
	  DEF=$(ECO)/6_final.def SPEF=$(ECO)/6_final.spef NETLIST=$(ECO)/6_final.v \
	  $(call route_run,pimc_top,$(ECO)/6_final.log) flow/route/final.tcl > $(ECO)/6_final.log 2>&1 \
	  || { tail -n 20 $(ECO)/6_final.log; exit 1; }
	@grep -E "^(extracted|elapsed)" $(ECO)/6_final.log

$(ECO)/6_final.spef $(ECO)/6_final.def $(ECO)/6_final.v: $(ECO)/6_final.odb ;

$(ECO)/6_final.gds.stamp: STAMP_SETTINGS = $(shell klayout -v) $(GDS_ALLOW_EMPTY) $(pimc_top_ROUTE_BLOCKS)
$(ECO)/6_final.gds.stamp: $(ECO)/6_final.odb flow/gds/stream.py $(route_gds) $(call route_lefs,pimc_top) \
  $(pimc_top_ROUTE_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt

$(ECO)/6_final.gds: $(ECO)/6_final.gds.stamp
	@echo "pimc_top eco: GDS"
	@klayout -zz -rd design=pimc_top -rd def_file=$(ECO)/6_final.def -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(call route_lefs,pimc_top)" \
	  -rd gds_files="$(route_gds) $(pimc_top_ROUTE_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd block_cells="$(pimc_top_ROUTE_BLOCKS)" \
	  -r flow/gds/stream.py > $(ECO)/6_final_gds.log 2>&1 || { tail -n 20 $(ECO)/6_final_gds.log; exit 1; }
	@tail -n 1 $(ECO)/6_final_gds.log

# Floorplan and scan targets on the ECO'd top, before the filler
check-floorplan-eco: $(ECO)/6_eco.odb
	@TOP_LAYER=$(pimc_top_TOP_LAYER) $(openroad_python) flow/check/floorplan_check.py pimc_top $< 2>&1 \
	  | grep -E "^(PASS|FAIL|NOTE|[0-9]+ passed)"; exit $${PIPESTATUS[0]}

# Bad input for the keep-out test on routed wires: a copy of the ECO'd top
# with one net wired across the keep-out, on which the floorplan check must
# fail on keepout:wires and on nothing else
check-floorplan-fault: $(ECO)/6_eco.odb flow/check/keepout_fault.py flow/check/floorplan_check.py
	@$(openroad_python) flow/check/keepout_fault.py $< $(ECO)/keepout_fault.odb 2>&1 | grep "^keepout_fault"; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || exit 1
	@TOP_LAYER=$(pimc_top_TOP_LAYER) $(openroad_python) flow/check/floorplan_check.py pimc_top $(ECO)/keepout_fault.odb \
	  > $(ECO)/keepout_fault.rpt 2>&1; status=$$?; \
	  grep -E "^(FAIL|[0-9]+ passed)" $(ECO)/keepout_fault.rpt; \
	  if [ $$status -ne 0 ] && [ "$$(grep -c '^FAIL' $(ECO)/keepout_fault.rpt)" = 1 ] \
	     && grep -q '^FAIL keepout:wires: [1-9]' $(ECO)/keepout_fault.rpt; then \
	    echo "check-floorplan-fault: the check fails on keepout:wires alone"; \
	  else \
	    echo "check-floorplan-fault: FAIL, the check did not fail on keepout:wires alone (exit $$status)"; exit 1; \
	  fi

synth-eco: $(ECO)/1_synth.v
patch-eco: $(ECO)/6_patch.odb
repair-eco: $(ECO)/6_eco.odb
final-eco: $(ECO)/6_final.gds
eco: final-eco

.PHONY: eco-src synth-eco patch-eco repair-eco final-eco eco check-floorplan-eco check-floorplan-fault

# The ECO configuration's [frozen] exceptions follow the edit report.
eco-frozen: $(ECO)/6_patch_edits.tcl flow/eco/frozen_list.py
	$(PYTHON) flow/eco/frozen_list.py $(ECO)/6_patch_edits.rpt signoff/pimc_top_eco.frozen.toml

.PHONY: eco-frozen
