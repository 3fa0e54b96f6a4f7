# gate simulation with poppy: cell models from the Liberty by gatesyn, netlists run from x without delays

GATESIM_DIR := $(BUILD)/gatesim
GATESIM_MODELS := $(GATESIM_DIR)/cells.v
GATESIM_MACROS := tb/models/fakeram_256x64.v
GATESIM := poppy sim -nospecify --threads 1 --top {top} {files}

$(GATESIM_DIR)/inputs.sha: FORCE | $(KIT_MK)
	@mkdir -p $(@D)
	@{ gatesyn --version; sha256sum $(KIT_LIBS_TT); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GATESIM_MODELS): $(GATESIM_DIR)/inputs.sha
	gatesyn models $(addprefix --lib ,$(KIT_LIBS_TT)) -o $@ 2> $(GATESIM_DIR)/models.log || { cat $(GATESIM_DIR)/models.log; exit 1; }
