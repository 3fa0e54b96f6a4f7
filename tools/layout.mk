# layout with laypnr; each stage reads the last one's database and redoes only when
# the content of what it reads has changed (stamps hold content hashes)

LAYOUT_DIR := $(BUILD)/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(FUNC_SDC)
LAYOUT_SHIFT_SDC ?= $(SHIFT_SDC)
LAYOUT_THREADS ?= 6
# a release in another slot names its own settings, whose folder's scripts count into every stage
LAYOUT_SETTINGS ?=
LAYOUT_COMMON := flow/setup.tcl $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) \
  $(if $(LAYOUT_SETTINGS),$(sort $(wildcard $(dir $(LAYOUT_SETTINGS))*.tcl))) \
  $(if $(filter 1,$(PORT_REFERENCE_ON_WIRES)),flow/port_reference.tcl)
# PORT_REFERENCE_ON_WIRES=1 reads the constraints again on each stage's wires (runs/35); no release sets it
PORT_REFERENCE_ON_WIRES ?=

# the stage whose database the views, checks and picture take: 5_eco for release 1.0, the functional
# ECO's stage for a later release (tools/eco.mk)
FINAL_STAGE ?= 5_eco

LAYOUT_ENV = LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) PLATFORM_DIR=$(KIT_PLATFORM) FLOW_UTILS=$(FLOW_HOME)/util THREADS=$(LAYOUT_THREADS) \
  NETLIST=$(abspath $(LAYOUT_NETLIST)) SDC=$(abspath $(LAYOUT_SDC)) SHIFT_SDC=$(abspath $(LAYOUT_SHIFT_SDC)) \
  KIT_TECH_LEF="$(KIT_TECH_LEF)" KIT_CELL_LEFS="$(KIT_CELL_LEFS)" KIT_MACRO_LEFS="$(KIT_MACRO_LEFS)" \
  KIT_MACRO_LIBS="$(KIT_MACRO_LIBS)" KIT_LIBS_SS="$(KIT_LIBS_SS)" KIT_LIBS_FF="$(KIT_LIBS_FF)" \
  FINAL_STAGE=$(FINAL_STAGE) $(ECO_ENV) $(if $(PIN_FILE),PIN_FILE=$(abspath $(PIN_FILE))) \
  $(if $(MACRO_POWER_MW),MACRO_POWER_MW=$(MACRO_POWER_MW)) $(if $(PLACE_STEPS),PLACE_STEPS="$(PLACE_STEPS)") \
  $(if $(LEGAL_STEPS),LEGAL_STEPS="$(LEGAL_STEPS)") $(if $(REPAIR_STEPS),REPAIR_STEPS="$(REPAIR_STEPS)") \
  $(if $(LAYOUT_SETTINGS),LAYOUT_SETTINGS=$(abspath $(LAYOUT_SETTINGS))) \
  $(if $(TREE_SETTINGS),TREE_SETTINGS=$(abspath $(TREE_SETTINGS))) \
  $(if $(filter 1,$(PORT_REFERENCE_ON_WIRES)),PORT_REFERENCE_ON_WIRES=1)

# stage name, database it reads, scripts it runs
LAYOUT_STAGES := 1_floorplan 2_place 3_cts 4_route 5_eco
1_floorplan_FROM := $(LAYOUT_NETLIST)
1_floorplan_SCRIPTS := flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl $(PIN_FILE)
2_place_FROM := $(LAYOUT_DIR)/1_floorplan.odb
2_place_SCRIPTS := flow/place.tcl flow/scan.tcl $(addprefix flow/,$(PLACE_STEPS) $(LEGAL_STEPS)) \
  $(if $(LEGAL_STEPS),flow/spares.tcl)
3_cts_FROM := $(LAYOUT_DIR)/2_place.odb
# a release with gated macro clocks has a clock-tree step of its own
CTS_SCRIPT ?= flow/cts.tcl
# a release with a tree of its own names its cells and wire model in a settings file
TREE_SETTINGS ?=
3_cts_SCRIPTS := $(CTS_SCRIPT) $(TREE_SETTINGS)
4_route_FROM := $(LAYOUT_DIR)/3_cts.odb
4_route_SCRIPTS := flow/route.tcl
5_eco_FROM := $(LAYOUT_DIR)/4_route.odb
5_eco_SCRIPTS := flow/eco.tcl $(addprefix flow/,$(REPAIR_STEPS))
$(ECO_STAGE)_FROM := $(ECO_START)
$(ECO_STAGE)_SCRIPTS := flow/functional_eco.tcl $(ECO_PATCH) flow/spares.tcl
LAYOUT_STAGES += $(ECO_STAGE)

define layout_stage
$(LAYOUT_DIR)/$(1).sha: $($(1)_FROM) FORCE | $(KIT_MK)
	@mkdir -p $$(@D)
	@{ laypnr --version; echo "threads $(LAYOUT_THREADS)"; \
	   sha256sum $($(1)_FROM) $($(1)_SCRIPTS) $(LAYOUT_COMMON) $(KIT_LIBS_SS) $(KIT_LIBS_FF) $(KIT_MACRO_LIBS) \
	     $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sha
	@mkdir -p $(LAYOUT_DIR)/logs
	rm -f $$@ $(LAYOUT_DIR)/$(1).def
	@echo "laypnr $(firstword $($(1)_SCRIPTS)) -> $(LAYOUT_DIR)/$(1).odb"
	@$(LAYOUT_ENV) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit -log $(LAYOUT_DIR)/logs/$(1).log \
	  $(firstword $($(1)_SCRIPTS)) > /dev/null 2>&1 || { tail -30 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }
	@cat $(LAYOUT_DIR)/reports/$(1).txt 2>/dev/null || true
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

.PHONY: floorplan place cts route repair views layout check-floorplan check-layout check-views layout-picture
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place: $(LAYOUT_DIR)/2_place.odb
cts: $(LAYOUT_DIR)/3_cts.odb
route: $(LAYOUT_DIR)/4_route.odb
repair: $(LAYOUT_DIR)/5_eco.odb
layout: views

$(PLACED_NETLIST) $(PLACED_DEF): $(LAYOUT_DIR)/2_place.odb

# hand-off views of the stage; Liberty is written one corner a session
FINAL_DIR := $(LAYOUT_DIR)/final
views: $(FINAL_DIR)/views.done

$(FINAL_DIR)/views.done: $(LAYOUT_DIR)/$(FINAL_STAGE).odb flow/final.tcl $(LAYOUT_COMMON)
	@mkdir -p $(FINAL_DIR) $(LAYOUT_DIR)/logs
	rm -f $@
	@for part in views slow fast; do \
	  echo "laypnr flow/final.tcl ($$part)"; \
	  $(LAYOUT_ENV) FINAL_PART=$$part laypnr -threads $(LAYOUT_THREADS) -no_splash -exit \
	    -log $(LAYOUT_DIR)/logs/6_final_$$part.log flow/final.tcl > /dev/null 2>&1 \
	    || { tail -30 $(LAYOUT_DIR)/logs/6_final_$$part.log; exit 1; }; \
	done
	touch $@

# own checks and the picture; the outline's aspect (west-east over north-south) is a setting of each release
OUTLINE_ASPECT ?= 1.3
CHECK_FLOORPLAN_DEF ?= $(LAYOUT_DIR)/2_place.def
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
check-floorplan: $(CHECK_FLOORPLAN_DEF) $(SYNTH_DIR)/figures.json
	python3 scripts/check_floorplan.py --def $(CHECK_FLOORPLAN_DEF) --chains $(SCAN_CHAINS) $(CHECK_FLOORPLAN_FLAGS) \
	  --aspect $(OUTLINE_ASPECT) --flow flow $(if $(LAYOUT_SETTINGS),--settings $(LAYOUT_SETTINGS)) --figures $(SYNTH_DIR)/figures.json --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)

check-layout: $(LAYOUT_DIR)/$(FINAL_STAGE).odb
	python3 scripts/check_layout.py --def $(LAYOUT_DIR)/$(FINAL_STAGE).def $(CHECK_LAYOUT_FLAGS) --aspect $(OUTLINE_ASPECT) \
	  --clocks $(LAYOUT_DIR)/reports/$(FINAL_STAGE)_clocks.txt --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)

# the stream is read with the klayout module, which this Python has
PYTHON_EXE ?= python3
check-views: views
	$(PYTHON_EXE) scripts/check_views.py --def $(FINAL_DIR)/cre.def --lef $(FINAL_DIR)/cre.lef $(CHECK_VIEWS_FLAGS) \
	  --lib-slow $(FINAL_DIR)/cre_slow.lib --lib-fast $(FINAL_DIR)/cre_fast.lib --netlist $(FINAL_DIR)/cre.v \
	  --sdc func $(FINAL_DIR)/cre_func.sdc --sdc shift $(FINAL_DIR)/cre_shift.sdc --gds $(FINAL_DIR)/cre.gds

LAYOUT_PICTURE ?= $(LAYOUT_DIR)/layout.png
layout-picture: $(LAYOUT_DIR)/$(FINAL_STAGE).odb flow/picture.tcl
	KIT_TECH_LEF="$(KIT_TECH_LEF)" KIT_CELL_LEFS="$(KIT_CELL_LEFS)" KIT_MACRO_LEFS="$(KIT_MACRO_LEFS)" \
	PICTURE_DEF=$(abspath $(LAYOUT_DIR)/$(FINAL_STAGE).def) PICTURE_PNG=$(abspath $(LAYOUT_PICTURE)) \
	PICTURE_LAYERS="M4 M7" PICTURE_PIXELS=800 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }

# congestion map of the placed layout: OpenROAD's global router on the flow's layers and its heat map,
# which needs the GUI, offscreen; the summary leaves out the gcells over the macros
.PHONY: congestion-picture
CONGESTION_PICTURE ?= $(LAYOUT_DIR)/congestion.png
congestion-picture: $(LAYOUT_DIR)/2_place.odb flow/congestion.tcl scripts/congestion.py
	$(LAYOUT_ENV) CONGESTION_DEF=$(abspath $(LAYOUT_DIR)/2_place.def) CONGESTION_PNG=$(abspath $(CONGESTION_PICTURE)) \
	CONGESTION_CSV=$(abspath $(LAYOUT_DIR)/reports/congestion_map.csv) \
	CONGESTION_MACROS=$(abspath $(LAYOUT_DIR)/reports/congestion_macros.txt) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit flow/congestion.tcl > $(LAYOUT_DIR)/logs/congestion.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/congestion.log; exit 1; }
	@sed -n '/Final congestion report/,/Total wirelength/p' $(LAYOUT_DIR)/logs/congestion.log | grep -q '^Total ' \
	  || { echo "congestion-picture: no congestion report in $(LAYOUT_DIR)/logs/congestion.log"; exit 1; }
	@sed -n '/Final congestion report/,/Total wirelength/p' $(LAYOUT_DIR)/logs/congestion.log
	python3 scripts/congestion.py --map $(LAYOUT_DIR)/reports/congestion_map.csv \
	  --macros $(LAYOUT_DIR)/reports/congestion_macros.txt --name $(notdir $(abspath $(BUILD)))

# worst paths after global placement at the slow corner; fails when the report is missing
.PHONY: placed-paths
placed-paths: $(LAYOUT_DIR)/2_place.odb
	@$(LAYOUT_ENV) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit \
	  -log $(LAYOUT_DIR)/logs/placed_paths.log flow/paths.tcl > /dev/null 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/placed_paths.log; exit 1; }
	@grep -q '^Endpoint' $(LAYOUT_DIR)/logs/placed_paths.log || { echo "placed-paths: no path report"; exit 1; }
	@grep -v '^\[' $(LAYOUT_DIR)/logs/placed_paths.log | sed -n '/^Endpoint/,$$p'

# the clock-tree trial on a stage's database, before routing unless TRIAL_STAGE names a later stage:
# clock-gating setup, insertion and skew with the macro pins counted, hold into the macros, and with
# TRIAL_ACTIVITY the layout's power at TT; fails when a figure is missing
TRIAL_STAGE ?= 3_cts
TRIAL_LOG = $(LAYOUT_DIR)/logs/trial_$(TRIAL_STAGE).log
.PHONY: cts-trial
cts-trial: $(LAYOUT_DIR)/$(TRIAL_STAGE).odb flow/cts_trial.tcl
	@$(LAYOUT_ENV) KIT_LIBS_TT="$(KIT_LIBS_TT)" TRIAL_STAGE=$(TRIAL_STAGE) \
	  $(if $(TRIAL_ACTIVITY),TRIAL_ACTIVITY=$(abspath $(TRIAL_ACTIVITY))) laypnr -threads $(LAYOUT_THREADS) \
	  -no_splash -exit -log $(TRIAL_LOG) flow/cts_trial.tcl > /dev/null 2>&1 || { tail -20 $(TRIAL_LOG); exit 1; }
	@grep -q '^trial setup_slow' $(TRIAL_LOG) || { echo "cts-trial: no timing figures in $(TRIAL_LOG)"; exit 1; }
	@$(if $(TRIAL_ACTIVITY),grep -q '^trial power typical' $(TRIAL_LOG) || { echo "cts-trial: no power figure"; exit 1; })
	@grep '^trial' $(TRIAL_LOG)
