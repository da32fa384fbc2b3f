# make mirror-eco | mirror-diff
# Release 1.1: the functional ECO of mirrored repeat on the released top of
# the kit update (build/eco/tmu), with the released ECO bank unchanged.
MIRROR ?= $(ECO_ROOT)/build/mirror
MIRROR_PATCH_DIR := $(MIRROR)/patch
MIRROR_ECO := $(MIRROR)/eco/tmu
MIRROR_NETLIST ?= $(MIRROR)/synth.v
MIRROR_START_NETLIST := $(ECO_TOP)/final.v
MIRROR_ROUNDS ?= flow flow flow shift
# The patch lands on the front end's wrap stage and the address generator's
# fold stage, which left the released top with 39 and 33 ps; the rounds aim
# above the kit update's 10 ps so that the level keeps its old margin.
MIRROR_SETUP_MARGIN ?= 20

MIRROR_NLDM := $(ECO_PLATFORM)/lib/NLDM
MIRROR_LEFS := $(foreach vt,R L SL,$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ECO_PLATFORM)/lef/fakeram7_64x256.lef $(ECO_PLATFORM)/lef/fakeregfile_128x64.lef $(ECO_BANK)/views/tmu_bank.lef
MIRROR_LIBERTY := $(foreach vt,RVT LVT SLVT,$(wildcard $(MIRROR_NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

.PHONY: mirror-eco mirror-diff

# the patch: what the patched netlist computes that the released one lacks
$(MIRROR_PATCH_DIR)/inputs.stamp: $(ECO_TOP)/final.done ECO_FORCE
	$(call eco_stamp,$@,$(MIRROR_START_NETLIST) $(MIRROR_NETLIST) scripts/netlist_diff.py scripts/eco_edits.py eco/mirror_force.txt)

$(MIRROR_PATCH_DIR)/edits.tcl: $(MIRROR_PATCH_DIR)/inputs.stamp
	cd $(ECO_ROOT) && $(PYTHON) scripts/netlist_diff.py $(MIRROR_START_NETLIST) $(MIRROR_NETLIST) \
		$(addprefix --lef ,$(MIRROR_LEFS)) $(addprefix --liberty ,$(MIRROR_LIBERTY)) \
		--hold scan_en=0 --ignore-port scan_out --ignore-pin 'u_bank*/scan_in' --force eco/mirror_force.txt \
		--out $(MIRROR_PATCH_DIR)/patch.json > $(MIRROR_PATCH_DIR)/diff.txt || { cat $(MIRROR_PATCH_DIR)/diff.txt; exit 1; }
	cat $(MIRROR_PATCH_DIR)/diff.txt
	$(PYTHON) $(ECO_ROOT)/scripts/eco_edits.py $(MIRROR_PATCH_DIR)/patch.json --out $@

mirror-diff: $(MIRROR_PATCH_DIR)/edits.tcl

# the patch laid into the released routed top
MIRROR_START_DB := $(ECO_TOP)/final.odb
MIRROR_START_SDC := $(ECO_ROOT)/build/tmu/route/final.sdc

$(MIRROR_PATCH_DIR)/layout.stamp: $(MIRROR_PATCH_DIR)/edits.tcl $(ECO_TOP)/gds.done ECO_FORCE
	$(call eco_stamp,$@,$(MIRROR_PATCH_DIR)/edits.tcl $(MIRROR_START_DB) eco/mirror_patch.tcl flow/tmu/config.mk)

$(MIRROR_PATCH_DIR)/patched.odb: $(MIRROR_PATCH_DIR)/layout.stamp
	mkdir -p $(MIRROR_PATCH_DIR)/orfs
	$(call eco_orfs,$(MIRROR_PATCH_DIR),tmu,ECO_TOP_ARGS) RUN_TCL=$(ECO_ROOT)/eco/mirror_patch.tcl ECO_IN=$(MIRROR_START_DB) \
		ECO_OUT=$(MIRROR_PATCH_DIR)/patched MIRROR_EDITS=$(MIRROR_PATCH_DIR)/edits.tcl \
		run-tcl > $(MIRROR_PATCH_DIR)/patch.log 2>&1 || { tail -40 $(MIRROR_PATCH_DIR)/patch.log; exit 1; }
	grep -h 'FLW-09[89][0-9]' $(MIRROR_PATCH_DIR)/patch.log

# then the kit ECO's rounds: timing at every corner and mode, repair, and routing of the touched nets
$(eval $(call eco_level,$(MIRROR_ECO),tmu,ECO_TOP_ARGS,$(MIRROR_PATCH_DIR)/patched.odb $(MIRROR_START_SDC),$(ECO_BANK)/views.stamp,$(ECO_BANK)/gds.done,$(ECO_BANK)/final.gds,MIRROR_ROUNDS))
$(MIRROR_ECO)/inputs.stamp: $(MIRROR_PATCH_DIR)/patched.odb
# private, so that the released top below it keeps its own margin
$(MIRROR_ECO)/settings $(MIRROR_ECO)/rounds.done: private ECO_SETUP_MARGIN = $(MIRROR_SETUP_MARGIN)

mirror-eco: $(MIRROR_ECO)/gds.done

# the ECO'd top with its added, resized and moved cells marked
.PHONY: mirror-picture
mirror-picture: $(ECO_ROOT)/runs/tmu_mirror_eco.png

$(ECO_ROOT)/runs/tmu_mirror_eco.png: $(MIRROR_ECO)/final.done
	cd $(ECO_ROOT) && $(PYTHON) scripts/kept_instances.py --min 95 --changed $(MIRROR)/changed.txt \
		tmu=$(ECO_TOP)/final.def:$(MIRROR_ECO)/final.def
	cd $(ECO_ROOT) && $(PYTHON) scripts/eco_picture.py $(MIRROR_ECO)/final.def $(MIRROR)/changed.txt $@ \
		$(addprefix --lef ,$(MIRROR_LEFS))

# worst setup slack into each stage that the patch touches, at SS in
# functional mode: on the released top, on the patch before repair, and after
.PHONY: mirror-stages
MIRROR_STAGE_LAYOUTS = released=$(MIRROR_START_DB) patched=$(MIRROR_PATCH_DIR)/patched.odb final=$(MIRROR_ECO)/final.odb
mirror-stages: $(MIRROR_ECO)/final.done
	mkdir -p $(MIRROR)/stages
	for item in $(MIRROR_STAGE_LAYOUTS); do name=$${item%%=*}; odb=$${item#*=}; \
		$(call eco_orfs,$(MIRROR_ECO),tmu,ECO_TOP_ARGS) RUN_TCL=$(ECO_ROOT)/eco/stage_report.tcl ECO_ODB=$$odb \
			SIGNOFF_MODE=func REPORT_CORNER=slow REPORT_OUT=$(MIRROR)/stages/$$name run-tcl > $(MIRROR)/stages/$$name.log 2>&1 \
			|| { tail -20 $(MIRROR)/stages/$$name.log; exit 1; }; \
		cat $(MIRROR)/stages/$$name.txt; done

# The patched layout's netlist against the patched synthesis, by the same
# simulation: nothing may be left to patch. The fault feeds it the released
# top, which lacks the whole patch.
.PHONY: mirror-residual mirror-residual-fault
mirror_residual = cd $(ECO_ROOT) && $(PYTHON) scripts/netlist_diff.py $(1) $(MIRROR_NETLIST) \
	$(addprefix --lef ,$(MIRROR_LEFS)) $(addprefix --liberty ,$(MIRROR_LIBERTY)) \
	--hold scan_en=0 --ignore-port scan_out --ignore-pin 'u_bank*/scan_in' --expect-empty --out $(2)

mirror-residual: $(MIRROR_ECO)/final.done
	$(call mirror_residual,$(MIRROR_ECO)/final.v,$(MIRROR)/residual.json)

mirror-residual-fault: $(MIRROR_ECO)/final.done
	if $(call mirror_residual,$(ECO_TOP)/final.v,$(MIRROR)/residual-fault.json); then \
		echo "the residual check passed the released top, which lacks the patch"; exit 1; fi
	@echo "the residual check failed on the released top, as it must"
$(MIRROR_PATCH_DIR)/inputs.stamp: $(MIRROR_NETLIST)
