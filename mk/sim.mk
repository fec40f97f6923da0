# testbench runs on the RTL

BENCH_TOP       := choshi_grc_tb
BENCH_RTL        = $(sort $(wildcard rtl/*.sv)) rtl/models/fakeregfile_128x64.sv
BENCH_SOURCES   := model/grc_model_pkg.sv tb/grc_traffic_pkg.sv tb/choshi_grc_tb.sv
BENCH_CELLS     := tb/ICGx1_ASAP7_75t_R.sv
BENCH_PERIOD_NS := 0.909
BENCH_DIR       := $(BUILD)/bench
VERILATOR       ?= verilator

# one word a run, plusargs joined by commas
BENCH_RUNS   := test=workload test=conflicts,seed=1 test=conflicts,seed=2 test=drain,seed=3 \
                test=errors test=core_reset test=fabric_reset,seed=4 test=registers test=cases
BENCH12_RUNS := test=errors test=conflicts,seed=5

# the 12-bank copy of the top: the bench itself never overrides a parameter
$(BENCH_DIR)/banks12/choshi_grc.sv: rtl/choshi_grc.sv
	mkdir -p $(@D)
	sed 's/\(parameter *int *NUM_BANKS *= *\)16/\112/' $< > $@
	grep -q 'NUM_BANKS *= *12' $@

BENCH12_RTL = $(BENCH_DIR)/banks12/choshi_grc.sv $(filter-out rtl/choshi_grc.sv,$(BENCH_RTL))

# file lists for the simulator
$(BENCH_DIR)/files.f: $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' $^ > $@

$(BENCH_DIR)/banks12/files.f: $(BENCH12_RTL) $(BENCH_CELLS) $(BENCH_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' $^ > $@

# build and run as sign-off does, and report the time the runs take
$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_SOURCES)
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) -Mdir $(@D) -j $(THREADS) $^ > $(@D)/build.log 2>&1

.PHONY: bench-verilator
bench-verilator: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	@status=0; start=$$(date +%s%N); \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	  log=$(BENCH_DIR)/verilator/$$(echo $$run | tr ',=' '_-').log; \
	  $< $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  echo "$$run: $$last $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	echo "runs took $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	exit $$status
