# synthesis with gatesyn; stamps hold content hashes, so a stage redoes only when what it reads has changed

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := $(SYNTH_DIR)/$(TOP).sdc
SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl design.json
# gatesyn's thread count is pinned, so that a netlist repeats whatever THREADS the run is given
SYNTH_THREADS := 6

.PHONY: synth synth-figures
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/figures.json

$(SYNTH_DIR)/inputs.sha: FORCE | $(KIT_MK)
	@mkdir -p $(@D)
	@{ gatesyn --version; echo "params $(SYNTH_PARAMS) threads $(SYNTH_THREADS)"; \
	   sha256sum $(SYNTH_INPUTS) $(KIT_LIBS_SS) $(KIT_MACRO_LIBS) $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis inputs changed"; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports $@
	mkdir -p $(SYNTH_DIR)/reports
	@echo "synthesis of $(TOP) at $(SYNTH_THREADS) threads"
	@SYNTH_OUT=$(abspath $(SYNTH_DIR)) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_TOP=$(TOP) \
	SYNTH_RTL="$(abspath $(RTL_FILES))" SYNTH_SDC=$(abspath $(FUNC_SDC)) \
	SYNTH_LIBS="$(KIT_LIBS_SS)" SYNTH_MACRO_LIBS="$(KIT_MACRO_LIBS)" \
	SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)" \
	$(if $(SYNTH_PARAMS),SYNTH_PARAMS="$(SYNTH_PARAMS)") \
	gatesyn --run-record $(SYNTH_DIR)/reports/run.json tools/synth.tcl > $(SYNTH_DIR)/reports/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/reports/synth.log; exit 1; }
	cp $(FUNC_SDC) $(SYNTH_SDC)
	@grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/reports/synth.log

$(SYNTH_DIR)/figures.json: $(SYNTH_NETLIST) scripts/netlist_figures.py
	@python3 scripts/netlist_figures.py $< --top $(TOP) $(addprefix --lib ,$(KIT_LIBS_SS) $(KIT_MACRO_LIBS)) --json $@.new > $(SYNTH_DIR)/reports/figures.txt
	@grep -E "^(worst slack|total negative)" $(SYNTH_DIR)/reports/results.txt >> $(SYNTH_DIR)/reports/figures.txt
	mv $@.new $@
	@cat $(SYNTH_DIR)/reports/figures.txt
