# make eqcheck-bank | eqcheck-bank-synth | eqcheck-bank-fault
EQCHECK_TOOLS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT ?= $(abspath $(EQCHECK_TOOLS)/..)
FLOW_HOME ?= /opt/orfs/flow
BANK ?= $(ROOT)/build/tmu_bank
BANK_DESIGN ?= $(ROOT)/designs/tmu_bank.json
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PYTHON ?= python3

EQCHECK_DIR := $(ROOT)/build/eqcheck
EQCHECK_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_MACRO_LIBS := $(EQCHECK_NLDM)/fakeram_256x64.lib $(EQCHECK_NLDM)/fakeram_32x46.lib
EQCHECK_BANK_RTL := $(addprefix $(ROOT)/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BANK_DESIGN)))

.PHONY: eqcheck-bank eqcheck-bank-synth eqcheck-bank-fault

# reference from the RTL, without the scan output that the chain drives
$(EQCHECK_DIR)/in/ref.v: $(EQCHECK_BANK_RTL) $(BANK_DESIGN) $(EQCHECK_TOOLS)/eqcheck.mk
	mkdir -p $(EQCHECK_DIR)/in
	$(GATESYN) ref --top tmu_bank --threads 4 $(foreach lib,$(EQCHECK_MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(EQCHECK_DIR)/in/ref.findings -o $@ $(EQCHECK_BANK_RTL) > $(EQCHECK_DIR)/ref.log 2>&1 || (cat $(EQCHECK_DIR)/ref.log; false)

# copies of the netlists without the scan output
$(EQCHECK_DIR)/in/placed.v: $(BANK)/placed.stamp $(EQCHECK_TOOLS)/eqcheck/drop_ports.py
	mkdir -p $(EQCHECK_DIR)/in
	$(PYTHON) $(EQCHECK_TOOLS)/eqcheck/drop_ports.py $(BANK)/placed.v $@ scan_out

$(EQCHECK_DIR)/in/synth.v: $(BANK)/synth.v $(EQCHECK_TOOLS)/eqcheck/drop_ports.py
	mkdir -p $(EQCHECK_DIR)/in
	$(PYTHON) $(EQCHECK_TOOLS)/eqcheck/drop_ports.py $(BANK)/synth.v $@ scan_out

# one gate of the placed copy with another function, which the check must find
$(EQCHECK_DIR)/in/placed_fault.v: $(EQCHECK_DIR)/in/placed.v $(EQCHECK_TOOLS)/eqcheck/mutate.py
	$(PYTHON) $(EQCHECK_TOOLS)/eqcheck/mutate.py $< $@ AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R

# The job runs in the real folder behind the build link, with its inputs in
# in/ below it, because the checker refuses symbolic links and inputs in its
# working folder.
eqcheck_job = sed -e 's|@NETLIST@|$(2)|' -e 's|@NAME@|$(1)|' -e "s|@NLDM@|$$(realpath $(EQCHECK_NLDM))|" \
	$(EQCHECK_TOOLS)/eqcheck/bank.yaml > $(EQCHECK_DIR)/$(1).yaml
eqcheck_run = status=5; cd "$$(realpath $(EQCHECK_DIR))" && start=$$(date +%s) && { $(EQCHECK) --config $(1).yaml > $(1).out 2>&1; status=$$?; } ; \
	grep -h -e 'Found difference for' -e 'Verdict' $(1).out || tail -20 $(1).out; echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"

eqcheck-bank: $(EQCHECK_DIR)/in/ref.v $(EQCHECK_DIR)/in/placed.v
	$(call eqcheck_job,bank,placed.v)
	$(call eqcheck_run,bank); exit $$status

eqcheck-bank-synth: $(EQCHECK_DIR)/in/ref.v $(EQCHECK_DIR)/in/synth.v
	$(call eqcheck_job,bank_synth,synth.v)
	$(call eqcheck_run,bank_synth); exit $$status

# only a difference (exit 1) counts here, so no answer fails as well
eqcheck-bank-fault: $(EQCHECK_DIR)/in/ref.v $(EQCHECK_DIR)/in/placed_fault.v
	$(call eqcheck_job,bank_fault,placed_fault.v)
	$(call eqcheck_run,bank_fault); test $$status -eq 1
