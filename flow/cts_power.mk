# CLOCK-TREE POWER
# A level's clock-tree database at the typical corner, with the top bench's full-load workload as activity (the lane
# takes that of u_lane0). The database is read as it stands, so make cts-<level> comes first. CTS_POWER_ODB judges
# another database and CTS_POWER_OUT moves the results, one level at a time. The top counts each lane at the lane's
# own estimate when CTS_POWER_LANE names one, by default the lane's last result.
CTS_POWER_CORNER := typ_1p20V_25C
CTS_POWER_LANE   ?= $(wildcard $(SCRIPTS_DIR)/gre_lane/cts_power/cts_power.json)
cts_power_libs    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CTS_POWER_CORNER).lib \
                    $(subst _$(CORNER).lib,_$(CTS_POWER_CORNER).lib,$($(1)_MACRO_LIBS))
CTS_POWER         = PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/cts_power.py
cts_power_args    = --level $(1) --odb $(or $(CTS_POWER_ODB),$($(1)_DIR)/6_cts.odb) --sdc constraints/$(1).func.sdc \
                    --liberty $(call cts_power_libs,$(1)) --sim $(ACTIVITY_SIM) --threads $(THREADS)

define CTS_POWER_RULE
.PHONY: cts-power-$(1)
cts-power-$(1): $(ACTIVITY_SIM)
	$(CTS_POWER) $$(call cts_power_args,$(1)) --out $$(or $$(CTS_POWER_OUT),$(SCRIPTS_DIR)/$(1)/cts_power) \
	  $(if $(filter gre_top,$(1)),$$(if $$(CTS_POWER_LANE),--lane-estimate $$(CTS_POWER_LANE)))
endef
$(foreach level,$(LEVELS),$(eval $(call CTS_POWER_RULE,$(level))))

# The lane read with the activity of the whole design in place of u_lane0's, so that few of its registers find
# their nets and the annotation share must fail.
CTS_POWER_FAULT := $(SCRIPTS_DIR)/gre_lane/cts_power_fault
.PHONY: cts-power-fault
cts-power-fault: $(ACTIVITY_SIM)
	mkdir -p $(CTS_POWER_FAULT)
	! $(CTS_POWER) $(call cts_power_args,gre_lane) --scope activity_hook.bench.dut \
	  --out $(CTS_POWER_FAULT) > $(CTS_POWER_FAULT).log 2>&1
	grep '^  activity for [0-9]* of [0-9]* registers, under 95%' $(CTS_POWER_FAULT).log
	grep '^CTS POWER FAIL gre_lane' $(CTS_POWER_FAULT).log
