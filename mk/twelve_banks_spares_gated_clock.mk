# the gated derivative's clock bench: the gated copy under its bench, with every macro clock pin judged at every clk
# edge against its port enable, its clock enable and scan_en. The last run holds scan_en high for 400 edges
# and ends there.
B12G_CLOCK_TOP   := macro_clock_tb
B12G_CLOCK_BENCH := tests/b12_gated/macro_clock_tb.sv
B12G_CLOCK_RUNS  := test=workload test=drain,seed=3 test=core_reset test=registers test=read_only,seed=1 \
                    test=registers,scan_cycles=400
B12G_CLOCK_DIR   := $(B12G_DIR)/checks/clock

.PHONY: b12-gated-clock-run b12-gated-clock-bench b12-gated-clock-faults b12-gated-duties

# one run list on the copy in $(CLOCK_SOURCES), logs in $(CLOCK_DIR)
b12-gated-clock-run: BENCH_TOP = $(B12G_CLOCK_TOP)
b12-gated-clock-run:
	@mkdir -p $(CLOCK_DIR)
	@printf '%s\n' $(call b12s_files,$(CLOCK_SOURCES),$(CLOCK_SOURCES)) $(B12G_CLOCK_BENCH) > $(CLOCK_DIR)/files.f
	$(call bench_runs,$(CLOCK_DIR)/files.f,$(CLOCK_RUNS),$(CLOCK_DIR))

b12-gated-clock-bench: b12-gated-copy
	@$(MAKE) --no-print-directory b12-gated-clock-run CLOCK_SOURCES=$(B12G_COPY) CLOCK_DIR=$(B12G_CLOCK_DIR) \
	  CLOCK_RUNS="$(B12G_CLOCK_RUNS)"

# planted faults, each in a copy laid out as the build folder that its patch names: the file that plants
# it, the run that must fail and what that run must print
B12G_CLOCK_CASES := gate_open narrow_read_clock_enable scan_closed no_refusal
B12G_CLOCK_FAULT_DIR := $(B12G_CLOCK_DIR)/faults

B12G_CLOCK_gate_open_PLANT := tests/faults/b12_gated/gate_open.patch
B12G_CLOCK_gate_open_RUN   := test=registers
B12G_CLOCK_gate_open_SAYS  := rclk rose with read_clock_enable low

B12G_CLOCK_narrow_read_clock_enable_PLANT := tests/faults/b12_gated/narrow_read_clock_enable.patch
B12G_CLOCK_narrow_read_clock_enable_RUN   := test=drain,seed=3
B12G_CLOCK_narrow_read_clock_enable_SAYS  := ren_in high with read_clock_enable low

B12G_CLOCK_scan_closed_PLANT := tests/faults/b12_gated/scan_closed.patch
B12G_CLOCK_scan_closed_RUN   := test=registers,scan_cycles=400
B12G_CLOCK_scan_closed_SAYS  := wclk did not rise at the clk edge of [0-9.]+ ns with scan_en high

# the sed names no unit, and its expect line gives the message
B12G_CLOCK_no_refusal_PLANT := tests/cases/b12_eco1/no_refusal.sed
B12G_CLOCK_no_refusal_UNIT  := grc_ahb_slave.sv
B12G_CLOCK_no_refusal_RUN   := test=read_only,seed=1
B12G_CLOCK_no_refusal_SAYS  := $(shell sed -n 's/^\# expect: //p' $(B12G_CLOCK_no_refusal_PLANT))

b12_clock_case = \
  dir=$(B12G_CLOCK_FAULT_DIR)/$(1); src=$$dir/build/b12_gated/src; total=$$((total + 1)); \
  rm -rf $$dir && mkdir -p $$dir/build/b12_gated && cp -r $(B12G_COPY) $$src && \
  case $(B12G_CLOCK_$(1)_PLANT) in \
    *.patch) patch -s -p1 -d $$dir < $(B12G_CLOCK_$(1)_PLANT) ;; \
    *.sed) sed -i -f $(B12G_CLOCK_$(1)_PLANT) $$src/rtl/$(B12G_CLOCK_$(1)_UNIT) && \
      ! cmp -s $(B12G_COPY)/rtl/$(B12G_CLOCK_$(1)_UNIT) $$src/rtl/$(B12G_CLOCK_$(1)_UNIT) ;; \
  esac && [ -n "$(B12G_CLOCK_$(1)_SAYS)" ] && \
  scripts/expect_failure.sh b12_gated/$(1) $$dir/make.log "$(B12G_CLOCK_$(1)_SAYS)" \
    sh -c "$(MAKE) --no-print-directory b12-gated-clock-run CLOCK_SOURCES=$$src CLOCK_DIR=$$dir/run \
      CLOCK_RUNS=$(B12G_CLOCK_$(1)_RUN); status=\$$?; cat $$dir/run/*.log; exit \$$status" \
  || { echo "b12-gated-clock-faults: $(1) not planted or not caught"; failed=$$((failed + 1)); };

b12-gated-clock-faults: b12-gated-copy
	@failed=0; total=0; \
	$(foreach case,$(B12G_CLOCK_CASES),$(call b12_clock_case,$(case))) \
	echo "b12-gated-clock-faults: $$failed of $$total cases failed"; [ $$failed -eq 0 ]

# clock-enable and port-enable duty of every port and group on the workload run
B12G_DUTY_LINES := 36
b12-gated-duties: b12-gated-copy
	@$(MAKE) --no-print-directory b12-gated-clock-run CLOCK_SOURCES=$(B12G_COPY) CLOCK_DIR=$(B12G_CLOCK_DIR) \
	  CLOCK_RUNS=test=workload
	@grep -E '^duty ' $(B12G_CLOCK_DIR)/test-workload.log > $(B12G_CLOCK_DIR)/duties.txt; \
	lines=$$(grep -cE '^duty [a-z_]+ ([0-9]+|all) clock_enable [0-9.]+ port_enable [0-9.]+ cycles [0-9]+( ports [0-9]+)?$$' \
	  $(B12G_CLOCK_DIR)/duties.txt); \
	if [ "$$lines" != $(B12G_DUTY_LINES) ] || [ $$(wc -l < $(B12G_CLOCK_DIR)/duties.txt) != $(B12G_DUTY_LINES) ]; then \
	  echo "b12-gated-duties: $$lines well-formed duty lines in $(B12G_CLOCK_DIR)/duties.txt, expected $(B12G_DUTY_LINES)"; exit 1; fi
	@grep ' all ' $(B12G_CLOCK_DIR)/duties.txt
