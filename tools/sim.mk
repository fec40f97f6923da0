# testbench runs with Poppy

POPPY ?= poppy

# $(1) file list, $(2) runs, $(3) log folder; every run must end with BENCH PASS
define bench_runs
	@mkdir -p $(3); status=0; \
	for run in $(2); do \
	  args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	  seed=$$(echo $$run | sed -n 's/.*seed=\([0-9]*\).*/\1/p'); \
	  log=$(3)/$$(echo $$run | tr ',=' '_-').log; \
	  $(POPPY) sim -f $(1) --top $(BENCH_TOP) --seed $${seed:-1} $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  last=$$(tail -n 1 $$log); \
	  echo "$$run: $$last $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status
endef

# the file lists come from the bench's own make fragment, read after this one
.SECONDEXPANSION:

.PHONY: bench bench-12
bench: $$(BENCH_DIR)/files.f
	$(call bench_runs,$<,$(BENCH_RUNS),$(BENCH_DIR)/poppy)

bench-12: $$(BENCH_DIR)/banks12/files.f
	$(call bench_runs,$<,$(BENCH12_RUNS),$(BENCH_DIR)/poppy12)
