# DECOUPLING CAPACITANCE
# A level's decap cells at its final database: count, area, gate-oxide capacitance and leakage, and in the lane the
# charge against one full-load cycle. The database is read as it stands, so make final-<level> comes first.
# DECAP_ODB judges another database and DECAP_OUT moves the report, one level at a time.
DECAP_CDL     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl
DECAP_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/models
DECAP_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
DECAP_REPORT   = $(OPENROAD) -python -no_splash -exit scripts/decap_report.py
decap_args     = --level $(1) --odb $(2) --cdl $(or $(3),$(DECAP_CDL)) --models $(or $(4),$(DECAP_MODELS)) \
                 --liberty $(DECAP_LIBERTY)

define DECAP_RULE
.PHONY: decap-report-$(1)
decap-report-$(1):
	@$$(call RUN_CHECK,$$($(1)_DIR)/logs/decap_report.log,$$(DECAP_REPORT) \
	  $$(call decap_args,$(1),$$(or $$(DECAP_ODB),$$($(1)_DIR)/final.odb)) \
	  --out $$(or $$(DECAP_OUT),$$($(1)_DIR)/reports/decap.rpt))
endef
$(foreach level,$(LEVELS),$(eval $(call DECAP_RULE,$(level))))

# FAULTS
# The lane's placed database holds fill and no decap. The cell netlist loses the transistors of sg13g2_decap_8, and
# the model folder's low-voltage NMOS card loses its oxide thickness; both fail before the database is read.
DECAP_FAULT_ODB ?= $(gre_lane_DIR)/5_place.odb
DECAP_FAULT_DIR := $(BUILD)/decap_faults
.PHONY: decap-report-fault
decap-report-fault:
	mkdir -p $(DECAP_FAULT_DIR)
	! $(DECAP_REPORT) $(call decap_args,gre_lane,$(DECAP_FAULT_ODB)) > $(DECAP_FAULT_DIR)/no_decap.log 2>&1
	grep '^DECAP FAIL gre_lane: no decap cell (sg13g2_decap_4, sg13g2_decap_8) in ' $(DECAP_FAULT_DIR)/no_decap.log

	awk '/^\.SUBCKT sg13g2_decap_8 / { cell = 1 } /^\.ENDS/ { cell = 0 } !(cell && /^M/)' $(DECAP_CDL) \
	  > $(DECAP_FAULT_DIR)/empty_decap.cdl
	! $(DECAP_REPORT) $(call decap_args,gre_lane,$(DECAP_FAULT_ODB),$(DECAP_FAULT_DIR)/empty_decap.cdl) \
	  > $(DECAP_FAULT_DIR)/empty_decap.log 2>&1
	grep '^DECAP FAIL gre_lane: decap master sg13g2_decap_8 has no transistor in ' $(DECAP_FAULT_DIR)/empty_decap.log

	rm -rf $(DECAP_FAULT_DIR)/models
	cp -r $(DECAP_MODELS) $(DECAP_FAULT_DIR)/models
	sed -i -E '/^\.model sg13g2_lv_nmos_psp /,/^\.model/s/\<toxo( +=)/toxo_removed\1/' \
	  $(DECAP_FAULT_DIR)/models/sg13g2_moslv_parm.lib
	! $(DECAP_REPORT) $(call decap_args,gre_lane,$(DECAP_FAULT_ODB),,$(DECAP_FAULT_DIR)/models) \
	  > $(DECAP_FAULT_DIR)/no_oxide.log 2>&1
	grep '^DECAP FAIL gre_lane: no toxo in the model card sg13g2_lv_nmos_psp ' $(DECAP_FAULT_DIR)/no_oxide.log
	@echo "PASS decap faults: the decap report failed on each planted fault"
