# FINAL VIEWS
# The back end's own netlist and SPEF of each level, so that no sign-off run has to come first. In the SPEF paths
# {corner} is slow, typical or fast, and {view} the full corner name, as a sign-off run names its parasitics. No rule
# leads from these files back to the flow.
gre_lane_FINAL_NETLIST ?= $(gre_lane_DIR)/final.v
gre_top_FINAL_NETLIST  ?= $(gre_top_DIR)/final.v
gre_lane_FINAL_SPEF    ?= $(gre_lane_DIR)/scripts/parasitics/{corner}.spef
gre_top_FINAL_SPEF     ?= $(gre_top_DIR)/scripts/parasitics/{corner}.spef
gre_lane_FINAL_ODB     ?= $(gre_lane_DIR)/final.odb
gre_top_FINAL_ODB      ?= $(gre_top_DIR)/final.odb

# PARASITICS BY CORNER
# The flow extracts once, at nominal. The sign-off command times the slow corner with 1.12 and the fast corner with
# 0.88 times the nominal capacitance and leaves resistance as it is, so the corner files scale the SPEF's
# capacitance unit alike.
SPEF_CORNERS := slow typical fast
SPEF_SCALE_slow    := 1.12
SPEF_SCALE_typical := 1
SPEF_SCALE_fast    := 0.88

define CORNER_SPEF_RULES
$(1)_CORNER_SPEFS := $$(foreach corner,$(SPEF_CORNERS),$$($(1)_DIR)/scripts/parasitics/$$(corner).spef)

$$($(1)_DIR)/scripts/parasitics/%.spef: $$($(1)_DIR)/final.spef
	mkdir -p $$(dir $$@)
	sed '0,/^\*C_UNIT 1 PF$$$$/s//*C_UNIT $$(SPEF_SCALE_$$*) PF/' $$< > $$@.part
	grep -m1 '^\*C_UNIT' $$@.part | grep -qx '\*C_UNIT $$(SPEF_SCALE_$$*) PF'
	mv $$@.part $$@
endef
$(foreach level,$(LEVELS),$(eval $(call CORNER_SPEF_RULES,$(level))))

SCRIPTS_DIR  := $(BUILD)/scripts
SCRIPT_VIEWS  = --top-netlist $(gre_top_$(1)_NETLIST) --lane-netlist $(gre_lane_$(1)_NETLIST) \
                --top-spef '$(gre_top_$(1)_SPEF)' --lane-spef '$(gre_lane_$(1)_SPEF)'

# PLACED STAND-INS
# Placed databases with estimated parasitics, while no level has a final database. Clocks stay ideal.
gre_lane_PLACED_NETLIST = $(gre_lane_DIR)/placed_views/gre_lane.v
gre_top_PLACED_NETLIST  = $(gre_top_DIR)/placed_views/gre_top.v
gre_lane_PLACED_SPEF    = $(gre_lane_DIR)/placed_views/gre_lane.spef
gre_top_PLACED_SPEF     = $(gre_top_DIR)/placed_views/gre_top.spef

.PHONY: placed-views
placed-views: $(gre_lane_PLACED_NETLIST) $(gre_top_PLACED_NETLIST)

define PLACED_VIEW_RULES
$$($(1)_PLACED_NETLIST): $$($(1)_DIR)/5_place.odb scripts/placed_views.tcl
	mkdir -p $$(dir $$@)
	$$($(1)_ENV) VIEW_DIR=$$(dir $$@) $(OPENROAD) -exit -no_splash -threads $(THREADS) \
	  -log $$($(1)_DIR)/logs/placed_views.log scripts/placed_views.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call PLACED_VIEW_RULES,$(level))))

# ACTIVITY SIMULATION
# The top bench under a hook that writes SAIF and can stop at the edges of the first MBIST run.
ACTIVITY_SIM := $(SCRIPTS_DIR)/activity/obj/activity_sim
ACTIVITY_RTL  = $(shell $(PYTHON) -c "import json, glob; \
                  print(' '.join(f for p in json.load(open('designs/gre_top.json'))['files'] for f in sorted(glob.glob(p))))")

$(ACTIVITY_SIM): $(ACTIVITY_RTL) tb/gre_top_tb.sv scripts/power/activity_hook.sv scripts/clock_gate_cells.v scripts/power/trace.vlt
	rm -rf $(SCRIPTS_DIR)/activity/obj
	mkdir -p $(SCRIPTS_DIR)/activity
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --trace-saif -DFUNCTIONAL --top-module activity_hook \
	  -j $(THREADS) --build-jobs $(THREADS) -Mdir $(SCRIPTS_DIR)/activity/obj -o activity_sim scripts/power/trace.vlt \
	  scripts/clock_gate_cells.v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(foreach macro,256x32 256x64 256x16,$(SRAM_DIR)/verilog/RM_IHPSG13_1P_$(macro)_c2_bm_bist.v) \
	  $(ACTIVITY_RTL) tb/gre_top_tb.sv scripts/power/activity_hook.sv > $(SCRIPTS_DIR)/activity/build.log 2>&1

# OWN SIGN-OFF SCRIPTS
# Flat timing of the hierarchy, power ratios, and clock trees with the floorplan targets, on the final views.
.PHONY: timing-scripts flat-timing power-ratios clock-tree
timing-scripts: flat-timing power-ratios clock-tree

flat-timing: $(gre_lane_CORNER_SPEFS) $(gre_top_CORNER_SPEFS)
	$(PYTHON) scripts/flat_timing.py $(call SCRIPT_VIEWS,FINAL) --threads $(THREADS) --out $(SCRIPTS_DIR)/flat_timing

power-ratios: $(ACTIVITY_SIM) $(gre_lane_CORNER_SPEFS) $(gre_top_CORNER_SPEFS)
	$(PYTHON) scripts/power.py --sim $(ACTIVITY_SIM) $(call SCRIPT_VIEWS,FINAL) --threads $(THREADS) \
	  --out $(SCRIPTS_DIR)/power

clock-tree: $(gre_lane_CORNER_SPEFS) $(gre_top_CORNER_SPEFS)
	$(PYTHON) scripts/clock_tree.py $(call SCRIPT_VIEWS,FINAL) --top-odb $(gre_top_FINAL_ODB) \
	  --lane-odb $(gre_lane_FINAL_ODB) --lane-placed-odb $(gre_lane_DIR)/5_place.odb --threads $(THREADS) \
	  --out $(SCRIPTS_DIR)/clock_tree

# The lane alone, while the top has no final files. Its figures do not judge the hierarchy.
LANE_VIEWS = --lane-netlist $(gre_lane_FINAL_NETLIST) --lane-spef '$(gre_lane_FINAL_SPEF)'
.PHONY: timing-scripts-gre_lane flat-timing-gre_lane power-gre_lane clock-tree-gre_lane
timing-scripts-gre_lane: flat-timing-gre_lane power-gre_lane clock-tree-gre_lane

flat-timing-gre_lane: $(gre_lane_CORNER_SPEFS)
	$(PYTHON) scripts/flat_timing.py $(LANE_VIEWS) --threads $(THREADS) --out $(SCRIPTS_DIR)/gre_lane/flat_timing

power-gre_lane: $(ACTIVITY_SIM) $(gre_lane_CORNER_SPEFS)
	$(PYTHON) scripts/power.py --sim $(ACTIVITY_SIM) $(LANE_VIEWS) --threads $(THREADS) \
	  --out $(SCRIPTS_DIR)/gre_lane/power

clock-tree-gre_lane: $(gre_lane_CORNER_SPEFS)
	$(PYTHON) scripts/clock_tree.py $(LANE_VIEWS) --lane-odb $(gre_lane_FINAL_ODB) --lane-placed-odb $(gre_lane_DIR)/5_place.odb \
	  --threads $(THREADS) \
	  --out $(SCRIPTS_DIR)/gre_lane/clock_tree

# The same scripts on the placed stand-ins. Each is expected to fail there, so make keeps going.
.PHONY: timing-scripts-placed
timing-scripts-placed: placed-views $(ACTIVITY_SIM)
	-$(PYTHON) scripts/flat_timing.py $(call SCRIPT_VIEWS,PLACED) --ideal-clocks --threads $(THREADS) \
	  --out $(SCRIPTS_DIR)/placed/flat_timing
	-$(PYTHON) scripts/power.py --sim $(ACTIVITY_SIM) $(call SCRIPT_VIEWS,PLACED) --ideal-clocks --threads $(THREADS) \
	  --out $(SCRIPTS_DIR)/placed/power
	-$(PYTHON) scripts/clock_tree.py $(call SCRIPT_VIEWS,PLACED) --top-odb $(gre_top_DIR)/5_place.odb \
	  --lane-odb $(gre_lane_DIR)/5_place.odb --threads $(THREADS) --out $(SCRIPTS_DIR)/placed/clock_tree

# BAD INPUTS
# Each script must reject a known bad input: a lane SPEF that lacks the first 50 nets, the workload run standing in
# for idle, the top with its north-east lane moved 10 um east, which widens the north channel past 30 um, and a lane
# whose clk reaches its tree through five delay cells. They run on the placed stand-ins, or with FAULT_VIEWS=FINAL on
# the final views.
FAULT_VIEWS ?= PLACED
FAULTS_DIR  := $(SCRIPTS_DIR)/faults
gre_lane_PLACED_ODB = $(gre_lane_DIR)/5_place.odb
gre_top_PLACED_ODB  = $(gre_top_DIR)/5_place.odb
FAULT_CLOCKS = $(if $(filter PLACED,$(FAULT_VIEWS)),--ideal-clocks)
FAULT_INPUTS = $(if $(filter PLACED,$(FAULT_VIEWS)),placed-views,$(gre_lane_CORNER_SPEFS) $(gre_top_CORNER_SPEFS))

.PHONY: timing-scripts-faults
timing-scripts-faults: $(FAULT_INPUTS) $(ACTIVITY_SIM)
	mkdir -p $(FAULTS_DIR)
	awk '/^\*D_NET/ { count++; skip = count <= 50 } !skip { print } /^\*END/ { skip = 0 }' \
	  $(subst {corner},slow,$(gre_lane_$(FAULT_VIEWS)_SPEF)) > $(FAULTS_DIR)/gre_lane.spef
	! $(PYTHON) scripts/flat_timing.py --top-netlist $(gre_top_$(FAULT_VIEWS)_NETLIST) \
	  --lane-netlist $(gre_lane_$(FAULT_VIEWS)_NETLIST) --top-spef '$(gre_top_$(FAULT_VIEWS)_SPEF)' \
	  --lane-spef $(FAULTS_DIR)/gre_lane.spef $(FAULT_CLOCKS) --threads $(THREADS) --out $(FAULTS_DIR)/flat_timing \
	  > $(FAULTS_DIR)/flat_timing.log 2>&1
	grep -q 'loaded nets without parasitics' $(FAULTS_DIR)/flat_timing.log
	grep '^FLAT TIMING FAIL' $(FAULTS_DIR)/flat_timing.log
	! $(PYTHON) scripts/power.py --sim $(ACTIVITY_SIM) $(call SCRIPT_VIEWS,$(FAULT_VIEWS)) $(FAULT_CLOCKS) \
	  --threads $(THREADS) --runs workload workload one_lane mbist --out $(FAULTS_DIR)/power > $(FAULTS_DIR)/power.log 2>&1
	grep '^FAIL  idle standard-cell power at most 15% of full load: .* 100.0%' $(FAULTS_DIR)/power.log
	printf '%s\n' 'read_db $(gre_top_$(FAULT_VIEWS)_ODB)' \
	  'set lane [[ord::get_db_block] findInst u_lane1]' \
	  '$$lane setPlacementStatus PLACED' \
	  'set location [$$lane getLocation]' \
	  'set step [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]' \
	  '$$lane setLocation [expr {[lindex $$location 0] + $$step}] [lindex $$location 1]' \
	  'write_db $(FAULTS_DIR)/moved_lane.odb' > $(FAULTS_DIR)/move_lane.tcl
	$(OPENROAD) -no_init -no_splash -exit $(FAULTS_DIR)/move_lane.tcl
	! $(PYTHON) scripts/clock_tree.py $(call SCRIPT_VIEWS,$(FAULT_VIEWS)) --top-odb $(FAULTS_DIR)/moved_lane.odb \
	  --lane-odb $(gre_lane_$(FAULT_VIEWS)_ODB) --threads $(THREADS) --out $(FAULTS_DIR)/clock_tree \
	  > $(FAULTS_DIR)/clock_tree.log 2>&1
	grep 'FAIL  channel between u_lane0 and u_lane1 is 39.76 um' $(FAULTS_DIR)/clock_tree.log
	$(MAKE) taps-fault insertion-fault

# The top's grid with one VDD tap taken off the north edge
.PHONY: taps-fault
taps-fault: $(gre_top_DIR)/3_pdn.odb
	mkdir -p $(FAULTS_DIR)
	printf '%s\n' 'read_db $(gre_top_DIR)/3_pdn.odb' \
	  'set die [[ord::get_db_block] getDieArea]' \
	  'foreach pin [[[ord::get_db_block] findBTerm VDD] getBPins] { if {[[lindex [$$pin getBoxes] 0] yMax] == [$$die yMax]} { odb::dbBPin_destroy $$pin ; break } }' \
	  'write_db $(FAULTS_DIR)/missing_tap.odb' > $(FAULTS_DIR)/remove_tap.tcl
	$(OPENROAD) -no_init -no_splash -exit $(FAULTS_DIR)/remove_tap.tcl
	! $(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py gre_top $(FAULTS_DIR)/missing_tap.odb \
	  > $(FAULTS_DIR)/missing_tap.log 2>&1
	grep '^FAIL  VDD: 4 taps on the north edge, 5 required' $(FAULTS_DIR)/missing_tap.log

# The lane alone with five sg13g2_dlygate4sd3_1 in series between its clk port and the loads of that port, at least
# 3 ns at slow whatever the tree. The SPEF copies give the port's old net to the new net behind the chain, so that
# they still match the netlist. The chain's own nets have no parasitics and are reported as such.
.PHONY: insertion-fault
insertion-fault: $(if $(filter PLACED,$(FAULT_VIEWS)),$(gre_lane_PLACED_NETLIST),$(gre_lane_CORNER_SPEFS))
	mkdir -p $(FAULTS_DIR)
	awk '/^ *input clk;$$/ { print; print " wire clock_delay_1, clock_delay_2, clock_delay_3, clock_delay_4, clk_late;"; next } \
	  /^endmodule/ { for (stage = 1; stage <= 5; stage++) printf " sg13g2_dlygate4sd3_1 clock_delay_cell_%d (.A(%s), .X(%s));\n", \
	    stage, stage == 1 ? "clk" : "clock_delay_" (stage - 1), stage == 5 ? "clk_late" : "clock_delay_" stage } \
	  { gsub(/\(clk\)/, "(clk_late)"); print }' $(gre_lane_$(FAULT_VIEWS)_NETLIST) > $(FAULTS_DIR)/delayed_clock.v
	$(foreach corner,slow fast,awk '/^\*[0-9]+ clk$$/ { net = $$1; $$2 = "clk_late" } \
	  /^\*D_NET / { inside = $$2 == net || $$2 == "clk"; if ($$2 == "clk") $$2 = "clk_late" } \
	  inside && $$1 == "*P" && $$2 == "clk" { $$0 = "*I clock_delay_cell_5:X O" } \
	  inside && /^[0-9]+ / { for (field = 2; field <= NF; field++) if ($$field == "clk") $$field = "clock_delay_cell_5:X" } \
	  { print }' $(subst {corner},$(corner),$(gre_lane_$(FAULT_VIEWS)_SPEF)) > $(FAULTS_DIR)/delayed_clock.$(corner).spef &&) true
	! $(PYTHON) scripts/clock_tree.py --lane-netlist $(FAULTS_DIR)/delayed_clock.v \
	  --lane-spef '$(FAULTS_DIR)/delayed_clock.{corner}.spef' --lane-odb $(gre_lane_$(FAULT_VIEWS)_ODB) \
	  --lane-placed-odb $(gre_lane_PLACED_ODB) --threads $(THREADS) --out $(FAULTS_DIR)/delayed_clock \
	  > $(FAULTS_DIR)/delayed_clock.log 2>&1
	grep '^FAIL  clk insertion of gre_lane alone at most 2.50 ns at slow' $(FAULTS_DIR)/delayed_clock.log

# The lane alone: its slow-corner SPEF without the first 50 nets, for timing and for power, and a copy of its final
# database with one SRAM turned away from the logic.
LANE_FAULTS_DIR := $(SCRIPTS_DIR)/gre_lane/faults
.PHONY: timing-scripts-faults-gre_lane
timing-scripts-faults-gre_lane: $(gre_lane_CORNER_SPEFS) $(ACTIVITY_SIM)
	mkdir -p $(LANE_FAULTS_DIR)
	awk '/^\*D_NET/ { count++; skip = count <= 50 } !skip { print } /^\*END/ { skip = 0 }' \
	  $(subst {corner},slow,$(gre_lane_FINAL_SPEF)) > $(LANE_FAULTS_DIR)/gre_lane.spef
	! $(PYTHON) scripts/flat_timing.py --lane-netlist $(gre_lane_FINAL_NETLIST) --lane-spef $(LANE_FAULTS_DIR)/gre_lane.spef \
	  --threads $(THREADS) --out $(LANE_FAULTS_DIR)/flat_timing > $(LANE_FAULTS_DIR)/flat_timing.log 2>&1
	grep -q 'loaded nets without parasitics' $(LANE_FAULTS_DIR)/flat_timing.log
	grep '^FLAT TIMING FAIL' $(LANE_FAULTS_DIR)/flat_timing.log
	! $(PYTHON) scripts/power.py --sim $(ACTIVITY_SIM) --lane-netlist $(gre_lane_FINAL_NETLIST) \
	  --lane-spef $(LANE_FAULTS_DIR)/gre_lane.spef --threads $(THREADS) --out $(LANE_FAULTS_DIR)/power \
	  > $(LANE_FAULTS_DIR)/power.log 2>&1
	grep -q 'loaded nets without parasitics' $(LANE_FAULTS_DIR)/power.log
	grep '^POWER FAIL' $(LANE_FAULTS_DIR)/power.log
	printf '%s\n' 'read_db $(gre_lane_FINAL_ODB)' \
	  'foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] isBlock]} { $$inst setPlacementStatus PLACED ; $$inst setOrient MX ; $$inst setPlacementStatus FIRM ; break } }' \
	  'write_db $(LANE_FAULTS_DIR)/turned_sram.odb' > $(LANE_FAULTS_DIR)/turn_sram.tcl
	$(OPENROAD) -no_init -no_splash -exit $(LANE_FAULTS_DIR)/turn_sram.tcl
	! $(PYTHON) scripts/clock_tree.py $(LANE_VIEWS) --lane-odb $(LANE_FAULTS_DIR)/turned_sram.odb --threads $(THREADS) \
	  --out $(LANE_FAULTS_DIR)/clock_tree > $(LANE_FAULTS_DIR)/clock_tree.log 2>&1
	grep '^FAIL .* is R0 with its pins facing into the lane (MX)' $(LANE_FAULTS_DIR)/clock_tree/gre_lane_floorplan.log
	grep '^CLOCK TREE AND FLOORPLAN FAIL' $(LANE_FAULTS_DIR)/clock_tree.log
	@echo "PASS lane timing script faults: flat timing, power and clock tree each failed on their bad input"
