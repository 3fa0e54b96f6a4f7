# functional ECO of release 1.1 on the routed 1.0 database: the patches in eco/ on a copy of the sources,
# synthesis of the copy with gatesyn, the changed registers by eqcheck (old against new netlist, register by
# register), their cones as a patch, and the layout stage in laypnr; then the views and own checks of the ECO
# layout, made by this Makefile again with the ECO's build folder

ECO_NAME := eco1
ECO_DIR := build/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_STAGE := 6_$(ECO_NAME)
ECO_START := build/$(TOP)/layout/5_eco.odb
ECO_PATCH := $(ECO_DIR)/patch.tcl
ECO_POINTS := $(ECO_DIR)/points
ECO_ENV = ECO_START=$(abspath $(ECO_START)) ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_PREFIX=$(ECO_NAME)_ ECO_STAGE=$(ECO_STAGE)
ECO_CONFIG := signoff/$(TOP)_$(ECO_NAME).toml
ECO_RTL = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_BASE_NETLIST := build/$(TOP)/synth/$(TOP).v

# the ECO's build, as the Makefile runs it: its own folder, the patched RTL, its last stage and configuration
ECO_MAKE = $(MAKE) --no-print-directory ECO_INNER=1 BUILD=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" FINAL_STAGE=$(ECO_STAGE) \
  SIGNOFF_CONFIG=$(ECO_CONFIG) PLACED_NETLIST=$(ECO_DIR)/layout/final/$(TOP).v \
  CHECK_FLOORPLAN_DEF=$(ECO_DIR)/layout/final/$(TOP).def SCAN_CHAINS=build/$(TOP)/layout/scan_chains.txt \
  CHECK_FLOORPLAN_FLAGS="--spares spare_" SCAN_FLUSH_FLAGS="--spares spare_"

ifndef ECO_INNER
.PHONY: eco eco-src eco-synth eco-checks
eco: $(ECO_START) $(ECO_PATCH)
	$(ECO_MAKE) views

# patched copy of the locked sources in folder $(1), with the patches $(2) applied in order; redone when a
# source or a patch changes. The 900 MHz grade's copy (Makefile) is made by the same rules.
define patched_sources
$(1)/inputs.sha: FORCE
	@mkdir -p $$(@D)
	@{ find rtl tb model tests design.json -type f | sort | xargs sha256sum; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): sources changed"; fi

$(1)/applied: $(1)/inputs.sha
	find $(1) -mindepth 1 -maxdepth 1 ! -name inputs.sha -exec rm -rf {} +
	cp -r rtl tb model tests design.json $(1)/
	@for patch in $(2); do \
	  echo "applying $$$$patch"; patch -d $(1) -p1 --no-backup-if-mismatch --quiet < $$$$patch || exit 1; \
	done
	touch $$@
endef
$(eval $(call patched_sources,$(ECO_SRC),$(ECO_PATCHES)))

eco-src: $(ECO_SRC)/applied

eco-synth: $(ECO_SRC)/applied
	$(ECO_MAKE) synth

# registers whose next state differs; eqcheck ends 1 on a difference, and any other end, an undecided point
# or a cut list fails
ECO_EQ_DIR = $(abspath $(shell mkdir -p $(ECO_DIR)/points_check && readlink -f $(ECO_DIR)/points_check))
$(ECO_POINTS): eco-synth $(ECO_BASE_NETLIST) | $(KIT_MK)
	rm -rf $(ECO_EQ_DIR)/in $@ && mkdir -p $(ECO_EQ_DIR)/in
	cp $(ECO_BASE_NETLIST) $(ECO_EQ_DIR)/in/released.v
	cp $(ECO_DIR)/synth/$(TOP).v $(ECO_EQ_DIR)/in/patched.v
	@cd $(ECO_EQ_DIR) && eqcheck in/released.v in/patched.v --top $(TOP) --paired --clock clk_core --clock clk_ring \
	  --const scan_en=0 $(foreach lib,$(EQ_LIBS),--lib $(realpath $(lib))) --threads $(THREADS) --wall 900 \
	  --report report.json --log eqcheck.log > run.log 2>&1; echo $$? > exit_code
	@python3 -c 'import json, sys; \
	  code = int(open(sys.argv[1] + "/exit_code").read()); report = json.load(open(sys.argv[1] + "/report.json")); \
	  diagnosis = report.get("diagnosis") or {}; comparison = report.get("comparison") or {}; \
	  points = sorted({item["candidate"] for item in diagnosis.get("failing", [])}); \
	  ok = code == 1 and diagnosis.get("undecided") == 0 and not comparison.get("differences_truncated") \
	       and len(points) == diagnosis.get("failing_found") and points; \
	  print("eco: eqcheck exit %d, %d changed points, %s undecided" % (code, len(points), diagnosis.get("undecided"))); \
	  open(sys.argv[2], "w").write("".join(point + "\n" for point in points)) if ok else sys.exit("eco: nothing to patch" if code == 0 else "eco: the changed points are not all decided")' \
	  $(ECO_EQ_DIR) $@
	@cat $@

$(ECO_PATCH): $(ECO_POINTS) scripts/eco_cones.py
	python3 scripts/eco_cones.py --new $(ECO_DIR)/synth/$(TOP).v --points $(ECO_POINTS) --top $(TOP) --prefix $(ECO_NAME)_ \
	  $(foreach lib,$(EQ_LIBS),--lib $(lib)) --tcl $@ --report $(ECO_DIR)/cones.txt

# own checks of the ECO layout
ECO_CHECKS := equivalence scan-flush reset-check check-floorplan check-layout check-views check-feed-points check-withdrawn check-frozen-except
eco-checks:
	failed=""; \
	for check in $(ECO_CHECKS); do $(ECO_MAKE) $$check EQ_NETLIST=$(ECO_DIR)/layout/final/$(TOP).v || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "ECO checks failed:$$failed"; exit 1; fi
endif
