# equivalence of a gate netlist with the RTL, by eqcheck
# The job runs in the real folder (eqcheck refuses paths through the build link) with every input one folder below.
# control_rule is off because there are two clocks, so glitches and crossings are left to signoff's checks.
# golden_x is dont_care because the RTL leaves values open: a 22-entry queue reads past its end at pointer codes
# that no reset reaches, and case arms that no item matches are x. With free, the proof stayed open after 16 minutes.

EQ_NETLIST ?= $(PLACED_NETLIST)
EQ_DIR ?= $(BUILD)/equivalence
EQ_REAL = $(abspath $(shell mkdir -p $(EQ_DIR) && readlink -f $(EQ_DIR)))
EQ_LIBS = $(KIT_LIBS_SS) $(filter %/fakeram_256x64.lib,$(KIT_MACRO_LIBS))
EQ_PHYSICAL := TAPCELL_* FILLER* DECAP*

.PHONY: equivalence equivalence-synth
equivalence: $(EQ_DIR)/pass

equivalence-synth: $(SYNTH_NETLIST)
	$(MAKE) equivalence EQ_NETLIST=$(SYNTH_NETLIST) EQ_DIR=$(BUILD)/equivalence_synth

$(EQ_DIR)/inputs.sha: FORCE | $(KIT_MK)
	@mkdir -p $(@D)
	@test -f $(EQ_NETLIST) || { echo "no netlist $(EQ_NETLIST)"; exit 1; }
	@{ eqcheck --version; gatesyn --version; echo "netlist $(EQ_NETLIST) threads $(THREADS)"; \
	   sha256sum $(EQ_NETLIST) $(RTL_FILES) tools/eqcheck.yaml.in scripts/drop_ports.py $(EQ_LIBS) $(KIT_MACRO_LIBS); \
	   find $(SYNTH_DIR)/stages -type f | sort | xargs sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sha
	rm -rf $(EQ_REAL)/ref $(EQ_REAL)/net $(EQ_REAL)/stages $(EQ_REAL)/report.json $@
	mkdir -p $(EQ_REAL)/ref $(EQ_REAL)/net
	@echo "reference of the RTL"
	@gatesyn ref --top $(TOP) --threads $(THREADS) $(addprefix --lib ,$(EQ_LIBS) $(KIT_MACRO_LIBS)) \
	  --remove-port scan_out -o $(EQ_REAL)/ref/$(TOP)_ref.v --findings $(EQ_REAL)/ref/$(TOP)_ref.found \
	  $(abspath $(RTL_FILES)) 2> $(EQ_REAL)/ref/ref.log || { cat $(EQ_REAL)/ref/ref.log; exit 1; }
	@grep -E "^(x|undriven|full_case|parallel_case|z)\b" $(EQ_REAL)/ref/$(TOP)_ref.found | sort | uniq -c || true
	python3 scripts/drop_ports.py $(EQ_NETLIST) $(EQ_REAL)/net/$(TOP).v --top $(TOP) --port scan_out $(addprefix --drop-cell ,$(EQ_PHYSICAL))
	cp -r $(SYNTH_DIR)/stages $(EQ_REAL)/stages
	@sed -e "s|@TOP@|$(TOP)|g" -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@LIBS@|$(foreach lib,$(EQ_LIBS),'$(realpath $(lib))',)|" -e "s|,\]|]|" tools/eqcheck.yaml.in > $(EQ_REAL)/job.yaml
	@echo "proving $(EQ_NETLIST) against the RTL"
	@cd $(EQ_REAL) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E "Verdict|difference" $(EQ_REAL)/run.log | tail -5; \
	  if [ $$status -ne 0 ]; then echo "eqcheck exit $$status: not proved equal"; exit 1; fi
	touch $@
