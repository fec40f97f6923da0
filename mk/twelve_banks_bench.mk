# choshi_grc_b12's bench: release 1.1's bench with the derivative's patch, run on the derivative's copy at
# 12 banks, on release 1.1's RTL at 16 banks against release 1.1's own bench, and on a copy that holds
# release 1.1's drain, which the drain-disable run must catch.
B12_BENCH_RUNS   := $(BENCH_RUNS) $(patsubst +%,%,$(ECO1_RUNS) $(B12_RUNS))
B12_BENCH16_RUNS := $(BENCH_RUNS) $(patsubst +%,%,$(ECO1_RUNS))
B12_BENCH_DIR    := $(B12_DIR)/checks/bench
B12_BENCH16_DIR  := $(B12_DIR)/checks/bench16
B12_FAULT_DIR    := $(B12_DIR)/checks/fault
B12_FAULT_SAYS   := after CTRL cleared the drain enable
B12_FAULT_DRAIN  ?= $(ECO1_COPY)/rtl/grc_drain.sv
B12_FIGURES      := line_accept_pct|drain_period_cycles

# file list in the simulator's order, $(1) the RTL's folder and $(2) the bench's
b12_files = $(sort $(wildcard $(1)/rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(1)/rtl/*.sv))) \
            $(1)/rtl/models/fakeregfile_128x64.sv $(2)/tb/ICGx1_ASAP7_75t_R.sv $(2)/model/grc_model_pkg.sv \
            $(2)/tb/grc_traffic_pkg.sv $(2)/tb/choshi_grc_tb.sv

.PHONY: b12-bench b12-bench-16 b12-bench-compare b12-bench-fault b12-bench-compare-fault b12-bench-run

b12-bench: b12-copy
	@mkdir -p $(B12_BENCH_DIR)
	@printf '%s\n' $(call b12_files,$(B12_COPY),$(B12_COPY)) > $(B12_BENCH_DIR)/files.f
	$(call bench_runs,$(B12_BENCH_DIR)/files.f,$(B12_BENCH_RUNS),$(B12_BENCH_DIR))

# release 1.1's RTL under release 1.1's bench and under the patched one
b12-bench-16: b12-copy
	@mkdir -p $(B12_BENCH16_DIR)/release $(B12_BENCH16_DIR)/patched
	@printf '%s\n' $(call b12_files,$(ECO1_COPY),$(ECO1_COPY)) > $(B12_BENCH16_DIR)/release/files.f
	@printf '%s\n' $(call b12_files,$(ECO1_COPY),$(B12_COPY)) > $(B12_BENCH16_DIR)/patched/files.f
	$(call bench_runs,$(B12_BENCH16_DIR)/release/files.f,$(B12_BENCH16_RUNS),$(B12_BENCH16_DIR)/release)
	$(call bench_runs,$(B12_BENCH16_DIR)/patched/files.f,$(B12_BENCH16_RUNS) test=drain_disable,$(B12_BENCH16_DIR)/patched)
	@$(MAKE) --no-print-directory b12-bench-compare

# every log of release 1.1's bench must equal the patched bench's once the two new figures are taken out,
# and the workload must print both
B12_REFERENCE_LOGS ?= $(B12_BENCH16_DIR)/release
B12_COMPARED_LOGS  ?= $(B12_BENCH16_DIR)/patched
b12-bench-compare:
	@status=0; count=0; \
	for log in $(B12_REFERENCE_LOGS)/*.log; do \
	  other=$(B12_COMPARED_LOGS)/$$(basename $$log); count=$$((count + 1)); \
	  grep -Ev '^FIGURE ($(B12_FIGURES)) ' $$other | diff $$log - > $$other.diff \
	    || { echo "b12-bench-compare: $$other differs from $$log:"; head -n 8 $$other.diff; status=1; }; \
	done; \
	figures=$$(grep -Ec '^FIGURE ($(B12_FIGURES)) ' $(B12_COMPARED_LOGS)/test-workload.log); \
	[ "$$figures" = 2 ] || { echo "b12-bench-compare: the workload printed $$figures of the two new figures"; status=1; }; \
	[ $$count -gt 0 ] || { echo "b12-bench-compare: no logs in $(B12_REFERENCE_LOGS)"; status=1; }; \
	[ $$status = 0 ] && echo "b12-bench-compare: $$count logs equal apart from the figures $(B12_FIGURES)"; \
	exit $$status

# one run list on one file list, for the fault targets
b12-bench-run:
	$(call bench_runs,$(RUN_FILES),$(RUN_LIST),$(RUN_DIR))

# release 1.1's drain over the derivative's: its drain keeps a beat loading after the clearing write
b12-bench-fault: b12-copy
	rm -rf $(B12_FAULT_DIR) && mkdir -p $(B12_FAULT_DIR)/run
	cp -r $(B12_COPY)/rtl $(B12_COPY)/model $(B12_COPY)/tb $(B12_FAULT_DIR)/
	cp $(B12_FAULT_DRAIN) $(B12_FAULT_DIR)/rtl/grc_drain.sv
	@printf '%s\n' $(subst $(B12_COPY)/,$(B12_FAULT_DIR)/,$(call b12_files,$(B12_COPY),$(B12_COPY))) > $(B12_FAULT_DIR)/files.f
	scripts/expect_failure.sh b12/release-1.1-drain $(B12_FAULT_DIR)/make.log "$(B12_FAULT_SAYS)" \
	  sh -c "$(MAKE) --no-print-directory b12-bench-run RUN_FILES=$(B12_FAULT_DIR)/files.f RUN_LIST=test=drain_disable \
	    RUN_DIR=$(B12_FAULT_DIR)/run; status=\$$?; cat $(B12_FAULT_DIR)/run/*.log; exit \$$status"

# the comparison on a copy of the patched logs with one workload figure changed
b12-bench-compare-fault: b12-bench-16
	rm -rf $(B12_BENCH16_DIR)/fault && cp -r $(B12_COMPARED_LOGS) $(B12_BENCH16_DIR)/fault
	sed -i 's/^FIGURE drain_cycles \([0-9]*\)/FIGURE drain_cycles 1\1/' $(B12_BENCH16_DIR)/fault/test-workload.log
	scripts/expect_failure.sh b12/compare-changed-figure $(B12_BENCH16_DIR)/fault.log "differs from" \
	  $(MAKE) --no-print-directory b12-bench-compare B12_COMPARED_LOGS=$(B12_BENCH16_DIR)/fault
