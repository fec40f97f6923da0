# choshi_grc
TOP        := choshi_grc
BUILD      := build
NUM_BANKS  ?= 16
THREADS    ?= 8

ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME is not set: point it at the flow scripts' folder that holds platforms/asap7)
endif
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: all help
all: place

help:
	@echo "targets: lint bench bench-12 model synth floorplan place cts route final views signoff eco1 eco1-views eco1-equiv eco1-early eco1-check-floorplan signoff-eco1 grade-1200 g1200-classes g1200-band g1200-benches g1200-bench-faults g1200-gate-check g1200-gate-check-faults g1200-hold-buffers signoff-1200 b12-copy b12-synth b12-place b12-check-floorplan b12-early b12-lane-order b12-grid b12 b12-classes b12-bench b12-bench-16 b12-drain-enable b12-bench-fault b12-check-faults b12-xcheck-refused signoff-b12-function signoff-b12 b12-spares-copy b12-spares-synth b12-spares-islands b12-spares-place b12-spares b12-spares-bench b12-spares-check-floorplan b12-spares-check-final b12-spares-check-faults b12-spares-list b12-spares-picture b12-spares-early signoff-b12-spares-function signoff-b12-spares b12-eco1-copy b12-eco1-synth b12-eco1-bench b12-eco1-bench-fault signoff-b12-eco1-function b12-tree-report b12-gated b12-gated-bench b12-gated-clock-bench b12-gated-gate-check b12-gated-equiv b12-gated-tree-report signoff-b12-gated ci clean"

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

.PHONY: clean
clean:
	rm -rf $(BUILD)/*
