# ============================================================================
# present.mk : the team's tools must be installed
# ============================================================================

TEAM_TOOLS = gatesyn laypnr poppy eqcheck

.PHONY: tools-present
tools-present:
	@for tool in $(TEAM_TOOLS); do \
		command -v $$tool > /dev/null || { echo "tool $$tool is not installed"; exit 1; }; \
		echo "$$tool: $$($$tool --version 2>&1 | head -n 1)"; \
	done
