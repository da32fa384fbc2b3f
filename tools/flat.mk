# make -f tools/flat.mk flat-timing | flat-timing-fault
ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
PYTHON ?= python3
FLAT_THREADS ?= 4

FLAT_DIR ?= $(ROOT)/build/flat
# each level's netlist and its parasitics at each corner, as its last whole
# sign-off run extracted them from the layout
FLAT_TOP_RUN ?= $(ROOT)/build/signoff/tmu
FLAT_BANK_RUN ?= $(ROOT)/build/signoff/tmu_bank
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_BANK_NETLIST ?= $(FLAT_BANK_RUN)/layout/final.v
flat_top_spef = $(FLAT_TOP_RUN)/parasitics/$(call flat_tag,$(1)).spef
flat_bank_spef = $(FLAT_BANK_RUN)/parasitics/$(call flat_tag,$(1)).spef
FLAT_SDC ?= $(ROOT)/constraints/tmu.sdc
FLAT_SCRIPT ?= $(ROOT)/tools/flat_timing.tcl
FLAT_BANKS ?= u_bank0 u_bank1 u_bank2 u_bank3
FLAT_CORNERS ?= slow typical fast
FLAT_MODES ?= func shift
FLAT_SESSIONS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))
FLAT_MAX_SKEW ?= 100
FLAT_MAX_INSERTION ?= 595

# cell libraries of each corner in all three flavors, as the platform lists them
FLAT_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLAT_NLDM := $(FLAT_PLATFORM)/lib/NLDM
flat_tag = $(or $(patsubst $(1):%,%,$(filter $(1):%,slow:SS typical:TT fast:FF)),$(error no corner named $(1)))
flat_cells = $(foreach vt,L R SL,$(addprefix $(FLAT_NLDM)/asap7sc7p5t_,AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz))

# The memories have one timing view, which serves every corner.
FLAT_MACROS := fakeram_256x64 fakeram_32x46 fakeram7_64x256 fakeregfile_128x64
FLAT_MACRO_LIBS := $(foreach macro,$(FLAT_MACROS),$(FLAT_NLDM)/$(macro).lib)
flat_libs = $(call flat_cells,$(call flat_tag,$(1))) $(FLAT_MACRO_LIBS)

# The bank's own LEF stays out, so that its instances link to its netlist.
FLAT_LEFS := $(FLAT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLAT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(FLAT_MACROS),$(FLAT_PLATFORM)/lef/$(macro).lef)

# $(1) corner, $(2) mode, $(3) report, $(4) bank parasitics
flat_session = FLAT_CORNER=$(1) SIGNOFF_MODE=$(2) FLAT_REPORT=$(3) FLAT_THREADS=$(FLAT_THREADS) \
	FLAT_LIBS='$(call flat_libs,$(1))' FLAT_LEFS='$(FLAT_LEFS)' FLAT_BANKS='$(FLAT_BANKS)' \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call flat_top_spef,$(1)) \
	FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(4) FLAT_SDC=$(FLAT_SDC) \
	$(LAYPNR) -exit -no_init -threads $(FLAT_THREADS) $(FLAT_SCRIPT)

# first line of each report, or a line saying that it is missing
flat_summary = for session in $(2); do \
		if [ -s $(1)/$$session.txt ]; then head -1 $(1)/$$session.txt; else echo "$$session missing"; fi; \
	done > $(1)/summary.txt

flat_judge = $(PYTHON) $(ROOT)/scripts/flat_summary.py $(1)/summary.txt --reports $(1) \
	--max-skew $(FLAT_MAX_SKEW) --max-insertion $(FLAT_MAX_INSERTION) $(2)

.PHONY: flat-timing flat-timing-fault

# one corner and one mode a session; a session that fails leaves no report,
# which the summary then fails on
flat_run = rm -f $(FLAT_DIR)/$(1)_$(2).txt; \
	$(call flat_session,$(1),$(2),$(FLAT_DIR)/$(1)_$(2).txt,$(call flat_bank_spef,$(1))) > $(FLAT_DIR)/$(1)_$(2).log 2>&1 \
		|| { echo "$(1)_$(2) failed:"; tail -5 $(FLAT_DIR)/$(1)_$(2).log; };

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@sha256sum $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) $(foreach corner,$(FLAT_CORNERS),$(call flat_top_spef,$(corner)) $(call flat_bank_spef,$(corner))) $(FLAT_SDC) $(FLAT_SCRIPT) \
		> $(FLAT_DIR)/inputs.txt || { echo "an input of the flat timing is missing"; }
	@$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_run,$(corner),$(mode))))
	@$(call flat_summary,$(FLAT_DIR),$(FLAT_SESSIONS))
	@cat $(FLAT_DIR)/summary.txt
	$(call flat_judge,$(FLAT_DIR),$(FLAT_SESSIONS))

# The judge must fail on each bad input, for the reason given: a bank's
# parasitics missing, a bank's parasitics with one net cut out, one negative
# setup slack, and a skew and insertion beyond the budget. The last two edit
# a good report of the slow corner. The net cut out is the first that lies
# inside the bank alone. A net on a bank port takes the top's parasitics
# only, so a cut there goes unseen.
FLAT_FAULT_DIR := $(FLAT_DIR)/fault

flat_expect_fail = $(call flat_judge,$(1),slow_func) > $(1)/judge.txt 2>&1; \
	if [ $$? -ne 1 ]; then echo "$(notdir $(1)): the judge did not fail"; cat $(1)/judge.txt; exit 1; fi; \
	grep -q '$(2)' $(1)/judge.txt || { echo "$(notdir $(1)): the judge failed, but not on $(2)"; cat $(1)/judge.txt; exit 1; }; \
	echo "$(notdir $(1)): the judge failed as intended:"; cat $(1)/judge.txt

flat-timing-fault:
	@rm -rf $(FLAT_FAULT_DIR)
	@mkdir -p $(FLAT_FAULT_DIR)/spef $(FLAT_FAULT_DIR)/net $(FLAT_FAULT_DIR)/slack $(FLAT_FAULT_DIR)/clock
	@$(call flat_session,slow,func,$(FLAT_FAULT_DIR)/spef/slow_func.txt,$(FLAT_FAULT_DIR)/spef/none.spef) \
		> $(FLAT_FAULT_DIR)/spef/slow_func.log 2>&1 && { echo "the session ran without the bank's parasitics"; exit 1; } || true
	@$(call flat_summary,$(FLAT_FAULT_DIR)/spef,slow_func)
	@$(call flat_expect_fail,$(FLAT_FAULT_DIR)/spef,slow_func missing)
	@awk 'function flush() { if (!done && block !~ /\n\*P /) done = 1; else printf "%s", block; block = ""; held = 0 } \
		/^\*D_NET/ { held = 1 } held { block = block $$0 "\n"; if (/^\*END/) flush(); next } { print }' \
		$(call flat_bank_spef,slow) > $(FLAT_FAULT_DIR)/net/bank.spef
	@$(call flat_session,slow,func,$(FLAT_FAULT_DIR)/net/slow_func.txt,$(FLAT_FAULT_DIR)/net/bank.spef) \
		> $(FLAT_FAULT_DIR)/net/slow_func.log 2>&1 || { tail -5 $(FLAT_FAULT_DIR)/net/slow_func.log; exit 1; }
	@$(call flat_summary,$(FLAT_FAULT_DIR)/net,slow_func)
	@$(call flat_expect_fail,$(FLAT_FAULT_DIR)/net,loaded drivers have no parasitics)
	@$(call flat_session,slow,func,$(FLAT_FAULT_DIR)/good.txt,$(call flat_bank_spef,slow)) \
		> $(FLAT_FAULT_DIR)/good.log 2>&1 || { tail -5 $(FLAT_FAULT_DIR)/good.log; exit 1; }
	@sed '1s/setup_wns_ps=[^ ]*/setup_wns_ps=-1.0/; 1s/setup_failing=[^ ]*/setup_failing=1/' \
		$(FLAT_FAULT_DIR)/good.txt > $(FLAT_FAULT_DIR)/slack/slow_func.txt
	@$(call flat_summary,$(FLAT_FAULT_DIR)/slack,slow_func)
	@$(call flat_expect_fail,$(FLAT_FAULT_DIR)/slack,setup_wns_ps)
	@sed '1s/skew_ps=[^ ]*/skew_ps=150.0/; 1s/insertion_max_ps=[^ ]*/insertion_max_ps=700.0/' \
		$(FLAT_FAULT_DIR)/good.txt > $(FLAT_FAULT_DIR)/clock/slow_func.txt
	@$(call flat_summary,$(FLAT_FAULT_DIR)/clock,slow_func)
	@$(call flat_expect_fail,$(FLAT_FAULT_DIR)/clock,skew_ps)
	@grep -q insertion_max_ps $(FLAT_FAULT_DIR)/clock/judge.txt || { echo "insertion beyond the budget was not caught"; exit 1; }
