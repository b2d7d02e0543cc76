# HAND-OFF
# The views for chip integration, written from each level's final database into $(HANDOFF_DIR), and a manifest.
# HANDOFF_RUN names the run in the manifest, for example RUN=route-12.
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_RUN     ?= $(shell git describe --always --dirty 2>/dev/null || echo unknown)
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SPEF_OF_slow_1p08V_125C := slow
SPEF_OF_typ_1p20V_25C   := typical
SPEF_OF_fast_1p32V_m40C := fast
HANDOFF_WORK    := $(BUILD)/handoff_logs

define HANDOFF_RULES
$(1)_HANDOFF := $(HANDOFF_DIR)/$(1)

$$($(1)_HANDOFF)/$(1).gds: $$($(1)_DIR)/final.gds
	mkdir -p $$(dir $$@)
	cp $$< $$@

$$($(1)_HANDOFF)/$(1).v: $$($(1)_DIR)/final.odb
	mkdir -p $$(dir $$@)
	cp $$($(1)_DIR)/final.v $$@

# Constraints with the port budgets resolved on the extracted clock tree, one session a mode
$$($(1)_HANDOFF)/$(1)_%.sdc: $$($(1)_DIR)/final.odb $$($(1)_DIR)/scripts/parasitics/slow.spef constraints/$(1).%.sdc \
  scripts/handoff_views.tcl
	mkdir -p $$(dir $$@) $(HANDOFF_WORK)
	$$($(1)_ENV) THREADS=$(THREADS) HANDOFF_VIEW=sdc HANDOFF_TARGET=$$@ HANDOFF_SDC=constraints/$(1).$$*.sdc \
	  HANDOFF_SPEF=$$($(1)_DIR)/scripts/parasitics/slow.spef $(OPENROAD) -exit -no_splash \
	  -log $(HANDOFF_WORK)/$(1)_$$*_sdc.log scripts/handoff_views.tcl

$(1)_HANDOFF_COMMON := $$($(1)_HANDOFF)/$(1).gds $$($(1)_HANDOFF)/$(1).v \
                       $$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_HANDOFF)/$(1)_$$(corner).spef) \
                       $$(foreach mode,$(HANDOFF_MODES),$$($(1)_HANDOFF)/$(1)_$$(mode).sdc)
endef
$(foreach level,$(LEVELS),$(eval $(call HANDOFF_RULES,$(level))))

define HANDOFF_SPEF_RULE
$$($(1)_HANDOFF)/$(1)_$(2).spef: $$($(1)_DIR)/scripts/parasitics/$$(SPEF_OF_$(2)).spef
	mkdir -p $$(dir $$@)
	cp $$< $$@
endef
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_SPEF_RULE,$(level),$(corner)))))

# LANE VIEWS
# The lane's abstract and timing views are the ones that the top is built with, copied as the Makefile's view
# targets write them.
.PHONY: handoff handoff-gre_lane handoff-gre_top
handoff-gre_lane: $(gre_lane_HANDOFF_COMMON) abstract-gre_lane
	mkdir -p $(gre_lane_HANDOFF)
	rm -f $(gre_lane_HANDOFF)/*.lef $(gre_lane_HANDOFF)/*.lib
	cp $(gre_lane_DIR)/views/*.lef $(gre_lane_DIR)/views/*.lib $(gre_lane_HANDOFF)/

# TOP VIEWS
# One timing model a mode and corner, each in its own session with the lanes' views of that mode and corner.
top_view_name = gre_top_$(if $(filter func,$(1)),,$(1)_)$(2)
gre_top_HANDOFF_VIEWS := $(gre_top_HANDOFF)/gre_top.lef \
                         $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                           $(gre_top_HANDOFF)/$(call top_view_name,$(mode),$(corner)).lib))

# The abstract comes from the lane's own script: every layer obstructed over the outline, the signal pins notched out
# of it, and each signal pin's antenna areas.
$(gre_top_HANDOFF)/gre_top.lef: $(gre_top_DIR)/final.odb flow/abstract.tcl | abstract-gre_lane
	mkdir -p $(dir $@) $(HANDOFF_WORK) $(gre_top_DIR)/views
	$(gre_top_ENV) $(OPENROAD) -exit -no_splash -threads $(THREADS) -log $(HANDOFF_WORK)/gre_top_lef.log flow/abstract.tcl
	cp $(gre_top_DIR)/views/gre_top.lef $@

define TOP_LIBERTY_RULE
$(gre_top_HANDOFF)/$(call top_view_name,$(1),$(2)).lib: $(gre_top_DIR)/final.odb \
  $(gre_top_DIR)/scripts/parasitics/$(SPEF_OF_$(2)).spef constraints/gre_top.$(1).sdc scripts/handoff_views.tcl \
  | abstract-gre_lane
	mkdir -p $$(dir $$@) $(HANDOFF_WORK)
	$$(gre_top_ENV) MACRO_LIBS="$$(gre_top_SRAM_LIBS) $(gre_lane_DIR)/views/$$(call view_name,$(1),$(CORNER)).lib" \
	  THREADS=$(THREADS) HANDOFF_VIEW=lib HANDOFF_CORNER=$(2) HANDOFF_TARGET=$$@ HANDOFF_SDC=constraints/gre_top.$(1).sdc \
	  HANDOFF_SPEF=$(gre_top_DIR)/scripts/parasitics/$(SPEF_OF_$(2)).spef $(OPENROAD) -exit -no_splash \
	  -log $(HANDOFF_WORK)/$(call top_view_name,$(1),$(2))_lib.log scripts/handoff_views.tcl
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call TOP_LIBERTY_RULE,$(mode),$(corner)))))

handoff-gre_top: $(gre_top_HANDOFF_COMMON) $(gre_top_HANDOFF_VIEWS)

# MANIFEST
handoff: handoff-gre_lane handoff-gre_top
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --run '$(HANDOFF_RUN)' --modes $(HANDOFF_MODES) \
	  --corners $(HANDOFF_CORNERS)

# POWER, IR AND MBIST ON THE FINAL NETLISTS
# The top bench on the top's final netlist with the lane's in all four lanes: once with the SAIF trace and the kit's
# SRAM models, and once with one SRAM model that can read a bit stuck at 0.
GATE_DIR        := $(BUILD)/gates
GATE_BENCH      := $(GATE_DIR)/bench/obj/gate_bench
GATE_FAULT      := $(GATE_DIR)/fault_bench/obj/gate_bench
GATE_LIBERTY    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
GATE_INPUTS      = $(gre_top_FINAL_NETLIST) $(gre_lane_FINAL_NETLIST) tb/gre_top_tb.sv scripts/gate_bench.py \
                   scripts/power/activity_hook.sv scripts/clock_gate_cells.v
STUCK_MODELS    := tests/cases/mbist/stuck_bit_srams.v
GATE_BENCH_ARGS  = --top-netlist $(gre_top_FINAL_NETLIST) --lane-netlist $(gre_lane_FINAL_NETLIST) \
                   --liberty $(GATE_LIBERTY) --sram-models $(SRAM_MODELS) --jobs $(THREADS)

$(GATE_BENCH): $(GATE_INPUTS)
	@$(call RUN_CHECK,$(GATE_DIR)/bench.log,$(PYTHON) scripts/gate_bench.py $(GATE_BENCH_ARGS) --saif \
	  --work $(GATE_DIR)/bench)

$(GATE_FAULT): $(GATE_INPUTS) $(STUCK_MODELS)
	@$(call RUN_CHECK,$(GATE_DIR)/fault_bench.log,$(PYTHON) scripts/gate_bench.py $(GATE_BENCH_ARGS) \
	  --replace $(STUCK_MODELS) --work $(GATE_DIR)/fault_bench)

.PHONY: power-gates ir-map mbist-gates scan-shift-final handoff-checks
handoff-checks:
	status=0; \
	$(MAKE) power-gates || status=1; \
	$(MAKE) ir-map || status=1; \
	$(MAKE) mbist-gates || status=1; \
	$(MAKE) scan-shift-final || status=1; \
	exit $$status

# The four power runs side by side, each timer session on one thread.
power-gates: $(GATE_BENCH) $(gre_lane_CORNER_SPEFS) $(gre_top_CORNER_SPEFS)
	@$(call RUN_CHECK,$(GATE_DIR)/power.log,$(PYTHON) scripts/power.py --gate-sim $(GATE_BENCH) \
	  $(call SCRIPT_VIEWS,FINAL) --threads 1 --jobs $(THREADS) --out $(GATE_DIR)/power)

# From the full-load run of power-gates, which must come first.
ir-map:
	@$(call RUN_CHECK,$(GATE_DIR)/ir.log,$(PYTHON) scripts/ir_map.py --power $(GATE_DIR)/power/workload.instances.tsv \
	  --top-odb $(gre_top_FINAL_ODB) --lane-odb $(gre_lane_FINAL_ODB) --tech-lef $(TECH_LEF) \
	  --signoff $(BUILD)/signoff --jobs $(THREADS) --out $(GATE_DIR)/ir)

mbist-gates: $(GATE_BENCH) $(GATE_FAULT)
	@$(call RUN_CHECK,$(GATE_DIR)/mbist.log,$(PYTHON) scripts/mbist_gates.py --bench $(GATE_BENCH) \
	  --fault-bench $(GATE_FAULT) --out $(GATE_DIR)/mbist)

scan-shift-final:
	$(MAKE) scan-shift-gre_top CHECK_STAGE=final

# BAD INPUTS
# The IR script must fail with twenty times the full-load power, and the power script with the workload run standing
# in for idle.
GATE_FAULTS := $(GATE_DIR)/faults
.PHONY: handoff-checks-faults
handoff-checks-faults: $(GATE_BENCH)
	mkdir -p $(GATE_FAULTS)
	awk -F'\t' 'BEGIN { OFS = "\t" } NR > 1 { $$NF = 20 * $$NF } { print }' $(GATE_DIR)/power/workload.instances.tsv \
	  > $(GATE_FAULTS)/twenty_times.instances.tsv
	! $(PYTHON) scripts/ir_map.py --power $(GATE_FAULTS)/twenty_times.instances.tsv --top-odb $(gre_top_FINAL_ODB) \
	  --lane-odb $(gre_lane_FINAL_ODB) --tech-lef $(TECH_LEF) --jobs $(THREADS) --out $(GATE_FAULTS)/ir \
	  > $(GATE_FAULTS)/ir.log 2>&1
	grep '^IR FAIL' $(GATE_FAULTS)/ir.log
	! $(PYTHON) scripts/power.py --gate-sim $(GATE_BENCH) $(call SCRIPT_VIEWS,FINAL) --threads 1 --jobs $(THREADS) \
	  --runs workload workload one_lane mbist --out $(GATE_FAULTS)/power > $(GATE_FAULTS)/power.log 2>&1
	grep '^FAIL  idle standard-cell power at most 15% of full load: .* 100.0%' $(GATE_FAULTS)/power.log
	@echo "PASS hand-off script faults: IR and power each failed on their bad input"

# TOP OUTLINE AND PINS
# The top's outline and pin shapes against a reference abstract, for example the one that release 1.0.1's flow
# wrote: make lef-pins LEF_REFERENCE=path. The check must fail with the clk pin moved down by 0.42 um.
LEF_REFERENCE ?=
.PHONY: lef-pins lef-pins-fault
lef-pins: $(HANDOFF_DIR)/gre_top/gre_top.lef
	@test -n "$(LEF_REFERENCE)" || { echo "LEF PINS FAIL: no LEF_REFERENCE given"; exit 1; }
	$(PYTHON) scripts/lef_pins.py $(LEF_REFERENCE) $<

lef-pins-fault: $(HANDOFF_DIR)/gre_top/gre_top.lef
	mkdir -p $(GATE_FAULTS)
	awk '/^  PIN clk$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 -= 0.42; $$5 -= 0.42; pin = 0 } { print }' $< \
	  > $(GATE_FAULTS)/moved_clk.lef
	! $(PYTHON) scripts/lef_pins.py $< $(GATE_FAULTS)/moved_clk.lef > $(GATE_FAULTS)/lef_pins.log 2>&1
	grep '^  pin clk: shapes' $(GATE_FAULTS)/lef_pins.log
	grep '^LEF PINS FAIL' $(GATE_FAULTS)/lef_pins.log
