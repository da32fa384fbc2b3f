# make eco-bank | eco-top | eco | eco-figures | eco-figures-fault
# The ECO onto the kit update, on the signed-off routed databases of both levels.
ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
PYTHON ?= python3

KIT ?= $(ECO_ROOT)/build/kit
KIT_FILES = $(KIT)/banned_cells.txt $(KIT)/dont_use.txt $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules
ECO := $(ECO_ROOT)/build/eco
ECO_BANK := $(ECO)/tmu_bank
ECO_TOP := $(ECO)/tmu
ECO_THREADS := 4
ECO_PLATFORM := $(FLOW_HOME)/platforms/asap7

# targets of a round: setup at the slow corner, hold at the fast one, in ps;
# each level's rounds are named by the constraints' mode that each one repairs
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 10
ECO_BANK_ROUNDS ?= flow flow
ECO_TOP_ROUNDS ?= flow flow shift
ECO_SETTINGS = setup=$(ECO_SETUP_MARGIN) hold=$(ECO_HOLD_MARGIN)
ECO_REPAIR_SCRIPT ?= $(ECO_ROOT)/tools/eco_repair.tcl

.PHONY: eco eco-bank eco-top eco-figures eco-figures-fault ECO_FORCE
ECO_FORCE:

define eco_stamp
	@mkdir -p $(dir $(1))
	@cd $(ECO_ROOT) && sha256sum $(2) > $(1).new
	@cmp -s $(1).new $(1) || mv $(1).new $(1)
	@rm -f $(1).new
endef

# the stock flow's make with the router, on the updated layer RC and extraction
eco_orfs = $(MAKE) -j 1 -S --no-print-directory -C $(1)/orfs -f $(FLOW_HOME)/Makefile -f $(ECO_ROOT)/tools/orfs_extra.mk \
	DESIGN_CONFIG=$(ECO_ROOT)/flow/$(2)/config.mk WORK_HOME=$(1)/orfs OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=base \
	RCX_RULES=$(KIT)/rcx_patterns.rules LAYER_PARASITICS_FILE=$(KIT)/setRC.tcl $($(3))

eco_results = $(1)/orfs/results/asap7/$(2)/base

# the top reads the bank's views and layout after the ECO
ECO_BANK_ARGS =
ECO_TOP_ARGS = ADDITIONAL_LEFS="$(ECO_BANK)/views/tmu_bank.lef $(ECO_PLATFORM)/lef/fakeram7_64x256.lef $(ECO_PLATFORM)/lef/fakeregfile_128x64.lef" \
	MACRO_SLOW_LIBS="$(ECO_BANK)/views/tmu_bank_slow.lib $(ECO_TOP_MEMORY_LIBS)" \
	MACRO_FAST_LIBS="$(ECO_BANK)/views/tmu_bank_fast.lib $(ECO_TOP_MEMORY_LIBS)" \
	MACRO_TYPICAL_LIBS="$(ECO_BANK)/views/tmu_bank_typical.lib $(ECO_TOP_MEMORY_LIBS)" \
	ADDITIONAL_GDS=$(ECO_BANK)/final.gds
ECO_TOP_MEMORY_LIBS = $(ECO_PLATFORM)/lib/NLDM/fakeram7_64x256.lib $(ECO_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

# The GDS merge takes its cell LEFs from ADDITIONAL_LEFS, to which the
# platform adds the other Vt flavours. Set on the command line, the list
# above would drop them and leave the other flavours' cells empty in the
# GDS, so the merge moves the bank's views and layout by their folder alone.
ECO_BANK_ARGS_GDS =
ECO_TOP_ARGS_GDS = BANK_VIEWS=$(ECO_BANK)/views ADDITIONAL_GDS=$(ECO_BANK)/final.gds

# timing of one database at every corner and mode, each in a session of its own
# $(1) level folder, $(2) design, $(3) name of its extra flow arguments, $(4) database, $(5) report stem
eco_reports = for mode in func shift; do for corner in slow typical fast; do \
	$(call eco_orfs,$(1),$(2),$(3)) RUN_TCL=$(ECO_ROOT)/eco/report.tcl ECO_ODB=$(4) SIGNOFF_MODE=$$mode \
		REPORT_CORNER=$$corner REPORT_OUT=$(5)_$${mode}_$$corner run-tcl > $(5)_$${mode}_$$corner.log 2>&1 \
		|| { tail -20 $(5)_$${mode}_$$corner.log; exit 1; }; \
	tr '\n' ' ' < $(5)_$${mode}_$$corner.txt; echo; done; done

# $(1) level folder, $(2) design, $(3) name of its extra flow arguments, $(4) signed-off routed
# database and its constraints, $(5) the level's own inputs, $(6) stages that it waits for,
# $(7) layouts merged into its GDS, $(8) name of its list of rounds
define eco_level
$(1)/settings: ECO_FORCE
	@mkdir -p $(1)
	@echo '$$(ECO_SETTINGS) rounds=$$($(8))' | cmp -s - $$@ || echo '$$(ECO_SETTINGS) rounds=$$($(8))' > $$@

$(1)/inputs.stamp: $(1)/settings $(KIT_FILES) $(5) ECO_FORCE
	$$(call eco_stamp,$$@,$(4) $(5) $(1)/settings $(KIT_FILES) eco/round.tcl eco/report.tcl tools/eco_repair.tcl \
		flow/asap7.mk flow/$(2)/config.mk flow/$(2)/route.mk constraints/$(2).sdc)

# rounds: the worst paths of each corner and mode, then repair and routing
$(1)/rounds.done: $(1)/inputs.stamp
	rm -rf $(1)/round* $(1)/after*
	mkdir -p $(1)/orfs
	input=$(word 1,$(4)); \
	round=0; for constraints in $$($(8)); do \
		round=$$$$((round + 1)); \
		mkdir -p $(1)/round$$$$round; \
		echo "round $$$$round ($$$$constraints), before"; \
		$$(call eco_reports,$(1),$(2),$(3),$$$$input,$(1)/round$$$$round/before); \
		$$(call eco_orfs,$(1),$(2),$(3)) RUN_TCL=$(ECO_ROOT)/eco/round.tcl ECO_IN=$$$$input ECO_OUT=$(1)/round$$$$round/eco \
			ECO_MODE=$$$$constraints ECO_BANNED=$(KIT)/banned_cells.txt ECO_REPAIR_TCL=$$(ECO_REPAIR_SCRIPT) \
			ECO_SETUP_MARGIN=$$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$$(ECO_HOLD_MARGIN) \
			run-tcl > $(1)/round$$$$round/eco.log 2>&1 || { tail -40 $(1)/round$$$$round/eco.log; exit 1; }; \
		grep -h 'FLW-096[345]' $(1)/round$$$$round/eco.log; \
		input=$(1)/round$$$$round/eco.odb; \
	done; \
	echo "after the last round"; \
	$$(call eco_reports,$(1),$(2),$(3),$$$$input,$(1)/after); \
	cp $$$$input $(1)/routed.odb
	touch $$@

# the flow's final stage: database, DEF and netlist, and its report on the updated rules
$(1)/final.done: $(1)/rounds.done
	mkdir -p $(call eco_results,$(1),$(2))
	cp $(1)/routed.odb $(call eco_results,$(1),$(2))/6_1_fill.odb
	cp $(word 2,$(4)) $(call eco_results,$(1),$(2))/6_1_fill.sdc
	cp $(word 2,$(4)) $(call eco_results,$(1),$(2))/6_final.sdc
	$$(call eco_orfs,$(1),$(2),$(3)) do-6_report > $(1)/final.log 2>&1 || (tail -40 $(1)/final.log; false)
	cp $(call eco_results,$(1),$(2))/6_final.odb $(1)/final.odb
	cp $(call eco_results,$(1),$(2))/6_final.def $(1)/final.def
	cp $(call eco_results,$(1),$(2))/6_final.v $(1)/final.v
	touch $$@

# The merge stamps the date into the GDS, so it runs again only when the
# content of the DEF or of a merged layout changes.
$(1)/gds.inputs: $(1)/final.done $(6) ECO_FORCE
	$$(call eco_stamp,$$@,$(1)/final.def $(7))

$(1)/gds.done: $(1)/gds.inputs
	cp $(1)/final.def $(call eco_results,$(1),$(2))/6_final.def
	$$(call eco_orfs,$(1),$(2),$(3)_GDS) do-gds > $(1)/gds.log 2>&1 || (tail -40 $(1)/gds.log; false)
	cp $(call eco_results,$(1),$(2))/6_final.gds $(1)/final.gds
	touch $$@
endef

$(eval $(call eco_level,$(ECO_BANK),tmu_bank,ECO_BANK_ARGS,$(ECO_ROOT)/build/tmu_bank/route/final.odb $(ECO_ROOT)/build/tmu_bank/route/final.sdc,,,,ECO_BANK_ROUNDS))
$(eval $(call eco_level,$(ECO_TOP),tmu,ECO_TOP_ARGS,$(ECO_ROOT)/build/tmu/route/final.odb $(ECO_ROOT)/build/tmu/route/final.sdc,$(ECO_BANK)/views.stamp,$(ECO_BANK)/gds.done,$(ECO_BANK)/final.gds,ECO_TOP_ROUNDS))

# the bank's abstract and timing views, each corner in a session of its own
$(ECO_BANK)/views.done: $(ECO_BANK)/final.done flow/route/views.tcl
	mkdir -p $(ECO_BANK)/views
	for corner in slow typical fast; do \
		$(call eco_orfs,$(ECO_BANK),tmu_bank,ECO_BANK_ARGS) RUN_TCL=$(ECO_ROOT)/flow/route/views.tcl VIEW_ODB=$(ECO_BANK)/final.odb \
			VIEW_DIR=$(ECO_BANK)/views VIEW_CORNER=$$corner run-tcl > $(ECO_BANK)/views_$$corner.log 2>&1 \
			|| { tail -20 $(ECO_BANK)/views_$$corner.log; exit 1; }; \
	done
	touch $@

# the top starts again only when the content of the bank's views changes
$(ECO_BANK)/views.stamp: $(ECO_BANK)/views.done ECO_FORCE
	$(call eco_stamp,$@,$(ECO_BANK)/views/tmu_bank.lef $(ECO_BANK)/views/tmu_bank_slow.lib \
		$(ECO_BANK)/views/tmu_bank_typical.lib $(ECO_BANK)/views/tmu_bank_fast.lib)

eco-bank: $(ECO_BANK)/gds.done $(ECO_BANK)/views.done
eco-top: $(ECO_TOP)/gds.done
eco: eco-bank eco-top

# the ECO's own targets: no banned cell at any level, and at least 85% of each
# level's cells kept with their master and place
ECO_BANK_START = build/tmu_bank/final.def
ECO_TOP_START = build/tmu/final.def

eco-figures:
	cd $(ECO_ROOT) && $(PYTHON) scripts/banned_cells.py $(KIT)/banned_cells.txt build/eco/tmu_bank/final.def build/eco/tmu/final.def
	cd $(ECO_ROOT) && $(PYTHON) scripts/kept_instances.py --min 85 tmu_bank=$(ECO_BANK_START):build/eco/tmu_bank/final.def \
		tmu=$(ECO_TOP_START):build/eco/tmu/final.def

# Each check must fail on a layout made bad on purpose: a fifth of the bank's
# cells one site off, and one XOR2 turned into a banned cell.
eco-figures-fault:
	mkdir -p $(ECO)/fault
	cd $(ECO_ROOT) && $(PYTHON) scripts/kept_instances.py --plant $(ECO)/fault/moved.def $(ECO_BANK_START) build/eco/tmu_bank/final.def
	cd $(ECO_ROOT) && if $(PYTHON) scripts/kept_instances.py --min 85 tmu_bank=$(ECO_BANK_START):$(ECO)/fault/moved.def; \
		then echo "the kept share passed a layout with a fifth of its cells moved"; exit 1; fi
	cd $(ECO_ROOT) && $(PYTHON) scripts/banned_cells.py --plant $(ECO)/fault/banned.def $(KIT)/banned_cells.txt build/eco/tmu_bank/final.def
	cd $(ECO_ROOT) && if $(PYTHON) scripts/banned_cells.py $(KIT)/banned_cells.txt $(ECO)/fault/banned.def; \
		then echo "the banned-cell check passed a layout with a banned cell"; exit 1; fi
	@echo "both checks failed on their bad layouts, as they must"

# each level's ECO starts from its signed-off routed layout
$(ECO_BANK)/inputs.stamp: $(ECO_ROOT)/build/tmu_bank/route/gds.done $(ECO_ROOT)/build/tmu_bank/route/views.done
$(ECO_TOP)/inputs.stamp: $(ECO_ROOT)/build/tmu/route/gds.done
