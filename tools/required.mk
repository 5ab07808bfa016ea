# REQUIRED COMMANDS
# The commands that the build, its checks and the sign-off call. CI runs
# this target first and stops when one of them is missing.
REQUIRED_COMMANDS = signoff gatesyn laypnr poppy eqcheck openroad verilator make perl sha256sum

.PHONY: required-tools
required-tools:
	@missing=0; \
	for tool in $(REQUIRED_COMMANDS); do \
	  if ! command -v $$tool > /dev/null; then echo "required-tools: $$tool is not installed"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then exit 1; fi; \
	echo "required-tools: $(words $(REQUIRED_COMMANDS)) commands found"

# The same list for scripts that stand in for the tools.
.PHONY: required-list
required-list:
	@echo $(REQUIRED_COMMANDS)
