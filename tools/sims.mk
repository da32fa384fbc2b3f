# make reset-x | reset-x-fault | scan-shift | scan-shift-open | scan-shift-fault
SIMS_TOOLS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT ?= $(abspath $(SIMS_TOOLS)/..)
FLOW_HOME ?= /opt/orfs/flow
BANK ?= $(ROOT)/build/tmu_bank
TOP ?= $(ROOT)/build/tmu
POPPY ?= poppy
PYTHON ?= python3
SIM_THREADS ?= 4
SIM_SEED ?= 1

SIMS := $(ROOT)/build/sims
SIM_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS := $(SIMS)/cells.v

design_files = $(addprefix $(ROOT)/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
SIM_TOP_RTL := $(call design_files,$(ROOT)/design.json)
SIM_BANK_RTL := $(call design_files,$(ROOT)/designs/tmu_bank.json)
SIM_BANK_MACROS := $(ROOT)/tb/models/fakeram_256x64.v $(ROOT)/tb/models/fakeram_32x46.v
SIM_TOP_MACROS := $(SIM_BANK_MACROS) $(ROOT)/tb/models/fakeram7_64x256.v $(ROOT)/tb/models/fakeregfile_128x64.v
SIM_RTL_CELLS := $(wildcard $(ROOT)/tb/models/*_ASAP7_75t_R.sv)

RESET_BANK_TB := $(ROOT)/tests/reset_x/tmu_bank_reset_x_tb.sv
RESET_TOP_TB := $(ROOT)/tests/reset_x/tmu_reset_x_tb.sv
SCAN_TB := $(ROOT)/tests/scan_shift/scan_shift_tb.sv

.PHONY: reset-x reset-x-rtl reset-x-gates reset-x-fault scan-shift scan-shift-open scan-shift-fault

# The kit models only RVT cells, so the LVT and SLVT names are given the same
# models, and each primitive is kept once.
$(SIM_CELLS): $(ROOT)/scripts/sim_cells.py
	mkdir -p $(SIMS)
	$(PYTHON) $(ROOT)/scripts/sim_cells.py $(SIM_KIT)/asap7sc7p5t_*.v $(SIM_KIT)/empty.v -o $@

# sim_run NAME, TOP, FILES, OPTIONS: four states, from x, with the log in build/sims/NAME
sim_run = mkdir -p $(SIMS)/$(1) && status=0; \
	$(POPPY) sim --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) $(4) \
		$(3) --top $(2) > $(SIMS)/$(1)/sim.log 2>&1 || status=$$?

# a pass needs exit 0 and the testbench's own summary; a fault needs a failed check, not a failed build
sim_pass = $(call sim_run,$(1),$(2),$(3),$(4)); \
	if [ $$status -eq 0 ] && grep -q -e '$(5)' $(SIMS)/$(1)/sim.log; then grep -h -e '$(5)' $(SIMS)/$(1)/sim.log | sed 's/^/$(1): /'; \
	else grep -h -e '^ERROR' -e '^FATAL' -e 'error:' $(SIMS)/$(1)/sim.log | head -12; echo "$(1): failed (exit $$status)"; exit 1; fi
sim_fault = $(call sim_run,$(1),$(2),$(3),$(4)); \
	if [ $$status -ne 0 ] && grep -q -e '$(5)' $(SIMS)/$(1)/sim.log; then grep -h -m 1 -e '$(5)' $(SIMS)/$(1)/sim.log | sed 's/^/$(1): /'; \
		echo "$(1): the check failed, as it must"; \
	else tail -12 $(SIMS)/$(1)/sim.log; echo "$(1): the fault went unseen (exit $$status)"; exit 1; fi

need = for file in $(1); do test -f $$file || { echo "$$file is missing"; exit 1; }; done

# four-state reset at both levels, in RTL and in the netlists
reset-x: reset-x-rtl reset-x-gates

reset-x-rtl:
	@$(call sim_pass,reset_bank_rtl,tmu_bank_reset_x_tb,$(SIM_BANK_RTL) $(SIM_BANK_MACROS) $(RESET_BANK_TB),,^reset-x tmu_bank:)
	@$(call sim_pass,reset_top_rtl,tmu_reset_x_tb,$(SIM_TOP_RTL) $(SIM_TOP_MACROS) $(SIM_RTL_CELLS) $(RESET_TOP_TB),,^reset-x tmu:)

reset-x-gates: $(SIM_CELLS)
	@$(call need,$(BANK)/synth.v $(BANK)/placed.v $(TOP)/placed.v)
	@failed=0; \
	( $(call sim_pass,reset_bank_synth,tmu_bank_reset_x_tb,$(SIM_CELLS) $(BANK)/synth.v $(SIM_BANK_MACROS) $(RESET_BANK_TB),\
		-nospecify,^reset-x tmu_bank:) ) || failed=1; \
	( $(call sim_pass,reset_bank_placed,tmu_bank_reset_x_tb,$(SIM_CELLS) $(BANK)/placed.v $(SIM_BANK_MACROS) $(RESET_BANK_TB),\
		-nospecify,^reset-x tmu_bank:) ) || failed=1; \
	( $(call sim_pass,reset_top_placed,tmu_reset_x_tb,$(SIM_CELLS) $(TOP)/placed.v $(BANK)/placed.v $(SIM_TOP_MACROS) $(RESET_TOP_TB),\
		-nospecify,^reset-x tmu:) ) || failed=1; \
	exit $$failed

# copies of the RTL with one control register's reset removed
$(SIMS)/fault/tmu_bank.sv: $(ROOT)/rtl/tmu_bank.sv
	mkdir -p $(dir $@)
	sed "0,/miss_valid <= 1'b0;/{//d}" $< > $@
	! cmp -s $< $@

$(SIMS)/fault/tmu_miss_fill.sv: $(ROOT)/rtl/tmu_miss_fill.sv
	mkdir -p $(dir $@)
	sed '/owed <= FILL_ENTRIES;/d' $< > $@
	! cmp -s $< $@

reset-x-fault: $(SIMS)/fault/tmu_bank.sv $(SIMS)/fault/tmu_miss_fill.sv
	@$(call sim_fault,reset_bank_fault,tmu_bank_reset_x_tb,$(filter-out %/rtl/tmu_bank.sv,$(SIM_BANK_RTL)) $(SIMS)/fault/tmu_bank.sv \
		$(SIM_BANK_MACROS) $(RESET_BANK_TB),,^ERROR.*tmu_bank: miss_valid)
	@$(call sim_fault,reset_top_fault,tmu_reset_x_tb,$(filter-out %/rtl/tmu_miss_fill.sv,$(SIM_TOP_RTL)) $(SIMS)/fault/tmu_miss_fill.sv \
		$(SIM_TOP_MACROS) $(SIM_RTL_CELLS) $(RESET_TOP_TB),,^ERROR.*tmu: mem_fill_credit)

# scan shift through the placed, stitched chains; the top reads the bank's cells from the bank's netlist
scan_flops = $$($(PYTHON) $(ROOT)/scripts/scan_flops.py --top $(1) $(2))

scan-shift: $(SIM_CELLS)
	@$(call need,$(BANK)/placed.v $(TOP)/placed.v)
	@failed=0; \
	( $(call sim_pass,scan_bank,scan_shift_tb,$(SIM_CELLS) $(BANK)/placed.v $(SIM_BANK_MACROS) $(SCAN_TB),\
		-nospecify -DSCAN_BANK +scan_flops=$(call scan_flops,tmu_bank,$(BANK)/placed.v),^scan chain tmu_bank:) ) || failed=1; \
	( $(call sim_pass,scan_top,scan_shift_tb,$(SIM_CELLS) $(TOP)/placed.v $(BANK)/placed.v $(SIM_TOP_MACROS) $(SCAN_TB),\
		-nospecify +scan_flops=$(call scan_flops,tmu,$(TOP)/placed.v $(BANK)/placed.v),^scan chain tmu:) ) || failed=1; \
	exit $$failed

# copies with every tied-off clock gate opened by scan_en, which tell the
# stitching apart from the gates; a third copy has one SI cut as well
$(SIMS)/open/tmu_bank.v: $(BANK)/placed.v $(ROOT)/scripts/scan_netlist.py
	mkdir -p $(dir $@)
	$(PYTHON) $(ROOT)/scripts/scan_netlist.py $< --open-gates -o $@

$(SIMS)/open/tmu.v: $(TOP)/placed.v $(ROOT)/scripts/scan_netlist.py
	mkdir -p $(dir $@)
	$(PYTHON) $(ROOT)/scripts/scan_netlist.py $< --open-gates -o $@

SCAN_CUT ?= 863

$(SIMS)/cut/tmu_bank.v: $(BANK)/placed.v $(ROOT)/scripts/scan_netlist.py
	mkdir -p $(dir $@)
	$(PYTHON) $(ROOT)/scripts/scan_netlist.py $< --open-gates --cut-si $(SCAN_CUT) -o $@

scan-shift-open: $(SIM_CELLS) $(SIMS)/open/tmu_bank.v $(SIMS)/open/tmu.v
	@$(call sim_pass,scan_bank_open,scan_shift_tb,$(SIM_CELLS) $(SIMS)/open/tmu_bank.v $(SIM_BANK_MACROS) $(SCAN_TB),\
		-nospecify -DSCAN_BANK +scan_flops=$(call scan_flops,tmu_bank,$(SIMS)/open/tmu_bank.v),^scan chain tmu_bank:)
	@$(call sim_pass,scan_top_open,scan_shift_tb,$(SIM_CELLS) $(SIMS)/open/tmu.v $(SIMS)/open/tmu_bank.v $(SIM_TOP_MACROS) $(SCAN_TB),\
		-nospecify +scan_flops=$(call scan_flops,tmu,$(SIMS)/open/tmu.v $(SIMS)/open/tmu_bank.v),^scan chain tmu:)

scan-shift-fault: $(SIM_CELLS) $(SIMS)/open/tmu_bank.v $(SIMS)/cut/tmu_bank.v
	@$(call sim_pass,scan_bank_open,scan_shift_tb,$(SIM_CELLS) $(SIMS)/open/tmu_bank.v $(SIM_BANK_MACROS) $(SCAN_TB),\
		-nospecify -DSCAN_BANK +scan_flops=$(call scan_flops,tmu_bank,$(SIMS)/open/tmu_bank.v),^scan chain tmu_bank:)
	@$(call sim_fault,scan_bank_cut,scan_shift_tb,$(SIM_CELLS) $(SIMS)/cut/tmu_bank.v $(SIM_BANK_MACROS) $(SCAN_TB),\
		-nospecify -DSCAN_BANK +scan_flops=$(call scan_flops,tmu_bank,$(BANK)/placed.v),^FATAL.*scan-shift\|^ERROR.*scan-shift)
