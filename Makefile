include flow/config.mk flow/gre_lane.mk flow/gre_top.mk

LEVELS   := gre_lane gre_top
BUILD    := build
SDC_MODE := func

.PHONY: all place FORCE
all: place-gre_top
place: place-gre_lane place-gre_top
FORCE:

# Each stage has a stamp holding the hashes of its inputs. The stamp is
# rewritten only when a hash changes, so a stage reruns on a change of content
# and never on a date alone.
STAMP = $(PYTHON) flow/stamp.py

define LEVEL_RULES
$(1)_DIR   := $(BUILD)/$(1)
$(1)_RTL    = $$(shell $(PYTHON) flow/rtl_files.py $(1) rtl $$($(1)_FILES))
$(1)_SDC   ?= constraints/$(1).$(SDC_MODE).sdc
$(1)_MACRO_LEFS = $$(foreach macro,$$($(1)_MACROS),$(SRAM_DIR)/lef/$$(macro).lef) \
                  $$(foreach block,$$($(1)_BLOCKS),$(BUILD)/$$(block)/views/$$(block).lef)
$(1)_SRAM_LIBS  = $$(foreach macro,$$($(1)_MACROS),$(SRAM_DIR)/lib/$$(macro)_$(CORNER).lib)
# Synthesis reads the hardened blocks' SRAMs too, as their RTL is elaborated
$(1)_SYNTH_LIBS = $$(sort $$($(1)_SRAM_LIBS) $$(foreach block,$$($(1)_BLOCKS),$$($$(block)_SRAM_LIBS)))
$(1)_MACRO_LIBS = $$($(1)_SRAM_LIBS) \
                  $$(foreach block,$$($(1)_BLOCKS),$(BUILD)/$$(block)/views/$$(block)_$(CORNER).lib)
$(1)_DENSITY = $$(or $$($(1)_PLACE_DENSITY),$(PLACE_DENSITY))
$(1)_ENV    = DESIGN=$(1) OUT_DIR=$$($(1)_DIR) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(CORNER) PLACE_DENSITY=$$($(1)_DENSITY) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) CELL_LIB=$(CELL_LIB) \
              MACRO_LEFS="$$($(1)_MACRO_LEFS)" MACRO_LIBS="$$($(1)_MACRO_LIBS)" SDC_FILE=$$($(1)_SDC) \
              THREADS=$(THREADS) $$($(1)_FLOW_ENV)

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) global_place-$(1) place-$(1) clean-$(1)
synth-$(1): $$($(1)_DIR)/1_synth.v
floorplan-$(1): $$($(1)_DIR)/2_floorplan.odb
pdn-$(1): $$($(1)_DIR)/3_pdn.odb
global_place-$(1): $$($(1)_DIR)/4_global_place.odb
place-$(1): $$($(1)_DIR)/5_place.odb $$($(1)_DIR)/placed.png

# SYNTHESIS
$$($(1)_DIR)/1_synth.stamp: FORCE
	@$(STAMP) $$@ --files $$($(1)_RTL) flow/yosys/synth.tcl flow/cell_count.py $(CELL_LIB) $(ABC_SCRIPT) $(ADDER_MAP) \
	  $$($(1)_SYNTH_LIBS) --values "blackboxes=$$($(1)_BLOCKS)" "period=$(CLOCK_PERIOD_PS)" "gate=$(GATE_MIN_FLOPS)"
$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/1_synth.stamp
	mkdir -p $$($(1)_DIR)/logs
	$$($(1)_ENV) MACRO_LIBS="$$($(1)_SYNTH_LIBS)" RTL_FILES="$$($(1)_RTL)" BLACKBOXES="$$($(1)_BLOCKS)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  ABC_SCRIPT=$(ABC_SCRIPT) ADDER_MAP=$(ADDER_MAP) GATE_MIN_FLOPS=$(GATE_MIN_FLOPS) TMPDIR=/tmp \
	  $(YOSYS) -q -l $$($(1)_DIR)/logs/1_synth.log -c flow/yosys/synth.tcl
	$(PYTHON) flow/cell_count.py $$($(1)_DIR)/synth_stat.json $(CELL_LIB) > $$($(1)_DIR)/synth_cells.txt
	cat $$($(1)_DIR)/synth_cells.txt

# FLOORPLAN
$$($(1)_DIR)/2_floorplan.stamp: $$($(1)_DIR)/1_synth.v FORCE
	@$(STAMP) $$@ --files $$($(1)_DIR)/1_synth.v flow/floorplan_$(1).py flow/floorplan.py flow/open.tcl \
	  $$($(1)_MACRO_LEFS)
$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/2_floorplan.stamp
	$$($(1)_ENV) $(OPENROAD) -exit -no_splash -threads $(THREADS) -python -log $$($(1)_DIR)/logs/2_floorplan.log \
	  flow/floorplan_$(1).py

# POWER GRID
$$($(1)_DIR)/3_pdn.stamp: $$($(1)_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $$@ --files $$($(1)_DIR)/2_floorplan.odb flow/pdn.tcl flow/pdn_$(1).tcl flow/pdn_straps.tcl flow/open.tcl
$$($(1)_DIR)/3_pdn.odb: $$($(1)_DIR)/3_pdn.stamp
	$$($(1)_ENV) $(OPENROAD) -exit -no_splash -threads $(THREADS) -log $$($(1)_DIR)/logs/3_pdn.log flow/pdn.tcl

# GLOBAL PLACEMENT AND SCAN
$$($(1)_DIR)/4_global_place.stamp: $$($(1)_DIR)/3_pdn.odb FORCE
	@$(STAMP) $$@ --files $$($(1)_DIR)/3_pdn.odb $$($(1)_SDC) flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/locations.tcl flow/open.tcl \
	  $$($(1)_MACRO_LIBS) --values "density=$$($(1)_DENSITY)" 'env=$$($(1)_FLOW_ENV)'
$$($(1)_DIR)/4_global_place.odb: $$($(1)_DIR)/4_global_place.stamp
	$$($(1)_ENV) $(OPENROAD) -exit -no_splash -threads $(THREADS) -log $$($(1)_DIR)/logs/4_global_place.log \
	  flow/global_place.tcl

# PLACEMENT REPAIR AND DETAILED PLACEMENT
$$($(1)_DIR)/5_place.stamp: $$($(1)_DIR)/4_global_place.odb FORCE
	@$(STAMP) $$@ --files $$($(1)_DIR)/4_global_place.odb $$($(1)_SDC) flow/place.tcl flow/repair.tcl flow/open.tcl \
	  flow/reset_tree.tcl flow/locations.tcl $$($(1)_MACRO_LIBS) --values 'env=$$($(1)_FLOW_ENV)'
$$($(1)_DIR)/5_place.odb: $$($(1)_DIR)/5_place.stamp
	$$($(1)_ENV) $(OPENROAD) -exit -no_splash -threads $(THREADS) -log $$($(1)_DIR)/logs/5_place.log flow/place.tcl

$$($(1)_DIR)/placed.png: $$($(1)_DIR)/5_place.odb flow/picture.py
	$$($(1)_ENV) $(OPENROAD) -exit -no_splash -python -log $$($(1)_DIR)/logs/picture_def.log flow/write_def.py \
	  $$($(1)_DIR)/5_place.odb $$($(1)_DIR)/5_place.def
	$(KLAYOUT) -zz -r flow/picture.py -rd source=$$($(1)_DIR)/5_place.def -rd out=$$@ \
	  -rd lefs="$$(abspath $(TECH_LEF) $(CELL_LEF) $$($(1)_MACRO_LEFS))"

# The clock network from the pin to the leaf buffers, at the clock tree stage
$$($(1)_DIR)/clock.png: $$($(1)_DIR)/6_cts.odb flow/clock_segments.tcl flow/clock_picture.py
	$$($(1)_ENV) ODB=$$($(1)_DIR)/6_cts.odb SEGMENTS=$$($(1)_DIR)/clock_segments.txt $(OPENROAD) -exit -no_splash \
	  -log $$($(1)_DIR)/logs/clock_picture.log flow/clock_segments.tcl
	$(KLAYOUT) -zz -r flow/clock_picture.py -rd segments=$$($(1)_DIR)/clock_segments.txt -rd out=$$@

$$($(1)_DIR)/routed.png: $$($(1)_DIR)/final.odb flow/picture.py
	$(KLAYOUT) -zz -r flow/picture.py -rd source=$$($(1)_DIR)/final.def -rd out=$$@ \
	  -rd lefs="$$(abspath $(TECH_LEF) $(CELL_LEF) $$($(1)_MACRO_LEFS))"

# Spare groups and decap marked on the routed level
$$($(1)_DIR)/base.png: $$($(1)_DIR)/final.odb flow/base_picture.py
	$(KLAYOUT) -zz -r flow/base_picture.py -rd source=$$($(1)_DIR)/final.def -rd out=$$@ \
	  -rd lefs="$$(abspath $(TECH_LEF) $(CELL_LEF) $$($(1)_MACRO_LEFS))"

clean-$(1):
	rm -rf $$($(1)_DIR)
endef
$(foreach level,$(LEVELS),$(eval $(call LEVEL_RULES,$(level))))
include flow/backend.mk
include flow/scripts.mk
include flow/scripts_timing.mk
include flow/cts_power.mk
include flow/handoff.mk
include flow/decap.mk
include flow/spares.mk
include flow/eco_metal.mk

# LANE VIEWS FOR THE TOP
# Built from the routed lane and its extracted parasitics, one session for
# each mode and corner, so that each view keeps its own corner's arcs.
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES   := func shift
# The top's flow times the functional mode, so those views keep the corner's name alone
view_name = gre_lane_$(if $(filter func,$(1)),,$(1)_)$(2)
LANE_VIEW_FILES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(gre_lane_DIR)/views/$(call view_name,$(mode),$(corner)).lib))

.PHONY: abstract-gre_lane
abstract-gre_lane: $(LANE_VIEW_FILES) $(gre_lane_DIR)/views/gre_lane.lef $(gre_lane_DIR)/final.gds

$(gre_lane_DIR)/views.stamp: $(gre_lane_DIR)/final.odb FORCE
	@$(STAMP) $@ --files $(gre_lane_DIR)/final.odb $(gre_lane_DIR)/final.spef $(foreach mode,$(VIEW_MODES),constraints/gre_lane.$(mode).sdc) \
	  flow/abstract.tcl flow/timing_model.tcl flow/parasitics.tcl flow/open.tcl $(CELL_LEF) $(gre_lane_MACRO_LEFS)

$(gre_lane_DIR)/views/gre_lane.lef: $(gre_lane_DIR)/views.stamp
	mkdir -p $(dir $@)
	$(gre_lane_ENV) $(OPENROAD) -exit -no_splash -threads $(THREADS) -log $(gre_lane_DIR)/logs/abstract.log flow/abstract.tcl

# The corner's scaled SPEF is written by the final stage with final.spef
define LANE_VIEW_RULE
$(gre_lane_DIR)/views/$(call view_name,$(1),$(2)).lib: $(gre_lane_DIR)/views.stamp
	mkdir -p $$(dir $$@)
	$(gre_lane_ENV) SDC_FILE=constraints/gre_lane.$(1).sdc VIEW_CORNER=$(2) VIEW_NAME=$(call view_name,$(1),$(2)) \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) -log $(gre_lane_DIR)/logs/timing_model_$(1)_$(2).log flow/timing_model.tcl
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call LANE_VIEW_RULE,$(mode),$(corner)))))

$(gre_top_DIR)/2_floorplan.stamp: abstract-gre_lane

# LANE SIZE AGAINST CMACS
# Synthesised from a scratch copy of rtl/ with the package's localparam changed.
CMACS_VALUES := 1 2 3
.PHONY: cells-gre_lane
cells-gre_lane: $(foreach count,$(CMACS_VALUES),$(gre_lane_DIR)/cmacs$(count)/synth_cells.txt)
	@for count in $(CMACS_VALUES); do echo "CMACS = $$count"; cat $(gre_lane_DIR)/cmacs$$count/synth_cells.txt; done \
	  | tee $(gre_lane_DIR)/cmacs_cells.txt

$(gre_lane_DIR)/cmacs%/synth_cells.txt: FORCE
	mkdir -p $(gre_lane_DIR)/cmacs$*/rtl $(gre_lane_DIR)/cmacs$*/logs
	rsync -a --delete rtl/ $(gre_lane_DIR)/cmacs$*/rtl/
	sed -i -E 's/(localparam[[:space:]]+int[[:space:]]+CMACS[[:space:]]*=[[:space:]]*)[0-9]+/\1$*/' \
	  $(gre_lane_DIR)/cmacs$*/rtl/gre_lane_pkg.sv
	grep -Eq 'localparam[[:space:]]+int[[:space:]]+CMACS[[:space:]]*=[[:space:]]*$*;' $(gre_lane_DIR)/cmacs$*/rtl/gre_lane_pkg.sv
	$(STAMP) $(gre_lane_DIR)/cmacs$*/synth.stamp --files $$($(PYTHON) flow/rtl_files.py gre_lane $(gre_lane_DIR)/cmacs$*/rtl/ $(gre_lane_FILES)) \
	  flow/yosys/synth.tcl flow/cell_count.py $(CELL_LIB) $(ABC_SCRIPT) $(ADDER_MAP) --values "period=$(CLOCK_PERIOD_PS)" "gate=$(GATE_MIN_FLOPS)"
	if [ ! -f $@ ] || [ $(gre_lane_DIR)/cmacs$*/synth.stamp -nt $@ ]; then \
	  DESIGN=gre_lane OUT_DIR=$(gre_lane_DIR)/cmacs$* CELL_LIB=$(CELL_LIB) MACRO_LIBS="$(gre_lane_MACRO_LIBS)" BLACKBOXES= \
	  RTL_FILES="$$($(PYTHON) flow/rtl_files.py gre_lane $(gre_lane_DIR)/cmacs$*/rtl/ $(gre_lane_FILES))" \
	  CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) ABC_SCRIPT=$(ABC_SCRIPT) ADDER_MAP=$(ADDER_MAP) GATE_MIN_FLOPS=$(GATE_MIN_FLOPS) TMPDIR=/tmp \
	  $(YOSYS) -q -l $(gre_lane_DIR)/cmacs$*/logs/1_synth.log -c flow/yosys/synth.tcl && \
	  $(PYTHON) flow/cell_count.py $(gre_lane_DIR)/cmacs$*/synth_stat.json $(CELL_LIB) > $@; fi

# SIGN-OFF
# Every level from its RTL to GDS, the sign-off command at each level and the own scripts on the final files. The
# lane's sign-off run starts once its files and views are written, beside the top's build, and the top's beside the
# own scripts. A failing step does not stop the others, and the target fails if any of them failed. RECORD=--record
# renews runs/signoff.csv.
RECORD :=
.PHONY: signoff
signoff:
	$(MAKE) final-gre_lane abstract-gre_lane
	status=0; mkdir -p $(BUILD)/signoff; \
	signoff run signoff/gre_lane.toml -j $(THREADS) $(RECORD) --out $(BUILD)/signoff/gre_lane \
	  > $(BUILD)/signoff/gre_lane.log 2>&1 & lane=$$!; \
	$(MAKE) final-gre_top || status=1; \
	wait $$lane || status=1; tail -n 40 $(BUILD)/signoff/gre_lane.log; \
	signoff run signoff/gre_top.toml -j $(THREADS) $(RECORD) --out $(BUILD)/signoff/gre_top \
	  > $(BUILD)/signoff/gre_top.log 2>&1 & top=$$!; \
	$(MAKE) -k signoff-scripts-gre_lane signoff-scripts-gre_top CHECK_STAGE=final || status=1; \
	$(MAKE) spares-gre_lane SPARES_ODB=$(gre_lane_DIR)/final.odb || status=1; \
	$(MAKE) spares-gre_top SPARES_ODB=$(gre_top_DIR)/final.odb || status=1; \
	$(MAKE) -k decap-report-gre_lane decap-report-gre_top $(gre_lane_DIR)/base.png || status=1; \
	$(MAKE) -k timing-scripts || status=1; \
	wait $$top || status=1; tail -n 40 $(BUILD)/signoff/gre_top.log; \
	exit $$status

# CI
# Function checks of both levels, the lane bench at both ends of the CMACS range and on two planted in_ready faults,
# the lane through global placement, the early constraint checks, the floorplan check and the lane's clock-gate
# share. The floorplan check must also
# reject a copy of the placed lane with one SRAM turned away from the logic. The parts are independent, so
# `make -j3 ci` runs them side by side.
CI_DIR := $(BUILD)/signoff_ci
.PHONY: ci ci-function-gre_lane ci-function-gre_top ci-flow ci-cmacs-gre_lane ci-ready-faults-gre_lane ci-mutant-proofs
ci: ci-function-gre_lane ci-function-gre_top ci-flow ci-cmacs-gre_lane ci-ready-faults-gre_lane ci-mutant-proofs

ci-function-gre_lane:
	signoff run signoff/gre_lane.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_DIR)/gre_lane

ci-function-gre_top:
	signoff run signoff/gre_top.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_DIR)/gre_top

# The lane bench built as the sign-off bench is, on the scratch copy of rtl/ in $(1)/rtl, into $(1)/obj
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
define lane_bench
	verilator --binary -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique --top-module gre_lane_tb --Mdir $(1)/obj -o bench \
	  $(SRAM_DIR)/verilog/$(gre_lane_MACROS).v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(CELL_VERILOG)/sg13g2_udp.v $(CELL_VERILOG)/sg13g2_stdcell.v \
	  $$($(PYTHON) flow/rtl_files.py gre_lane $(1)/rtl/ $(gre_lane_FILES)) tb/gre_lane_tb.sv \
	  > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
endef

# The lane bench on a scratch copy of rtl/ with the package's localparam changed, run from the project's root. A run
# fails unless it exits cleanly with BENCH PASS and no BENCH FAIL.
CMACS_BENCH_VALUES := 1 3
CMACS_BENCH_RUNS   := corners random worst
ci-cmacs-gre_lane: $(foreach count,$(CMACS_BENCH_VALUES),ci-cmacs$(count)-gre_lane)

ci-cmacs%-gre_lane: FORCE
	rm -rf $(CI_DIR)/cmacs$*
	mkdir -p $(CI_DIR)/cmacs$*/rtl
	rsync -a rtl/ $(CI_DIR)/cmacs$*/rtl/
	sed -i -E 's/(localparam[[:space:]]+int[[:space:]]+CMACS[[:space:]]*=[[:space:]]*)[0-9]+/\1$*/' \
	  $(CI_DIR)/cmacs$*/rtl/gre_lane_pkg.sv
	grep -Eq 'localparam[[:space:]]+int[[:space:]]+CMACS[[:space:]]*=[[:space:]]*$*;' $(CI_DIR)/cmacs$*/rtl/gre_lane_pkg.sv
	$(call lane_bench,$(CI_DIR)/cmacs$*)
	for run in $(CMACS_BENCH_RUNS); do \
	  log=$(CI_DIR)/cmacs$*/$$run.log; \
	  $(CI_DIR)/cmacs$*/obj/bench +test=$$run > $$log 2>&1 \
	    && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
	    || { grep -E '^ERROR|BENCH|%Error' $$log | head -n 20; echo "CMACS = $*: run $$run failed"; exit 1; }; \
	  echo "CMACS = $*: run $$run passed $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done

# PLANTED IN_READY FAULTS
# The lane bench on copies of rtl/ whose in_ready rises one edge late (held low also in the cycle that takes the
# waiting bin) or falls one edge late (registered from the waiting flag itself). The bench's in_ready check must fail
# the corners run of each with its own message.
READY_FAULTS   := late_rise late_fall
late_rise_EDIT := s/in_ready    <= !waiting_next;/in_ready    <= !waiting_next \&\& !take;/
late_fall_EDIT := s/in_ready    <= !waiting_next;/in_ready    <= !bin_waiting;/
ci-ready-faults-gre_lane: $(foreach fault,$(READY_FAULTS),ci-ready-$(fault)-gre_lane)

ci-ready-%-gre_lane: FORCE
	rm -rf $(CI_DIR)/ready_$*
	mkdir -p $(CI_DIR)/ready_$*/rtl
	rsync -a rtl/ $(CI_DIR)/ready_$*/rtl/
	sed -i '$($*_EDIT)' $(CI_DIR)/ready_$*/rtl/lane_input.sv
	! cmp -s rtl/lane_input.sv $(CI_DIR)/ready_$*/rtl/lane_input.sv
	$(call lane_bench,$(CI_DIR)/ready_$*)
	$(CI_DIR)/ready_$*/obj/bench +test=corners > $(CI_DIR)/ready_$*/corners.log 2>&1 || true
	grep -qx 'BENCH FAIL' $(CI_DIR)/ready_$*/corners.log
	grep -m 1 '^ERROR .*: in_ready [01] at rising edge [0-9]*, expected [01] ' $(CI_DIR)/ready_$*/corners.log
	@echo "in_ready fault $*: the corners run fails on the in_ready check, as it must"

# MUTANT PROOFS
# The top's surviving mutant 20, a lane port's chirp queue entry 3 loaded on every pop, is proved to change no output
# of the queue. The same change at the head entry shows at the output, so the proof must fail there.
ci-mutant-proofs:
	rm -rf $(CI_DIR)/shift_fifo
	$(PYTHON) scripts/shift_fifo_equivalence.py --work $(CI_DIR)/shift_fifo/entry3
	! $(PYTHON) scripts/shift_fifo_equivalence.py --entry 0 --work $(CI_DIR)/shift_fifo/entry0 \
	  > $(CI_DIR)/shift_fifo/entry0.log 2>&1
	grep '^FAIL shift FIFO equivalence: entry 0.s pop load forced to 1 is not proved equivalent' \
	  $(CI_DIR)/shift_fifo/entry0.log

# The bench on a copy of rtl/ in which each chirp queue keeps a shadow of entry 3 loaded as the mutant loads it. The
# shadow may differ from the entry only while the queue holds three words or fewer, so the watch stays silent at
# that bound and must fire at a bound of two. Not in CI: each build takes about a minute.
.PHONY: monitor-fifo
monitor-fifo:
	$(PYTHON) scripts/fifo_monitor.py --patch tests/monitors/top_shift_fifo_entry3.patch --bound 3 \
	  --sram-models $(SRAM_DIR)/verilog --work $(BUILD)/monitor_fifo/bound3 --jobs $(THREADS)
	! $(PYTHON) scripts/fifo_monitor.py --patch tests/monitors/top_shift_fifo_entry3.patch --bound 2 \
	  --sram-models $(SRAM_DIR)/verilog --work $(BUILD)/monitor_fifo/bound2 --jobs $(THREADS) \
	  > $(BUILD)/monitor_fifo/bound2.log 2>&1
	grep '^FAIL FIFO monitor at bound 2: [1-9][0-9]* firings' $(BUILD)/monitor_fifo/bound2.log

ci-flow:
	$(MAKE) global_place-gre_lane synth-gre_top
	signoff run signoff/gre_lane.toml --early $(gre_lane_DIR)/4_global_place.odb -j 4 --out $(CI_DIR)/gre_lane.early
	signoff run signoff/gre_top.toml --early $(gre_top_DIR)/1_synth.v -j 4 --out $(CI_DIR)/gre_top.early
	$(MAKE) clock-gating-gre_lane CHECK_STAGE=4_global_place
	$(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py gre_lane $(gre_lane_DIR)/4_global_place.odb
	$(MAKE) spares-gre_lane SPARES_ODB=$(gre_lane_DIR)/4_global_place.odb
	$(MAKE) spares-fault SPARES_FAULT_ODB=$(gre_lane_DIR)/4_global_place.odb
	mkdir -p $(CI_DIR)/turned_sram
	printf '%s\n' 'read_db $(gre_lane_DIR)/4_global_place.odb' \
	  'foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] isBlock]} { $$inst setPlacementStatus PLACED ; $$inst setOrient MX ; $$inst setPlacementStatus FIRM ; break } }' \
	  'write_db $(CI_DIR)/turned_sram/4_global_place.odb' > $(CI_DIR)/turned_sram/turn.tcl
	$(OPENROAD) -no_init -no_splash -exit $(CI_DIR)/turned_sram/turn.tcl
	! $(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py gre_lane $(CI_DIR)/turned_sram/4_global_place.odb \
	  > $(CI_DIR)/turned_sram/check.log 2>&1
	grep '^FAIL .* is R0 with its pins facing into the lane (MX)' $(CI_DIR)/turned_sram/check.log
