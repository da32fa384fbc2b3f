# make -f tools/tools.mk bank-synth | bank-place | bank-cts | bank-route | top-synth | top-place | top-cts | top-route | pictures | early
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
PYTHON ?= python3

ASAP7 := $(FLOW_HOME)/platforms/asap7
NLDM := $(ASAP7)/lib/NLDM
LEFS := $(ASAP7)/lef

BANK := $(ROOT)/build/tmu_bank
TOP := $(ROOT)/build/tmu
BANK_DESIGN ?= $(ROOT)/designs/tmu_bank.json
TOP_DESIGN ?= $(ROOT)/design.json

json_files = $(if $(wildcard $(1)),$(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d.get("inc", [])))' $(1)))

# a stamp changes only when the content of what it lists changes
define stamp
	@mkdir -p $(dir $(1))
	@cd $(ROOT) && sha256sum $(2) > $(1).new
	@cmp -s $(1).new $(1) || mv $(1).new $(1)
	@rm -f $(1).new
endef

.PHONY: FORCE bank-synth bank-place bank-cts bank-route top-synth top-place top-cts top-route pictures early check
FORCE:

# synthesis
BANK_MACRO_LIBS := $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeram_32x46.lib
TOP_MACRO_LIBS := $(NLDM)/fakeram7_64x256.lib $(NLDM)/fakeregfile_128x64.lib $(BANK)/tmu_bank_slow.lib

$(BANK)/synth.stamp: FORCE
	$(call stamp,$@,$(call json_files,$(BANK_DESIGN)) $(BANK_DESIGN) tools/synth.tcl constraints/tmu_bank.sdc)

$(BANK)/synth.v: $(BANK)/synth.stamp
	cd $(ROOT) && $(GATESYN) tools/synth.tcl design=$(BANK_DESIGN) sdc=constraints/tmu_bank.sdc out=$(BANK)/synth.run \
		threads=$(THREADS) $(foreach lib,$(BANK_MACRO_LIBS),lib=$(lib)) > $(BANK)/synth.log 2>&1 || (tail -20 $(BANK)/synth.log; false)
	cp $(BANK)/synth.run/synth.v $@
	$(PYTHON) $(ROOT)/scripts/cell_report.py $@ > $(BANK)/synth_cells.txt
	cat $(BANK)/synth_cells.txt

# The reset synchronizers' test bypass muxes stay separate cells. The top's
# register arrays are named as sign-off's reader names them, so that its
# register check pairs them.
TOP_SYNTH_ARGS := blackbox=tmu_bank keep=u_reset_core keep=u_reset_fabric arrays=bits

$(TOP)/synth.args: FORCE
	@mkdir -p $(TOP)
	@echo '$(TOP_SYNTH_ARGS)' | cmp -s - $@ || echo '$(TOP_SYNTH_ARGS)' > $@

$(TOP)/synth.stamp: $(TOP)/synth.args $(BANK)/tmu_bank_slow.lib FORCE
	$(call stamp,$@,$(call json_files,$(TOP_DESIGN)) $(TOP_DESIGN) tools/synth.tcl $(TOP)/synth.args constraints/tmu.sdc build/tmu_bank/tmu_bank_slow.lib)

$(TOP)/synth.v: $(TOP)/synth.stamp $(BANK)/tmu_bank_slow.lib
	cd $(ROOT) && $(GATESYN) tools/synth.tcl design=$(TOP_DESIGN) sdc=constraints/tmu.sdc out=$(TOP)/synth.run \
		threads=$(THREADS) $(TOP_SYNTH_ARGS) $(foreach lib,$(TOP_MACRO_LIBS),lib=$(lib)) > $(TOP)/synth.log 2>&1 || (tail -20 $(TOP)/synth.log; false)
	cp $(TOP)/synth.run/synth.v $@
	$(PYTHON) $(ROOT)/scripts/cell_report.py $@ > $(TOP)/synth_cells.txt
	cat $(TOP)/synth_cells.txt

bank-synth: $(BANK)/synth.v
top-synth: $(TOP)/synth.v

# floorplan and placement in the stock flow, with the router's own binary;
# it starts again from the floorplan whenever the netlist or a flow file changes
orfs = $(MAKE) -j 1 -S --no-print-directory -C $(1)/orfs -f $(FLOW_HOME)/Makefile -f $(ROOT)/tools/orfs_extra.mk \
	DESIGN_CONFIG=$(ROOT)/flow/$(2)/config.mk EXPORT_TCL=$(ROOT)/flow/scripts/export.tcl \
	WORK_HOME=$(1)/orfs OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) FLOW_VARIANT=base
results = $(1)/orfs/results/asap7/$(2)/base

# the picture script draws results and is no input of the flow
FLOW_FILES = flow/asap7.mk $(patsubst $(ROOT)/%,%,$(filter-out %/picture.tcl,$(wildcard $(ROOT)/flow/scripts/*.tcl)))

# settings of the stages after placement, which placement doesn't read
STAGE_SETTINGS = cts.mk route.mk
level_files = $(filter-out $(addprefix flow/$(1)/,$(STAGE_SETTINGS)),$(patsubst $(ROOT)/%,%,$(wildcard $(ROOT)/flow/$(1)/*.$(2))))

define place_level
$(1)/flow.stamp: FORCE
	$$(call stamp,$$@,$(call level_files,$(2),mk) $(call level_files,$(2),tcl) $(FLOW_FILES) constraints/$(2).sdc)

$(1)/netlist.stamp: $(1)/synth.v FORCE
	$$(call stamp,$$@,$(1)/synth.v)

$(1)/placed.stamp: $(1)/netlist.stamp $(1)/flow.stamp $(3)
	rm -rf $(call results,$(1),$(2)) $(1)/orfs/logs $(1)/orfs/reports $(1)/orfs/objects
	mkdir -p $(call results,$(1),$(2))
	cp $(1)/synth.v $(call results,$(1),$(2))/1_2_yosys.v
	cp $(ROOT)/constraints/$(2).sdc $(call results,$(1),$(2))/1_2_yosys.sdc
	$$(call orfs,$(1),$(2)) -o $(call results,$(1),$(2))/1_2_yosys.v -o $(call results,$(1),$(2))/1_2_yosys.sdc place \
		> $(1)/place.log 2>&1 || (tail -40 $(1)/place.log; false)
	$$(call orfs,$(1),$(2)) VIEW_CORNER=slow EXPORT_DIR=$(1) WRITE_VIEWS=$(4) export-level > $(1)/export_slow.log 2>&1 || (tail -20 $(1)/export_slow.log; false)
	$(if $(filter 1,$(4)),for corner in typical fast; do $$(call orfs,$(1),$(2)) VIEW_CORNER=$$$$corner EXPORT_DIR=$(1) WRITE_VIEWS=1 \
		export-level > $(1)/export_$$$$corner.log 2>&1 || { tail -20 $(1)/export_$$$$corner.log; exit 1; }; done)
	cat $(1)/placed_wns.txt
	touch $$@
endef

$(eval $(call place_level,$(BANK),tmu_bank,,1))
$(eval $(call place_level,$(TOP),tmu,$(BANK)/route/views.done,0))

$(BANK)/tmu_bank_slow.lib $(BANK)/tmu_bank.lef: $(BANK)/placed.stamp

bank-place: $(BANK)/placed.stamp pictures-bank check-bank

# clock tree, routing, fill and GDS of each level, one stock flow stage at a
# time. Each stage keeps its database, constraints, DEF and a report of each
# corner in build/LEVEL/route/, and starts again only when the content of the
# stage before it or of its own settings changes. A stage first puts its
# input back into the flow's results, so that a placement that gives the same
# database again leaves the later stages standing.
ROUTED := $(BANK)/route
BANK_RESULTS := $(call results,$(BANK),tmu_bank)
TOP_ROUTED := $(TOP)/route

# The tree builder spends skew on data paths unless -max_skew bounds it, and
# the port budgets want every register near the mean arrival. CTS_ARGS
# replaces the stock arguments, so the buffer list is repeated here.
BANK_CTS_MAX_SKEW ?= 20
BANK_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$$(CTS_BUF_LIST)} -max_skew $(BANK_CTS_MAX_SKEW)
# Setup and hold are repaired again on extracted wires after detailed routing.
BANK_ORFS = $(call orfs,$(BANK),tmu_bank) CTS_ARGS='$(BANK_CTS_ARGS)' POST_DETAIL_ROUTE_TCL=$(ROOT)/tools/repair_routed.tcl

# At the top the tree balances the bank clock gates against the insertion
# delay in the banks' views, and the memories join the register tree after it.
TOP_CTS_MAX_SKEW ?= 30
TOP_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$$(CTS_BUF_LIST)} -max_skew $(TOP_CTS_MAX_SKEW)
TOP_ORFS = $(call orfs,$(TOP),tmu) CTS_ARGS='$(TOP_CTS_ARGS)' POST_DETAIL_ROUTE_TCL=$(ROOT)/tools/repair_routed.tcl

# stage report: timing at each corner in a session of its own, and the DEF
stage_report = for corner in slow fast; do \
	$($(3)) RUN_TCL=$(ROOT)/flow/route/report.tcl STAGE=$(1) STAGE_ODB=$(4)/$(1).odb STAGE_PARASITICS=$(2) \
		REPORT_CORNER=$$corner REPORT_OUT=$(4)/$(1)_$$corner $$([ $$corner = slow ] && echo STAGE_DEF=$(4)/$(1).def) \
		run-tcl > $(4)/$(1)_$$corner.log 2>&1 || { tail -20 $(4)/$(1)_$$corner.log; exit 1; }; \
	head -6 $(4)/$(1)_$$corner.txt; done

# $(1) level folder, $(2) design, $(3) prefix of its flow command and tree
# arguments, $(4) settings of the tree, $(5) of the final report, $(6)
# layouts merged into the GDS
define route_level
$(1)/route/cts.args: FORCE
	@mkdir -p $(1)/route
	@echo '$$($(3)_CTS_ARGS)' | cmp -s - $$@ || echo '$$($(3)_CTS_ARGS)' > $$@

$(1)/route/cts.inputs: $(1)/placed.stamp $(1)/route/cts.args FORCE
	$$(call stamp,$$@,$(call results,$(1),$(2))/3_place.odb $(call results,$(1),$(2))/3_place.sdc $(1)/route/cts.args \
		$(4) constraints/$(2).sdc)

$(1)/route/cts.done: $(1)/route/cts.inputs
	$$($(3)_ORFS) do-cts > $(1)/route/cts.log 2>&1 || (tail -40 $(1)/route/cts.log; false)
	cp $(call results,$(1),$(2))/4_cts.odb $(1)/route/cts.odb
	cp $(call results,$(1),$(2))/4_cts.sdc $(1)/route/cts.sdc
	$$(call stage_report,cts,placement,$(3)_ORFS,$(1)/route)
	touch $$@

$(1)/route/grt.inputs: $(1)/route/cts.done FORCE
	$$(call stamp,$$@,$(1)/route/cts.odb $(1)/route/cts.sdc flow/$(2)/route.mk)

$(1)/route/grt.done: $(1)/route/grt.inputs
	cp $(1)/route/cts.odb $(call results,$(1),$(2))/4_cts.odb
	cp $(1)/route/cts.sdc $(call results,$(1),$(2))/4_cts.sdc
	$$($(3)_ORFS) do-5_1_grt > $(1)/route/grt.log 2>&1 || (tail -40 $(1)/route/grt.log; false)
	cp $(call results,$(1),$(2))/5_1_grt.odb $(1)/route/grt.odb
	cp $(call results,$(1),$(2))/5_1_grt.sdc $(1)/route/grt.sdc
	$$(call stage_report,grt,global_routing,$(3)_ORFS,$(1)/route)
	touch $$@

$(1)/route/drt.inputs: $(1)/route/grt.done FORCE
	$$(call stamp,$$@,$(1)/route/grt.odb $(1)/route/grt.sdc flow/$(2)/route.mk tools/repair_routed.tcl)

$(1)/route/drt.done: $(1)/route/drt.inputs
	cp $(1)/route/grt.odb $(call results,$(1),$(2))/5_1_grt.odb
	cp $(1)/route/grt.sdc $(call results,$(1),$(2))/5_1_grt.sdc
	$$($(3)_ORFS) do-5_2_route > $(1)/route/drt.log 2>&1 || (tail -40 $(1)/route/drt.log; false)
	cp $(call results,$(1),$(2))/5_2_route.odb $(1)/route/drt.odb
	cp $(1)/orfs/reports/asap7/$(2)/base/5_route_drc.rpt $(1)/route/drt_violations.rpt
	cp $(1)/orfs/reports/asap7/$(2)/base/drt_antennas.log $(1)/route/drt_antennas.log
	$$(call stage_report,drt,extracted,$(3)_ORFS,$(1)/route)
	touch $$@

# filler cells, the final database, DEF and netlist
$(1)/route/final.inputs: $(1)/route/drt.done FORCE
	$$(call stamp,$$@,$(1)/route/drt.odb $(1)/route/grt.sdc flow/$(2)/route.mk $(5))

$(1)/route/final.done: $(1)/route/final.inputs
	cp $(1)/route/drt.odb $(call results,$(1),$(2))/5_2_route.odb
	cp $(1)/route/grt.sdc $(call results,$(1),$(2))/5_1_grt.sdc
	$$($(3)_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report \
		> $(1)/route/final.log 2>&1 || (tail -40 $(1)/route/final.log; false)
	cp $(call results,$(1),$(2))/6_final.odb $(1)/route/final.odb
	cp $(call results,$(1),$(2))/6_final.sdc $(1)/route/final.sdc
	cp $(call results,$(1),$(2))/6_final.def $(1)/final.def
	cp $(call results,$(1),$(2))/6_final.v $(1)/final.v
	$$(call stage_report,final,extracted,$(3)_ORFS,$(1)/route)
	touch $$@

$(1)/route/gds.inputs: $(1)/route/final.done FORCE
	$$(call stamp,$$@,$(1)/final.def flow/$(2)/route.mk $(6))

$(1)/route/gds.done: $(1)/route/gds.inputs
	cp $(1)/final.def $(call results,$(1),$(2))/6_final.def
	$$($(3)_ORFS) do-gds > $(1)/route/gds.log 2>&1 || (tail -40 $(1)/route/gds.log; false)
	cp $(call results,$(1),$(2))/6_final.gds $(1)/final.gds
	touch $$@
endef

$(eval $(call route_level,$(BANK),tmu_bank,BANK,flow/tmu_bank/cts.mk flow/route/pre_cts.tcl flow/route/post_cts.tcl,,))
$(eval $(call route_level,$(TOP),tmu,TOP,flow/tmu/cts.mk flow/tmu/pre_cts.tcl flow/tmu/post_cts.tcl flow/route/post_cts.tcl,flow/tmu/final_report.tcl,build/tmu_bank/final.gds))

# the top merges the routed bank's layout
$(TOP_ROUTED)/gds.inputs: $(ROUTED)/gds.done

# abstract and timing views of the routed bank, each corner in a session of its own
$(ROUTED)/views.inputs: $(ROUTED)/final.done FORCE
	$(call stamp,$@,$(ROUTED)/final.odb flow/route/views.tcl constraints/tmu_bank.sdc)

$(ROUTED)/views.done: $(ROUTED)/views.inputs
	mkdir -p $(ROUTED)/views
	for corner in slow typical fast; do \
		$(BANK_ORFS) RUN_TCL=$(ROOT)/flow/route/views.tcl VIEW_ODB=$(ROUTED)/final.odb VIEW_DIR=$(ROUTED)/views \
			VIEW_CORNER=$$corner run-tcl > $(ROUTED)/views_$$corner.log 2>&1 || { tail -20 $(ROUTED)/views_$$corner.log; exit 1; }; \
	done
	touch $@

bank-cts: $(ROUTED)/cts.done
bank-route: $(ROUTED)/gds.done $(ROUTED)/views.done
top-cts: $(TOP_ROUTED)/cts.done
top-route: $(TOP_ROUTED)/gds.done

top-place: $(TOP)/placed.stamp pictures-top check-top

# pictures of the placed levels, drawn by openroad from the DEF
PICTURE_BASE_LEFS = $(LEFS)/asap7_tech_1x_201209.lef $(LEFS)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(LEFS)/asap7sc7p5t_28_R_1x_220121a.lef $(LEFS)/asap7sc7p5t_28_SL_1x_220121a.lef

pictures-bank: $(ROOT)/runs/tmu_bank_placed.png
pictures-top: $(ROOT)/runs/tmu_placed.png
pictures: pictures-bank pictures-top

$(ROOT)/runs/tmu_bank_placed.png: $(BANK)/placed.stamp
	PICTURE_LEFS="$(PICTURE_BASE_LEFS) $(LEFS)/fakeram_256x64.lef $(LEFS)/fakeram_32x46.lef" \
	PICTURE_DEF=$(BANK)/placed.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -threads $(THREADS) -exit $(ROOT)/flow/scripts/picture.tcl > $(BANK)/picture.log 2>&1

$(ROOT)/runs/tmu_placed.png: $(TOP)/placed.stamp
	PICTURE_LEFS="$(PICTURE_BASE_LEFS) $(LEFS)/fakeram7_64x256.lef $(LEFS)/fakeregfile_128x64.lef $(ROUTED)/views/tmu_bank.lef" \
	PICTURE_DEF=$(TOP)/placed.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -threads $(THREADS) -exit $(ROOT)/flow/scripts/picture.tcl > $(TOP)/picture.log 2>&1

# pictures of the routed levels
.PHONY: pictures-routed
pictures-routed: $(ROOT)/runs/tmu_bank_routed.png $(ROOT)/runs/tmu_routed.png

$(ROOT)/runs/tmu_bank_routed.png: $(ROUTED)/final.done
	PICTURE_LEFS="$(PICTURE_BASE_LEFS) $(LEFS)/fakeram_256x64.lef $(LEFS)/fakeram_32x46.lef" \
	PICTURE_DEF=$(BANK)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -threads $(THREADS) -exit $(ROOT)/flow/scripts/picture.tcl > $(ROUTED)/picture.log 2>&1

$(ROOT)/runs/tmu_routed.png: $(TOP_ROUTED)/final.done
	PICTURE_LEFS="$(PICTURE_BASE_LEFS) $(LEFS)/fakeram7_64x256.lef $(LEFS)/fakeregfile_128x64.lef $(ROUTED)/views/tmu_bank.lef" \
	PICTURE_DEF=$(TOP)/final.def PICTURE_PNG=$@ PICTURE_HIDE="M8 M9" QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -threads $(THREADS) -exit $(ROOT)/flow/scripts/picture.tcl > $(TOP_ROUTED)/picture.log 2>&1

# floorplan and scan targets, held to the placed DEF
check-bank: $(BANK)/placed.stamp
	cd $(ROOT) && $(PYTHON) scripts/check_floorplan.py tmu_bank $(BANK)

check-top: $(TOP)/placed.stamp
	cd $(ROOT) && $(PYTHON) scripts/check_floorplan.py tmu $(TOP)

check: check-bank check-top

# constraints and taps before routing, at each level, each in a folder of its own
early: $(BANK)/placed.stamp
	cd $(ROOT) && signoff run signoff/tmu_bank.toml -j $(THREADS) --out build/signoff/tmu_bank_early --early build/tmu_bank/placed.def
	cd $(ROOT) && if [ -f build/tmu/placed.def ]; then \
		signoff run signoff/tmu.toml -j $(THREADS) --out build/signoff/tmu_early --early build/tmu/placed.def; \
	else signoff run signoff/tmu.toml -j $(THREADS) --out build/signoff/tmu_early --early build/tmu/synth.v; fi

# equivalence of the bank's placed netlist with its RTL, under a name that the
# project's Makefile can use without naming the tool
include $(ROOT)/tools/eqcheck.mk
.PHONY: equivalence equivalence-fault
equivalence: eqcheck-bank
equivalence-fault: eqcheck-bank-fault

# the project's own simulations: reset from X, and a scan shift through every chain
include $(ROOT)/tools/sims.mk
include $(ROOT)/tools/flat.mk
