# make kit | kit-fault | kit-check | kit-check-fault | whatif
KIT_MAKEFILE := $(lastword $(MAKEFILE_LIST))
ROOT ?= $(abspath $(dir $(KIT_MAKEFILE))/..)
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
PYTHON ?= python3
KIT_THREADS ?= 4

# the kit update, written from the installed kit at build time
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_DIR ?= $(ROOT)/build/kit
KIT_OUTPUTS := $(addprefix $(KIT_DIR)/,banned_cells.txt dont_use.txt setRC.tcl rcx_patterns.rules rcx_SS.rules rcx_TT.rules rcx_FF.rules)

$(KIT_OUTPUTS) &: $(ROOT)/scripts/kit_update.py $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules $(KIT_PLATFORM)/config.mk
	@mkdir -p $(KIT_DIR)
	$(PYTHON) $(ROOT)/scripts/kit_update.py $(KIT_DIR) --kit $(KIT_PLATFORM) > $(KIT_DIR)/kit_update.log 2>&1 \
		|| { cat $(KIT_DIR)/kit_update.log; exit 1; }
	@cat $(KIT_DIR)/kit_update.log

.PHONY: kit kit-fault kit-check kit-check-fault whatif whatif-top whatif-bank
kit: $(KIT_OUTPUTS)

# a kit whose SLVT logic and sequential files hold only the buffers and
# inverters, so that the flavor has no banned cell and the script must stop
KIT_FAULT_DIR := $(KIT_DIR)/fault-kit
kit-fault:
	@rm -rf $(KIT_FAULT_DIR) && mkdir -p $(KIT_FAULT_DIR)/lib/NLDM
	@cp $(KIT_PLATFORM)/config.mk $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules $(KIT_FAULT_DIR)/
	@ln -s $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_* $(KIT_FAULT_DIR)/lib/NLDM/
	@for corner in SS TT FF; do \
		buffers=$(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_$${corner}_nldm_220122.lib.gz; \
		for group in AO OA SIMPLE; do \
			ln -sf $$buffers $(KIT_FAULT_DIR)/lib/NLDM/asap7sc7p5t_$${group}_SLVT_$${corner}_nldm_211120.lib.gz; done; \
		rm $(KIT_FAULT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_$${corner}_nldm_220123.lib; \
		zcat $$buffers > $(KIT_FAULT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_$${corner}_nldm_220123.lib; \
	done
	@if $(PYTHON) $(ROOT)/scripts/kit_update.py $(KIT_FAULT_DIR)/out --kit $(KIT_FAULT_DIR) > $(KIT_FAULT_DIR)/run.log 2>&1; then \
		echo "the script went on with no banned cell in SLVT"; exit 1; fi
	@grep 'no banned cells found in flavor SL$$' $(KIT_FAULT_DIR)/run.log || { cat $(KIT_FAULT_DIR)/run.log; exit 1; }
	@test ! -e $(KIT_FAULT_DIR)/out/banned_cells.txt || { echo "the script wrote a list all the same"; exit 1; }
	@echo "the script stopped on a flavor with no banned cell, as it should"

# one straight test net a layer beside a neighbour, extracted with the kit's
# rules and with the updated ones
KIT_TECH_LEF := $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef
KIT_CHECK_DIR := $(KIT_DIR)/check

kit_extract = KIT_LEF=$(KIT_TECH_LEF) KIT_DEF=$(KIT_CHECK_DIR)/test.def KIT_RULES=$(1) KIT_SPEF=$(2) \
	$(LAYPNR) -exit -no_init -threads $(KIT_THREADS) $(ROOT)/scripts/kit_extract.tcl > $(2:.spef=.log) 2>&1 \
		|| { tail -5 $(2:.spef=.log); exit 1; }

$(KIT_CHECK_DIR)/test.def: $(ROOT)/scripts/kit_check.py $(KIT_TECH_LEF)
	@mkdir -p $(KIT_CHECK_DIR)
	$(PYTHON) $(ROOT)/scripts/kit_check.py def --lef $(KIT_TECH_LEF) --out $@

kit-check: $(KIT_CHECK_DIR)/test.def $(KIT_DIR)/rcx_patterns.rules
	@rm -f $(KIT_CHECK_DIR)/original.spef $(KIT_CHECK_DIR)/updated.spef
	@$(call kit_extract,$(KIT_PLATFORM)/rcx_patterns.rules,$(KIT_CHECK_DIR)/original.spef)
	@$(call kit_extract,$(KIT_DIR)/rcx_patterns.rules,$(KIT_CHECK_DIR)/updated.spef)
	@$(PYTHON) $(ROOT)/scripts/kit_check.py compare $(KIT_CHECK_DIR)/original.spef $(KIT_CHECK_DIR)/updated.spef \
		> $(KIT_CHECK_DIR)/check.txt 2>&1; status=$$?; cat $(KIT_CHECK_DIR)/check.txt; exit $$status

# the kit's own rules stand in for the updated ones, and the check must fail
# on the six layers that should have risen: total, ground and coupling beside
# the neighbour, total and ground between the crossings
kit-check-fault: $(KIT_CHECK_DIR)/test.def
	@rm -f $(KIT_CHECK_DIR)/fault.spef $(KIT_CHECK_DIR)/original.spef
	@$(call kit_extract,$(KIT_PLATFORM)/rcx_patterns.rules,$(KIT_CHECK_DIR)/original.spef)
	@$(call kit_extract,$(KIT_PLATFORM)/rcx_patterns.rules,$(KIT_CHECK_DIR)/fault.spef)
	@$(PYTHON) $(ROOT)/scripts/kit_check.py compare $(KIT_CHECK_DIR)/original.spef $(KIT_CHECK_DIR)/fault.spef \
		> $(KIT_CHECK_DIR)/fault.txt 2>&1; \
	if [ $$? -ne 1 ]; then echo "the check did not fail on unscaled rules"; cat $(KIT_CHECK_DIR)/fault.txt; exit 1; fi; \
	failed=$$(grep -c 'FAIL$$' $(KIT_CHECK_DIR)/fault.txt); \
	if [ "$$failed" -ne 30 ]; then echo "expected 30 figures to fail, $$failed did"; cat $(KIT_CHECK_DIR)/fault.txt; exit 1; fi; \
	grep 'FAIL$$\|failed' $(KIT_CHECK_DIR)/fault.txt; echo "the check failed on unscaled rules, as it should"

# What-if, not sign-off: each routed level timed on wires extracted with the
# kit's rules and with the updated ones, setup and hold at SS, hold at FF, in
# functional mode with propagated clocks. SS extracts and writes the SPEF that
# FF reads; one rule set serves every corner.
WHATIF_DIR ?= $(KIT_DIR)/whatif
WHATIF_MODE ?= func
WHATIF_NLDM := $(KIT_PLATFORM)/lib/NLDM
whatif_cells = $(foreach vt,L R SL,$(addprefix $(WHATIF_NLDM)/asap7sc7p5t_,AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz))
WHATIF_SC_LEFS := $(KIT_TECH_LEF) $(foreach vt,L R SL,$(KIT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
WHATIF_BANK_VIEWS := $(ROOT)/build/tmu_bank/route/views

WHATIF_tmu_DEF := $(ROOT)/build/tmu/final.def
WHATIF_tmu_SDC := $(ROOT)/constraints/tmu.sdc
WHATIF_tmu_LEFS := $(WHATIF_SC_LEFS) $(WHATIF_BANK_VIEWS)/tmu_bank.lef \
	$(KIT_PLATFORM)/lef/fakeram7_64x256.lef $(KIT_PLATFORM)/lef/fakeregfile_128x64.lef
WHATIF_tmu_MACROS_SS := $(WHATIF_BANK_VIEWS)/tmu_bank_slow.lib $(WHATIF_NLDM)/fakeram7_64x256.lib $(WHATIF_NLDM)/fakeregfile_128x64.lib
WHATIF_tmu_MACROS_FF := $(WHATIF_BANK_VIEWS)/tmu_bank_fast.lib $(WHATIF_NLDM)/fakeram7_64x256.lib $(WHATIF_NLDM)/fakeregfile_128x64.lib
WHATIF_tmu_EXTRA_RC := $(ROOT)/flow/tmu/final_report.tcl
WHATIF_tmu_BANKS := u_bank0 u_bank1 u_bank2 u_bank3

WHATIF_tmu_bank_DEF := $(ROOT)/build/tmu_bank/final.def
WHATIF_tmu_bank_SDC := $(ROOT)/constraints/tmu_bank.sdc
WHATIF_tmu_bank_LEFS := $(WHATIF_SC_LEFS) $(KIT_PLATFORM)/lef/fakeram_256x64.lef $(KIT_PLATFORM)/lef/fakeram_32x46.lef
WHATIF_tmu_bank_MACROS_SS := $(WHATIF_NLDM)/fakeram_256x64.lib $(WHATIF_NLDM)/fakeram_32x46.lib
WHATIF_tmu_bank_MACROS_FF := $(WHATIF_tmu_bank_MACROS_SS)

whatif_rules = $(if $(filter original,$(1)),$(KIT_PLATFORM)/rcx_patterns.rules,$(KIT_DIR)/rcx_patterns.rules)
whatif_setrc = $(if $(filter original,$(1)),$(KIT_PLATFORM)/setRC.tcl,$(KIT_DIR)/setRC.tcl)

# $(1) level, $(2) rules (original or updated), $(3) corner; a session that
# fails leaves no report, which the comparison then fails on
whatif_session = rm -f $(WHATIF_DIR)/$(1)_$(2)_$(3).txt; \
	WHATIF_LEFS='$(WHATIF_$(1)_LEFS)' WHATIF_LIBS='$(call whatif_cells,$(3)) $(WHATIF_$(1)_MACROS_$(3))' \
	WHATIF_DEF=$(WHATIF_$(1)_DEF) WHATIF_SDC=$(WHATIF_$(1)_SDC) WHATIF_SETRC=$(call whatif_setrc,$(2)) \
	WHATIF_EXTRA_RC=$(WHATIF_$(1)_EXTRA_RC) WHATIF_BANKS='$(WHATIF_$(1)_BANKS)' WHATIF_CORNER=$(3) \
	$(if $(filter SS,$(3)),WHATIF_RULES=$(call whatif_rules,$(2))) WHATIF_SPEF=$(WHATIF_DIR)/$(1)_$(2).spef \
	WHATIF_REPORT=$(WHATIF_DIR)/$(1)_$(2)_$(3).txt SIGNOFF_MODE=$(WHATIF_MODE) WHATIF_THREADS=$(KIT_THREADS) \
	$(LAYPNR) -exit -no_init -threads $(KIT_THREADS) $(ROOT)/scripts/kit_whatif.tcl > $(WHATIF_DIR)/$(1)_$(2)_$(3).log 2>&1 \
		|| { echo "$(1) $(2) $(3) failed:"; tail -5 $(WHATIF_DIR)/$(1)_$(2)_$(3).log; };

whatif_level = @mkdir -p $(WHATIF_DIR); rm -f $(WHATIF_DIR)/$(1)_*.spef; \
	$(foreach rules,original updated,$(foreach corner,SS FF,$(call whatif_session,$(1),$(rules),$(corner)))) \
	$(PYTHON) $(ROOT)/scripts/kit_whatif.py $(WHATIF_DIR) $(1) > $(WHATIF_DIR)/$(1)_summary.txt; status=$$?; \
	cat $(WHATIF_DIR)/$(1)_summary.txt; exit $$status

whatif-top: $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/setRC.tcl
	$(call whatif_level,tmu)

whatif-bank: $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/setRC.tcl
	$(call whatif_level,tmu_bank)

whatif: whatif-bank whatif-top
