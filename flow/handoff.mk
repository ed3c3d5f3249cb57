# Hand-off views of both routed levels, and the Gray-pointer buses timed
# flat. Included at the end of the Makefile.

HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
handoff_openroad = /usr/bin/time -a -o $(HANDOFF)/$(1)/logs/run_times.txt -f "$(2): elapsed %e s, peak %M kB" \
  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# Liberty of a level at a corner. The top reads the partition's views of the
# same corner for its four copies.
handoff_libs = $(call corner_libs,$(2)) $(call macro_libs,$(1)) $(if $(filter pimc_top,$(1)),$(VIEWS)/pimc_part_$(2).lib)
pimc_top_HANDOFF_VIEWS = $(VIEWS)/pimc_part.lef
pimc_top_HANDOFF_SOURCES = $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS)/pimc_part_$(corner).lib)

# The top's netlist goes with the partition's.
pimc_top_HANDOFF_NETLISTS = $(HANDOFF)/pimc_top/pimc_part.v

handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(1).odb $(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)) $($(1)_HANDOFF_NETLISTS)

handoff_timing = $($(1)_FINAL)/6_final.odb $($(1)_FINAL)/6_final.spef flow/sdc/$(1).sdc \
  $(LIB_SS) $(LIB_TT) $(LIB_FF) $(call macro_libs,$(1)) $($(1)_HANDOFF_VIEWS)

define handoff_level
$(HANDOFF)/$(1)/logs:
	@mkdir -p $$@

# Layout, database, netlist and parasitics as the final stage wrote them
$(HANDOFF)/$(1)/$(1).gds: $($(1)_FINAL)/6_final.gds | $(HANDOFF)/$(1)/logs
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).odb: $($(1)_FINAL)/6_final.odb | $(HANDOFF)/$(1)/logs
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $($(1)_FINAL)/6_final.v | $(HANDOFF)/$(1)/logs
	cp $$< $$@

# ASAP7 has one set of extraction rules, so the SPEF of every corner is the
# final stage's one extraction.
$(HANDOFF)/$(1)/$(1)_%.spef: $($(1)_FINAL)/6_final.spef | $(HANDOFF)/$(1)/logs
	cp $$< $$@

# Abstract
$(HANDOFF)/$(1)/$(1).lef: $($(1)_FINAL)/6_final.odb flow/handoff/write_lef.tcl | $(HANDOFF)/$(1)/logs
	@DATABASE=$($(1)_FINAL)/6_final.odb TOP_LAYER=$($(1)_TOP_LAYER) \
	  ABSTRACT=$(HANDOFF)/$(1)/logs/abstract.lef RESULT=$$@ \
	  $$(call handoff_openroad,$(1),lef) flow/handoff/write_lef.tcl > $(HANDOFF)/$(1)/logs/lef.log 2>&1 \
	  || { tail -n 20 $(HANDOFF)/$(1)/logs/lef.log; exit 1; }

# Timing model, one session for each corner
$(HANDOFF)/$(1)/$(1)_%.lib: $(call handoff_timing,$(1)) flow/handoff/write_liberty.tcl | $(HANDOFF)/$(1)/logs
	@for lib in $$(call handoff_libs,$(1),$$*); do [ -s $$$$lib ] || { echo "$$$$lib missing or empty"; exit 1; }; done
	@DESIGN=$(1) CORNER=$$* DATABASE=$($(1)_FINAL)/6_final.odb SPEF=$($(1)_FINAL)/6_final.spef \
	  SDC=flow/sdc/$(1).sdc SDC_USED=$(HANDOFF)/$(1)/logs/liberty_$$*.sdc \
	  LIB_FILES="$$(call handoff_libs,$(1),$$*)" RESULT=$$@ \
	  $$(call handoff_openroad,$(1),lib $$*) flow/handoff/write_liberty.tcl > $(HANDOFF)/$(1)/logs/lib_$$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF)/$(1)/logs/lib_$$*.log; exit 1; }

# Constraints of each mode as the timer reads them
$(HANDOFF)/$(1)/$(1)_%.sdc: $(call handoff_timing,$(1)) flow/handoff/write_sdc.tcl | $(HANDOFF)/$(1)/logs
	@MODE=$$* DATABASE=$($(1)_FINAL)/6_final.odb SPEF=$($(1)_FINAL)/6_final.spef SDC=flow/sdc/$(1).sdc \
	  LIB_FILES_SS="$(call handoff_libs,$(1),SS)" LIB_FILES_TT="$(call handoff_libs,$(1),TT)" \
	  LIB_FILES_FF="$(call handoff_libs,$(1),FF)" RESULT=$$@ \
	  $$(call handoff_openroad,$(1),sdc $$*) flow/handoff/write_sdc.tcl > $(HANDOFF)/$(1)/logs/sdc_$$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF)/$(1)/logs/sdc_$$*.log; exit 1; }

# Every view present, not empty and read back
$(HANDOFF)/$(1)/manifest.txt: $(call handoff_files,$(1)) flow/handoff/check_views.py
	@$(PYTHON) flow/handoff/check_views.py --design $(1) --top-layer $($(1)_TOP_LAYER) --manifest $$@ \
	  $(call handoff_files,$(1)) --source $($(1)_FINAL)/6_final.odb $($(1)_HANDOFF_VIEWS) $($(1)_HANDOFF_SOURCES)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

$(HANDOFF)/pimc_top/pimc_part.v: $(pimc_part_FINAL)/6_final.v | $(HANDOFF)/pimc_top/logs
	cp $< $@

handoff: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/manifest.txt)

# Gray-pointer buses
# Both routed netlists linked flat, each copy with the partition's SPEF, one
# sta session for each corner in func.
GRAY = $(BUILD)/checks/gray
GRAY_CORNERS = SS FF
GRAY_INPUTS = $(pimc_top_FINAL)/6_final.v $(pimc_top_FINAL)/6_final.spef \
  $(pimc_part_FINAL)/6_final.v $(pimc_part_FINAL)/6_final.spef flow/check/gray_report.tcl flow/check/flat_design.tcl \
  flow/sdc/pimc_top.sdc

$(GRAY)/%.rpt: $(GRAY_INPUTS)
	@mkdir -p $(@D)
	@CORNER=$* LIB_FILES="$(call corner_libs,$*) $(call macro_libs,pimc_part) $(call macro_libs,pimc_top)" \
	  TOP_NETLIST=$(pimc_top_FINAL)/6_final.v PART_NETLIST=$(pimc_part_FINAL)/6_final.v \
	  TOP_SPEF=$(pimc_top_FINAL)/6_final.spef PART_SPEF=$(pimc_part_FINAL)/6_final.spef \
	  SDC=flow/sdc/pimc_top.sdc REPORT=$@.tmp \
	  $(STA) -no_init -exit flow/check/gray_report.tcl > $(GRAY)/$*.log 2>&1; \
	  status=$$?; grep -E "^(gray|FAIL|RESULT)" $(GRAY)/$*.log | sed 's/^/$*: /'; \
	  [ $$status -eq 0 ] && mv $@.tmp $@

gray-report: $(foreach corner,$(GRAY_CORNERS),$(GRAY)/$(corner).rpt)

.PHONY: handoff gray-report
