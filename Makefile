include tools/tools.mk
include tools/kit.mk
include tools/eco.mk
include tools/mirror.mk
-include tools/mirror_eco.mk
-include tools/mirror_checks.mk
-include tools/recovery.mk


.PHONY: help cases model model-test bench bench-bank bench-top ci ci-bench place synth sims signoff

help:
	@echo "make ci          the checks that CI runs"
	@echo "make bench       the testbench on the RTL at both levels, through sign-off"
	@echo "make synth       synthesis of the bank and the top"
	@echo "make place       both levels through placement, with pictures and floorplan checks"
	@echo "make signoff     both levels to GDS, sign-off of each and the project's own checks"
	@echo "make model       the protocol models (needs the rumur package)"
	@echo "make model-test  the reference model's self-checks"
	@echo "make cases       writes the testbench's input cases again"
	@echo "make mirror-src  the 1.1 copy of the RTL, model, testbench and cases in build/mirror/src"
	@echo "make bench-mirror, mirror-synth, mirror-equivalence  the testbench, synthesis and equivalence of 1.1"

cases:
	python3 tests/cases/gen_cases.py

model:
	sh proto/run.sh

model-test:
	python3 model/test_model.py

# each run of sign-off gets its own folder, since a run empties it
bench-top:
	signoff run signoff/tmu.toml --only lock,design,bench --out build/signoff/bench-tmu

bench-bank:
	signoff run signoff/tmu_bank.toml --only lock,design,bench --out build/signoff/bench-tmu_bank

bench: bench-top bench-bank

synth: bank-synth top-synth

place: bank-place top-place

sims: place reset-x scan-shift

# CI: the model's self-checks, the testbench with its mutants and coverage at both levels,
# the bank through placement with the placement and floorplan checks, the
# equivalence of its placed netlist, and the early sign-off of both levels.
# For release 1.1, on the patched copy: the model's self-checks, the
# testbench, and the equivalence of the synthesized top.
.PHONY: ci-bench-top ci-bench-bank
ci-bench: ci-bench-top ci-bench-bank

ci-bench-top:
	signoff run signoff/tmu.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-tmu

ci-bench-bank:
	signoff run signoff/tmu_bank.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-tmu_bank

ci: model-test ci-bench bank-place equivalence top-synth early ci-mirror

# the top's early check reads its netlist while it has no placement, so
# under make -j it waits for synthesis
early: $(TOP)/synth.v

# Release 1.1 (mirrored repeat). The 1.0 RTL, model, testbench and cases stay
# as released, and eco/mirror.patch holds every change to them. mirror-src
# copies them into build/mirror/src, applies the patch there and writes the
# copy's design file, which the 1.1 targets read.
.PHONY: mirror-patch mirror-src mirror-model-test bench-mirror mutants-mirror ci-mirror-equivalence ci-mirror
MIRROR_PATCH := eco/mirror.patch
MIRROR_PARTS := rtl tb model tests/cases
MIRROR_INPUTS = design.json $(MIRROR_PATCH) \
	$(shell find $(MIRROR_PARTS) -type f -not -path '*/__pycache__/*' -not -name '*.pyc' | sort)

# The tree in which the 1.1 files are edited, with the four folders of
# MIRROR_PARTS. The patch is written again from it by
# make mirror-patch MIRROR_WORK=DIR.
MIRROR_WORK ?= build/mirror/work

mirror-patch:
	@for part in $(MIRROR_PARTS); do test -d $(MIRROR_WORK)/$$part || { echo "$(MIRROR_WORK)/$$part is missing"; exit 1; }; done
	rm -rf $(MIRROR)/diff && mkdir -p $(MIRROR)/diff/a/tests $(MIRROR)/diff/b/tests
	for part in $(MIRROR_PARTS); do \
		ln -s $(CURDIR)/$$part $(MIRROR)/diff/a/$$part && ln -s $(abspath $(MIRROR_WORK))/$$part $(MIRROR)/diff/b/$$part || exit 1; \
	done
	cd $(MIRROR)/diff && { diff -ruN -x __pycache__ -x '*.pyc' a b > mirror.patch; test $$? -eq 1; } \
		|| { echo "no difference to the 1.0 files, or diff failed"; exit 1; }
	sed -E 's/^((---|\+\+\+) [^\t]*)\t.*/\1/' $(MIRROR)/diff/mirror.patch > $(MIRROR_PATCH)
	grep -c '^+++ ' $(MIRROR_PATCH)

# The copy's design file names the copy's files. A file that the patch adds
# to rtl/ or tb/ joins the list of the design or the bench, in name order.
define mirror_design
import json, os, sys

copy = "build/mirror/src/"
design = json.load(open("design.json"))
bench = design["bench"]

def place(paths, folder):
    paths = [path for path in paths if os.path.isfile(copy + path)]
    for name in sorted(os.listdir(copy + folder)):
        path = folder + "/" + name
        if name.endswith(".sv") and path not in paths:
            before = [index for index, other in enumerate(paths) if other < path]
            paths.insert(before[-1] + 1 if before else len(paths), path)
    return [copy + path for path in paths]

design["files"] = place(design["files"], "rtl")
bench["files"] = place(bench["files"], "tb")
for entry, key in (design, "inc"), (bench, "inc"), (bench, "data"):
    entry[key] = [copy + path for path in entry[key]]
design["model"] = copy + design["model"]
json.dump(design, sys.stdout, indent=2)
print()
endef
export mirror_design

# the copy is made again whenever the patch or a 1.0 file changes, and
# whenever src is still a link to a working tree
$(MIRROR)/src.stamp: FORCE
	$(call stamp,$@,$(MIRROR_INPUTS))

$(MIRROR_DESIGN): $(MIRROR)/src.stamp $(if $(shell test -L $(MIRROR_SRC) && echo link),FORCE)
	if [ -L $(MIRROR_SRC) ]; then rm $(MIRROR_SRC); fi
	rm -rf $(MIRROR_SRC) && mkdir -p $(MIRROR_SRC)/tests
	cp -R rtl tb model $(MIRROR_SRC)/
	cp -R tests/cases $(MIRROR_SRC)/tests/
	find $(MIRROR_SRC) -name __pycache__ -prune -exec rm -rf {} +
	cd $(MIRROR_SRC) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(CURDIR)/$(MIRROR_PATCH) \
		> $(MIRROR)/patch.log 2>&1 || { grep -v '^patching file' $(MIRROR)/patch.log; echo "$(MIRROR_PATCH) does not apply to the 1.0 files"; exit 1; }
	grep -c '^patching file' $(MIRROR)/patch.log
	$(PYTHON) -c "$$mirror_design" > $@.new
	mv $@.new $@

mirror-src: $(MIRROR_DESIGN)

mirror-model-test: $(MIRROR_DESIGN)
	$(PYTHON) $(MIRROR_SRC)/model/test_model.py

# its configuration names the kit update's extraction rules, which make kit writes
bench-mirror: $(MIRROR_DESIGN) $(KIT_OUTPUTS)
	signoff run signoff/tmu_mirror.toml --only lock,design,bench --out build/signoff/bench-tmu_mirror

# mutants and coverage of the patched RTL, which CI leaves to this target
mutants-mirror: $(MIRROR_DESIGN) $(KIT_OUTPUTS)
	signoff run signoff/tmu_mirror.toml --only lock,design,bench,mutants,coverage --out build/signoff/mutants-tmu_mirror

# The patched top is synthesized against the placed bank's view, as the
# released top was. The copy, the kit's list and the placement are made here
# first, so that the second make finds them done.
ci-mirror-equivalence: $(MIRROR_DESIGN) $(MIRROR_BANNED) $(BANK)/placed.stamp
	$(MAKE) --no-print-directory mirror-equivalence

ci-mirror: mirror-model-test bench-mirror ci-mirror-equivalence

# figures that sign-off does not judge: idle power against full load, banned
# cells and SLVT share, and utilization and channel of the routed layouts
.PHONY: figures figures-power

figures-power:
	signoff run signoff/tmu_bank.toml --only power -D window=load -j 4 --out build/signoff/power-load
	signoff run signoff/tmu_bank.toml --only power -D window=idle -j 4 --out build/signoff/power-idle
	signoff run signoff/tmu.toml --only power -D window=idle -j 4 --out build/signoff/power-top-idle

# Idle power of each level's own cells, and of the whole unit: the top's cells
# and four banks' (the top counts each bank as a block of fixed power). The
# top's full load is its whole sign-off run, whose window is the load's. The
# limit holds for the whole unit, so the top's cells alone are only printed.
figures: figures-power
	python3 scripts/idle_power.py build/signoff/power-load/report.json build/signoff/power-idle/report.json
	-python3 scripts/idle_power.py build/signoff/tmu/report.json build/signoff/power-top-idle/report.json
	python3 scripts/idle_power.py build/signoff/tmu/report.json build/signoff/power-top-idle/report.json \
		--with 4 build/signoff/power-load/report.json build/signoff/power-idle/report.json
	python3 scripts/cell_report.py build/tmu_bank/synth.v --max-slvt 28
	python3 scripts/cell_report.py build/tmu_bank/final.def --max-slvt 28
	python3 scripts/check_floorplan.py tmu_bank build/tmu_bank --final
	python3 scripts/cell_report.py build/tmu/synth.v --max-slvt 28
	@if [ -f build/tmu/final.def ]; then \
		python3 scripts/cell_report.py build/tmu/final.def --max-slvt 28 && \
		python3 scripts/check_floorplan.py tmu build/tmu --final; \
	else echo "build/tmu/final.def is missing, so the top's routed figures are not measured"; fi

# IR drop of each level against its share of the rail's limit, from the
# levels' sign-off runs; the fault feeds the bank's run in as a top with a
# share that it exceeds
.PHONY: ir-share ir-share-fault own-checks signoff-bank signoff-top
ir-share:
	python3 scripts/ir_share.py build/signoff/tmu_bank/report.json build/signoff/tmu/report.json

ir-share-fault:
	! python3 scripts/ir_share.py build/signoff/tmu_bank/report.json build/signoff/tmu_bank/report.json --top-share 0.1

# Sign-off of both levels from their routed layouts, the bank first, since
# the top's levels check needs the bank's whole run on the same layout and
# RTL. The ECO build follows the same order on the kit update. Each run
# records its figures in runs/signoff.csv. A release run compares its
# figures with the committed record, so it is a run of its own (make release).
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?= --record
OWN_CHECKS = reset-x scan-shift figures flat-timing ir-share
OWN_CHECKS_ECO = eco-figures figures-eco flat-timing-eco ir-share-eco

signoff-bank: bank-route
	signoff run signoff/tmu_bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/tmu_bank

signoff-top: top-route signoff-bank
	signoff run signoff/tmu.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/tmu

signoff-bank-eco: eco-bank
	signoff run signoff/tmu_bank_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/tmu_bank_eco

signoff-top-eco: eco-top signoff-bank-eco
	signoff run signoff/tmu_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/tmu_eco

# Release 1.1: the functional ECO on the released top, after the bank's ECO
# run, which its levels check reads
.PHONY: signoff-mirror
SIGNOFF_MIRROR_AFTER ?=
signoff-mirror: mirror-eco signoff-bank-eco | $(SIGNOFF_MIRROR_AFTER)
	signoff run signoff/tmu_mirror.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/tmu_mirror

own-checks:
	@status=0; for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; exit $$status

own-checks-eco:
	@status=0; for check in $(OWN_CHECKS_ECO); do \
		$(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; exit $$status

# The ECO's own figures on its layouts: idle power of the whole unit against
# full load, SLVT share, and flat timing and IR shares from the ECO's runs
.PHONY: figures-power-eco figures-eco flat-timing-eco ir-share-eco signoff-bank-eco signoff-top-eco own-checks-eco
figures-power-eco:
	signoff run signoff/tmu_bank_eco.toml --only power -D window=load -j 4 --out build/signoff/power-load-eco
	signoff run signoff/tmu_bank_eco.toml --only power -D window=idle -j 4 --out build/signoff/power-idle-eco
	signoff run signoff/tmu_eco.toml --only power -D window=idle -j 4 --out build/signoff/power-top-idle-eco

figures-eco: figures-power-eco
	python3 scripts/idle_power.py build/signoff/power-load-eco/report.json build/signoff/power-idle-eco/report.json
	python3 scripts/idle_power.py build/signoff/tmu_eco/report.json build/signoff/power-top-idle-eco/report.json \
		--with 4 build/signoff/power-load-eco/report.json build/signoff/power-idle-eco/report.json
	python3 scripts/cell_report.py build/eco/tmu_bank/final.def --max-slvt 28
	python3 scripts/cell_report.py build/eco/tmu/final.def --max-slvt 28

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_RUN=$(CURDIR)/build/signoff/tmu_eco \
		FLAT_BANK_RUN=$(CURDIR)/build/signoff/tmu_bank_eco FLAT_DIR=$(CURDIR)/build/flat-eco

ir-share-eco:
	python3 scripts/ir_share.py build/signoff/tmu_bank_eco/report.json build/signoff/tmu_eco/report.json

# The release bars against the committed record, each build's bank before its
# top. make release runs those of releases 1.0 and 1.1, two builds at a time,
# and release-recovery those of 1.2. A release run has its own folder, so the
# recorded runs that the top's levels check and the own checks read stay as
# they are.
.PHONY: release release-frozen release-eco release-mirror release-recovery
RELEASE_frozen = tmu_bank tmu
RELEASE_eco = tmu_bank_eco tmu_eco
RELEASE_mirror = tmu_mirror
RELEASE_recovery = tmu_recovery
release:
	$(MAKE) --no-print-directory -k -j 2 release-frozen release-eco release-mirror

release-frozen release-eco release-mirror release-recovery: release-%:
	@status=0; for config in $(RELEASE_$*); do \
		signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) --release --out build/release/$$config || status=1; \
	done; exit $$status

# Everything from a clean checkout: release 1.0 (both levels on the current
# kit, the kit update and the ECO) and release 1.1, each with its sign-off
# runs and own checks, and the hand-off views of the three builds. Release
# 1.2's recovery, sign-off and own checks are make signoff-recovery and
# own-checks-recovery. A top's whole run takes 10 to 13 GB and a power run of
# an own check is a top session too, so at most two run at once: 1.1's run
# waits for the frozen top's, and the own checks follow the runs.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -j 3 signoff-top signoff-top-eco signoff-mirror SIGNOFF_MIRROR_AFTER=signoff-top || status=1; \
	$(MAKE) --no-print-directory -k -j 2 own-checks own-checks-eco || status=1; \
	$(MAKE) --no-print-directory own-checks-mirror || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# 1.1's layout, as 1.2's start, against the checksums that 1.1 recorded; the
# fault hands it the ECO top
.PHONY: recovery-start-check recovery-start-check-fault
RELEASE_1_1_LAYOUT = mirror/tmu/tmu.odb=build/mirror/eco/tmu/final.odb mirror/tmu/tmu.def=build/mirror/eco/tmu/final.def \
	mirror/tmu/tmu.v=build/mirror/eco/tmu/final.v
recovery-start-check:
	python3 scripts/start_check.py runs/release-1.1-layout.txt $(RELEASE_1_1_LAYOUT)

recovery-start-check-fault:
	! python3 scripts/start_check.py runs/release-1.1-layout.txt mirror/tmu/tmu.def=build/eco/tmu/final.def

# Hand-off views of the frozen, ECO and 1.1 builds in build/handoff/, with
# each file's size and checksum in its MANIFEST.txt and a copy in runs/.
# HANDOFF_BUILDS=frozen leaves out the others; recovery hands off 1.2.
HANDOFF_BUILDS ?= frozen eco mirror
.PHONY: handoff handoff-fault
handoff:
	python3 scripts/handoff.py --builds "$(HANDOFF_BUILDS)" --out build/handoff --copy runs/handoff-manifest.txt

# The fault hands the script an ECO build made of frozen files. With no top,
# it must name the missing files. Then the bank gets the top's DEF, the
# unstitched netlist and the placement's views, and the top's run a failed
# verdict, a left-out check and the bank's SDC and SPEF at SS.
HANDOFF_FAULT := build/handoff-fault
HANDOFF_FAULT_ROOT := $(HANDOFF_FAULT)/root
handoff-fault:
	rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT_ROOT)/signoff $(HANDOFF_FAULT_ROOT)/eco/tmu_bank $(HANDOFF_FAULT_ROOT)/eco/tmu
	for path in tmu tmu_bank signoff/tmu signoff/tmu_bank; do ln -s $(CURDIR)/build/$$path $(HANDOFF_FAULT_ROOT)/$$path; done
	ln -s $(CURDIR)/build/signoff/tmu_bank $(HANDOFF_FAULT_ROOT)/signoff/tmu_bank_eco
	cd $(HANDOFF_FAULT_ROOT)/eco/tmu_bank && ln -s $(CURDIR)/build/tmu_bank/route/final.odb final.odb && \
		ln -s $(CURDIR)/build/tmu/final.def final.def && ln -s $(CURDIR)/build/tmu_bank/synth.v final.v && \
		ln -s $(CURDIR)/build/tmu_bank/final.gds final.gds && ln -s $(CURDIR)/build/tmu_bank views
	! python3 scripts/handoff.py --root $(HANDOFF_FAULT_ROOT) --out $(HANDOFF_FAULT)/out > $(HANDOFF_FAULT)/missing.log
	grep -F 'eco tmu: $(HANDOFF_FAULT_ROOT)/eco/tmu/final.def' $(HANDOFF_FAULT)/missing.log
	cd $(HANDOFF_FAULT_ROOT)/eco/tmu && ln -s $(CURDIR)/build/tmu/route/final.odb final.odb && \
		for name in final.def final.v final.gds; do ln -s $(CURDIR)/build/tmu/$$name $$name; done
	cp -rs $(CURDIR)/build/signoff/tmu $(HANDOFF_FAULT_ROOT)/signoff/tmu_eco && cd $(HANDOFF_FAULT_ROOT)/signoff/tmu_eco && \
		rm report.json timing/func/SS/effective.sdc parasitics/SS.spef && \
		ln -s $(CURDIR)/build/signoff/tmu_bank/timing/func/SS/effective.sdc timing/func/SS/effective.sdc && \
		ln -s $(CURDIR)/build/signoff/tmu_bank/parasitics/SS.spef parasitics/SS.spef && \
		python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d.update(verdict="FAIL", not_run=["ir"]); \
			json.dump(d, open("report.json", "w"))' $(CURDIR)/build/signoff/tmu/report.json
	! python3 scripts/handoff.py --root $(HANDOFF_FAULT_ROOT) --out $(HANDOFF_FAULT)/out > $(HANDOFF_FAULT)/wrong.log
	for text in 'tmu_bank/final.def is not the file' 'final.v has 0 scan flops' 'did not read the bank.s .*/tmu_bank_slow.lib' \
		'verdict is FAIL' 'left out ir' 'func/SS/effective.sdc is not written for tmu' 'SS.spef is not extracted from tmu'; do \
		grep "$$text" $(HANDOFF_FAULT)/wrong.log || { echo "the hand-off missed: $$text"; exit 1; }; done
	test ! -e $(HANDOFF_FAULT)/out/MANIFEST.txt
