# Power estimate of a placed, clock-tree, globally routed or final database,
# on the testbench's workload run at the sign-off period, at TT. Included at
# the end of the Makefile.
#
#   make power-estimate-part STAGE=4_place
#   make power-estimate-top STAGE=6_groute

POWER = $(BUILD)/power
STAGE ?= 4_place
POWER_PLUSARGS = +test=workload +period_ns=0.941

# Parasitics of each stage
POWER_PARASITICS_4_place = placement
POWER_PARASITICS_5_cts = placement
POWER_PARASITICS_6_groute = global_routing
POWER_PARASITICS_6_final = spef

# The level's netlist stands in for its RTL, and the rest of the chip is RTL.
# The bench reaches the partition as pimc_tb.dut.u_part0.
pimc_part_POWER_INSTANCE = pimc_tb.dut.u_part0
pimc_top_POWER_INSTANCE = pimc_tb.dut
# The top's partitions are RTL in its run and are left out of its dump.
pimc_top_POWER_SKIP = pimc_tb.dut.u_part*
pimc_part_POWER_RTL = $(COMMON_RTL) $(MEM_RTL) $(TOP_RTL)
pimc_top_POWER_RTL = $(COMMON_RTL) $(MEM_RTL) $(PART_RTL)
POWER_MODELS = $(MEM_MODELS) tests/unit/part/ICGx1_ASAP7_75t_R.sv

# The top reads the partition's typical view where it exists. That view has
# no power, so the partitions count with their own estimate.
pimc_part_POWER_LIBS = $(LIB_TT) $(call macro_libs,pimc_part)
pimc_top_POWER_LIBS = $(LIB_TT) $(call macro_libs,pimc_top) $(wildcard $(PART_VIEWS)/pimc_part_TT.lib)

# The database is read as it stands and never rebuilt from here: the layout
# targets are stamped with THREADS, and a dependency on them would start a
# new placement whenever THREADS differs from the build's.
define power_level
power-estimate-$(1):
	@[ -n "$$(POWER_PARASITICS_$$(STAGE))" ] || { echo "FAIL STAGE=$$(STAGE): use 4_place, 5_cts, 6_groute or 6_final"; exit 1; }
	@[ -f $(BUILD)/$(1)/$$(STAGE).odb ] || { echo "FAIL no $(BUILD)/$(1)/$$(STAGE).odb"; exit 1; }
	@[ $$(STAGE) != 6_final ] || [ -f $(BUILD)/$(1)/6_final.spef ] || { echo "FAIL no $(BUILD)/$(1)/6_final.spef"; exit 1; }
	@mkdir -p $(POWER)/$(1)/$$(STAGE)
	@echo "$(1) $$(STAGE): netlist"
	@DATABASE=$(BUILD)/$(1)/$$(STAGE).odb NETLIST=$(POWER)/$(1)/$$(STAGE)/netlist.v \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/power/netlist.tcl \
	  > $(POWER)/$(1)/$$(STAGE)/netlist.log 2>&1 || { tail -n 20 $(POWER)/$(1)/$$(STAGE)/netlist.log; exit 1; }
	@echo "$(1) $$(STAGE): workload simulation"
	@$(PYTHON) flow/power/activity.py --netlist $(POWER)/$(1)/$$(STAGE)/netlist.v \
	  --instance $($(1)_POWER_INSTANCE) --work $(POWER)/$(1)/$$(STAGE)/sim \
	  --liberty $(LIB_TT) --sources $($(1)_POWER_RTL) $(POWER_MODELS) tb/pimc_tb.sv \
	  $(if $($(1)_POWER_SKIP),--skip "$($(1)_POWER_SKIP)") --plusargs "$(POWER_PLUSARGS)" --threads $(THREADS)
	@echo "$(1) $$(STAGE): power"
	@$(PYTHON) flow/power/power.py --level $(1) --stage $$(STAGE) \
	  --database $(BUILD)/$(1)/$$(STAGE).odb --parasitics $$(POWER_PARASITICS_$$(STAGE)) \
	  $$(if $$(filter spef,$$(POWER_PARASITICS_$$(STAGE))),--spef $(BUILD)/$(1)/6_final.spef) --sdc flow/sdc/$(1).sdc \
	  --activity $(POWER)/$(1)/$$(STAGE)/sim/activity.saif --scope $(subst .,/,$($(1)_POWER_INSTANCE)) \
	  --liberty $($(1)_POWER_LIBS) --out $(POWER)/$(1)/$$(STAGE) --threads $(THREADS)
endef

$(foreach level,$(LEVELS),$(eval $(call power_level,$(level))))

power-estimate-part: power-estimate-pimc_part
power-estimate-top: power-estimate-pimc_top

.PHONY: power-estimate-part power-estimate-top $(foreach level,$(LEVELS),power-estimate-$(level))
