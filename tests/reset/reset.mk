# four-state reset simulation, included from the Makefile
RESET_XCHECK_OUT ?= $(BUILD)/reset_xcheck

reset-xcheck:
	OUT=$(RESET_XCHECK_OUT) DESIGN_FILES="$(DESIGN_FILES)" tests/reset/run.sh

reset-xcheck-mutants:
	OUT=$(RESET_XCHECK_OUT) DESIGN_FILES="$(DESIGN_FILES)" tests/reset/run.sh --mutants

.PHONY: reset-xcheck reset-xcheck-mutants
