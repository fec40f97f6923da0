# project checks beyond sign-off
CHECKS_DIR     := $(BUILD)/checks
PYTHON_EXE     ?= python3
PLACED_DEF     ?= $(BUILD)/pnr/7_place.def
FLOW_SETTINGS  ?= flow/settings.tcl
FINAL_GDS      ?= $(BUILD)/final/$(TOP).gds
FINAL_NETLIST  ?= $(BUILD)/final/$(TOP).v
VT_DESIGN      ?= $(FINAL_NETLIST)
SCAN_NETLIST   ?= $(FINAL_NETLIST)
SCAN_DIR       ?= $(CHECKS_DIR)/scan
XCHECK_RTL     ?= rtl
XCHECK_DIR     ?= $(CHECKS_DIR)/xcheck
CHECK_THREADS  ?= 2

.PHONY: check-floorplan check-gds check-vt check-faults check-views-faults xcheck-power-up xcheck-power-up-test-mode

OUTLINE_DEF    ?= $(BUILD)/pnr/4_scan_swap.def

check-floorplan: $(PLACED_DEF) $(OUTLINE_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF) --outline-def $(OUTLINE_DEF) --settings $(FLOW_SETTINGS) --banks $(NUM_BANKS)

check-gds: $(FINAL_GDS)
	$(PYTHON_EXE) scripts/check_gds_layers.py $(FINAL_GDS)

check-vt: $(VT_DESIGN)
	python3 scripts/check_vt_share.py $(VT_DESIGN)

# the kit models only the RVT cells, so the other thresholds get renamed copies
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_FILES := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(CELL_MODEL_DIR)/empty.v
CELL_MODELS := $(CELL_MODEL_FILES) $(CHECKS_DIR)/cells/L.v $(CHECKS_DIR)/cells/SL.v

$(CHECKS_DIR)/cells/%.v: $(CELL_MODEL_FILES)
	mkdir -p $(dir $@)
	for file in $^; do awk '/^primitive/,/^endprimitive/ { next } { print }' $$file; done \
	  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

scan-shift: $(SCAN_DIR)/scan_chains.svh $(CELL_MODELS)

$(SCAN_DIR)/scan_chains.svh: $(SCAN_NETLIST) scripts/scan_chains.py scripts/design_files.py
	mkdir -p $(dir $@)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --include $@

# RTL copy with lr_ready's flip-flop left out of the reset
XCHECK_FAULT_RTL := $(CHECKS_DIR)/faults/xcheck/rtl

.PHONY: $(XCHECK_FAULT_RTL)
$(XCHECK_FAULT_RTL): tests/cases/xcheck/unreset.sed $(wildcard rtl/*.sv rtl/models/*.sv)
	rm -rf $@
	mkdir -p $(dir $@)
	cp -r rtl $@
	sed -i -f tests/cases/xcheck/unreset.sed $@/grc_intake.sv
	@if cmp -s rtl/grc_intake.sv $@/grc_intake.sv; then \
	  echo "the unreset fault no longer applies to rtl/grc_intake.sv"; rm -rf $@; exit 1; fi

# the register port alone on the bus from power-up, HREADY taken from HREADYOUT
XCHECK_POWER_UP_DIR ?= $(CHECKS_DIR)/xcheck_power_up

xcheck-power-up:
	$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(XCHECK_POWER_UP_DIR) XCHECK_ARGS=+power_up

# the same with test_mode set until hresetn rises
XCHECK_TEST_MODE_DIR ?= $(CHECKS_DIR)/xcheck_power_up_test_mode

xcheck-power-up-test-mode:
	$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(XCHECK_TEST_MODE_DIR) XCHECK_ARGS="+power_up +test_mode_reset"

# RTL copy whose ahb_hreadyout lacks the reset pin's term and whose address phase holds while HREADY is low
POWER_UP_FAULT_RTL := $(CHECKS_DIR)/faults/xcheck_power_up/rtl

.PHONY: $(POWER_UP_FAULT_RTL)
$(POWER_UP_FAULT_RTL): tests/cases/xcheck/unpinned_hreadyout.sed $(wildcard rtl/*.sv rtl/models/*.sv)
	rm -rf $@
	mkdir -p $(dir $@)
	cp -r rtl $@
	sed -i -f tests/cases/xcheck/unpinned_hreadyout.sed $@/grc_ahb_slave.sv
	@if grep -Eq 'assign ahb_hreadyout .*~reset_n|reset && !phase_fresh' $@/grc_ahb_slave.sv; then \
	  echo "the unpinned_hreadyout fault no longer applies to rtl/grc_ahb_slave.sv"; rm -rf $@; exit 1; fi

# RTL copy whose reset synchronizers ignore the pin in test mode, judged at the core's ports
BYPASS_FAULT_RTL := $(CHECKS_DIR)/faults/xcheck_power_up_test_mode/rtl

.PHONY: $(BYPASS_FAULT_RTL)
$(BYPASS_FAULT_RTL): tests/cases/xcheck/unpinned_bypass.sed $(wildcard rtl/*.sv rtl/models/*.sv)
	rm -rf $@
	mkdir -p $(dir $@)
	cp -r rtl $@
	sed -i -f tests/cases/xcheck/unpinned_bypass.sed $@/grc_reset_sync.sv
	@if cmp -s rtl/grc_reset_sync.sv $@/grc_reset_sync.sv; then \
	  echo "the unpinned_bypass fault no longer applies to rtl/grc_reset_sync.sv"; rm -rf $@; exit 1; fi

# RTL copy whose fabric reset synchronizer alone has test_mode tied low, so the fabric reset ignores its pin in
# test mode while the core reset still follows its own
FABRIC_BYPASS_FAULT_RTL := $(CHECKS_DIR)/faults/xcheck_power_up_test_mode_fabric/rtl

.PHONY: $(FABRIC_BYPASS_FAULT_RTL)
$(FABRIC_BYPASS_FAULT_RTL): tests/cases/xcheck/unpinned_fabric_bypass.sed $(wildcard rtl/*.sv rtl/models/*.sv)
	rm -rf $@
	mkdir -p $(dir $@)
	cp -r rtl $@
	sed -i -f tests/cases/xcheck/unpinned_fabric_bypass.sed $@/choshi_grc.sv
	@if [ "$$(diff rtl/choshi_grc.sv $@/choshi_grc.sv | grep -c '^>')" -ne 1 ]; then \
	  echo "the unpinned_fabric_bypass fault no longer changes exactly one line of rtl/choshi_grc.sv"; rm -rf $@; exit 1; fi

FAULTS_DIR := $(CHECKS_DIR)/faults
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan/*.def))

check-faults: $(XCHECK_FAULT_RTL) $(POWER_UP_FAULT_RTL) $(BYPASS_FAULT_RTL) $(FABRIC_BYPASS_FAULT_RTL)
	@mkdir -p $(FAULTS_DIR)
	@failed=0; total=0; \
	python3 tests/faults/floorplan_cases.py --reference $(FAULTS_DIR)/floorplan_reference.def; \
	python3 tests/faults/scan_netlist.py $(FAULTS_DIR)/scan_reference.v; \
	total=$$((total + 1)); \
	if python3 scripts/check_floorplan.py $(FAULTS_DIR)/floorplan_reference.def > $(FAULTS_DIR)/floorplan_reference.log 2>&1; \
	then echo "check-faults: PASS the floorplan check passes on the fault-free layout"; \
	else echo "check-faults: FAIL the floorplan check fails on the fault-free layout"; tail -n 3 $(FAULTS_DIR)/floorplan_reference.log; failed=$$((failed + 1)); fi; \
	for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case .def); item=$${name%%-*}; total=$$((total + 1)); \
	  scripts/expect_failure.sh floorplan/$$name $(FAULTS_DIR)/floorplan/$$name.log "^$$item +FAIL" \
	    python3 scripts/check_floorplan.py $$case || failed=$$((failed + 1)); \
	done; \
	total=$$((total + 8)); \
	scripts/expect_failure.sh floorplan/settings-layers $(FAULTS_DIR)/floorplan/settings-layers.log "^settings +FAIL" \
	  python3 scripts/check_floorplan.py $(FAULTS_DIR)/floorplan_reference.def --settings tests/cases/floorplan/settings-layers.tcl \
	  || failed=$$((failed + 1)); \
	scripts/expect_failure.sh gds $(FAULTS_DIR)/gds.log "check_gds_layers: FAIL .*M8" \
	  $(PYTHON_EXE) scripts/check_gds_layers.py tests/cases/gds/above_m7.gds || failed=$$((failed + 1)); \
	scripts/expect_failure.sh vt $(FAULTS_DIR)/vt.log "check_vt_share: FAIL .*SLVT" \
	  python3 scripts/check_vt_share.py tests/cases/vt/slvt_share.v || failed=$$((failed + 1)); \
	scripts/expect_failure.sh xcheck $(FAULTS_DIR)/xcheck.log "xcheck: FAIL, .*lr_ready" \
	  $(MAKE) --no-print-directory xcheck XCHECK_RTL=$(XCHECK_FAULT_RTL) XCHECK_DIR=$(FAULTS_DIR)/xcheck/run \
	  || failed=$$((failed + 1)); \
	scripts/expect_failure.sh xcheck-power-up $(FAULTS_DIR)/xcheck_power_up.log "xcheck: FAIL, at power-up ahb_hreadyout not 1" \
	  $(MAKE) --no-print-directory xcheck-power-up XCHECK_RTL=$(POWER_UP_FAULT_RTL) XCHECK_POWER_UP_DIR=$(FAULTS_DIR)/xcheck_power_up/run \
	  || failed=$$((failed + 1)); \
	scripts/expect_failure.sh xcheck-power-up-test-mode $(FAULTS_DIR)/xcheck_power_up_test_mode.log \
	  "xcheck: FAIL, at power-up .*unknown samples in .*lr_ready" \
	  $(MAKE) --no-print-directory xcheck-power-up-test-mode XCHECK_RTL=$(BYPASS_FAULT_RTL) \
	    XCHECK_TEST_MODE_DIR=$(FAULTS_DIR)/xcheck_power_up_test_mode/run || failed=$$((failed + 1)); \
	scripts/expect_failure.sh xcheck-power-up-test-mode-fabric $(FAULTS_DIR)/xcheck_power_up_test_mode_fabric.log \
	  "xcheck: FAIL, at power-up .*request to the core not 0 .*in test mode" \
	  $(MAKE) --no-print-directory xcheck-power-up-test-mode XCHECK_RTL=$(FABRIC_BYPASS_FAULT_RTL) \
	    XCHECK_TEST_MODE_DIR=$(FAULTS_DIR)/xcheck_power_up_test_mode_fabric/run || failed=$$((failed + 1)); \
	scripts/expect_failure.sh scan-shift $(FAULTS_DIR)/scan-shift.log "scan_shift: FAIL" \
	  $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=tests/cases/scan/clock_gate_test_enable.v SCAN_DIR=$(FAULTS_DIR)/scan \
	  || failed=$$((failed + 1)); \
	total=$$((total + 1)); \
	if $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FAULTS_DIR)/scan_reference.v SCAN_DIR=$(FAULTS_DIR)/scan_reference \
	  > $(FAULTS_DIR)/scan_reference.log 2>&1; \
	then echo "check-faults: PASS the scan shift passes on the fault-free netlist"; \
	else echo "check-faults: FAIL the scan shift fails on the fault-free netlist"; tail -n 3 $(FAULTS_DIR)/scan_reference.log; failed=$$((failed + 1)); fi; \
	echo "check-faults: $$((total - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# each planted fault in a copy of the hand-off views must fail its item of the views check
VIEWS_FAULTS_DIR := $(FAULTS_DIR)/views

check-views-faults: $(VIEWS_DIR)/readback.txt tests/faults/views_cases.py scripts/check_views.py
	@rm -rf $(VIEWS_FAULTS_DIR) && mkdir -p $(VIEWS_FAULTS_DIR)
	@python3 tests/faults/views_cases.py $(VIEWS_DIR) $(VIEWS_FAULTS_DIR)
	@failed=0; total=0; \
	for entry in $$(python3 tests/faults/views_cases.py --list $(VIEWS_DIR) $(VIEWS_FAULTS_DIR) | tr ' ' ':'); do \
	  name=$${entry%%:*}; item=$$(echo $${entry#*:} | tr '_' ' '); total=$$((total + 1)); \
	  scripts/expect_failure.sh views/$$name $(VIEWS_FAULTS_DIR)/$$name.log "^$$item +FAIL" \
	    python3 scripts/check_views.py $(VIEWS_FAULTS_DIR)/$$name --top $(TOP) --def $(VIEW_FINAL_DIR)/$(TOP).def \
	      --settings flow/settings.tcl --final-log $(VIEW_FINAL_LOG) --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) \
	      --unmatched '$(SDC_UNMATCHED)' --report $(VIEWS_FAULTS_DIR)/$$name.txt || failed=$$((failed + 1)); \
	done; \
	echo "check-views-faults: $$failed of $$total cases failed"; [ $$failed -eq 0 ]
