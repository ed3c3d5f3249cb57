# Checks of the project's own, on the placed databases and the RTL.
# Included at the end of the Makefile.

CHECKS = $(BUILD)/checks
CHECK_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
CHECK_OPENROAD_PYTHON = PYTHONDONTWRITEBYTECODE=1 $(OPENROAD) -python

# Scan shift
# Each level simulates only its own chains. At the top the partitions are
# empty modules, so chains 0 to 15 are left to the partition's run.
pimc_part_SHIFT_CHAINS = 0 1 2 3
pimc_top_SHIFT_CHAINS = 16 17 18 19 20
pimc_part_SHIFT_MODELS = rtl/mem/fakeregfile_64x64.v
pimc_top_SHIFT_MODELS = rtl/mem/fakeregfile_128x64.v
pimc_top_SHIFT_STUBS = --stub pimc_part=$(CHECKS)/pimc_part/netlist.v

define scan_netlist
$(CHECKS)/$(1)/netlist.v: $(BUILD)/$(1)/6_final.odb flow/check/scan_shift.tcl flow/route/port_net_names.tcl
	@mkdir -p $$(@D)
	@DATABASE=$$< NETLIST=$$@ CHAINS_FILE=$(CHECKS)/$(1)/chains.txt CHAINS="$($(1)_SHIFT_CHAINS)" \
	  $(CHECK_OPENROAD) flow/check/scan_shift.tcl > $(CHECKS)/$(1)/netlist.log 2>&1 \
	  || { tail -n 5 $(CHECKS)/$(1)/netlist.log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call scan_netlist,$(level))))

scan_shift = $(PYTHON) flow/check/scan_shift.py --design $(1) --netlist $(CHECKS)/$(1)/netlist.v \
  --chains $(CHECKS)/$(1)/chains.txt --work $(CHECKS)/$(1)/shift --liberty $(LIB_SS) \
  --models $($(1)_SHIFT_MODELS) $($(1)_SHIFT_STUBS)

scan-shift-part: $(CHECKS)/pimc_part/netlist.v
	@grep "^note" $(CHECKS)/pimc_part/netlist.log || true
	$(call scan_shift,pimc_part)

scan-shift-top: $(CHECKS)/pimc_top/netlist.v $(CHECKS)/pimc_part/netlist.v
	@grep "^note" $(CHECKS)/pimc_top/netlist.log || true
	$(call scan_shift,pimc_top)

# Four-state reset check of the RTL
xcheck:
	tests/xcheck/run.sh $(CHECKS)/xcheck $(pimc_top_RTL) $(pimc_top_BLACKBOX_RTL)

# SLVT share of the routed levels
SLVT_LIMIT_PERCENT = 25

slvt-share: $(BUILD)/pimc_part/6_final.odb $(BUILD)/pimc_top/6_final.odb
	@status=0; \
	for database in $^; do \
	  $(CHECK_OPENROAD_PYTHON) flow/check/slvt_share.py $$database $(SLVT_LIMIT_PERCENT) 2>&1 \
	    | grep -E "^(PASS|FAIL|SLVT|LVT|RVT|SRAM) "; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status

# Latency over seeds, on the chip bench built as sign-off builds it
LATENCY_SEEDS = 20
LATENCY_BENCH = $(CHECKS)/latency/obj/bench
LATENCY_SOURCES = rtl/mem/fakeregfile_64x64.v rtl/mem/fakeregfile_128x64.v tests/unit/part/ICGx1_ASAP7_75t_R.sv \
  $(pimc_top_RTL) $(pimc_top_BLACKBOX_RTL) tb/pimc_tb.sv

$(LATENCY_BENCH): $(LATENCY_SOURCES)
	@mkdir -p $(CHECKS)/latency
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --Mdir $(CHECKS)/latency/obj --top-module pimc_tb -o bench \
	  -Itb -Irtl/common -Irtl/mem -Irtl/part -Irtl/top $(LATENCY_SOURCES) > $(CHECKS)/latency/build.log 2>&1 \
	  || { tail -n 20 $(CHECKS)/latency/build.log; exit 1; }

latency-histogram: $(LATENCY_BENCH)
	$(PYTHON) flow/check/latency_histogram.py --bench $(LATENCY_BENCH) --out $(CHECKS)/latency/runs \
	  --seeds $(LATENCY_SEEDS) --jobs $(THREADS)

# Flat timing across the levels
# Both routed netlists linked into one design, each copy with the partition's
# SPEF, one sta session for each mode and corner: slack, and in func the
# block-wide clock insertion and skew and the 16 Gray-pointer buses.
FLAT = $(CHECKS)/flat
FLAT_RUNS = func_SS func_FF shift_SS shift_FF
FLAT_INPUTS = $(BUILD)/pimc_top/6_final.v $(BUILD)/pimc_top/6_final.spef \
  $(BUILD)/pimc_part/6_final.v $(BUILD)/pimc_part/6_final.spef flow/check/flat_timing.tcl flow/sdc/pimc_top.sdc

$(FLAT)/%.rpt: $(FLAT_INPUTS)
	@mkdir -p $(@D)
	@MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  LIB_FILES="$(call corner_libs,$(word 2,$(subst _, ,$*))) $(call macro_libs,pimc_part) $(call macro_libs,pimc_top)" \
	  TOP_NETLIST=$(BUILD)/pimc_top/6_final.v PART_NETLIST=$(BUILD)/pimc_part/6_final.v \
	  TOP_SPEF=$(BUILD)/pimc_top/6_final.spef PART_SPEF=$(BUILD)/pimc_part/6_final.spef \
	  SDC=flow/sdc/pimc_top.sdc REPORT=$@.tmp \
	  $(STA) -no_init -exit flow/check/flat_timing.tcl > $(FLAT)/$*.log 2>&1; \
	  status=$$?; grep -E "^(slack|clock|gray|FAIL|RESULT)" $(FLAT)/$*.log | sed 's/^/$*: /'; \
	  [ $$status -eq 0 ] && mv $@.tmp $@

flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).rpt)

# Ten worst setup and hold paths of each level, from the last sign-off
# run's reports (times there are in ns)
worst-paths:
	@for level in $(LEVELS); do \
	  echo "$$level"; \
	  $(PYTHON) flow/check/worst_paths.py $(BUILD)/signoff/$$level/timing --unit 1000 || exit 1; \
	done

# The whole sign-off: signoff on both levels, partition first, then the
# project's own checks. Run with -k so that every part reports.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the figures.
signoff-part: $(BUILD)/pimc_part/6_final.gds
	$(SIGNOFF) run signoff/pimc_part.toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff-top: $(BUILD)/pimc_top/6_final.gds
	$(SIGNOFF) run signoff/pimc_top.toml -j $(THREADS) $(SIGNOFF_ARGS)

own-checks: flat-timing check-floorplan slvt-share xcheck latency-histogram scan-shift-part scan-shift-top

# The top reads the partition's views, which must exist before its stages
# are read (PART_LEF and PART_LIB are found when make starts), so the
# partition is built in a make of its own first.
signoff:
	$(MAKE) final-part views-part
	$(MAKE) -k signoff-part signoff-top own-checks

.PHONY: scan-shift-part scan-shift-top xcheck slvt-share latency-histogram flat-timing worst-paths \
  signoff-part signoff-top own-checks signoff
