# every tool that a target runs must be on PATH, since a check that cannot run fails
TOOLS_NEEDED := gatesyn laypnr poppy eqcheck signoff openroad verilator

.PHONY: tools-present
tools-present:
	@for tool in $(TOOLS_NEEDED); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present: $(TOOLS_NEEDED)"
