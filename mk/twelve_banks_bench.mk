# choshi_grc_b12's bench: release 1.1's bench with the derivative's patch, run on the derivative's copy at
# 12 banks, on release 1.1's RTL at 16 banks against release 1.1's own bench, and on a copy that holds
# release 1.1's drain, which the drain-disable run must catch. Every run of the derivative's bench carries
# the white-box checkers of tests/b12, and the drain-enable bench drives CTRL writes at every phase.
B12_BENCH_RUNS   := $(BENCH_RUNS) $(patsubst +%,%,$(ECO1_RUNS) $(B12_RUNS))
B12_BENCH16_RUNS := $(BENCH_RUNS) $(patsubst +%,%,$(ECO1_RUNS))
B12_BENCH_DIR    := $(B12_DIR)/checks/bench
B12_BENCH16_DIR  := $(B12_DIR)/checks/bench16
B12_FAULT_DIR    := $(B12_DIR)/checks/fault
B12_FAULT_SAYS   := after CTRL cleared the drain enable
B12_FAULT_DRAIN  ?= $(ECO1_COPY)/rtl/grc_drain.sv
B12_FIGURES      := line_accept_pct|drain_period_cycles
B12_CHECKS_TOP   := b12_checks_tb
B12_CHECKS       := tests/b12/b12_checks.sv
B12_ENABLE_TOP   := drain_enable_tb
B12_ENABLE_RUNS  := seed=1 seed=2
B12_ENABLE_DIR   := $(B12_DIR)/checks/drain_enable
B12_PLANTED_DIR  := $(B12_DIR)/checks/planted

# file list in the simulator's order, $(1) the RTL's folder and $(2) the bench's
b12_files = $(sort $(wildcard $(1)/rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(1)/rtl/*.sv))) \
            $(1)/rtl/models/fakeregfile_128x64.sv $(2)/tb/ICGx1_ASAP7_75t_R.sv $(2)/model/grc_model_pkg.sv \
            $(2)/tb/grc_traffic_pkg.sv $(2)/tb/choshi_grc_tb.sv

.PHONY: b12-bench b12-bench-16 b12-bench-compare b12-bench-fault b12-bench-compare-fault b12-bench-run

# the bench under the checkers, and the checkers' own bench, on the RTL of $(1): $(2) bench folder
b12_checked_files = $(call b12_files,$(1),$(2)) $(B12_CHECKS) tests/b12/$(B12_CHECKS_TOP).sv
b12_enable_files  = $(sort $(wildcard $(1)/rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(1)/rtl/*.sv))) \
                    $(1)/rtl/models/fakeregfile_128x64.sv $(2)/tb/ICGx1_ASAP7_75t_R.sv $(B12_CHECKS) \
                    tests/b12/$(B12_ENABLE_TOP).sv

b12-bench: BENCH_TOP = $(B12_CHECKS_TOP)
b12-bench: b12-copy
	@mkdir -p $(B12_BENCH_DIR)
	@printf '%s\n' $(call b12_checked_files,$(B12_COPY),$(B12_COPY)) > $(B12_BENCH_DIR)/files.f
	$(call bench_runs,$(B12_BENCH_DIR)/files.f,$(B12_BENCH_RUNS),$(B12_BENCH_DIR))

# release 1.1's RTL under release 1.1's bench and under the patched one
b12-bench-16: b12-copy
	@mkdir -p $(B12_BENCH16_DIR)/release $(B12_BENCH16_DIR)/patched
	@printf '%s\n' $(call b12_files,$(ECO1_COPY),$(ECO1_COPY)) > $(B12_BENCH16_DIR)/release/files.f
	@printf '%s\n' $(call b12_files,$(ECO1_COPY),$(B12_COPY)) > $(B12_BENCH16_DIR)/patched/files.f
	$(call bench_runs,$(B12_BENCH16_DIR)/release/files.f,$(B12_BENCH16_RUNS),$(B12_BENCH16_DIR)/release)
	$(call bench_runs,$(B12_BENCH16_DIR)/patched/files.f,$(B12_BENCH16_RUNS) test=drain_disable,$(B12_BENCH16_DIR)/patched)
	@$(MAKE) --no-print-directory b12-bench-compare
	@$(MAKE) --no-print-directory b12-bench-16-checked

# the patched bench under the checkers at 16 banks
b12-bench-16-checked: BENCH_TOP = $(B12_CHECKS_TOP)
b12-bench-16-checked:
	@mkdir -p $(B12_BENCH16_DIR)/checked
	@printf '%s\n' $(call b12_checked_files,$(ECO1_COPY),$(B12_COPY)) > $(B12_BENCH16_DIR)/checked/files.f
	$(call bench_runs,$(B12_BENCH16_DIR)/checked/files.f,$(B12_BENCH_RUNS),$(B12_BENCH16_DIR)/checked)

# CTRL writes that clear the drain enable, alone or with the port enables, at every phase of a vector's
# drain with dr_ready high, low, toggling and random, at 12 banks and on release 1.1's RTL at 16
.PHONY: b12-drain-enable b12-bench-16-checked
b12-drain-enable: BENCH_TOP = $(B12_ENABLE_TOP)
b12-drain-enable: b12-copy
	@mkdir -p $(B12_ENABLE_DIR)/banks12 $(B12_ENABLE_DIR)/banks16
	@printf '%s\n' $(call b12_enable_files,$(B12_COPY),$(B12_COPY)) > $(B12_ENABLE_DIR)/banks12/files.f
	@printf '%s\n' $(call b12_enable_files,$(ECO1_COPY),$(ECO1_COPY)) > $(B12_ENABLE_DIR)/banks16/files.f
	$(call bench_runs,$(B12_ENABLE_DIR)/banks12/files.f,$(B12_ENABLE_RUNS),$(B12_ENABLE_DIR)/banks12)
	$(call bench_runs,$(B12_ENABLE_DIR)/banks16/files.f,$(B12_ENABLE_RUNS),$(B12_ENABLE_DIR)/banks16)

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

# one run list on one file list and top, for the fault targets
b12-bench-run: BENCH_TOP = $(RUN_TOP)
b12-bench-run:
	$(call bench_runs,$(RUN_FILES),$(RUN_LIST),$(RUN_DIR))

# $(1) name, $(2) file list, $(3) top, $(4) runs, $(5) what the log must say
b12_expect_failure = scripts/expect_failure.sh b12/$(1) $(dir $(2))$(1).log "$(5)" \
  sh -c "$(MAKE) --no-print-directory b12-bench-run RUN_FILES=$(2) RUN_TOP=$(3) RUN_LIST=$(4) \
    RUN_DIR=$(dir $(2))$(1); status=\$$?; cat $(dir $(2))$(1)/*.log; exit \$$status"

# release 1.1's drain over the derivative's: its drain keeps a beat loading after the clearing write, which
# the bench's drain-disable run, the checker under it and the drain-enable bench must each catch
B12_CHECKER_SAYS := drain enable: new beat
b12-bench-fault: b12-copy
	rm -rf $(B12_FAULT_DIR) && mkdir -p $(B12_FAULT_DIR)
	cp -r $(B12_COPY)/rtl $(B12_COPY)/model $(B12_COPY)/tb $(B12_FAULT_DIR)/
	cp $(B12_FAULT_DRAIN) $(B12_FAULT_DIR)/rtl/grc_drain.sv
	@printf '%s\n' $(subst $(B12_COPY)/,$(B12_FAULT_DIR)/,$(call b12_files,$(B12_COPY),$(B12_COPY))) > $(B12_FAULT_DIR)/files.f
	@printf '%s\n' $(subst $(B12_COPY)/,$(B12_FAULT_DIR)/,$(call b12_checked_files,$(B12_COPY),$(B12_COPY))) \
	  > $(B12_FAULT_DIR)/checked.f
	@printf '%s\n' $(subst $(B12_COPY)/,$(B12_FAULT_DIR)/,$(call b12_enable_files,$(B12_COPY),$(B12_COPY))) \
	  > $(B12_FAULT_DIR)/enable.f
	@status=0; \
	$(call b12_expect_failure,release-1.1-drain,$(B12_FAULT_DIR)/files.f,$(BENCH_TOP),test=drain_disable,$(B12_FAULT_SAYS)) \
	  || status=1; \
	$(call b12_expect_failure,release-1.1-drain-checked,$(B12_FAULT_DIR)/checked.f,$(B12_CHECKS_TOP),test=drain_disable,$(B12_CHECKER_SAYS)) \
	  || status=1; \
	$(call b12_expect_failure,release-1.1-drain-enable,$(B12_FAULT_DIR)/enable.f,$(B12_ENABLE_TOP),seed=1,$(B12_CHECKER_SAYS)) \
	  || status=1; \
	exit $$status

# planted faults for the checkers: lists for vector IDs 5 to 7 taken as if in range, and the second-pass
# clear lines left after reset on a group whose rows the first vector fills
B12_PLANTS := refusal_removed:grc_list_store clear_after_reset:grc_drain
.PHONY: b12-planted b12-check-faults b12-xcheck-refused
b12-planted: b12-copy
	@for plant in $(B12_PLANTS); do \
	  name=$${plant%%:*}; unit=$${plant##*:}; dir=$(B12_PLANTED_DIR)/$$name; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r $(B12_COPY)/rtl $(B12_COPY)/model $(B12_COPY)/tb $$dir/ || exit 1; \
	  sed -i -f tests/cases/b12/$$name.sed $$dir/rtl/$$unit.sv; \
	  if cmp -s $(B12_COPY)/rtl/$$unit.sv $$dir/rtl/$$unit.sv; then \
	    echo "b12-planted: tests/cases/b12/$$name.sed no longer changes $$unit.sv"; exit 1; fi; \
	  printf '%s\n' $(call b12_checked_files,$(B12_COPY),$(B12_COPY)) | sed "s|^$(B12_COPY)/|$$dir/|" > $$dir/checked.f; \
	done

b12-check-faults: b12-planted
	@status=0; \
	$(call b12_expect_failure,staging-rows,$(B12_PLANTED_DIR)/refusal_removed/checked.f,$(B12_CHECKS_TOP),test=errors,staging rows: write to row 1[1-2][0-9]) \
	  || status=1; \
	$(call b12_expect_failure,idle-clear,$(B12_PLANTED_DIR)/clear_after_reset/checked.f,$(B12_CHECKS_TOP),test=errors,idle clear: bank) \
	  || status=1; \
	scripts/expect_failure.sh b12/refused-ids-xcheck $(B12_PLANTED_DIR)/refusal_removed/xcheck.log "unknown samples in" \
	  $(MAKE) --no-print-directory xcheck XCHECK_RTL=$(B12_PLANTED_DIR)/refusal_removed/rtl \
	    XCHECK_DIR=$(B12_PLANTED_DIR)/refusal_removed/xcheck NUM_BANKS=$(B12_BANKS) XCHECK_ARGS=+refused_ids \
	  || status=1; \
	exit $$status

# the four-state check with lists for vector IDs 5 to 7 and a line for each, at 12 banks
b12-xcheck-refused: b12-copy
	$(MAKE) --no-print-directory xcheck XCHECK_RTL=$(B12_COPY)/rtl XCHECK_DIR=$(B12_DIR)/checks/xcheck_refused \
	  NUM_BANKS=$(B12_BANKS) XCHECK_ARGS=+refused_ids

# the comparison on a copy of the patched logs with one workload figure changed
b12-bench-compare-fault: b12-bench-16
	rm -rf $(B12_BENCH16_DIR)/fault && cp -r $(B12_COMPARED_LOGS) $(B12_BENCH16_DIR)/fault
	sed -i 's/^FIGURE drain_cycles \([0-9]*\)/FIGURE drain_cycles 1\1/' $(B12_BENCH16_DIR)/fault/test-workload.log
	scripts/expect_failure.sh b12/compare-changed-figure $(B12_BENCH16_DIR)/fault.log "differs from" \
	  $(MAKE) --no-print-directory b12-bench-compare B12_COMPARED_LOGS=$(B12_BENCH16_DIR)/fault
