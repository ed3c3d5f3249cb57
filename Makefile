# Penang-PIMC implementation flow

SHELL := /bin/bash
.SUFFIXES:
.DELETE_ON_ERROR:
.SECONDARY:

THREADS ?= 4
BUILD ?= build
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
STA ?= sta
SIGNOFF ?= signoff
LEVELS = pimc_part pimc_top

# Routed levels, which the project's checks and the hand-off read
pimc_part_FINAL = $(BUILD)/pimc_part
pimc_top_FINAL = $(BUILD)/pimc_top

include flow/files.mk

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

# The first threshold voltage named gives the flops, ties and clock buffers.
ASAP7_USE_VT ?= LVT RVT
PRIMARY_VT = $(patsubst %VT,%,$(firstword $(ASAP7_USE_VT)))

corner_libs = $(foreach vt,$(ASAP7_USE_VT), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIB_SS = $(strip $(call corner_libs,SS))
LIB_TT = $(strip $(call corner_libs,TT))
LIB_FF = $(strip $(call corner_libs,FF))
DFF_LIB_SS = $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(ASAP7_USE_VT))_SS_nldm_220123.lib

TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS = $(foreach vt,$(ASAP7_USE_VT),$(LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)

# Register files have a typical view only, used at every corner.
pimc_part_MACROS = fakeregfile_64x64
pimc_top_MACROS = fakeregfile_128x64
macro_libs = $(foreach macro,$($(1)_MACROS),$(LIB_DIR)/$(macro).lib)
macro_lefs = $(foreach macro,$($(1)_MACROS),$(LEF_DIR)/$(macro).lef)

# Both memory wrappers are in every level's list, so synthesis reads both
# register files as black boxes.
SYNTH_MACRO_LIBS = $(call macro_libs,pimc_part) $(call macro_libs,pimc_top)

export PLATFORM_DIR TECH_LEF SC_LEFS LIB_SS LIB_TT LIB_FF THREADS

# Content stamps
# A stage output depends on its stamp only. The stamp is rewritten when the
# hash of its prerequisites or of STAMP_SETTINGS changes, and keeps its date
# otherwise, so a rebuild that gives the same bytes stops there.
%.stamp: FORCE
	@$(PYTHON) flow/stamp.py $@ --settings '$(STAMP_SETTINGS)' $(filter-out FORCE,$^)

FORCE:

YOSYS_VERSION = $(shell $(YOSYS) -V)
OPENROAD_VERSION = $(shell $(OPENROAD) -version 2>/dev/null | tail -n 1)

# Synthesis
CLOCK_PERIOD_PS = 941
# The top keeps registers that compute the same value apart (see synth.tcl);
# the partition has none to merge.
pimc_part_KEEP_EQUAL_FLOPS = 0
pimc_top_KEEP_EQUAL_FLOPS = 1
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_ADDER_MAP ?= +/choices/kogge-stone.v
# Registers with a load enable get a clock gate from this many flops up; 0
# leaves them on hold muxes. Releases 1.0 to 1.2 are built with 0: the gates
# belong to the power work (runs/power_r1.rst), which is not released yet.
CLOCK_GATE_MIN_FLOPS ?= 0
CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
SYNTH_ABC_SCRIPT ?= flow/synth/abc.script

define synth_level
$(BUILD)/$(1)/1_synth.stamp: STAMP_SETTINGS = $$(YOSYS_VERSION) $(1) $(ASAP7_USE_VT) $(CLOCK_PERIOD_PS) $(SYNTH_DONT_USE) $(SYNTH_ADDER_MAP) $(SYNTH_ABC_SCRIPT) $(CLOCK_GATE_MIN_FLOPS) $(CLOCK_GATE_CELL) $($(1)_UNITS) $($(1)_RTL) $($(1)_BLACKBOX_MODULES) $($(1)_KEEP_EQUAL_FLOPS)
$(BUILD)/$(1)/1_synth.stamp: flow/synth/synth.tcl $(SYNTH_ABC_SCRIPT) $($(1)_RTL) $($(1)_BLACKBOX_RTL) $(LIB_SS) $(SYNTH_MACRO_LIBS)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.stamp
	@echo "synth $(1): log in $(BUILD)/$(1)/1_synth.log"
	@DESIGN=$(1) \
	RTL_FILES="$($(1)_RTL)" \
	BLACKBOX_FILES="$($(1)_BLACKBOX_RTL)" \
	BLACKBOX_MODULES="$($(1)_BLACKBOX_MODULES)" \
	LIB_FILES="$(LIB_SS)" \
	DFF_LIB_FILE="$(DFF_LIB_SS)" \
	MACRO_LIB_FILES="$(SYNTH_MACRO_LIBS)" \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	ADDER_MAP="$(SYNTH_ADDER_MAP)" \
	ABC_SCRIPT="$(SYNTH_ABC_SCRIPT)" \
	KEEP_MODULES="$($(1)_UNITS)" \
	KEEP_EQUAL_FLOPS=$($(1)_KEEP_EQUAL_FLOPS) \
	CLOCK_GATE_MIN_FLOPS=$(CLOCK_GATE_MIN_FLOPS) \
	CLOCK_GATE_CELL_AND_PORTS="$(CLOCK_GATE_CELL) ENA:CLK:GCLK" \
	CLOCK_GATE_TEST_PORT=SE \
	TIEHI_CELL_AND_PORT="TIEHIx1_ASAP7_75t_$(PRIMARY_VT) H" \
	TIELO_CELL_AND_PORT="TIELOx1_ASAP7_75t_$(PRIMARY_VT) L" \
	MIN_BUF_CELL_AND_PORTS="BUFx2_ASAP7_75t_$(PRIMARY_VT) A Y" \
	ABC_DRIVER_CELL=BUFx2_ASAP7_75t_$(PRIMARY_VT) \
	STAT_REPORT=$(BUILD)/$(1)/1_synth.stat.txt \
	CHECK_REPORT=$(BUILD)/$(1)/1_synth.check.txt \
	RESULT=$$@ \
	TMPDIR=/tmp \
	$(YOSYS) -q -l $(BUILD)/$(1)/1_synth.log -c flow/synth/synth.tcl
endef

$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

synth-part: $(BUILD)/pimc_part/1_synth.v
synth-top: $(BUILD)/pimc_top/1_synth.v

# Constraint check on a netlist (sta) or a placed database (openroad), one
# session for each mode
CHECK_MODES = func shift
check_tool = $(if $(filter %.odb,$(1)),$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS),$(STA) -no_init -exit)

define check_stage
	@for mode in $(CHECK_MODES); do \
	  SIGNOFF_MODE=$$mode DESIGN=$(1) STAGE=$(2) SDC=flow/sdc/$(1).sdc \
	  LIB_FILES="$(LIB_SS) $(call macro_libs,$(1))" \
	  $(call check_tool,$(2)) flow/check_stage.tcl > $(basename $(2)).check_$$mode.log 2>&1; \
	  status=$$?; \
	  grep -E '^(note|mode|worst|tns|FAIL|CHECK)' $(basename $(2)).check_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
endef

check-synth-part: $(BUILD)/pimc_part/1_synth.v
	$(call check_stage,pimc_part,$<)

check-synth-top: $(BUILD)/pimc_top/1_synth.v
	$(call check_stage,pimc_top,$<)

# Layout stages (2_floorplan.odb, 3_pdn.odb, 4_place.odb) come from the layout include.
-include flow/layout.mk

place-part: $(BUILD)/pimc_part/4_place.odb
place-top: $(BUILD)/pimc_top/4_place.odb
-include flow/route.mk

# Partition views for the top from the routed partition, one session for
# each corner
VIEWS = $(BUILD)/pimc_part/views
VIEW_CORNERS = SS TT FF

$(VIEWS)/pimc_part.stamp: STAMP_SETTINGS = $(OPENROAD_VERSION) $(ASAP7_USE_VT) $(VIEW_CORNERS)
$(VIEWS)/pimc_part.stamp: $(BUILD)/pimc_part/6_final.odb $(BUILD)/pimc_part/6_final.spef flow/views/write_views.tcl flow/sdc/pimc_part.sdc \
  $(LIB_SS) $(LIB_TT) $(LIB_FF) $(call macro_libs,pimc_part)

$(VIEWS)/pimc_part.lef: $(VIEWS)/pimc_part.stamp
	@echo "pimc_part views: $(VIEW_CORNERS)"
	@for corner in $(VIEW_CORNERS); do \
	  DATABASE=$(BUILD)/pimc_part/6_final.odb SPEF=$(BUILD)/pimc_part/6_final.spef \
	  SDC=flow/sdc/pimc_part.sdc VIEWS=$(VIEWS) CORNER=$$corner \
	  LIB_FILES="$(call corner_libs,$${corner}) $(call macro_libs,pimc_part)" \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/views/write_views.tcl \
	    > $(VIEWS)/write_views_$$corner.log 2>&1 || { tail -n 20 $(VIEWS)/write_views_$$corner.log; exit 1; }; \
	done

views-part: $(VIEWS)/pimc_part.lef

# Early sign-off: constraints and taps, from the placed database where the
# layout stages exist and from the netlist otherwise
EARLY_STAGE ?= $(if $(wildcard flow/layout.mk),4_place.odb,1_synth.v)

early-part: $(BUILD)/pimc_part/$(EARLY_STAGE)
	$(SIGNOFF) run signoff/pimc_part.toml --early $<

early-top: $(BUILD)/pimc_top/$(EARLY_STAGE)
	$(SIGNOFF) run signoff/pimc_top.toml --early $<

# Continuous integration: the partition through global placement and the
# scan stitch, then the constraints, macros and supplies checked on that
# database
CI_STAGE = 4_2_scan

ci-flow: $(BUILD)/pimc_part/$(CI_STAGE).odb
	$(call check_stage,pimc_part,$<)

# What .ci/run calls, with -k so that every step runs and any failure fails
# the whole: model tests, the RLS engine on its Yosys-read netlist, lock,
# design, bench, coverage and mutants of both levels, the partition through global
# placement with its checks, and early sign-off of both levels.
CI_OUT = $(BUILD)/signoff/ci

ci: ci-model ci-engine ci-unit ci-fault-runs ci-signoff-part ci-signoff-top ci-flow ci-floorplan ci-early-part ci-early-top

ci-model:
	$(PYTHON) -m pytest -q tests/model

ci-engine:
	BUILD_DIR=$(abspath $(BUILD))/unit_rls tests/unit/rls/run.sh --netlist 8 1

ci-signoff-part:
	$(SIGNOFF) run signoff/pimc_part.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/pimc_part

ci-signoff-top:
	$(SIGNOFF) run signoff/pimc_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/pimc_top

ci-floorplan: $(BUILD)/pimc_part/$(CI_STAGE).odb
	$(MAKE) check-floorplan-pimc_part CHECK_STAGE=$(CI_STAGE)

ci-early-part: $(BUILD)/pimc_part/$(CI_STAGE).odb
	$(SIGNOFF) run signoff/pimc_part.toml --early $< --out $(CI_OUT)/pimc_part.early

ci-early-top: $(BUILD)/pimc_top/1_synth.v
	$(SIGNOFF) run signoff/pimc_top.toml --early $< --out $(CI_OUT)/pimc_top.early

# Lists for the signoff design files
print-files-%:
	@echo $($*_RTL) $($*_BLACKBOX_RTL)

# The signoff design files must name the same sources.
check-files:
	@status=0; \
	$(PYTHON) flow/check_files.py designs/pimc_part.json $(pimc_part_RTL) || status=1; \
	$(PYTHON) flow/check_files.py designs/pimc_top.json $(pimc_top_RTL) $(pimc_top_BLACKBOX_RTL) || status=1; \
	exit $$status

clean-%:
	rm -rf $(BUILD)/$*

.PHONY: synth-part synth-top check-synth-part check-synth-top place-part place-top views-part \
  early-part early-top ci-flow ci ci-model ci-engine ci-signoff-part ci-signoff-top \
  ci-floorplan ci-early-part ci-early-top check-files FORCE
-include flow/checks.mk
-include flow/handoff.mk
-include flow/power.mk
