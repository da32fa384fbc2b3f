# make own-checks-mirror | mirror-reset-x | mirror-scan-shift | mirror-figures | mirror-flat-timing | mirror-ir-share | mirror-faults
# Release 1.1: the own checks on the patched RTL, its synthesized netlist and
# the ECO'd top with the released ECO bank. Read after tools/tools.mk, whose
# simulation and flat timing targets these reuse.
MIRROR ?= $(ROOT)/build/mirror
MIRROR_DESIGN ?= $(MIRROR)/src/design.json
MIRROR_SYNTH ?= $(MIRROR)/synth.v
MIRROR_LAYOUT ?= $(MIRROR)/eco/tmu
MIRROR_START ?= $(ROOT)/build/eco/tmu
MIRROR_BANK ?= $(ROOT)/build/eco/tmu_bank
MIRROR_BANNED ?= $(ROOT)/build/kit/banned_cells.txt
MIRROR_CHECKS ?= $(MIRROR)/checks

# whole sign-off runs of the two levels, and the power runs of the idle and load windows
MIRROR_TOP_CONFIG ?= signoff/tmu_mirror.toml
MIRROR_TOP_RUN ?= $(ROOT)/build/signoff/tmu_mirror
MIRROR_BANK_RUN ?= $(ROOT)/build/signoff/tmu_bank_eco
MIRROR_TOP_IDLE_RUN ?= $(ROOT)/build/signoff/power-top-idle-mirror
MIRROR_BANK_LOAD_RUN ?= $(ROOT)/build/signoff/power-load-mirror
MIRROR_BANK_IDLE_RUN ?= $(ROOT)/build/signoff/power-idle-mirror
MIRROR_FLAT_DIR ?= $(ROOT)/build/flat-mirror

MIRROR_OWN_CHECKS = mirror-reset-x mirror-scan-shift mirror-figures mirror-flat-timing mirror-ir-share
MIRROR_FAULTS = mirror-reset-x-fault mirror-scan-shift-fault mirror-figures-fault mirror-flat-timing-fault mirror-ir-share-fault

.PHONY: own-checks-mirror mirror-faults mirror-reset-x mirror-reset-x-fault mirror-scan-shift mirror-scan-shift-fault \
	mirror-figures mirror-figures-power mirror-layout-figures mirror-idle-power mirror-figures-fault \
	mirror-flat-timing mirror-flat-timing-fault mirror-ir-share mirror-ir-share-fault

own-checks-mirror:
	@status=0; for check in $(MIRROR_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; exit $$status

mirror-faults:
	@status=0; for fault in $(MIRROR_FAULTS); do \
		$(MAKE) --no-print-directory $$fault || { echo "fault test $$fault failed"; status=1; }; \
	done; exit $$status

# Reset from X on the patched RTL and on both patched netlists, with the
# released bank's. The testbench also reads every fabric register after the
# resets, since CONTROL drives no control output while the unit is idle.
MIRROR_RTL = $(call design_files,$(MIRROR_DESIGN))
MIRROR_RESET_TB := $(ROOT)/tests/reset_x/tmu_mirror_reset_x_tb.sv

mirror-reset-x: $(SIM_CELLS)
	@$(call need,$(MIRROR_DESIGN) $(MIRROR_SYNTH) $(MIRROR_LAYOUT)/final.v $(MIRROR_BANK)/final.v)
	@failed=0; \
	( $(call sim_pass,mirror_reset_rtl,tmu_mirror_reset_x_tb,$(MIRROR_RTL) $(SIM_TOP_MACROS) $(SIM_RTL_CELLS) $(MIRROR_RESET_TB),,^reset-x tmu:) ) || failed=1; \
	( $(call sim_pass,mirror_reset_synth,tmu_mirror_reset_x_tb,$(SIM_CELLS) $(MIRROR_SYNTH) $(MIRROR_BANK)/final.v $(SIM_TOP_MACROS) $(MIRROR_RESET_TB),\
		-nospecify,^reset-x tmu:) ) || failed=1; \
	( $(call sim_pass,mirror_reset_final,tmu_mirror_reset_x_tb,$(SIM_CELLS) $(MIRROR_LAYOUT)/final.v $(MIRROR_BANK)/final.v $(SIM_TOP_MACROS) $(MIRROR_RESET_TB),\
		-nospecify,^reset-x tmu:) ) || failed=1; \
	exit $$failed

# A copy of the patched RTL with the reset of the CONTROL register removed.
# The core's copy of MIRROR_ENABLE is loaded before any request is taken, so
# no port shows its reset, and it has no fault here.
MIRROR_FAULT_AHB := $(MIRROR_CHECKS)/fault/tmu_ahb_slave.sv

$(MIRROR_FAULT_AHB): $(MIRROR)/src/rtl/tmu_ahb_slave.sv
	mkdir -p $(dir $@)
	sed "/control <= 1'b0;/d" $< > $@
	! cmp -s $< $@

mirror-reset-x-fault: $(MIRROR_FAULT_AHB)
	@$(call sim_fault,mirror_reset_fault,tmu_mirror_reset_x_tb,$(filter-out %/rtl/tmu_ahb_slave.sv,$(MIRROR_RTL)) $(MIRROR_FAULT_AHB) \
		$(SIM_TOP_MACROS) $(SIM_RTL_CELLS) $(MIRROR_RESET_TB),,^ERROR.*tmu: CONTROL reads)

# Scan shift through the ECO'd top's chain, which passes the four banks, and
# through the released bank's own. The flop count takes in the new flops, so
# a new flop left out of the chain shortens it against the count.
mirror_scan_count = $(call scan_flops,tmu,$(MIRROR_LAYOUT)/final.v $(MIRROR_BANK)/final.v)

mirror-scan-shift: $(SIM_CELLS)
	@$(call need,$(MIRROR_LAYOUT)/final.v $(MIRROR_BANK)/final.v $(MIRROR_START)/final.v)
	@echo "scan flops: $(call scan_flops,tmu,$(MIRROR_START)/final.v $(MIRROR_BANK)/final.v) in the released top, \
		$(mirror_scan_count) after the ECO"
	@failed=0; \
	( $(call sim_pass,mirror_scan_bank,scan_shift_tb,$(SIM_CELLS) $(MIRROR_BANK)/final.v $(SIM_BANK_MACROS) $(SCAN_TB),\
		-nospecify -DSCAN_BANK +scan_flops=$(call scan_flops,tmu_bank,$(MIRROR_BANK)/final.v),^scan chain tmu_bank:) ) || failed=1; \
	( $(call sim_pass,mirror_scan_top,scan_shift_tb,$(SIM_CELLS) $(MIRROR_LAYOUT)/final.v $(MIRROR_BANK)/final.v $(SIM_TOP_MACROS) $(SCAN_TB),\
		-nospecify +scan_flops=$(mirror_scan_count),^scan chain tmu:) ) || failed=1; \
	exit $$failed

# The chain must first shift whole, then fail with the first new flop's scan
# input cut, and with that flop left out of the chain, which shortens it
# against the count. Both copies are written again on every run.
MIRROR_SCAN_FAULT := $(MIRROR_CHECKS)/fault

mirror-scan-shift-fault: $(SIM_CELLS)
	@$(call need,$(MIRROR_LAYOUT)/final.v $(MIRROR_BANK)/final.v $(MIRROR_START)/final.v)
	@mkdir -p $(MIRROR_SCAN_FAULT)
	@$(call sim_pass,mirror_scan_whole,scan_shift_tb,$(SIM_CELLS) $(MIRROR_LAYOUT)/final.v $(MIRROR_BANK)/final.v $(SIM_TOP_MACROS) $(SCAN_TB),\
		-nospecify +scan_flops=$(mirror_scan_count),^scan chain tmu:)
	@$(PYTHON) $(ROOT)/scripts/scan_netlist.py $(MIRROR_LAYOUT)/final.v --new-since $(MIRROR_START)/final.v --cut-si 0 -o $(MIRROR_SCAN_FAULT)/cut.v
	@$(call sim_fault,mirror_scan_cut,scan_shift_tb,$(SIM_CELLS) $(MIRROR_SCAN_FAULT)/cut.v $(MIRROR_BANK)/final.v $(SIM_TOP_MACROS) $(SCAN_TB),\
		-nospecify +scan_flops=$(mirror_scan_count),^FATAL.*scan-shift\|^ERROR.*scan-shift)
	@$(PYTHON) $(ROOT)/scripts/scan_netlist.py $(MIRROR_LAYOUT)/final.v --new-since $(MIRROR_START)/final.v --bypass 0 -o $(MIRROR_SCAN_FAULT)/bypass.v
	@$(call sim_fault,mirror_scan_bypass,scan_shift_tb,$(SIM_CELLS) $(MIRROR_SCAN_FAULT)/bypass.v $(MIRROR_BANK)/final.v $(SIM_TOP_MACROS) $(SCAN_TB),\
		-nospecify +scan_flops=$(mirror_scan_count),^ERROR.*scan-shift tmu: the chain is)

# Idle power of the whole unit against full load: the top's whole run gives
# the load window, and each level has a power run of its idle window. The
# bank keeps its released layout, so its two runs are those of tmu_bank_eco.
mirror-figures-power:
	cd $(ROOT) && signoff run signoff/tmu_bank_eco.toml --only power -D window=load -j 4 --out $(MIRROR_BANK_LOAD_RUN)
	cd $(ROOT) && signoff run signoff/tmu_bank_eco.toml --only power -D window=idle -j 4 --out $(MIRROR_BANK_IDLE_RUN)
	cd $(ROOT) && signoff run $(MIRROR_TOP_CONFIG) --only power -D window=idle -j 4 --out $(MIRROR_TOP_IDLE_RUN)

mirror-idle-power:
	cd $(ROOT) && $(PYTHON) scripts/idle_power.py $(MIRROR_BANK_LOAD_RUN)/report.json $(MIRROR_BANK_IDLE_RUN)/report.json
	cd $(ROOT) && $(PYTHON) scripts/idle_power.py $(MIRROR_TOP_RUN)/report.json $(MIRROR_TOP_IDLE_RUN)/report.json \
		--with 4 $(MIRROR_BANK_LOAD_RUN)/report.json $(MIRROR_BANK_IDLE_RUN)/report.json

# SLVT share and banned cells of the ECO'd top, and the share of the released
# top's cells that keep their master and place
mirror-layout-figures:
	cd $(ROOT) && $(PYTHON) scripts/cell_report.py $(MIRROR_LAYOUT)/final.def --max-slvt 28
	cd $(ROOT) && $(PYTHON) scripts/banned_cells.py $(MIRROR_BANNED) $(MIRROR_BANK)/final.def $(MIRROR_LAYOUT)/final.def
	cd $(ROOT) && $(PYTHON) scripts/kept_instances.py --min 95 tmu=$(MIRROR_START)/final.def:$(MIRROR_LAYOUT)/final.def

mirror-figures: mirror-layout-figures mirror-figures-power
	$(MAKE) --no-print-directory mirror-idle-power

# Each figure must fail on a bad input: a fifth of the top's cells one site
# off, one banned cell, every RVT cell turned SLVT, and the idle and load
# runs swapped.
MIRROR_FIGURES_FAULT := $(MIRROR_CHECKS)/fault

# $(1) command, $(2) name, $(3) text that the failure must print
mirror_expect_fail = if $(1) > $(MIRROR_FIGURES_FAULT)/$(2).txt 2>&1; then cat $(MIRROR_FIGURES_FAULT)/$(2).txt; \
		echo "$(2): the check passed a bad input"; exit 1; fi; \
	grep '$(3)' $(MIRROR_FIGURES_FAULT)/$(2).txt || { cat $(MIRROR_FIGURES_FAULT)/$(2).txt; echo "$(2): failed, but not on $(3)"; exit 1; }; \
	echo "$(2): the check failed, as it must"

mirror-figures-fault:
	@mkdir -p $(MIRROR_FIGURES_FAULT)
	@cd $(ROOT) && $(PYTHON) scripts/kept_instances.py --plant $(MIRROR_FIGURES_FAULT)/moved.def $(MIRROR_START)/final.def $(MIRROR_LAYOUT)/final.def
	@cd $(ROOT) && $(call mirror_expect_fail,$(PYTHON) scripts/kept_instances.py --min 95 tmu=$(MIRROR_START)/final.def:$(MIRROR_FIGURES_FAULT)/moved.def,kept,^FAIL: under 95% kept)
	@cd $(ROOT) && $(PYTHON) scripts/banned_cells.py --plant $(MIRROR_FIGURES_FAULT)/banned.def $(MIRROR_BANNED) $(MIRROR_LAYOUT)/final.def
	@cd $(ROOT) && $(call mirror_expect_fail,$(PYTHON) scripts/banned_cells.py $(MIRROR_BANNED) $(MIRROR_BANK)/final.def $(MIRROR_FIGURES_FAULT)/banned.def,banned,^FAIL: 1 instances of banned)
	@sed 's/^\( *- [^ ]* [A-Za-z0-9]*_ASAP7_75t_\)R /\1SL /' $(MIRROR_LAYOUT)/final.def > $(MIRROR_FIGURES_FAULT)/slvt.def
	@cd $(ROOT) && $(call mirror_expect_fail,$(PYTHON) scripts/cell_report.py $(MIRROR_FIGURES_FAULT)/slvt.def --max-slvt 28,slvt,^FAIL: SLVT share)
	@cd $(ROOT) && $(call mirror_expect_fail,$(PYTHON) scripts/idle_power.py $(MIRROR_TOP_IDLE_RUN)/report.json $(MIRROR_TOP_RUN)/report.json \
		--with 4 $(MIRROR_BANK_IDLE_RUN)/report.json $(MIRROR_BANK_LOAD_RUN)/report.json,idle,^FAIL: idle power)

# flat timing of both levels at every corner and mode, and each level's IR drop against its share
mirror_flat = $(MAKE) --no-print-directory $(1) FLAT_TOP_RUN=$(MIRROR_TOP_RUN) FLAT_BANK_RUN=$(MIRROR_BANK_RUN) FLAT_DIR=$(MIRROR_FLAT_DIR)

mirror-flat-timing:
	@$(call need,$(MIRROR_TOP_RUN)/report.json $(MIRROR_BANK_RUN)/report.json)
	$(call mirror_flat,flat-timing)

mirror-flat-timing-fault:
	@$(call need,$(MIRROR_TOP_RUN)/report.json $(MIRROR_BANK_RUN)/report.json)
	$(call mirror_flat,flat-timing-fault)

mirror-ir-share:
	cd $(ROOT) && $(PYTHON) scripts/ir_share.py $(MIRROR_BANK_RUN)/report.json $(MIRROR_TOP_RUN)/report.json

# the top's run held to a share that it exceeds
mirror-ir-share-fault:
	@mkdir -p $(MIRROR_FIGURES_FAULT)
	@cd $(ROOT) && $(call mirror_expect_fail,$(PYTHON) scripts/ir_share.py $(MIRROR_BANK_RUN)/report.json $(MIRROR_TOP_RUN)/report.json \
		--top-share 0.1,ir,share 0.1%.*FAIL)
