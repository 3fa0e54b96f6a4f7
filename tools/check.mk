# every installed tool that the flow and the checks call
TOOLS_NEEDED := signoff gatesyn laypnr eqcheck poppy openroad verilator yosys klayout

.PHONY: tools-check
tools-check:
	@for tool in $(TOOLS_NEEDED); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present: $(TOOLS_NEEDED)"
