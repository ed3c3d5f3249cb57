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
$(CHECKS)/$(1)/netlist.v: $($(1)_FINAL)/6_final.odb flow/check/scan_shift.tcl flow/route/port_net_names.tcl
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

# Four-state run of the RTL through lock, release and RLS traffic
xcheck:
	tests/xcheck/run.sh $(CHECKS)/xcheck $(pimc_top_RTL) $(pimc_top_BLACKBOX_RTL)

# Unit benches of the partition
# The script stops at a build error or a run without a result line. Every
# run's lines are kept in results.log, and the count of PASS lines must equal
# the number of runs in the script, so a lost result fails as well.
UNIT_PART_RESULTS = $(abspath $(BUILD))/unit/part/results.log
UNIT_PART_RUNS = 14

unit-part:
	BUILD=$(abspath $(BUILD)) tests/unit/part/run_benches.sh
	@! grep -E "^(FAIL|ERROR)" $(UNIT_PART_RESULTS)
	@passed=$$(grep -c "^PASS" $(UNIT_PART_RESULTS)); \
	if [ "$$passed" -ne $(UNIT_PART_RUNS) ]; then \
	  echo "unit-part: $$passed of $(UNIT_PART_RUNS) runs passed"; exit 1; \
	fi

ci-unit:
	$(MAKE) unit-part BUILD=$(BUILD)

# SLVT share of the routed levels
SLVT_LIMIT_PERCENT = 25

slvt-share: $(pimc_part_FINAL)/6_final.odb $(pimc_top_FINAL)/6_final.odb
	@status=0; \
	for database in $^; do \
	  $(CHECK_OPENROAD_PYTHON) flow/check/slvt_share.py $$database $(SLVT_LIMIT_PERCENT) 2>&1 \
	    | grep -E "^(PASS|FAIL|SLVT|LVT|RVT|SRAM) "; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status

# Latency over seeds, on the chip bench built as sign-off builds it
LATENCY_SEEDS = 40
LATENCY_BENCH = $(CHECKS)/latency/obj/bench
LATENCY_SOURCES = rtl/mem/fakeregfile_64x64.v rtl/mem/fakeregfile_128x64.v tests/unit/part/ICGx1_ASAP7_75t_R.sv \
  $(pimc_top_RTL) $(pimc_top_BLACKBOX_RTL) tb/pimc_tb.sv

BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --top-module pimc_tb -o bench -Itb -Irtl/common -Irtl/mem -Irtl/part -Irtl/top

$(LATENCY_BENCH): $(LATENCY_SOURCES)
	@mkdir -p $(CHECKS)/latency
	$(BENCH_VERILATOR) --Mdir $(CHECKS)/latency/obj $(LATENCY_SOURCES) > $(CHECKS)/latency/build.log 2>&1 \
	  || { tail -n 20 $(CHECKS)/latency/build.log; exit 1; }

latency-histogram: $(LATENCY_BENCH)
	$(PYTHON) flow/check/latency_histogram.py --bench $(LATENCY_BENCH) --out $(CHECKS)/latency/runs \
	  --seeds $(LATENCY_SEEDS) --jobs $(THREADS)

# Runs for the faults mended in release 1.2, on the bench that the latency
# check builds. They are the configurations' extra bench, which sign-off does
# not run at a release, so they run here as well. A run passes when its last
# line other than the simulator's own report is BENCH PASS.
FAULT_RUNS = "+test=reset_valids" "+test=lane_reset_lock" "+test=nco_write +seed=1 +nco_gap=8" \
  "+test=nco_write +seed=2 +nco_gap=9"

fault-runs: $(LATENCY_BENCH)
	@mkdir -p $(CHECKS)/faults
	@status=0; index=0; \
	for run in $(FAULT_RUNS); do \
	  index=$$((index + 1)); log=$(CHECKS)/faults/run$$index.log; \
	  timeout 300 $(LATENCY_BENCH) $$run +period_ns=0.941 > $$log 2>&1; \
	  result=$$(grep -v "^- " $$log | tail -n 1); \
	  if [ "$$result" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run: $$result ($$log)"; status=1; \
	  fi; \
	done; \
	exit $$status

ci-fault-runs:
	$(MAKE) fault-runs BUILD=$(BUILD)

# Throughput over the sizing range
# pimc_top gives its partitions no TAPS, and verilator sets neither a
# parameter below the top (-G) nor a defparam path of more than one level.
# Each bench is therefore built from a copy of pimc_part.sv with only the
# default of TAPS changed, and plays the workload case made for that TAPS.
THROUGHPUT_TAPS = 6 7 8
THROUGHPUT_LIMIT = 8.65
THROUGHPUT_TEST = workload
THROUGHPUT = $(CHECKS)/throughput
THROUGHPUT_SOURCES = $(filter-out rtl/part/pimc_part.sv,$(LATENCY_SOURCES))

$(THROUGHPUT)/taps%/pimc_part.sv: rtl/part/pimc_part.sv
	@mkdir -p $(@D)
	sed 's/^  parameter int TAPS = 8$$/  parameter int TAPS = $*/' $< > $@
	grep -q "^  parameter int TAPS = $*$$" $@

$(THROUGHPUT)/taps%/obj/bench: $(THROUGHPUT)/taps%/pimc_part.sv $(THROUGHPUT_SOURCES)
	$(BENCH_VERILATOR) --Mdir $(@D) $(THROUGHPUT_SOURCES) $< > $(THROUGHPUT)/taps$*/build.log 2>&1 \
	  || { tail -n 20 $(THROUGHPUT)/taps$*/build.log; exit 1; }

$(THROUGHPUT)/taps%/tests/cases/workload/case.txt: model/gen_cases.py model/pimc_model.py
	@mkdir -p $(THROUGHPUT)/taps$*
	$(PYTHON) model/gen_cases.py --case workload --taps $* --out $(THROUGHPUT)/taps$*/tests/cases \
	  > $(THROUGHPUT)/taps$*/cases.log

# The bench reads its case from tests/cases below the folder it runs in.
throughput: $(foreach taps,$(THROUGHPUT_TAPS),$(THROUGHPUT)/taps$(taps)/obj/bench $(THROUGHPUT)/taps$(taps)/tests/cases/workload/case.txt)
	@status=0; \
	for taps in $(THROUGHPUT_TAPS); do \
	  log=$(THROUGHPUT)/taps$$taps/workload.log; \
	  (cd $(THROUGHPUT)/taps$$taps && obj/bench +test=$(THROUGHPUT_TEST) +case=workload +seed=1) > $$log 2>&1; \
	  figures=$$(grep -c "^FIGURE cycles_per_sample " $$log); \
	  figure=$$(sed -n 's/^FIGURE cycles_per_sample \([0-9.]*\)$$/\1/p' $$log); \
	  bench=$$(grep -E "^BENCH (PASS|FAIL)" $$log || echo "no BENCH line"); \
	  if [ "$$figures" -ne 1 ] || [ -z "$$figure" ]; then \
	    echo "FAIL TAPS $$taps: $$figures cycles_per_sample lines, $$bench ($$log)"; status=1; \
	  elif ! awk -v value=$$figure -v limit=$(THROUGHPUT_LIMIT) 'BEGIN { exit !(value <= limit) }'; then \
	    echo "FAIL TAPS $$taps: cycles_per_sample $$figure over $(THROUGHPUT_LIMIT), $$bench ($$log)"; status=1; \
	  elif [ "$$bench" != "BENCH PASS" ]; then \
	    echo "FAIL TAPS $$taps: cycles_per_sample $$figure, $$bench ($$log)"; status=1; \
	  else \
	    echo "TAPS $$taps: cycles_per_sample $$figure, $$bench"; \
	  fi; \
	done; \
	[ $$status -eq 0 ] && echo "PASS cycles_per_sample at most $(THROUGHPUT_LIMIT) at TAPS $(THROUGHPUT_TAPS)"; \
	exit $$status

# Flat timing across the levels
# Both routed netlists linked into one design, each copy with the partition's
# SPEF, one sta session for each mode and corner: slack, and in func the
# block-wide clock insertion and skew and the 16 Gray-pointer buses.
FLAT = $(CHECKS)/flat
FLAT_RUNS = func_SS func_FF shift_SS shift_FF
FLAT_INPUTS = $(pimc_top_FINAL)/6_final.v $(pimc_top_FINAL)/6_final.spef \
  $(pimc_part_FINAL)/6_final.v $(pimc_part_FINAL)/6_final.spef flow/check/flat_timing.tcl flow/check/flat_design.tcl \
  flow/sdc/pimc_top.sdc

$(FLAT)/%.rpt: $(FLAT_INPUTS)
	@mkdir -p $(@D)
	@MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  LIB_FILES="$(call corner_libs,$(word 2,$(subst _, ,$*))) $(call macro_libs,pimc_part) $(call macro_libs,pimc_top)" \
	  TOP_NETLIST=$(pimc_top_FINAL)/6_final.v PART_NETLIST=$(pimc_part_FINAL)/6_final.v \
	  TOP_SPEF=$(pimc_top_FINAL)/6_final.spef PART_SPEF=$(pimc_part_FINAL)/6_final.spef \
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

own-checks: flat-timing gray-report check-floorplan slvt-share xcheck latency-histogram throughput \
  scan-shift-part scan-shift-top unit-part fault-runs

# The top reads the partition's views, which must exist before its stages
# are read (PART_LEF and PART_LIB are found when make starts), so the
# partition is built in a make of its own first. The top's layout then runs
# beside the partition's sign-off. The two sign-off runs go one after the
# other, since the top's reads the partition's report. The top's sign-off
# starts at once in a make of its own, and the project's checks run in a
# second make beside it, so that the checks' bench builds never hold the top's
# run back. Both layouts are final by then, so the two makes build no stage;
# they only re-read the content stamps, which stay unchanged. If the top's
# layout failed, neither starts: each would build the failed stage again,
# at the same time as the other.
signoff:
	$(MAKE) final-part views-part
	@status=0; \
	$(MAKE) -k signoff-part & part=$$!; \
	$(MAKE) final-top; top_layout=$$?; \
	wait $$part || status=1; \
	if [ $$top_layout -eq 0 ]; then \
	  $(MAKE) -k signoff-top & top=$$!; \
	  $(MAKE) -k -j 2 own-checks || status=1; \
	  wait $$top || status=1; \
	  $(MAKE) worst-paths || status=1; \
	else \
	  echo "signoff: the top's layout failed, so its sign-off and the project's checks did not run"; \
	  status=1; \
	fi; \
	exit $$status

.PHONY: scan-shift-part scan-shift-top xcheck unit-part ci-unit fault-runs ci-fault-runs slvt-share latency-histogram throughput flat-timing worst-paths \
  signoff-part signoff-top own-checks signoff
