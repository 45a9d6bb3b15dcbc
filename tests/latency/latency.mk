# bank read and border push latencies in rtl simulation, included from the Makefile
LATENCY_OUT ?= $(BUILD)/latency
READ_EDGES ?= 4
PUSH_EDGES ?= 3

check-latency:
	OUT=$(LATENCY_OUT) DESIGN_FILES="$(DESIGN_FILES)" READ_EDGES=$(READ_EDGES) PUSH_EDGES=$(PUSH_EDGES) tests/latency/run.sh

.PHONY: check-latency
