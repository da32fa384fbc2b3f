# make recovery-class | recovery-eco | recovery-picture
# Release 1.2: power recovery by ECO on the routed top of release 1.1, with
# the released ECO bank unchanged.
RECOVERY ?= $(ECO_ROOT)/build/recovery
RECOVERY_START := $(MIRROR_ECO)
RECOVERY_ECO := $(RECOVERY)/eco/tmu
RECOVERY_SDC := $(MIRROR_START_SDC)
RECOVERY_SETUP_MARGIN ?= 20
RECOVERY_HOLD_MARGIN ?= 10
RECOVERY_GUARD ?= 2
RECOVERY_BATCHES ?= 8
RECOVERY_SIZE_START ?= 5
RECOVERY_SIZE_GUARD ?= 5
RECOVERY_ROUNDS ?= flow flow flow
RECOVERY_SCRIPTS = eco/round.tcl eco/recovery_slack.tcl eco/recovery_remove.tcl scripts/recovery_select.py \
	flow/tmu/config.mk constraints/tmu.sdc
RECOVERY_SIZE_SCRIPTS = eco/recovery_size.tcl scripts/recovery_protect.py

.PHONY: recovery-class recovery-holds recovery-size recovery-eco recovery-picture recovery-figures

# slack tables of one layout, each mode and corner in a session of its own
# $(1) database, $(2) stem of the tables
recovery_slack = for mode in func shift; do for corner in slow fast; do \
	$(call eco_orfs,$(RECOVERY),tmu,ECO_TOP_ARGS) RUN_TCL=$(ECO_ROOT)/eco/recovery_slack.tcl ECO_ODB=$(1) \
		SIGNOFF_MODE=$$mode REPORT_CORNER=$$corner REPORT_OUT=$(2)_$${mode}_$$corner run-tcl > $(2)_$${mode}_$$corner.log 2>&1 \
		|| { tail -20 $(2)_$${mode}_$$corner.log; exit 1; }; \
	echo "$$mode $$corner: $$(grep -h '^worst slack' $(2)_$${mode}_$$corner.log)"; done; done

# one ECO round with the recovery's own step in place of the repair
# $(1) input database, $(2) output stem, $(3) mode, $(4) step, $(5) extra settings
recovery_round = $(call eco_orfs,$(RECOVERY),tmu,ECO_TOP_ARGS) RUN_TCL=$(ECO_ROOT)/eco/round.tcl ECO_IN=$(1) ECO_OUT=$(2) \
	ECO_MODE=$(3) ECO_BANNED=$(KIT)/banned_cells.txt ECO_REPAIR_TCL=$(ECO_ROOT)/eco/$(4) \
	ECO_SETUP_MARGIN=$(RECOVERY_SETUP_MARGIN) ECO_HOLD_MARGIN=$(RECOVERY_HOLD_MARGIN) $(5) run-tcl > $(2).log 2>&1 \
	|| { tail -40 $(2).log; exit 1; }

$(RECOVERY)/settings: ECO_FORCE
	@mkdir -p $(RECOVERY)
	@echo 'setup=$(RECOVERY_SETUP_MARGIN) hold=$(RECOVERY_HOLD_MARGIN) guard=$(RECOVERY_GUARD) batches=$(RECOVERY_BATCHES)' \
		| cmp -s - $@ || echo 'setup=$(RECOVERY_SETUP_MARGIN) hold=$(RECOVERY_HOLD_MARGIN) guard=$(RECOVERY_GUARD) batches=$(RECOVERY_BATCHES)' > $@

$(RECOVERY)/size.settings: ECO_FORCE
	@mkdir -p $(RECOVERY)
	@echo 'start=$(RECOVERY_SIZE_START) guard=$(RECOVERY_SIZE_GUARD)' | cmp -s - $@ || echo 'start=$(RECOVERY_SIZE_START) guard=$(RECOVERY_SIZE_GUARD)' > $@

$(RECOVERY)/inputs.stamp: $(RECOVERY_START)/final.done $(RECOVERY)/settings $(ECO_BANK)/views.stamp ECO_FORCE
	$(call eco_stamp,$@,$(RECOVERY_START)/final.odb $(RECOVERY_SDC) $(RECOVERY)/settings $(KIT_FILES) $(RECOVERY_SCRIPTS))

# Classification of the released 1.1 top. The tree stage repaired hold twice
# in one session, first in the flow's mode and then in shift mode, and its
# log gives the count of the first.
RECOVERY_TREE_HOLDS = $(shell grep -m1 'RSZ-0032' $(ECO_ROOT)/build/tmu/route/cts.log | grep -o '[0-9][0-9]* hold buffers' | cut -d' ' -f1)
RECOVERY_STAGES = placed=build/tmu/placed.def cts=build/tmu/route/cts.def grt=build/tmu/route/grt.def \
	drt=build/tmu/route/drt.def final=build/tmu/final.def eco=build/eco/tmu/final.def mirror=$(RECOVERY_START)/final.def
RECOVERY_LIBERTY = $(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,$(MIRROR_NLDM)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))
RECOVERY_CELL_LEFS = $(foreach vt,R L SL,$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
RECOVERY_DONT_USE = $(shell sed -n "s/^override export DONT_USE_CELLS = //p" $(ECO_ROOT)/flow/asap7.mk)
RECOVERY_POWER ?= $(ECO_ROOT)/build/signoff/tmu_mirror/power/instances.tsv

$(RECOVERY)/class.done: $(RECOVERY)/inputs.stamp
	rm -rf $(RECOVERY)/class && mkdir -p $(RECOVERY)/class $(RECOVERY)/orfs
	$(call recovery_slack,$(RECOVERY_START)/final.odb,$(RECOVERY)/class/slack)
	touch $@

recovery-class: $(RECOVERY)/class.done
	@test -f $(RECOVERY_POWER) || { echo "$(RECOVERY_POWER) is missing: run make signoff-mirror first"; exit 1; }
	@test -n "$(RECOVERY_TREE_HOLDS)" || { echo "no count of the tree stage's hold buffers in build/tmu/route/cts.log"; exit 1; }
	cd $(ECO_ROOT) && $(PYTHON) scripts/recovery_class.py $(addprefix --stage ,$(RECOVERY_STAGES)) \
		--synthesis build/tmu/synth.v --patch-netlist $(MIRROR_NETLIST) --tree-holds $(RECOVERY_TREE_HOLDS) \
		--power $(RECOVERY_POWER) --slack $(RECOVERY)/class/slack $(addprefix --lef ,$(RECOVERY_CELL_LEFS)) \
		$(addprefix --liberty ,$(RECOVERY_LIBERTY)) --dont-use "$(RECOVERY_DONT_USE)" --banned $(KIT)/banned_cells.txt \
		--hold-margin $(RECOVERY_HOLD_MARGIN) --setup-margin $(RECOVERY_SETUP_MARGIN) \
		--out $(RECOVERY)/class.rst --json $(RECOVERY)/class.json

# Step 2: hold buffers in batches, the timing read again after each batch
$(RECOVERY)/holds.done: $(RECOVERY)/inputs.stamp
	rm -rf $(RECOVERY)/batch* $(RECOVERY)/holds.odb
	mkdir -p $(RECOVERY)/orfs
	input=$(RECOVERY_START)/final.odb; batch=0; \
	while [ $$batch -lt $(RECOVERY_BATCHES) ]; do \
		batch=$$((batch + 1)); folder=$(RECOVERY)/batch$$batch; mkdir -p $$folder; \
		echo "batch $$batch, before"; \
		$(call recovery_slack,$$input,$$folder/slack); \
		cd $(ECO_ROOT) && $(PYTHON) scripts/recovery_select.py --slack $$folder/slack --hold-margin $(RECOVERY_HOLD_MARGIN) \
			--setup-margin $(RECOVERY_SETUP_MARGIN) --guard $(RECOVERY_GUARD) --out $$folder/remove.txt || exit 1; \
		if [ ! -s $$folder/remove.txt ]; then echo "batch $$batch: no buffer left to take out"; break; fi; \
		$(call recovery_round,$$input,$$folder/eco,flow,recovery_remove.tcl,ECO_REMOVE=$$folder/remove.txt); \
		grep -h 'FLW-09[67][0-9]' $$folder/eco.log; \
		input=$$folder/eco.odb; \
	done; \
	cp $$input $(RECOVERY)/holds.odb
	touch $@

# Step 3: sizing, in the flow's mode, which times the scan paths beside the
# functional ones; cells near their margin on paths that only shift mode
# constrains are kept
$(RECOVERY)/size.stamp: $(RECOVERY)/holds.done $(RECOVERY)/size.settings ECO_FORCE
	$(call eco_stamp,$@,$(RECOVERY)/holds.odb $(RECOVERY)/size.settings $(RECOVERY_SIZE_SCRIPTS))

$(RECOVERY)/sized.done: $(RECOVERY)/size.stamp
	rm -rf $(RECOVERY)/size && mkdir -p $(RECOVERY)/size
	$(call recovery_slack,$(RECOVERY)/holds.odb,$(RECOVERY)/size/before)
	cd $(ECO_ROOT) && $(PYTHON) scripts/recovery_protect.py --slack $(RECOVERY)/size/before --out $(RECOVERY)/size/protect.txt
	$(call recovery_round,$(RECOVERY)/holds.odb,$(RECOVERY)/size/eco,flow,recovery_size.tcl,\
		RECOVERY_SIZE_START=$(RECOVERY_SIZE_START) RECOVERY_SIZE_GUARD=$(RECOVERY_SIZE_GUARD) RECOVERY_PROTECT=$(RECOVERY)/size/protect.txt)
	grep -h 'FLW-09[67][0-9]' $(RECOVERY)/size/eco.log
	$(call recovery_slack,$(RECOVERY)/size/eco.odb,$(RECOVERY)/size/slack)
	cp $(RECOVERY)/size/eco.odb $(RECOVERY)/sized.odb
	touch $@

recovery-holds: $(RECOVERY)/holds.done
recovery-size: $(RECOVERY)/sized.done

# Step 4: the kit update's rounds repair any miss to the same margins, then
# the final report, the DEF and netlist, and the GDS
$(eval $(call eco_level,$(RECOVERY_ECO),tmu,ECO_TOP_ARGS,$(RECOVERY)/sized.odb $(RECOVERY_SDC),$(ECO_BANK)/views.stamp tools/recovery_repair.tcl,$(ECO_BANK)/gds.done,$(ECO_BANK)/final.gds,RECOVERY_ROUNDS))
$(RECOVERY_ECO)/inputs.stamp: $(RECOVERY)/sized.done
$(RECOVERY_ECO)/settings $(RECOVERY_ECO)/rounds.done: private ECO_SETUP_MARGIN = $(RECOVERY_SETUP_MARGIN)
$(RECOVERY_ECO)/settings $(RECOVERY_ECO)/rounds.done: private ECO_HOLD_MARGIN = $(RECOVERY_HOLD_MARGIN)
$(RECOVERY_ECO)/rounds.done: private ECO_REPAIR_SCRIPT = $(ECO_ROOT)/tools/recovery_repair.tcl

recovery-eco: $(RECOVERY_ECO)/gds.done

# the recovered top with its removed and resized cells marked
recovery-picture: $(ECO_ROOT)/runs/tmu_recovery_eco.png

$(ECO_ROOT)/runs/tmu_recovery_eco.png: $(RECOVERY_ECO)/final.done
	cd $(ECO_ROOT) && $(PYTHON) scripts/kept_instances.py --min 0 --changed $(RECOVERY)/changed.txt \
		tmu=$(RECOVERY_START)/final.def:$(RECOVERY_ECO)/final.def
	cd $(ECO_ROOT) && $(PYTHON) scripts/eco_picture.py $(RECOVERY_ECO)/final.def $(RECOVERY)/changed.txt $@ \
		$(addprefix --lef ,$(MIRROR_LEFS))

# Sign-off of release 1.2, after the released ECO bank's run, which its levels check reads
.PHONY: signoff-recovery own-checks-recovery recovery-faults recovery-layout-figures recovery-figures-fault
SIGNOFF_RECOVERY_AFTER ?=
signoff-recovery: recovery-eco signoff-bank-eco | $(SIGNOFF_RECOVERY_AFTER)
	signoff run signoff/tmu_recovery.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/tmu_recovery

# The own checks of 1.1 on the 1.2 build: the same RTL, synthesis and bank,
# the recovered layout and its sign-off run. The bank's power runs are made
# again, since make signoff builds no 1.1 checks. The scan fault cuts a flop
# that is new since the 1.0 top, so its start is that top.
RECOVERY_CHECK_VARS = MIRROR_LAYOUT=$(RECOVERY_ECO) MIRROR_START=$(ECO_TOP) MIRROR_CHECKS=$(RECOVERY)/checks \
	MIRROR_TOP_CONFIG=signoff/tmu_recovery.toml MIRROR_TOP_RUN=$(ECO_ROOT)/build/signoff/tmu_recovery \
	MIRROR_TOP_IDLE_RUN=$(ECO_ROOT)/build/signoff/power-top-idle-recovery \
	MIRROR_BANK_LOAD_RUN=$(ECO_ROOT)/build/signoff/power-load-recovery \
	MIRROR_BANK_IDLE_RUN=$(ECO_ROOT)/build/signoff/power-idle-recovery MIRROR_FLAT_DIR=$(ECO_ROOT)/build/flat-recovery
RECOVERY_OWN_CHECKS = mirror-reset-x mirror-scan-shift mirror-figures-power mirror-idle-power mirror-flat-timing mirror-ir-share
RECOVERY_FAULTS = mirror-reset-x-fault mirror-scan-shift-fault mirror-flat-timing-fault mirror-ir-share-fault

# SLVT share at most 1.1's 9.8%, and no banned cell
RECOVERY_MAX_SLVT ?= 9.8
recovery-layout-figures:
	cd $(ECO_ROOT) && $(PYTHON) scripts/cell_report.py $(RECOVERY_ECO)/final.def --max-slvt $(RECOVERY_MAX_SLVT)
	cd $(ECO_ROOT) && $(PYTHON) scripts/banned_cells.py $(KIT)/banned_cells.txt $(ECO_BANK)/final.def $(RECOVERY_ECO)/final.def

own-checks-recovery:
	@status=0; $(MAKE) --no-print-directory recovery-layout-figures || { echo "own check recovery-layout-figures failed"; status=1; }; \
	for check in $(RECOVERY_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check $(RECOVERY_CHECK_VARS) || { echo "own check $$check failed"; status=1; }; \
	done; exit $$status

# each check on a bad input: SLVT over 9.8% and a banned cell, then the 1.1
# checks' own faults on the 1.2 build
RECOVERY_FAULT := $(RECOVERY)/checks/fault
recovery-figures-fault:
	@mkdir -p $(RECOVERY_FAULT)
	@sed 's/^\( *- [^ ]* [A-Za-z0-9]*_ASAP7_75t_\)R /\1SL /' $(RECOVERY_ECO)/final.def > $(RECOVERY_FAULT)/slvt.def
	@cd $(ECO_ROOT) && if $(PYTHON) scripts/cell_report.py $(RECOVERY_FAULT)/slvt.def --max-slvt $(RECOVERY_MAX_SLVT) > $(RECOVERY_FAULT)/slvt.txt 2>&1; \
		then echo "the SLVT check passed a layout with every RVT cell made SLVT"; exit 1; fi
	@grep '^FAIL: SLVT share' $(RECOVERY_FAULT)/slvt.txt
	@cd $(ECO_ROOT) && $(PYTHON) scripts/banned_cells.py --plant $(RECOVERY_FAULT)/banned.def $(KIT)/banned_cells.txt $(RECOVERY_ECO)/final.def
	@cd $(ECO_ROOT) && if $(PYTHON) scripts/banned_cells.py $(KIT)/banned_cells.txt $(ECO_BANK)/final.def $(RECOVERY_FAULT)/banned.def > $(RECOVERY_FAULT)/banned.txt 2>&1; \
		then echo "the banned-cell check passed a layout with a banned cell"; exit 1; fi
	@grep '^FAIL: 1 instances of banned' $(RECOVERY_FAULT)/banned.txt
	@echo "both layout checks failed on their bad layouts, as they must"

recovery-faults:
	@status=0; $(MAKE) --no-print-directory recovery-figures-fault || { echo "fault test recovery-figures-fault failed"; status=1; }; \
	for fault in $(RECOVERY_FAULTS); do \
		$(MAKE) --no-print-directory $$fault $(RECOVERY_CHECK_VARS) || { echo "fault test $$fault failed"; status=1; }; \
	done; exit $$status

# the same classes on the recovered top, with the power of its whole sign-off run
RECOVERY_AFTER_POWER ?= $(ECO_ROOT)/build/signoff/tmu_recovery/power/instances.tsv
.PHONY: recovery-class-after
recovery-class-after: $(RECOVERY_ECO)/final.done
	@test -f $(RECOVERY_AFTER_POWER) || { echo "$(RECOVERY_AFTER_POWER) is missing: run make signoff-recovery first"; exit 1; }
	rm -rf $(RECOVERY)/after && mkdir -p $(RECOVERY)/after
	$(call recovery_slack,$(RECOVERY_ECO)/final.odb,$(RECOVERY)/after/slack)
	cd $(ECO_ROOT) && $(PYTHON) scripts/recovery_class.py $(addprefix --stage ,$(RECOVERY_STAGES)) --stage recovery=$(RECOVERY_ECO)/final.def \
		--synthesis build/tmu/synth.v --patch-netlist $(MIRROR_NETLIST) --tree-holds $(RECOVERY_TREE_HOLDS) \
		--power $(RECOVERY_AFTER_POWER) --slack $(RECOVERY)/after/slack $(addprefix --lef ,$(RECOVERY_CELL_LEFS)) \
		$(addprefix --liberty ,$(RECOVERY_LIBERTY)) --dont-use "$(RECOVERY_DONT_USE)" --banned $(KIT)/banned_cells.txt \
		--hold-margin $(RECOVERY_HOLD_MARGIN) --setup-margin $(RECOVERY_SETUP_MARGIN) \
		--out $(RECOVERY)/after.rst --json $(RECOVERY)/after.json
