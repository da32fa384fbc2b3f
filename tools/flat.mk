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
FLAT_MERGE ?= $(ROOT)/scripts/spef_merge.py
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

# The merge writes one file of the flat design for each corner, the top's
# parasitics with a copy of the bank's joined at each bank pin. The check
# compares every net of it with its parts in the two levels' files and lists
# each bank pin with the sum that the session must read on its net.
# $(1) corner, $(2) bank parasitics, $(3) merged file, $(4) bank parasitics to check against
flat_merge = rm -f $(3) $(3:.spef=.check.txt) $(3:.spef=.pins.txt); \
	$(PYTHON) $(FLAT_MERGE) merge --top $(call flat_top_spef,$(1)) --bank $(2) --banks $(FLAT_BANKS) -o $(3) \
		> $(3:.spef=.log) 2>&1 || { echo "merging the $(1) parasitics failed:"; tail -5 $(3:.spef=.log); }; \
	$(PYTHON) $(FLAT_MERGE) check $(3) --top $(call flat_top_spef,$(1)) --bank $(4) --banks $(FLAT_BANKS) \
		--pins $(3:.spef=.pins.txt) > $(3:.spef=.check.txt) 2>&1 || { echo "the $(1) merge check failed:"; head -5 $(3:.spef=.check.txt); };

# $(1) corner, $(2) mode, $(3) report, $(4) merged parasitics
flat_session = FLAT_CORNER=$(1) SIGNOFF_MODE=$(2) FLAT_REPORT=$(3) FLAT_THREADS=$(FLAT_THREADS) \
	FLAT_LIBS='$(call flat_libs,$(1))' FLAT_LEFS='$(FLAT_LEFS)' FLAT_BANKS='$(FLAT_BANKS)' \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	FLAT_SPEF=$(4) FLAT_PORT_NETS=$(4:.spef=.pins.txt) FLAT_SDC=$(FLAT_SDC) \
	$(LAYPNR) -exit -no_init -threads $(FLAT_THREADS) $(FLAT_SCRIPT)

# first line of each report, or a line saying that it is missing
flat_summary = for session in $(2); do \
		if [ -s $(1)/$$session.txt ]; then head -1 $(1)/$$session.txt; else echo "$$session missing"; fi; \
	done > $(1)/summary.txt

# $(1) folder, $(2) sessions, $(3) merge checks
flat_judge = $(PYTHON) $(ROOT)/scripts/flat_summary.py $(1)/summary.txt --reports $(1) \
	--max-skew $(FLAT_MAX_SKEW) --max-insertion $(FLAT_MAX_INSERTION) \
	$(addprefix --merge-check ,$(3)) $(2)

.PHONY: flat-timing flat-timing-fault

flat_merged = $(FLAT_DIR)/spef/$(call flat_tag,$(1)).spef
FLAT_CHECKS := $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/spef/$(call flat_tag,$(corner)).check.txt)

# one corner and one mode a session; a session that fails leaves no report,
# which the summary then fails on
flat_run = rm -f $(FLAT_DIR)/$(1)_$(2).txt; \
	$(call flat_session,$(1),$(2),$(FLAT_DIR)/$(1)_$(2).txt,$(call flat_merged,$(1))) > $(FLAT_DIR)/$(1)_$(2).log 2>&1 \
		|| { echo "$(1)_$(2) failed:"; tail -5 $(FLAT_DIR)/$(1)_$(2).log; };

flat-timing:
	@mkdir -p $(FLAT_DIR)/spef
	@sha256sum $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) $(foreach corner,$(FLAT_CORNERS),$(call flat_top_spef,$(corner)) $(call flat_bank_spef,$(corner))) $(FLAT_SDC) $(FLAT_SCRIPT) $(FLAT_MERGE) \
		> $(FLAT_DIR)/inputs.txt || { echo "an input of the flat timing is missing"; }
	@$(foreach corner,$(FLAT_CORNERS),$(call flat_merge,$(corner),$(call flat_bank_spef,$(corner)),$(call flat_merged,$(corner)),$(call flat_bank_spef,$(corner))))
	@$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_run,$(corner),$(mode))))
	@$(call flat_summary,$(FLAT_DIR),$(FLAT_SESSIONS))
	@cat $(FLAT_DIR)/summary.txt
	$(call flat_judge,$(FLAT_DIR),$(FLAT_SESSIONS),$(FLAT_CHECKS))

# The judge must fail on each bad input, for the reason given: a bank's
# parasitics missing, a bank's parasitics with one net cut out, a merge that
# lost the bank side of a port net, one negative setup slack, and a skew and
# insertion beyond the budget. The last two edit a good report of the slow
# corner. The net cut out is the first that lies inside the bank alone. The
# lost bank side is that of the first port net (clk), cut from the bank's
# parasitics before the merge and checked against the whole file.
FLAT_FAULT_DIR := $(FLAT_DIR)/fault

flat_expect_fail = $(call flat_judge,$(1),slow_func,$(3)) > $(1)/judge.txt 2>&1; \
	if [ $$? -ne 1 ]; then echo "$(notdir $(1)): the judge did not fail"; cat $(1)/judge.txt; exit 1; fi; \
	grep -q '$(2)' $(1)/judge.txt || { echo "$(notdir $(1)): the judge failed, but not on $(2)"; cat $(1)/judge.txt; exit 1; }; \
	echo "$(notdir $(1)): the judge failed as intended:"; cat $(1)/judge.txt

flat_cut = awk 'function flush() { if (!done && block $(1) /\n\*P /) done = 1; else printf "%s", block; block = ""; held = 0 } \
	/^\*D_NET/ { held = 1 } held { block = block $$0 "\n"; if (/^\*END/) flush(); next } { print }'

flat_fault_session = $(call flat_session,slow,func,$(1)/slow_func.txt,$(1)/SS.spef) > $(1)/slow_func.log 2>&1 \
	|| { tail -5 $(1)/slow_func.log; exit 1; }

flat-timing-fault:
	@rm -rf $(FLAT_FAULT_DIR)
	@mkdir -p $(addprefix $(FLAT_FAULT_DIR)/,spef net port good slack clock)
	@$(call flat_merge,slow,$(FLAT_FAULT_DIR)/spef/none.spef,$(FLAT_FAULT_DIR)/spef/SS.spef,$(FLAT_FAULT_DIR)/spef/none.spef)
	@$(call flat_session,slow,func,$(FLAT_FAULT_DIR)/spef/slow_func.txt,$(FLAT_FAULT_DIR)/spef/SS.spef) \
		> $(FLAT_FAULT_DIR)/spef/slow_func.log 2>&1 && { echo "the session ran without the bank's parasitics"; exit 1; } || true
	@$(call flat_summary,$(FLAT_FAULT_DIR)/spef,slow_func)
	@$(call flat_expect_fail,$(FLAT_FAULT_DIR)/spef,slow_func missing,$(FLAT_FAULT_DIR)/spef/SS.check.txt)
	@$(call flat_cut,!~) $(call flat_bank_spef,slow) > $(FLAT_FAULT_DIR)/net/bank.spef
	@$(call flat_merge,slow,$(FLAT_FAULT_DIR)/net/bank.spef,$(FLAT_FAULT_DIR)/net/SS.spef,$(FLAT_FAULT_DIR)/net/bank.spef)
	@$(call flat_fault_session,$(FLAT_FAULT_DIR)/net)
	@$(call flat_summary,$(FLAT_FAULT_DIR)/net,slow_func)
	@$(call flat_expect_fail,$(FLAT_FAULT_DIR)/net,loaded drivers have no parasitics,$(FLAT_FAULT_DIR)/net/SS.check.txt)
	@$(call flat_cut,~) $(call flat_bank_spef,slow) > $(FLAT_FAULT_DIR)/port/bank.spef
	@$(call flat_merge,slow,$(FLAT_FAULT_DIR)/port/bank.spef,$(FLAT_FAULT_DIR)/port/SS.spef,$(call flat_bank_spef,slow))
	@$(call flat_fault_session,$(FLAT_FAULT_DIR)/port)
	@$(call flat_summary,$(FLAT_FAULT_DIR)/port,slow_func)
	@$(call flat_expect_fail,$(FLAT_FAULT_DIR)/port,FAIL merge check,$(FLAT_FAULT_DIR)/port/SS.check.txt)
	@grep -q 'nets on bank pins differ' $(FLAT_FAULT_DIR)/port/judge.txt || { echo "the session read the lost bank side unseen"; exit 1; }
	@$(call flat_merge,slow,$(call flat_bank_spef,slow),$(FLAT_FAULT_DIR)/good/SS.spef,$(call flat_bank_spef,slow))
	@$(call flat_fault_session,$(FLAT_FAULT_DIR)/good)
	@sed '1s/setup_wns_ps=[^ ]*/setup_wns_ps=-1.0/; 1s/setup_failing=[^ ]*/setup_failing=1/' \
		$(FLAT_FAULT_DIR)/good/slow_func.txt > $(FLAT_FAULT_DIR)/slack/slow_func.txt
	@$(call flat_summary,$(FLAT_FAULT_DIR)/slack,slow_func)
	@$(call flat_expect_fail,$(FLAT_FAULT_DIR)/slack,setup_wns_ps,$(FLAT_FAULT_DIR)/good/SS.check.txt)
	@sed '1s/skew_ps=[^ ]*/skew_ps=150.0/; 1s/insertion_max_ps=[^ ]*/insertion_max_ps=700.0/' \
		$(FLAT_FAULT_DIR)/good/slow_func.txt > $(FLAT_FAULT_DIR)/clock/slow_func.txt
	@$(call flat_summary,$(FLAT_FAULT_DIR)/clock,slow_func)
	@$(call flat_expect_fail,$(FLAT_FAULT_DIR)/clock,skew_ps,$(FLAT_FAULT_DIR)/good/SS.check.txt)
	@grep -q insertion_max_ps $(FLAT_FAULT_DIR)/clock/judge.txt || { echo "insertion beyond the budget was not caught"; exit 1; }
