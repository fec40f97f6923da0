# simulator runs of the project checks
POPPY_THREADS = --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
XCHECK_SOURCES = $(sort $(wildcard $(XCHECK_RTL)/*_pkg.sv)) \
                 $(filter-out %_pkg.sv,$(sort $(wildcard $(XCHECK_RTL)/*.sv))) \
                 $(XCHECK_RTL)/models/fakeregfile_128x64.sv

.PHONY: xcheck scan-shift

xcheck:
	mkdir -p $(XCHECK_DIR)
	poppy sim $(POPPY_THREADS) --seed 1 -nospecify -G NUM_BANKS=$(NUM_BANKS) $(addprefix -v ,$(CELL_MODEL_FILES)) \
	  $(XCHECK_SOURCES) tests/xcheck_tb.sv \
	  --top xcheck_tb $(XCHECK_ARGS) > $(XCHECK_DIR)/run.log 2>&1; status=$$?; \
	grep -E '^(xcheck|ERROR|.*error)' $(XCHECK_DIR)/run.log | head -n 20; \
	[ $$status -eq 0 ] && grep -q '^xcheck: PASS' $(XCHECK_DIR)/run.log

# the clock gates are kit cells, so both runs take the cell models with their timing off
scan-shift:
	poppy sim $(POPPY_THREADS) --seed 1 -nospecify -I $(SCAN_DIR) $(CELL_MODELS) \
	  $(wildcard rtl/models/fakeregfile_128x64.sv) $(SCAN_NETLIST) tests/scan_shift_tb.sv \
	  --top scan_shift_tb > $(SCAN_DIR)/run.log 2>&1; status=$$?; \
	grep -E '^(scan_shift|ERROR|.*error)' $(SCAN_DIR)/run.log | head -n 40; \
	[ $$status -eq 0 ] && grep -q '^scan_shift: PASS' $(SCAN_DIR)/run.log
