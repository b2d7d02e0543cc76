# SPARE CELLS
# A level's spare groups on its placed database: content, ties, clock, scan and reach over the rows. The database is
# read as it stands, so no stage reruns. SPARES_ODB judges another database (final.odb, say), one level at a time.
SPARES_CHECK = $(OPENROAD) -python -no_splash -exit scripts/spare_cells.py

define SPARES_RULE
.PHONY: spares-$(1)
spares-$(1):
	@$$(call RUN_CHECK,$$($(1)_DIR)/logs/spares.log,$$(SPARES_CHECK) --level $(1) \
	  --odb $$(or $$(SPARES_ODB),$$($(1)_DIR)/5_place.odb) --out $$($(1)_DIR)/reports/spares.rpt)
endef
$(foreach level,$(LEVELS),$(eval $(call SPARES_RULE,$(level))))

# FAULTS
# A copy of the lane's placed database loses one group in the middle of its grid, instances and nets, in a scratch
# session. The check must fail on it for the group count or for reach. Dont_touch is cleared first, as odb refuses
# to disconnect a dont_touch net or instance.
SPARES_FAULT_ODB   ?= $(gre_lane_DIR)/5_place.odb
SPARES_FAULT_GROUP := spare_g017
SPARES_FAULT_DIR   := $(BUILD)/spare_faults
.PHONY: spares-fault
spares-fault:
	mkdir -p $(SPARES_FAULT_DIR)
	printf '%s\n' 'read_db $(SPARES_FAULT_ODB)' 'set block [ord::get_db_block]' 'set group {}' \
	  'foreach inst [$$block getInsts] { if {[string match $(SPARES_FAULT_GROUP)_* [$$inst getName]]} { $$inst setDoNotTouch 0 ; lappend group $$inst } }' \
	  'if {[llength $$group] == 0} { error "no instance of $(SPARES_FAULT_GROUP) in $(SPARES_FAULT_ODB)" }' \
	  'foreach net [$$block getNets] { if {[string match $(SPARES_FAULT_GROUP)_* [$$net getName]]} { $$net setDoNotTouch 0 ; odb::dbNet_destroy $$net } }' \
	  'foreach inst $$group { odb::dbInst_destroy $$inst }' \
	  'puts "$(SPARES_FAULT_GROUP): [llength $$group] instances removed"' \
	  'write_db $(SPARES_FAULT_DIR)/no_group.odb' > $(SPARES_FAULT_DIR)/remove_group.tcl
	$(OPENROAD) -no_init -no_splash -exit $(SPARES_FAULT_DIR)/remove_group.tcl
	! $(SPARES_CHECK) --level gre_lane --odb $(SPARES_FAULT_DIR)/no_group.odb > $(SPARES_FAULT_DIR)/no_group.log 2>&1
	grep '^SPARES FAIL gre_lane: ' $(SPARES_FAULT_DIR)/no_group.log
	grep -E '^FAIL +(groups numbered .*$(SPARES_FAULT_GROUP) missing|reach of [a-z0-9_]+ [0-9.]+ um over)' \
	  $(SPARES_FAULT_DIR)/no_group.log
	@echo "PASS spare faults: the spare-cell check failed on a lane without $(SPARES_FAULT_GROUP)"
