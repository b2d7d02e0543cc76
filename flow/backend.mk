# CLOCK TREE, ROUTING AND SIGN-OFF FILES
# Included after the level rules, whose directories, environments and
# constraint files it uses.
CELL_GDS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

define BACKEND_RULES
$(1)_GDS = $(CELL_GDS) $$(foreach macro,$$($(1)_MACROS),$(SRAM_DIR)/gds/$$(macro).gds) \
           $$(foreach block,$$($(1)_BLOCKS),$(BUILD)/$$(block)/final.gds)

.PHONY: cts-$(1) global_route-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1)
cts-$(1): $$($(1)_DIR)/6_cts.odb
global_route-$(1): $$($(1)_DIR)/7_global_route.odb
route-$(1): $$($(1)_DIR)/7_route.odb
eco-$(1): $$($(1)_DIR)/8_eco.odb
final-$(1): $$($(1)_DIR)/final.odb $$($(1)_DIR)/final.gds
gds-$(1): $$($(1)_DIR)/final.gds

# A stage's database depends on its stamp alone, which holds the content of
# its inputs, the database before it among them, so that a stage that wrote
# the same database again redoes nothing after it. Route-21's third start
# rebuilt the lane's tree stage, byte for byte the same, and the global and
# detailed routes then ran again on the new date alone.

# CLOCK TREE
$$($(1)_DIR)/6_cts.stamp: $$($(1)_DIR)/5_place.odb FORCE
	@$(STAMP) $$@ --files $$($(1)_DIR)/5_place.odb $$($(1)_SDC) flow/cts.tcl flow/repair.tcl flow/locations.tcl flow/clock_network.tcl \
	  flow/corners.tcl flow/open.tcl $$($(1)_MACRO_LIBS) --values 'env=$$($(1)_FLOW_ENV)'
$$($(1)_DIR)/6_cts.odb: $$($(1)_DIR)/6_cts.stamp
	$$($(1)_ENV) $(OPENROAD) -exit -no_splash -threads $(THREADS) -log $$($(1)_DIR)/logs/6_cts.log flow/cts.tcl

# GLOBAL ROUTE AND ANTENNAS
$$($(1)_DIR)/7_global_route.stamp: $$($(1)_DIR)/6_cts.odb FORCE
	@$(STAMP) $$@ --files $$($(1)_DIR)/6_cts.odb $$($(1)_SDC) flow/global_route.tcl flow/route_resources.tcl flow/repair.tcl flow/corners.tcl \
	  flow/open.tcl flow/locations.tcl --values 'env=$$($(1)_FLOW_ENV)'
$$($(1)_DIR)/7_global_route.odb: $$($(1)_DIR)/7_global_route.stamp
	$$($(1)_ENV) $(OPENROAD) -exit -no_splash -threads $(THREADS) -log $$($(1)_DIR)/logs/7_global_route.log \
	  flow/global_route.tcl

# DETAILED ROUTE
$$($(1)_DIR)/7_route.stamp: $$($(1)_DIR)/7_global_route.odb FORCE
	@$(STAMP) $$@ --files $$($(1)_DIR)/7_global_route.odb flow/route.tcl flow/decap.tcl flow/corners.tcl flow/open.tcl \
	  --values "iterations=$$($(1)_ROUTE_ITERATIONS)" "antenna_rounds=$$($(1)_ANTENNA_ROUNDS)" "decap_reserve=$$(or $$($(1)_DECAP_RESERVE_SITES),$(DECAP_RESERVE_SITES))"
$$($(1)_DIR)/7_route.odb: $$($(1)_DIR)/7_route.stamp
	$$($(1)_ENV) ROUTE_ITERATIONS=$$($(1)_ROUTE_ITERATIONS) ANTENNA_ROUNDS=$$($(1)_ANTENNA_ROUNDS) \
	  DECAP_RESERVE_SITES=$$(or $$($(1)_DECAP_RESERVE_SITES),$(DECAP_RESERVE_SITES)) \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) -log $$($(1)_DIR)/logs/7_route.log flow/route.tcl

# ECO ON EXTRACTED PARASITICS
# Each round extracts the database before it, repairs on those parasitics and
# routes what it changed. A level takes as many rounds as its FINAL_FROM names.
$$($(1)_DIR)/8_eco.stamp: $$($(1)_DIR)/7_route.odb FORCE
	@$(STAMP) $$@ --files $$($(1)_DIR)/7_route.odb $$($(1)_SDC) flow/extract.tcl flow/eco.tcl flow/decap.tcl flow/route_resources.tcl flow/clock_network.tcl flow/locations.tcl \
	  flow/repair.tcl flow/parasitics.tcl flow/corners.tcl flow/open.tcl --values "iterations=$$($(1)_ROUTE_ITERATIONS)"
$$($(1)_DIR)/8_eco.odb: $$($(1)_DIR)/8_eco.stamp
	$$($(1)_ENV) ECO_FROM=7_route $(OPENROAD) -exit -no_splash -threads $(THREADS) -log $$($(1)_DIR)/logs/8_extract.log \
	  flow/extract.tcl
	$$($(1)_ENV) ECO_FROM=7_route ECO_TO=8_eco ROUTE_ITERATIONS=$$($(1)_ROUTE_ITERATIONS) $(OPENROAD) -exit -no_splash \
	  -threads $(THREADS) -log $$($(1)_DIR)/logs/8_eco.log flow/eco.tcl
$$($(1)_DIR)/8_eco2.stamp: $$($(1)_DIR)/8_eco.odb FORCE
	@$(STAMP) $$@ --files $$($(1)_DIR)/8_eco.odb $$($(1)_SDC) flow/extract.tcl flow/eco.tcl flow/decap.tcl flow/route_resources.tcl flow/clock_network.tcl flow/locations.tcl \
	  flow/repair.tcl flow/parasitics.tcl flow/corners.tcl flow/open.tcl --values "iterations=$$($(1)_ROUTE_ITERATIONS)"
$$($(1)_DIR)/8_eco2.odb: $$($(1)_DIR)/8_eco2.stamp
	$$($(1)_ENV) ECO_FROM=8_eco $(OPENROAD) -exit -no_splash -threads $(THREADS) -log $$($(1)_DIR)/logs/8_eco2_extract.log \
	  flow/extract.tcl
	$$($(1)_ENV) ECO_FROM=8_eco ECO_TO=8_eco2 ROUTE_ITERATIONS=$$($(1)_ROUTE_ITERATIONS) $(OPENROAD) -exit -no_splash \
	  -threads $(THREADS) -log $$($(1)_DIR)/logs/8_eco2.log flow/eco.tcl
$$($(1)_DIR)/8_eco3.stamp: $$($(1)_DIR)/8_eco2.odb FORCE
	@$(STAMP) $$@ --files $$($(1)_DIR)/8_eco2.odb $$($(1)_SDC) flow/extract.tcl flow/eco.tcl flow/decap.tcl flow/route_resources.tcl flow/clock_network.tcl flow/locations.tcl \
	  flow/repair.tcl flow/parasitics.tcl flow/corners.tcl flow/open.tcl --values "iterations=$$($(1)_ROUTE_ITERATIONS)"
$$($(1)_DIR)/8_eco3.odb: $$($(1)_DIR)/8_eco3.stamp
	$$($(1)_ENV) ECO_FROM=8_eco2 $(OPENROAD) -exit -no_splash -threads $(THREADS) -log $$($(1)_DIR)/logs/8_eco3_extract.log \
	  flow/extract.tcl
	$$($(1)_ENV) ECO_FROM=8_eco2 ECO_TO=8_eco3 ROUTE_ITERATIONS=$$($(1)_ROUTE_ITERATIONS) $(OPENROAD) -exit -no_splash \
	  -threads $(THREADS) -log $$($(1)_DIR)/logs/8_eco3.log flow/eco.tcl

$$($(1)_DIR)/8_eco4.stamp: $$($(1)_DIR)/8_eco3.odb FORCE
	@$(STAMP) $$@ --files $$($(1)_DIR)/8_eco3.odb $$($(1)_SDC) flow/extract.tcl flow/eco.tcl flow/decap.tcl flow/route_resources.tcl flow/clock_network.tcl flow/locations.tcl \
	  flow/repair.tcl flow/parasitics.tcl flow/corners.tcl flow/open.tcl --values "iterations=$$($(1)_ROUTE_ITERATIONS)"
$$($(1)_DIR)/8_eco4.odb: $$($(1)_DIR)/8_eco4.stamp
	$$($(1)_ENV) ECO_FROM=8_eco3 $(OPENROAD) -exit -no_splash -threads $(THREADS) -log $$($(1)_DIR)/logs/8_eco4_extract.log \
	  flow/extract.tcl
	$$($(1)_ENV) ECO_FROM=8_eco3 ECO_TO=8_eco4 ROUTE_ITERATIONS=$$($(1)_ROUTE_ITERATIONS) $(OPENROAD) -exit -no_splash \
	  -threads $(THREADS) -log $$($(1)_DIR)/logs/8_eco4.log flow/eco.tcl

# HOLD AT THE PIN ON EXTRACTED PARASITICS
# A last round after the fourth, for a level whose FINAL_FROM names it: delay
# cells at the pins that the extraction reads short of hold, and no other
# repair.
$$($(1)_DIR)/8_hold.stamp: $$($(1)_DIR)/8_eco4.odb FORCE
	@$(STAMP) $$@ --files $$($(1)_DIR)/8_eco4.odb $$($(1)_SDC) flow/extract.tcl flow/eco_hold.tcl flow/decap.tcl flow/route_resources.tcl \
	  flow/repair.tcl flow/parasitics.tcl flow/corners.tcl flow/open.tcl --values "iterations=$$($(1)_ROUTE_ITERATIONS)"
$$($(1)_DIR)/8_hold.odb: $$($(1)_DIR)/8_hold.stamp
	$$($(1)_ENV) ECO_FROM=8_eco4 $(OPENROAD) -exit -no_splash -threads $(THREADS) -log $$($(1)_DIR)/logs/8_hold_extract.log \
	  flow/extract.tcl
	$$($(1)_ENV) ECO_FROM=8_eco4 ECO_TO=8_hold ROUTE_ITERATIONS=$$($(1)_ROUTE_ITERATIONS) $(OPENROAD) -exit -no_splash \
	  -threads $(THREADS) -log $$($(1)_DIR)/logs/8_hold.log flow/eco_hold.tcl

# FILL, NETLIST, PARASITICS AND CONSTRAINTS
$$($(1)_DIR)/final.stamp: $$($(1)_DIR)/$$($(1)_FINAL_FROM).odb FORCE
	@$(STAMP) $$@ --files $$($(1)_DIR)/$$($(1)_FINAL_FROM).odb $$($(1)_SDC) flow/finish.tcl flow/parasitics.tcl \
	  flow/corners.tcl flow/open.tcl
$$($(1)_DIR)/final.odb: $$($(1)_DIR)/final.stamp
	$$($(1)_ENV) FINAL_FROM=$$($(1)_FINAL_FROM) $(OPENROAD) -exit -no_splash -threads $(THREADS) -log $$($(1)_DIR)/logs/final.log flow/finish.tcl

# GDS
$$($(1)_DIR)/final.gds: $$($(1)_DIR)/final.odb flow/gds.py $$($(1)_GDS)
	$(KLAYOUT) -zz -r flow/gds.py -rd source=$$($(1)_DIR)/final.def -rd output=$$@ -rd layer_map=$(LAYER_MAP) \
	  -rd lefs="$$(abspath $(TECH_LEF) $(CELL_LEF) $$($(1)_MACRO_LEFS))" -rd gds="$$($(1)_GDS)" \
	  > $$($(1)_DIR)/logs/gds.log 2>&1 || { cat $$($(1)_DIR)/logs/gds.log; rm -f $$@; exit 1; }
	cat $$($(1)_DIR)/logs/gds.log
endef
$(foreach level,$(LEVELS),$(eval $(call BACKEND_RULES,$(level))))
