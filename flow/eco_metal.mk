# METAL-ONLY ECO
# Included after the level and back-end rules. A change list is applied to a
# copy of a level's released final database in build/eco_metal/LEVEL, so the
# level's own build stays as released. ECO_CHANGES=path names the change list;
# the lane's trial list is the default for the lane.
ECO_METAL_DIR := $(BUILD)/eco_metal
ECO_CHANGES   :=
gre_lane_ECO_CHANGES := eco/gre_lane_trial.txt

define ECO_METAL_RULES
$(1)_ECO_DIR     := $(ECO_METAL_DIR)/$(1)
$(1)_ECO_CHANGES ?=
$(1)_ECO_LIST     = $$(or $$(ECO_CHANGES),$$($(1)_ECO_CHANGES),$$(error set ECO_CHANGES to the change list for $(1)))

.PHONY: eco-metal-$(1)
eco-metal-$(1): $$($(1)_ECO_DIR)/final.odb $$($(1)_ECO_DIR)/final.gds

# START
# The released database, its extracted parasitics and the synthesized netlist,
# copied before the stage. Sign-off's frozen check compares the result with
# start.odb.
$$($(1)_ECO_DIR)/start.stamp: $$($(1)_DIR)/final.odb FORCE
	@$(STAMP) $$@ --files $$($(1)_DIR)/final.odb $$($(1)_DIR)/final.spef $$($(1)_DIR)/1_synth.v
$$($(1)_ECO_DIR)/start.odb: $$($(1)_ECO_DIR)/start.stamp
	mkdir -p $$($(1)_ECO_DIR)/logs
	cp $$($(1)_DIR)/final.spef $$($(1)_ECO_DIR)/start.spef
	cp $$($(1)_DIR)/1_synth.v $$($(1)_ECO_DIR)/synth.v
	cp $$($(1)_DIR)/final.odb $$@

# CHANGE, ROUTE AND FINAL FILES
$$($(1)_ECO_DIR)/final.stamp: $$($(1)_ECO_DIR)/start.odb FORCE
	@$(STAMP) $$@ --files $$($(1)_ECO_DIR)/start.odb $$($(1)_ECO_DIR)/start.spef $$($(1)_ECO_LIST) $$($(1)_SDC) \
	  flow/eco_metal.tcl flow/route_resources.tcl flow/corners.tcl flow/parasitics.tcl flow/open.tcl $$($(1)_MACRO_LIBS) \
	  --values "changes=$$($(1)_ECO_LIST)" "iterations=$$($(1)_ROUTE_ITERATIONS)"
$$($(1)_ECO_DIR)/final.odb: $$($(1)_ECO_DIR)/final.stamp $$($(1)_ECO_DIR)/start.odb
	$$($(1)_ENV) OUT_DIR=$$($(1)_ECO_DIR) ECO_CHANGES=$$($(1)_ECO_LIST) ROUTE_ITERATIONS=$$($(1)_ROUTE_ITERATIONS) \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) -log $$($(1)_ECO_DIR)/logs/eco_metal.log flow/eco_metal.tcl \
	  || { rm -f $$@; exit 1; }

# GDS
$$($(1)_ECO_DIR)/final.gds: $$($(1)_ECO_DIR)/final.odb flow/gds.py $$($(1)_GDS)
	$(KLAYOUT) -zz -r flow/gds.py -rd source=$$($(1)_ECO_DIR)/final.def -rd output=$$@ -rd layer_map=$(LAYER_MAP) \
	  -rd lefs="$$(abspath $(TECH_LEF) $(CELL_LEF) $$($(1)_MACRO_LEFS))" -rd gds="$$($(1)_GDS)" \
	  > $$($(1)_ECO_DIR)/logs/gds.log 2>&1 || { cat $$($(1)_ECO_DIR)/logs/gds.log; rm -f $$@; exit 1; }
	cat $$($(1)_ECO_DIR)/logs/gds.log
endef
$(foreach level,$(LEVELS),$(eval $(call ECO_METAL_RULES,$(level))))
