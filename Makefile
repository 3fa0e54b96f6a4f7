TOP := cre
BUILD := build/$(TOP)
THREADS ?= 4
SIGNOFF_CONFIG := signoff/$(TOP).toml
FUNC_SDC := constraints/$(TOP)_func.sdc
SHIFT_SDC := constraints/$(TOP)_shift.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# agreed hand-off files of the layout (tools/layout.mk builds them)
PLACED_NETLIST ?= $(BUILD)/layout/2_place.v
PLACED_DEF ?= $(BUILD)/layout/2_place.def

.PHONY: all kit bench early model signoff ci clean FORCE
all: synth

# run-time view of the kit, without the withdrawn macro
KIT_DIR := build/kit
KIT_MK := $(KIT_DIR)/kit.mk
-include $(KIT_MK)

kit:
	python3 scripts/kit_setup.py --out $(KIT_DIR)

$(KIT_MK): scripts/kit_setup.py
	python3 scripts/kit_setup.py --out $(KIT_DIR)

# synthesis first: later stages take its netlist as a prerequisite
include tools/synth.mk $(filter-out tools/synth.mk,$(sort $(wildcard tools/*.mk)))

bench:
	tb/run.sh

# the testbench on a patched copy $(1), built in $(2)/bench, with the settings $(3); its script takes the
# simulator's command line from tools/
patched_bench = mkdir -p $(1)/tools && cp tools/gatesim.mk $(1)/tools/ && BUILD=$(abspath $(2))/bench $(3) $(1)/tb/run.sh

# the testbench of release 1.1 on the patched copy
.PHONY: eco-bench
eco-bench: eco-src
	$(call patched_bench,$(ECO_SRC),$(ECO_DIR))

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS)

model:
	model/murphi/run.sh

# the model check of release 1.1, on the patched copy
.PHONY: eco-model
eco-model: eco-src
	$(ECO_SRC)/model/murphi/run.sh

# own checks of the placed netlist
SCAN_FLUSH_DIR := $(BUILD)/scan_flush
RESET_CHECK_DIR := $(BUILD)/reset_check

.PHONY: scan-flush reset-check check-feed-points
scan-flush: $(PLACED_NETLIST) $(GATESIM_MODELS)
	scripts/scan_flush --netlist $(PLACED_NETLIST) --top $(TOP) --out $(SCAN_FLUSH_DIR) $(SCAN_FLUSH_FLAGS) \
	  --models $(GATESIM_MODELS) --models $(GATESIM_MACROS) --simulator "$(GATESIM)"

reset-check: $(PLACED_NETLIST) $(GATESIM_MODELS)
	scripts/reset_check --netlist $(PLACED_NETLIST) --top $(TOP) --out $(RESET_CHECK_DIR) $(RESET_CHECK_FLAGS) \
	  --models $(GATESIM_MODELS) --models $(GATESIM_MACROS) --simulator "$(GATESIM)"

check-feed-points: views
	python3 scripts/check_feed_points.py $(SIGNOFF_CONFIG) $(BUILD)/layout/final/cre_power.toml

# every offered release from a clean checkout: release 1.2's layout at 800 MHz, releases 2.2 and 3.1 at
# 900 MHz and release 4.1 at 1 GHz, each with its own checks and sign-off, then the parked-request runs,
# the copier's unit cases, the recovery, request ready and late-sample runs and the lockstep on copies of
# releases 1.2 and 2.2; the checks all run, and the target fails at the end if any of them failed
# (SIGNOFF_FLAGS=--record renews runs/signoff.csv). Releases 1.0, 1.1 and 2.0 are no longer built here:
# `make synth layout`, `make eco` and `make grade` still build them, with the checks named in doc/build.rst.
SIGNOFF_CHECKS := equivalence scan-flush reset-check check-floorplan check-layout check-views check-feed-points check-withdrawn

signoff:
	rm -rf $(KIT_DIR) $(BASE_DIR) build/signoff/$(TOP)_$(BASE) $(POWER_DIR) build/signoff/$(TOP)_$(POWER) \
	  $(NARROW_DIR) build/signoff/$(TOP)_$(NARROW) $(FAST_DIR) build/signoff/$(TOP)_$(FAST) $(CASES_DIR) $(PORTS_DIR)
	$(MAKE) kit
	failed=""; \
	$(MAKE) base-checks || failed="$$failed base-checks"; \
	signoff run $(BASE_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed signoff-$(BASE)"; \
	$(MAKE) base-macro-estimate || failed="$$failed base-macro-estimate"; \
	$(MAKE) power-checks || failed="$$failed power-checks"; \
	signoff run $(POWER_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed signoff-$(POWER)"; \
	$(MAKE) power-macro-estimate || failed="$$failed power-macro-estimate"; \
	$(MAKE) narrow-checks || failed="$$failed narrow-checks"; \
	signoff run $(NARROW_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed signoff-$(NARROW)"; \
	$(MAKE) narrow-macro-estimate || failed="$$failed narrow-macro-estimate"; \
	$(MAKE) fast-checks || failed="$$failed fast-checks"; \
	signoff run $(FAST_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed signoff-$(FAST)"; \
	$(MAKE) fast-macro-estimate || failed="$$failed fast-macro-estimate"; \
	$(MAKE) parked-bench || failed="$$failed parked-bench"; \
	$(MAKE) frees-unit || failed="$$failed frees-unit"; \
	$(MAKE) recovery-bench || failed="$$failed recovery-bench"; \
	$(MAKE) ready-bench || failed="$$failed ready-bench"; \
	$(MAKE) late-bench || failed="$$failed late-bench"; \
	$(MAKE) lockstep || failed="$$failed lockstep"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# the committed [frozen] except list against the ECO's removed and resized cells
.PHONY: check-frozen-except
check-frozen-except:
	python3 scripts/frozen_except.py --changes $(ECO_DIR)/layout/reports/functional_eco_changes.txt --config $(ECO_CONFIG)

# hand-off views of release 1.1 (the ECO layout) with their own check; `make views` builds release 1.0's
.PHONY: final
final: eco
	$(ECO_MAKE) check-views

# continuous integration in eight groups that share no build folder, so that .ci/run can take them
# side by side and time each target; the bench cases and the late-sample runs go one copy a group
CI_GROUPS := base power narrow fast cases_1_1 cases_2_1 late_1_1 late_2_1
CI_TARGETS_base := model-test base-model-test ci-base-bench base-parked base-place base-equivalence base-early \
  base-check-floorplan
CI_TARGETS_power := grade-model-test ci-power-bench power-place power-equivalence power-early power-check-floorplan
CI_TARGETS_narrow := ci-narrow-bench narrow-place narrow-equivalence narrow-early narrow-check-floorplan
CI_TARGETS_fast := ci-fast-bench fast-parked fast-place fast-equivalence fast-early fast-check-floorplan
CI_TARGETS_cases_1_1 := ci-cases-1_1
CI_TARGETS_cases_2_1 := ci-cases-2_1
CI_TARGETS_late_1_1 := ci-late-1_1
CI_TARGETS_late_2_1 := ci-late-2_1
CI_TARGETS := $(foreach group,$(CI_GROUPS),$(CI_TARGETS_$(group)))
CI_CHECKS := lock,design,bench,mutants,coverage
CI_ECO_CHECKS := lock,design,bench,mutants

.PHONY: ci-bench ci-eco-bench ci-targets ci-groups
ci:
	for target in $(CI_TARGETS); do $(MAKE) $$target || exit 1; done

ci-targets:
	@echo $(if $(GROUP),$(CI_TARGETS_$(GROUP)),$(CI_TARGETS))

ci-groups:
	@echo $(CI_GROUPS)

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/$(TOP).ci -j $(THREADS)

# the bench of release 1.1 and its mutants on the patched RTL
ci-eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only $(CI_ECO_CHECKS) --out build/signoff/$(TOP)_$(ECO_NAME).ci -j $(THREADS)

clean:
	rm -rf $(BUILD) $(KIT_DIR) $(ECO_DIR) $(GRADE_DIR) $(POWER_DIR) $(NARROW_DIR) $(FAST_DIR) $(CASES_DIR) $(PORTS_DIR)

# unit benches of the lane and the copier side
.PHONY: unit
unit: $(GATESIM_MODELS)
	tests/unit/lane/run.sh "$(GATESIM)"
	tests/unit/copier/run.sh "$(GATESIM)"

# the unit benches of release 1.1 on the patched copy
.PHONY: eco-unit
eco-unit: eco-src $(GATESIM_MODELS)
	cd $(ECO_SRC) && tests/unit/lane/run.sh "$(GATESIM)"
	cd $(ECO_SRC) && tests/unit/copier/run.sh "$(GATESIM)"

# small copy of the layout picture for runs/ (committed; this target makes it)
.PHONY: runs-picture
runs-picture: layout-picture
	convert $(LAYOUT_PICTURE) -resize 560x -colors 48 -strip runs/layout.png

# the same picture of the release 1.1 layout
.PHONY: eco-picture
eco-picture: eco
	$(ECO_MAKE) runs-picture

# the reference model's self-test and its vectors
.PHONY: model-test
model-test:
	python3 tests/model/test_cre_model.py
	python3 model/cre_model.py check

# pin table of the integration notes (committed; this target makes it)
.PHONY: pin-table
pin-table: views
	python3 scripts/pin_table.py --def $(BUILD)/layout/final/cre.def --out doc/pins.rst

# no instance of the withdrawn macro in the synthesized or final netlist, or in the GDS
.PHONY: check-withdrawn
check-withdrawn: views
	python3 scripts/check_withdrawn.py --netlist $(SYNTH_NETLIST) --netlist $(BUILD)/layout/final/cre.v \
	  --gds $(BUILD)/layout/final/cre.gds

# parked requests that leave before the migration ends (eco/parking): the RTL patch and the bench's three
# runs, applied last to release 1.1's sources and to release 2.1's, so releases 1.2, 2.2, 3.1 and 4.1
PARKING_PATCHES := $(sort $(wildcard eco/parking/*.patch))

# the 900 MHz grade: release 1.1's sources with the grade's own patches (eco/900), its constraints,
# build folder and configuration; its pins are those of release 1.1's final layout
GRADE := 900
GRADE_DIR := build/$(TOP)_$(GRADE)
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCHES := $(sort $(wildcard eco/$(GRADE)/*.patch))
GRADE_CONFIG := signoff/$(TOP)_$(GRADE).toml
GRADE_PIN_FILE := flow/pins_release_1_1.txt
GRADE_RTL = $(addprefix $(GRADE_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
GRADE_MAKE = $(MAKE) --no-print-directory ECO_INNER=1 BUILD=$(GRADE_DIR) RTL_FILES="$(GRADE_RTL)" \
  FUNC_SDC=constraints/$(TOP)_$(GRADE)_func.sdc SHIFT_SDC=constraints/$(TOP)_$(GRADE)_shift.sdc \
  SIGNOFF_CONFIG=$(GRADE_CONFIG) PIN_FILE=$(GRADE_PIN_FILE) MACRO_POWER_MW=3.375 PLACE_STEPS=reset_gates.tcl \
  LEGAL_STEPS=place_spares.tcl SCAN_FLUSH_FLAGS="--spares spare_" \
  RESET_CHECK_FLAGS="--core-ns 1.111" CHECK_LAYOUT_FLAGS="--core-period-ps 1111" CHECK_VIEWS_FLAGS="--core-period-ps 1111"

ifndef ECO_INNER
.PHONY: grade-src grade-synth grade-place grade grade-checks grade-bench ci-grade-bench grade-early
$(eval $(call patched_sources,$(GRADE_SRC),$(ECO_PATCHES) $(GRADE_PATCHES)))

grade-src: $(GRADE_SRC)/applied

grade-synth: grade-src
	$(GRADE_MAKE) synth

grade-place: grade-synth
	$(GRADE_MAKE) place

grade: grade-synth
	$(GRADE_MAKE) views

# own checks of the grade's layout, scan flush and reset simulation on its final netlist; the floorplan
# check reads the final DEF here, since the spare share counts the clock tree and repair buffers
GRADE_CHECKS := equivalence scan-flush reset-check check-floorplan check-layout check-views check-feed-points check-withdrawn

# the checks of a 900 MHz layout, built by the make command $(1) in folder $(2), then the frozen pins and
# the further targets $(3); every check runs, and the recipe fails at the end if one failed
grade_layout_checks = failed=""; \
	for check in $(GRADE_CHECKS); do \
	  $(1) $$check EQ_NETLIST=$(2)/layout/final/$(TOP).v PLACED_NETLIST=$(2)/layout/final/$(TOP).v \
	    CHECK_FLOORPLAN_DEF=$(2)/layout/final/$(TOP).def CHECK_FLOORPLAN_FLAGS="--spares spare_" \
	    || failed="$$failed $$check"; \
	done; \
	for target in check-frozen-pins $(3); do $(MAKE) $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "checks of $(2) failed:$$failed"; exit 1; fi

grade-checks: grade
	$(call grade_layout_checks,$(GRADE_MAKE),$(GRADE_DIR))

# one target of the grade's build, for example make grade-do TARGET=check-views
.PHONY: grade-do
grade-do: grade-src
	$(GRADE_MAKE) $(TARGET)

# the placed grade as CI takes it: equivalence, early sign-off and the floorplan check
.PHONY: grade-equivalence grade-early grade-check-floorplan grade-paths grade-picture
grade-equivalence: grade-place
	$(GRADE_MAKE) equivalence

grade-early: grade-place
	$(GRADE_MAKE) early

grade-check-floorplan: grade-place
	$(GRADE_MAKE) check-floorplan CHECK_FLOORPLAN_FLAGS="--spares spare_ --before-tree"

grade-paths: grade-place
	$(GRADE_MAKE) placed-paths

# the trial: the grade's netlist placed by release 1.1's flow, without the grade's placement steps, in
# a folder of its own, and its worst placed paths
.PHONY: grade-trial-paths
GRADE_TRIAL_DIR := build/$(TOP)_$(GRADE)_trial
grade-trial-paths: grade-synth
	$(GRADE_MAKE) placed-paths BUILD=$(GRADE_TRIAL_DIR) LAYOUT_NETLIST=$(GRADE_DIR)/synth/$(TOP).v PLACE_STEPS= LEGAL_STEPS=

# small picture of the grade's layout for runs/ (committed; this target makes it)
grade-picture: grade
	$(GRADE_MAKE) layout-picture
	convert $(GRADE_DIR)/layout/layout.png -resize 560x -colors 48 -strip runs/layout_900.png

# the grade's testbench at its period on the patched copy, in Verilator and the simulator
grade-bench: grade-src
	$(call patched_bench,$(GRADE_SRC),$(GRADE_DIR),PERIOD_NS=1.111)

# the patched model's self-test, and its vectors against tests/cases/copy_rate_bytes.hex, which the
# grade's bench reads from the project's root
.PHONY: grade-model-test
grade-model-test: grade-src
	cd $(GRADE_SRC) && python3 tests/model/test_cre_model.py && python3 model/cre_model.py check

# the grade's bench, coverage and mutants on its patched sources
CI_GRADE_CHECKS := lock,design,bench,mutants,coverage
ci-grade-bench: grade-src
	signoff run $(GRADE_CONFIG) --only $(CI_GRADE_CHECKS) --out build/signoff/$(TOP)_$(GRADE).ci -j $(THREADS)

# the committed pin list of release 1.1 against release 1.2's final layout, which keeps those pins (make
# pins-release-1-1 rewrote the list from release 1.1's ECO layout)
.PHONY: check-frozen-pins pins-release-1-1
check-frozen-pins: base
	python3 scripts/frozen_pins.py --def $(BASE_DIR)/layout/final/$(TOP).def --out $(GRADE_PIN_FILE) --check

pins-release-1-1: eco
	python3 scripts/frozen_pins.py --def $(ECO_DIR)/layout/final/$(TOP).def --out $(GRADE_PIN_FILE)
endif

# release 1.2, release 1.1 with the parking patches: a layout of its own at 800 MHz from the patched copy, with
# the grade's layout steps and spare cells, release 1.1's pins, pin order and outline, and the 800 MHz
# constraints and limits
BASE := 800
BASE_DIR := build/$(TOP)_$(BASE)
BASE_SRC := $(BASE_DIR)/src
BASE_CONFIG := signoff/$(TOP)_$(BASE).toml
BASE_RTL = $(addprefix $(BASE_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
BASE_MAKE = $(GRADE_MAKE) BUILD=$(BASE_DIR) RTL_FILES="$(BASE_RTL)" SIGNOFF_CONFIG=$(BASE_CONFIG) \
  FUNC_SDC=constraints/$(TOP)_func.sdc SHIFT_SDC=constraints/$(TOP)_shift.sdc MACRO_POWER_MW=3 \
  RESET_CHECK_FLAGS="--core-ns 1.25" CHECK_LAYOUT_FLAGS="--core-period-ps 1250" CHECK_VIEWS_FLAGS="--core-period-ps 1250"

ifndef ECO_INNER
.PHONY: base-src base-synth base-place base base-checks base-do base-equivalence base-early base-check-floorplan \
  base-paths base-picture base-bench ci-base-bench base-model-test base-macro-estimate
$(eval $(call patched_sources,$(BASE_SRC),$(ECO_PATCHES) $(PARKING_PATCHES)))

base-src: $(BASE_SRC)/applied

base-synth: base-src
	$(BASE_MAKE) synth

base-place: base-synth
	$(BASE_MAKE) place

base: base-synth
	$(BASE_MAKE) views

# own checks of release 1.2's layout, as the grade's, with its pins held to release 1.1's list
base-checks: base
	$(call grade_layout_checks,$(BASE_MAKE),$(BASE_DIR))

base-do: base-src
	$(BASE_MAKE) $(TARGET)

base-equivalence: base-place
	$(BASE_MAKE) equivalence

base-early: base-place
	$(BASE_MAKE) early

base-check-floorplan: base-place
	$(BASE_MAKE) check-floorplan CHECK_FLOORPLAN_FLAGS="--spares spare_ --before-tree"

base-paths: base-place
	$(BASE_MAKE) placed-paths

base-picture: base
	$(BASE_MAKE) layout-picture
	convert $(BASE_DIR)/layout/layout.png -resize 560x -colors 48 -strip runs/layout_800.png

base-bench: base-src
	$(call patched_bench,$(BASE_SRC),$(BASE_DIR))

# the patched model's self-test and its vectors
base-model-test: base-src
	cd $(BASE_SRC) && python3 tests/model/test_cre_model.py && python3 model/cre_model.py check

ci-base-bench: base-src
	signoff run $(BASE_CONFIG) --only $(CI_CHECKS) --out build/signoff/$(TOP)_$(BASE).ci -j $(THREADS)

base-macro-estimate:
	$(call macro_estimate,build/signoff/$(TOP)_$(BASE),3)

# the parked-request runs of eco/parking on release 1.2's copy at 1.25 ns and on release 4.1's at 1.000 ns,
# in Verilator and the simulator; the sign-off command takes at most twelve bench runs, so these run here
PARKED_RUNS := test=parked_three test=parked_two test=parked_two,seed=2 test=parked_stripe test=parked_stripe,seed=2 \
  test=parked_stripe,stripe=2 test=parked_stripe,stripe=32748
.PHONY: parked-bench base-parked fast-parked parked-model
parked-bench: base-parked fast-parked

# the pipeline model with the drain and the held end, on release 1.2's copy
parked-model: base-src
	$(BASE_SRC)/model/murphi/run.sh

base-parked: base-src
	$(call patched_bench,$(BASE_SRC),$(BASE_DIR)) both $(PARKED_RUNS)

fast-parked: fast-src
	$(call patched_bench,$(FAST_SRC),$(FAST_DIR)) both $(PARKED_RUNS)
endif

# release 2.1, the 900 MHz grade with one clock gate a macro and one table bank a lookup: the grade's
# sources with the patches in eco/900_power, the grade's constraints, pins and spare cells, and a
# clock-tree step of its own that keeps each gate between the tree and its macro
POWER := 900_power
POWER_DIR := build/$(TOP)_$(POWER)
POWER_SRC := $(POWER_DIR)/src
POWER_PATCHES := $(sort $(wildcard eco/$(POWER)/*.patch))
POWER_CONFIG := signoff/$(TOP)_$(POWER).toml
POWER_RTL = $(addprefix $(POWER_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
# the grade's settings, then release 2.1's own, which win where both name a variable
POWER_MAKE = $(GRADE_MAKE) BUILD=$(POWER_DIR) RTL_FILES="$(POWER_RTL)" SIGNOFF_CONFIG=$(POWER_CONFIG) \
  CTS_SCRIPT=flow/cts_gated.tcl REPAIR_STEPS=port_paths.tcl RESET_CHECK_FLAGS="--core-ns 1.111 --internal" \
  CHECK_LAYOUT_FLAGS="--core-period-ps 1111 --gated-macros"

ifndef ECO_INNER
.PHONY: power-src power-synth power-place power power-checks power-bench ci-power-bench power-early power-do \
  power-equivalence power-check-floorplan power-paths power-picture power-congestion power-assertions power-macro-estimate
$(eval $(call patched_sources,$(POWER_SRC),$(ECO_PATCHES) $(GRADE_PATCHES) $(POWER_PATCHES) $(PARKING_PATCHES)))

power-src: $(POWER_SRC)/applied

power-synth: power-src
	$(POWER_MAKE) synth

power-place: power-synth
	$(POWER_MAKE) place

power: power-synth
	$(POWER_MAKE) views

# own checks of release 2.1's layout, as the grade's; the layout check also holds every macro clock
# pin to a gate of its own, and each bank-enable and gate assertion is seen to fire (about 10 minutes,
# so outside CI)
power-checks: power
	$(call grade_layout_checks,$(POWER_MAKE),$(POWER_DIR),power-assertions)

power-do: power-src
	$(POWER_MAKE) $(TARGET)

power-equivalence: power-place
	$(POWER_MAKE) equivalence

power-early: power-place
	$(POWER_MAKE) early

power-check-floorplan: power-place
	$(POWER_MAKE) check-floorplan CHECK_FLOORPLAN_FLAGS="--spares spare_ --before-tree"

power-paths: power-place
	$(POWER_MAKE) placed-paths

power-picture: power
	$(POWER_MAKE) layout-picture
	convert $(POWER_DIR)/layout/layout.png -resize 560x -colors 48 -strip runs/layout_900_power.png

# the same congestion map of release 2.1's placed layout, beside release 3.0's
power-congestion: power-place
	$(POWER_MAKE) congestion-picture
	convert $(POWER_DIR)/layout/congestion.png -trim +repage -resize 560x560 -colors 48 -strip runs/congestion_900_power.png

# the grade's testbench on release 2.1's copy, at 1.111 ns
power-bench: power-src
	$(call patched_bench,$(POWER_SRC),$(POWER_DIR),PERIOD_NS=1.111)

# each bank-enable and gate assertion fires on a copy with a deliberately wrong enable
power-assertions: power-src
	tests/assertions/run.sh $(POWER_SRC) $(POWER_DIR)/assertions

ci-power-bench: power-src
	signoff run $(POWER_CONFIG) --only $(CI_GRADE_CHECKS) --out build/signoff/$(TOP)_$(POWER).ci -j $(THREADS)

# the sign-off run's power by unit and kind, and the access-weighted macro power on its workload,
# an estimate beside the command's figure
macro_estimate = python3 scripts/power_breakdown.py $(1) --macro-mw $(or $(2),3.375) && \
	python3 scripts/macro_power.py --report $(1)/report.json --instances $(1)/power/instances.tsv --macro-mw $(or $(2),3.375)
power-macro-estimate:
	$(call macro_estimate,build/signoff/$(TOP)_$(POWER))

# the clock-tree trial (flow/cts_trial.tcl) of release 2.1, and of release 2.0 beside it, each with the
# workload's activity from its own sign-off run (make signoff's, or for release 2.0 make
# grade-power-run's); TRIAL_STAGE=5_eco judges the routed layouts
.PHONY: power-cts-trial grade-cts-trial grade-power-run
POWER_ACTIVITY := build/signoff/$(TOP)_$(POWER)/activity/activity.tcl
GRADE_ACTIVITY := $(firstword $(wildcard build/signoff/$(TOP)_$(GRADE)/activity/activity.tcl \
  build/signoff/$(TOP)_$(GRADE).power/activity/activity.tcl))
power-cts-trial: power-synth
	@test -f "$(POWER_ACTIVITY)" || { echo "power-cts-trial: no $(POWER_ACTIVITY), which make signoff writes"; exit 1; }
	$(POWER_MAKE) cts-trial TRIAL_ACTIVITY=$(POWER_ACTIVITY)

grade-power-run: grade
	signoff run $(GRADE_CONFIG) --only power --out build/signoff/$(TOP)_$(GRADE).power -j $(THREADS)

grade-cts-trial: grade-synth
	@test -f "$(GRADE_ACTIVITY)" || { echo "grade-cts-trial: no activity of release 2.0, which make signoff or make grade-power-run writes"; exit 1; }
	$(GRADE_MAKE) cts-trial TRIAL_ACTIVITY=$(GRADE_ACTIVITY)
endif

# release 3.0, release 2.1 in the derivative's narrow slot: release 2.1's sources, constraints, pins in
# their order and checks, with its own outline, pin places, feed points and clock tree
NARROW := 900_narrow
NARROW_DIR := build/$(TOP)_$(NARROW)
NARROW_SRC := $(NARROW_DIR)/src
NARROW_CONFIG := signoff/$(TOP)_$(NARROW).toml
NARROW_RTL = $(addprefix $(NARROW_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
NARROW_MAKE = $(POWER_MAKE) BUILD=$(NARROW_DIR) RTL_FILES="$(NARROW_RTL)" SIGNOFF_CONFIG=$(NARROW_CONFIG) \
  LAYOUT_SETTINGS=flow/narrow/settings.tcl OUTLINE_ASPECT=0.769

ifndef ECO_INNER
.PHONY: narrow-src narrow-synth narrow-place narrow narrow-checks narrow-do narrow-equivalence narrow-early \
  narrow-check-floorplan narrow-paths narrow-picture narrow-congestion narrow-bench ci-narrow-bench narrow-macro-estimate \
  narrow-assertions narrow-cts-trial narrow-feed-points narrow-pin-table
$(eval $(call patched_sources,$(NARROW_SRC),$(ECO_PATCHES) $(GRADE_PATCHES) $(POWER_PATCHES) $(PARKING_PATCHES)))

narrow-src: $(NARROW_SRC)/applied

narrow-synth: narrow-src
	$(NARROW_MAKE) synth

narrow-place: narrow-synth
	$(NARROW_MAKE) place

narrow: narrow-synth
	$(NARROW_MAKE) views

# own checks of release 3.0's layout, as release 2.1's, the assertion test on its own copy included;
# release 2.1's final DEF is built too, since release 3.0's sign-off holds its ports and pin order to it
narrow-checks: narrow power
	$(call grade_layout_checks,$(NARROW_MAKE),$(NARROW_DIR),narrow-assertions)

narrow-do: narrow-src
	$(NARROW_MAKE) $(TARGET)

narrow-equivalence: narrow-place
	$(NARROW_MAKE) equivalence

narrow-early: narrow-place
	$(NARROW_MAKE) early

narrow-check-floorplan: narrow-place
	$(NARROW_MAKE) check-floorplan CHECK_FLOORPLAN_FLAGS="--spares spare_ --before-tree"

narrow-paths: narrow-place
	$(NARROW_MAKE) placed-paths

narrow-picture: narrow
	$(NARROW_MAKE) layout-picture
	convert $(NARROW_DIR)/layout/layout.png -resize x560 -colors 48 -strip runs/layout_900_narrow.png

# congestion map of release 3.0's placed layout, for runs/ (committed; this target makes it)
narrow-congestion: narrow-place
	$(NARROW_MAKE) congestion-picture
	convert $(NARROW_DIR)/layout/congestion.png -trim +repage -resize 560x560 -colors 48 -strip runs/congestion_900_narrow.png

narrow-bench: narrow-src
	$(call patched_bench,$(NARROW_SRC),$(NARROW_DIR),PERIOD_NS=1.111)

# each bank-enable and gate assertion fires on a copy of release 3.0's sources with a wrong enable
narrow-assertions: narrow-src
	tests/assertions/run.sh $(NARROW_SRC) $(NARROW_DIR)/assertions

# release 2.1's sources and bench unchanged, whose mutants and coverage release 2.1's group runs
CI_NARROW_CHECKS := lock,design,bench
ci-narrow-bench: narrow-src
	signoff run $(NARROW_CONFIG) --only $(CI_NARROW_CHECKS) --out build/signoff/$(TOP)_$(NARROW).ci -j $(THREADS)

narrow-macro-estimate:
	$(call macro_estimate,build/signoff/$(TOP)_$(NARROW))

# the clock-tree trial of release 3.0 (the first placed floorplan unless TRIAL_STAGE names another),
# with the workload's activity from its own sign-off run, else from release 2.1's, where one exists
NARROW_ACTIVITY = $(firstword $(wildcard build/signoff/$(TOP)_$(NARROW)/activity/activity.tcl $(POWER_ACTIVITY)))
narrow-cts-trial: narrow-synth
	$(NARROW_MAKE) cts-trial $(if $(NARROW_ACTIVITY),TRIAL_ACTIVITY=$(NARROW_ACTIVITY))

# pin table of release 3.0 for the integration notes (committed; this target makes it)
narrow-pin-table: narrow
	python3 scripts/pin_table.py --def $(NARROW_DIR)/layout/final/$(TOP).def --out doc/pins_900_narrow.rst \
	  --mesh-ps 498 --channel-ps 444

# the feed points of the configuration, copied from the layout's (the configuration is committed)
narrow-feed-points: narrow
	python3 scripts/check_feed_points.py $(NARROW_CONFIG) $(NARROW_DIR)/layout/final/cre_power.toml --write
endif

# release 4.0, the 1 GHz grade of release 2.1: release 2.1's sources and layout steps with the bench
# patch of eco/1000 (the period, and the ring-paced run's watchdog in time), the grade's constraints,
# period and budgets, release 1.1's outline, pins and pin order, and a layout of its own
FAST := 1000
FAST_DIR := build/$(TOP)_$(FAST)
FAST_SRC := $(FAST_DIR)/src
FAST_PATCHES := $(sort $(wildcard eco/$(FAST)/*.patch))
FAST_CONFIG := signoff/$(TOP)_$(FAST).toml
FAST_RTL = $(addprefix $(FAST_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
FAST_MAKE = $(POWER_MAKE) BUILD=$(FAST_DIR) RTL_FILES="$(FAST_RTL)" SIGNOFF_CONFIG=$(FAST_CONFIG) \
  FUNC_SDC=constraints/$(TOP)_$(FAST)_func.sdc SHIFT_SDC=constraints/$(TOP)_$(FAST)_shift.sdc MACRO_POWER_MW=3.75 \
  RESET_CHECK_FLAGS="--core-ns 1.0 --internal" CHECK_LAYOUT_FLAGS="--core-period-ps 1000 --gated-macros" \
  CHECK_VIEWS_FLAGS="--core-period-ps 1000" TREE_SETTINGS="$(FAST_TREE_SETTINGS)" REPAIR_STEPS="$(FAST_REPAIR_STEPS)"
# the plan's first two levers, the tree (SLVT buffers and macro gates) and the channel and mesh output
# paths; run 33's first layout, release 2.1's steps alone, is
#   make fast FAST_DIR=build/cre_1000_first FAST_TREE_SETTINGS= FAST_REPAIR_STEPS=port_paths.tcl
FAST_TREE_SETTINGS ?= flow/fast/tree.tcl
FAST_REPAIR_STEPS ?= port_paths.tcl fast/port_paths.tcl

ifndef ECO_INNER
.PHONY: fast-src fast-synth fast-place fast fast-checks fast-do fast-equivalence fast-early fast-check-floorplan \
  fast-paths fast-picture fast-congestion fast-bench ci-fast-bench fast-assertions fast-macro-estimate fast-cts-trial \
  check-fast-lef
$(eval $(call patched_sources,$(FAST_SRC),$(ECO_PATCHES) $(GRADE_PATCHES) $(POWER_PATCHES) $(FAST_PATCHES) \
  $(PARKING_PATCHES)))

fast-src: $(FAST_SRC)/applied

fast-synth: fast-src
	$(FAST_MAKE) synth

fast-place: fast-synth
	$(FAST_MAKE) place

fast: fast-synth
	$(FAST_MAKE) views

# own checks of release 4.0's layout, as release 2.1's, with the assertion test on its own copy and
# its LEF held to release 1.1's, byte for byte
fast-checks: fast
	$(call grade_layout_checks,$(FAST_MAKE),$(FAST_DIR),fast-assertions check-fast-lef)

fast-do: fast-src
	$(FAST_MAKE) $(TARGET)

fast-equivalence: fast-place
	$(FAST_MAKE) equivalence

fast-early: fast-place
	$(FAST_MAKE) early

fast-check-floorplan: fast-place
	$(FAST_MAKE) check-floorplan CHECK_FLOORPLAN_FLAGS="--spares spare_ --before-tree"

fast-paths: fast-place
	$(FAST_MAKE) placed-paths

fast-picture: fast
	$(FAST_MAKE) layout-picture
	convert $(FAST_DIR)/layout/layout.png -resize 560x -colors 48 -strip runs/layout_1000.png

# congestion map of release 4.0's placed layout, for runs/ (committed; this target makes it)
fast-congestion: fast-place
	$(FAST_MAKE) congestion-picture
	convert $(FAST_DIR)/layout/congestion.png -trim +repage -resize 560x560 -colors 48 -strip runs/congestion_1000.png

# the grade's testbench at 1.000 ns on its patched copy, in Verilator and the simulator
fast-bench: fast-src
	$(call patched_bench,$(FAST_SRC),$(FAST_DIR))

# each bank-enable and gate assertion fires on a copy of release 4.0's sources with a wrong enable
fast-assertions: fast-src
	tests/assertions/run.sh $(FAST_SRC) $(FAST_DIR)/assertions

# the bench at the new period, its mutants and coverage
ci-fast-bench: fast-src
	signoff run $(FAST_CONFIG) --only $(CI_GRADE_CHECKS) --out build/signoff/$(TOP)_$(FAST).ci -j $(THREADS)

fast-macro-estimate:
	$(call macro_estimate,build/signoff/$(TOP)_$(FAST),3.75)

# the clock-tree trial of release 4.0 (the clock-tree stage unless TRIAL_STAGE names another),
# with the workload's activity from its own sign-off run, else from release 2.1's, where one exists
FAST_ACTIVITY = $(firstword $(wildcard build/signoff/$(TOP)_$(FAST)/activity/activity.tcl $(POWER_ACTIVITY)))
fast-cts-trial: fast-synth
	$(FAST_MAKE) cts-trial $(if $(FAST_ACTIVITY),TRIAL_ACTIVITY=$(FAST_ACTIVITY))

# release 4.1 drops into release 1.1's place, as release 1.2 does: its LEF equals release 1.2's byte for byte
check-fast-lef: fast base
	cmp $(BASE_DIR)/layout/final/$(TOP).lef $(FAST_DIR)/layout/final/$(TOP).lef && \
	  echo "PASS LEF of $(FAST_DIR) equals release 1.2's"
endif

# recovery after a core reset in a migration (eco/recovery) and close stream frees in the copier's unit
# bench (eco/frees): bench patches on copies of release 1.1's sources and of release 4.0's, whose RTL is
# release 2.1's; the top bench runs at 1.25 ns and at 1.000 ns, since the ring-to-core ratio sets the
# recovery's wait
RECOVERY_PATCHES := $(sort $(wildcard eco/recovery/*.patch))
FREES_PATCHES := $(sort $(wildcard eco/frees/*.patch))
READY_PATCHES := $(sort $(wildcard eco/ready/*.patch))
LATE_PATCHES := $(sort $(wildcard eco/late/*.patch))
RESETS_PATCHES := $(sort $(wildcard eco/resets/*.patch))
CASES_DIR := build/cases
CASES_1_1 := $(CASES_DIR)/1_1/src
CASES_2_1 := $(CASES_DIR)/2_1/src
# the late-sample runs take copies of their own, so that CI can run them beside the other cases
PORTS_DIR := build/ports
PORTS_1_1 := $(PORTS_DIR)/1_1/src
PORTS_2_1 := $(PORTS_DIR)/2_1/src
RECOVERY_JOBS ?= $(THREADS)

ifndef ECO_INNER
.PHONY: cases-src ports-src recovery-bench frees-unit ready-bench late-bench
CASES_PATCHES := $(RECOVERY_PATCHES) $(FREES_PATCHES) $(READY_PATCHES) $(LATE_PATCHES) $(RESETS_PATCHES)
$(eval $(call patched_sources,$(CASES_1_1),$(ECO_PATCHES) $(PARKING_PATCHES) $(CASES_PATCHES)))
$(eval $(call patched_sources,$(CASES_2_1),$(ECO_PATCHES) $(GRADE_PATCHES) $(POWER_PATCHES) $(FAST_PATCHES) \
  $(PARKING_PATCHES) $(CASES_PATCHES)))

$(eval $(call patched_sources,$(PORTS_1_1),$(ECO_PATCHES) $(PARKING_PATCHES) $(CASES_PATCHES)))
$(eval $(call patched_sources,$(PORTS_2_1),$(ECO_PATCHES) $(GRADE_PATCHES) $(POWER_PATCHES) $(FAST_PATCHES) \
  $(PARKING_PATCHES) $(CASES_PATCHES)))

# COPIES narrows the bench cases to one copy, as CI runs them
COPIES ?= 1_1 2_1
cases-src: $(foreach copy,$(COPIES),$(CASES_DIR)/$(copy)/src/applied)
ports-src: $(foreach copy,$(COPIES),$(PORTS_DIR)/$(copy)/src/applied)

.PHONY: ci-cases-1_1 ci-cases-2_1 ci-late-1_1 ci-late-2_1
ci-cases-1_1 ci-cases-2_1:
	$(MAKE) frees-unit recovery-bench ready-bench COPIES=$(@:ci-cases-%=%)

ci-late-1_1 ci-late-2_1:
	$(MAKE) late-bench COPIES=$(@:ci-late-%=%)

# the recovery runs, those with a second core reset or a ring reset inside the recovery among them, of both
# copies at both periods, each set JOBS runs at a time
RECOVERY_PERIODS := 1.25 1.0
recovery-bench: cases-src
	@status=0; \
	for copy in $(COPIES); do for period in $(RECOVERY_PERIODS); do \
	  echo "== recovery on the $$copy copy at $$period ns"; \
	  (cd $(CASES_DIR)/$$copy/src && BUILD=$(abspath $(CASES_DIR))/$$copy/recovery PERIOD_NS=$$period \
	    JOBS=$(RECOVERY_JOBS) sh tb/run_recovery.sh) || status=1; \
	done; done; \
	exit $$status

# the request ready cases, the monitored workload and random runs and their bad inputs, on both copies at
# both periods, in the recovery runs' build
ready-bench: cases-src
	@status=0; \
	for copy in $(COPIES); do for period in $(RECOVERY_PERIODS); do \
	  echo "== request ready on the $$copy copy at $$period ns"; \
	  (cd $(CASES_DIR)/$$copy/src && BUILD=$(abspath $(CASES_DIR))/$$copy/recovery PERIOD_NS=$$period \
	    JOBS=$(RECOVERY_JOBS) sh tb/run_ready.sh) || status=1; \
	done; done; \
	exit $$status

# the reset and crossing cases with synchronizer models that resolve late at random, three seeds; release
# 1.1's bench gives ring_resets 45,000 cycles, which it needs 46,550 of at 1.000 ns, so that case runs on
# release 1.1's copy at 1.25 ns only
LATE_SEEDS := 1 2 3
LATE_CASES := resets ring_resets ring crossing_a crossing_b streams
late-bench: ports-src
	@status=0; \
	for copy in $(COPIES); do for period in $(RECOVERY_PERIODS); do \
	  cases="$(LATE_CASES)"; \
	  if [ $$copy = 1_1 ] && [ $$period != 1.25 ]; then cases="$(filter-out ring_resets,$(LATE_CASES))"; fi; \
	  echo "== late samples on the $$copy copy at $$period ns"; \
	  (cd $(PORTS_DIR)/$$copy/src && BUILD=$(abspath $(PORTS_DIR))/$$copy/late PERIOD_NS=$$period \
	    SEEDS="$(LATE_SEEDS)" JOBS=$(RECOVERY_JOBS) sh tb/run_late.sh $$cases) || status=1; \
	  (cd $(PORTS_DIR)/$$copy/src && BUILD=$(abspath $(PORTS_DIR))/$$copy/late PERIOD_NS=$$period \
	    SEEDS="$(LATE_SEEDS)" RING=lag JOBS=$(RECOVERY_JOBS) sh tb/run_late.sh resets) || status=1; \
	done; done; \
	exit $$status

# the copier's unit benches, close frees included, on both copies
frees-unit: cases-src
	for copy in $(COPIES); do \
	  (cd $(CASES_DIR)/$$copy/src && BUILD=$(abspath $(CASES_DIR))/$$copy/unit tests/unit/copier/run.sh "$(GATESIM)") \
	    || exit 1; \
	done

# release 1.1's rtl beside release 2.1's in the bench, compared every cycle at the ports and in the
# modelled state, at 1.000 ns
.PHONY: lockstep
lockstep: $(CASES_1_1)/applied $(CASES_2_1)/applied
	tests/lockstep/make_lockstep.sh $(CASES_1_1) $(CASES_2_1) $(CASES_DIR)/lockstep
	BUILD=$(abspath $(CASES_DIR))/lockstep/build PERIOD_NS=1.0 JOBS=$(THREADS) $(CASES_DIR)/lockstep/run_lockstep.sh
endif
