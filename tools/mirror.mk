# make mirror-synth | mirror-equivalence | mirror-equivalence-fault, from the Makefile after tools.mk
MIRROR_TOOLS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT ?= $(abspath $(MIRROR_TOOLS)/..)
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PYTHON ?= python3

MIRROR := $(ROOT)/build/mirror
MIRROR_SRC := $(MIRROR)/src
MIRROR_DESIGN := $(MIRROR_SRC)/design.json
MIRROR_BANNED := $(ROOT)/build/kit/banned_cells.txt

# The bank is a black box timed by the placed bank's slow view, as for the
# released top, so that the unchanged logic is synthesized exactly as it was
# and the patch holds the change alone.
MIRROR_BANK_LIB ?= $(ROOT)/build/tmu_bank/tmu_bank_slow.lib
MIRROR_MACRO_LIBS = $(NLDM)/fakeram7_64x256.lib $(NLDM)/fakeregfile_128x64.lib $(MIRROR_BANK_LIB)

.PHONY: mirror-synth mirror-equivalence mirror-equivalence-fault eqcheck-mirror eqcheck-mirror-fault

# synthesis of the patched top with the 1.0 top's script and arguments, the kit update's banned
# cells barred by name and the stages that the equivalence check reads
# The two XOR layers of the change are kept as instances, so that the 1.0
# values reach them as separate nets that the released top already has.
MIRROR_SYNTH_ARGS = $(TOP_SYNTH_ARGS) keep=u_front.u_extend keep=u_core.u_addrgen.u_fold banned=$(MIRROR_BANNED)

$(MIRROR)/synth.args: FORCE
	@mkdir -p $(MIRROR)
	@echo '$(MIRROR_SYNTH_ARGS) $(MIRROR_MACRO_LIBS)' | cmp -s - $@ || echo '$(MIRROR_SYNTH_ARGS) $(MIRROR_MACRO_LIBS)' > $@

$(MIRROR)/synth.stamp: $(MIRROR)/synth.args $(MIRROR_DESIGN) $(MIRROR_BANNED) $(MIRROR_BANK_LIB) FORCE
	$(call stamp,$@,$(MIRROR_DESIGN) $(MIRROR_SRC)/rtl/*.sv tools/synth.tcl $(MIRROR)/synth.args constraints/tmu.sdc \
		$(MIRROR_BANNED) $(MIRROR_BANK_LIB))

$(MIRROR)/synth.v: $(MIRROR)/synth.stamp
	rm -rf $(MIRROR)/synth.run
	cd $(ROOT) && $(GATESYN) tools/synth.tcl design=$(MIRROR_DESIGN) sdc=constraints/tmu.sdc out=$(MIRROR)/synth.run \
		threads=$(THREADS) $(MIRROR_SYNTH_ARGS) stages=$(MIRROR)/synth.run/stages $(foreach lib,$(MIRROR_MACRO_LIBS),lib=$(lib)) \
		> $(MIRROR)/synth.log 2>&1 || (tail -20 $(MIRROR)/synth.log; false)
	$(PYTHON) $(ROOT)/scripts/cell_report.py $(MIRROR)/synth.run/synth.v > $(MIRROR)/synth_cells.txt
	cat $(MIRROR)/synth_cells.txt
	$(PYTHON) $(ROOT)/scripts/banned_cells.py $(MIRROR_BANNED) $(MIRROR)/synth.run/synth.v > $(MIRROR)/synth_banned.txt \
		|| (cat $(MIRROR)/synth_banned.txt; false)
	cat $(MIRROR)/synth_banned.txt
	cp $(MIRROR)/synth.run/synth.v $@

mirror-synth: $(MIRROR)/synth.v

# Equivalence of the patched netlist with the patched RTL, each clock domain
# with its own clock. The job runs in the real folder behind the build link,
# with its inputs in in/ below it, as for the bank.
MIRROR_EQCHECK := $(MIRROR)/eqcheck
MIRROR_REF_LIBS = $(addprefix $(NLDM)/,asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz) $(MIRROR_MACRO_LIBS)

# reference from the patched RTL, with the cells that the RTL instantiates
$(MIRROR_EQCHECK)/in/ref.v: $(MIRROR)/synth.stamp $(MIRROR_TOOLS)/mirror.mk
	mkdir -p $(MIRROR_EQCHECK)/in
	cd $(ROOT) && $(GATESYN) ref --top tmu --threads 4 --names slang $(foreach lib,$(MIRROR_REF_LIBS),--lib $(lib)) \
		--findings $(MIRROR_EQCHECK)/in/ref.findings -o $@ \
		$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(MIRROR_DESIGN)) \
		> $(MIRROR_EQCHECK)/ref.log 2>&1 || (cat $(MIRROR_EQCHECK)/ref.log; false)

$(MIRROR_EQCHECK)/in/synth.v: $(MIRROR)/synth.v
	mkdir -p $(MIRROR_EQCHECK)/in
	cp $< $@

# the 1.0 top's netlist, which lacks the change and must be found unequal
$(MIRROR_EQCHECK)/in/synth_1.0.v: $(TOP)/synth.v
	mkdir -p $(MIRROR_EQCHECK)/in
	cp $< $@

mirror_eqcheck_job = sed -e 's|@NETLIST@|$(2)|' -e 's|@NAME@|$(1)|' -e "s|@NLDM@|$$(realpath $(NLDM))|" \
	-e "s|@BANK@|$$(realpath $(MIRROR_BANK_LIB))|" -e "s|@HINTS@|$$(realpath $(MIRROR)/synth.run/stages)|" \
	$(MIRROR_TOOLS)/eqcheck/tmu.yaml > $(MIRROR_EQCHECK)/$(1).yaml
mirror_eqcheck_run = status=5; cd "$$(realpath $(MIRROR_EQCHECK))" && start=$$(date +%s) && \
	{ $(EQCHECK) --config $(1).yaml > $(1).out 2>&1; status=$$?; }; \
	grep -h -e 'Found difference for' -e 'Verdict' $(1).out || tail -20 $(1).out; \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"

eqcheck-mirror: $(MIRROR_EQCHECK)/in/ref.v $(MIRROR_EQCHECK)/in/synth.v
	$(call mirror_eqcheck_job,mirror,synth.v)
	$(call mirror_eqcheck_run,mirror); exit $$status

# only a difference (exit 1) counts here, so no answer fails as well
eqcheck-mirror-fault: $(MIRROR_EQCHECK)/in/ref.v $(MIRROR_EQCHECK)/in/synth.v $(MIRROR_EQCHECK)/in/synth_1.0.v
	$(call mirror_eqcheck_job,mirror_fault,synth_1.0.v)
	$(call mirror_eqcheck_run,mirror_fault); test $$status -eq 1

mirror-equivalence: eqcheck-mirror
mirror-equivalence-fault: eqcheck-mirror-fault
