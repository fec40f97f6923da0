# choshi_grc_b12_gated, release 3.4: the derivative's newest base-layer revision, built in a folder of its own.
# Its copy is release 3.2's patched copy with the gated units of b12_gated/rtl over it, then revision 0x04
# and the expected ID of the bench.
B12G_DIR      ?= $(BUILD)/b12_gated
B12G_COPY     := $(B12G_DIR)/src
B12G_UNITS    ?= $(sort $(wildcard b12_gated/rtl/*.sv))
B12G_PATCHES  := b12_gated/revision.patch b12_gated/bench.patch
B12G_SETTINGS := b12_gated/settings.tcl
B12G_CONFIG   := signoff/$(TOP)_b12_gated.toml
B12G_PNR      := $(B12G_DIR)/pnr
B12G_FINAL    := $(B12G_DIR)/final
B12G_RTL       = $(sort $(wildcard $(B12G_COPY)/rtl/*_pkg.sv)) \
                 $(filter-out %_pkg.sv,$(sort $(wildcard $(B12G_COPY)/rtl/*.sv)))

.PHONY: b12-gated-copy

b12-gated-copy: $(B12G_COPY)/design.json

$(B12G_COPY)/design.json: $(B12E_COPY)/design.json $(B12G_UNITS) $(B12G_PATCHES) design.json scripts/eco_design.py
	rm -rf $(B12G_DIR)/scratch && mkdir -p $(B12G_DIR)/scratch $(B12G_COPY)
	cp -r $(B12E_COPY)/rtl $(B12E_COPY)/model $(B12E_COPY)/tb $(B12G_DIR)/scratch/
	for unit in $(B12G_UNITS); do \
	  [ -f $(B12G_DIR)/scratch/rtl/$$(basename $$unit) ] || { echo "b12-gated-copy: $$unit replaces no unit of release 3.2"; exit 1; }; \
	  cp $$unit $(B12G_DIR)/scratch/rtl/; \
	done
	for patch in $(B12G_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(B12G_DIR)/scratch < $$patch || exit 1; done
	rsync -rc --delete $(B12G_DIR)/scratch/ $(B12G_COPY)/ --exclude design.json
	rm -rf $(B12G_DIR)/scratch
	python3 scripts/eco_design.py design.json --copy $(B12G_COPY) $(addprefix --run ,$(ECO1_RUNS) $(B12_RUNS) $(B12E_RUNS)) \
	  $(addprefix --file rtl/,$(B12S_NEW)) --sdc $(B12_SDC_DIR)/func.sdc --out $@

# everything that release 1.0's synthesis, layout and views rules need to build release 3.4 instead
B12G_VARS = NUM_BANKS=$(B12_BANKS) SYNTH_DIR=$(B12G_DIR)/synth SYNTH_RTL="$(B12G_RTL)" SYNTH_SDC=$(B12_SDC_DIR)/func.sdc \
  SYNTH_SDC_FILES="$(B12_SDC)" PNR_DIR=$(B12G_PNR) PNR_NETLIST=$(B12G_DIR)/synth/$(TOP).synth.v \
  PNR_SDC_FILES="$(B12_SDC)" FINAL_DIR=$(B12G_FINAL) FLOW_VARIANT=$(B12G_SETTINGS) FLOW_VARIANT_BUILD=$(B12G_DIR) \
  VIEWS_DIR=$(B12G_DIR)/views VIEW_SDC_DIR=$(B12_SDC_DIR) VIEW_FINAL_DIR=$(B12G_FINAL) \
  VIEW_FINAL_LOG=$(B12G_PNR)/14_report.log GPLACE_FROM=4_spares

.PHONY: b12-gated-synth b12-gated-floorplan b12-gated-gplace b12-gated-place b12-gated-cts b12-gated-groute \
        b12-gated-route b12-gated-layout b12-gated

b12-gated-synth: b12-gated-copy
	$(MAKE) --no-print-directory synth $(B12G_VARS)

b12-gated-floorplan: b12-gated-synth
	$(MAKE) --no-print-directory floorplan $(B12G_VARS)

b12-gated-gplace: b12-gated-synth
	$(MAKE) --no-print-directory gplace $(B12G_VARS)

b12-gated-place: b12-gated-synth
	$(MAKE) --no-print-directory place $(B12G_VARS)

b12-gated-cts: b12-gated-synth
	$(MAKE) --no-print-directory cts $(B12G_VARS)

b12-gated-groute: b12-gated-synth
	$(MAKE) --no-print-directory groute $(B12G_VARS)

b12-gated-route: b12-gated-synth
	$(MAKE) --no-print-directory route $(B12G_VARS)

b12-gated-layout: b12-gated-synth
	$(MAKE) --no-print-directory eco $(B12G_VARS)

b12-gated: b12-gated-layout
	$(MAKE) --no-print-directory views $(B12G_VARS)

# release 3.2's runs and the read-only test on the gated copy, under the derivative's checkers, and the
# drain-enable bench on its drain
B12G_BENCH_DIR  := $(B12G_DIR)/checks/bench
B12G_ENABLE_DIR := $(B12G_DIR)/checks/drain_enable
B12G_ID_ARG     := ,id=47524304
.PHONY: b12-gated-bench b12-gated-drain-enable b12-gated-bench-fault signoff-b12-gated-function
b12-gated-bench: BENCH_TOP = $(B12_CHECKS_TOP)
b12-gated-bench: b12-gated-copy
	@mkdir -p $(B12G_BENCH_DIR)
	@printf '%s\n' $(call b12s_checked_files,$(B12G_COPY),$(B12G_COPY)) > $(B12G_BENCH_DIR)/files.f
	$(call bench_runs,$(B12G_BENCH_DIR)/files.f,$(B12E_BENCH_RUNS),$(B12G_BENCH_DIR))

b12-gated-drain-enable: BENCH_TOP = $(B12_ENABLE_TOP)
b12-gated-drain-enable: b12-gated-copy
	@mkdir -p $(B12G_ENABLE_DIR)
	@printf '%s\n' $(B12S_CELLS) $(call b12_enable_files,$(B12G_COPY),$(B12G_COPY)) > $(B12G_ENABLE_DIR)/files.f
	$(call bench_runs,$(B12G_ENABLE_DIR)/files.f,$(addsuffix $(B12G_ID_ARG),$(B12_ENABLE_RUNS)),$(B12G_ENABLE_DIR))

# the gated copy without the refusal of writes to ID, OCCUPANCY and CONFIG: the read-only test must fail
B12G_FAULT_DIR := $(B12G_DIR)/checks/faults/no_refusal
b12-gated-bench-fault: b12-gated-copy
	@rm -rf $(B12G_FAULT_DIR) && mkdir -p $(B12G_FAULT_DIR)
	@cp -r $(B12G_COPY)/rtl $(B12G_FAULT_DIR)/
	@sed -i -f tests/cases/b12_eco1/no_refusal.sed $(B12G_FAULT_DIR)/rtl/grc_ahb_slave.sv
	@if cmp -s $(B12G_COPY)/rtl/grc_ahb_slave.sv $(B12G_FAULT_DIR)/rtl/grc_ahb_slave.sv; then \
	  echo "b12-gated-bench-fault: tests/cases/b12_eco1/no_refusal.sed no longer changes grc_ahb_slave.sv"; exit 1; fi
	@printf '%s\n' $(call b12s_files,$(B12G_COPY),$(B12G_COPY)) | sed "s|^$(B12G_COPY)/rtl/|$(B12G_FAULT_DIR)/rtl/|" \
	  > $(B12G_FAULT_DIR)/files.f
	@says=$$(sed -n 's/^# expect: //p' tests/cases/b12_eco1/no_refusal.sed); \
	$(call b12_expect_failure,read-only,$(B12G_FAULT_DIR)/files.f,$(BENCH_TOP),test=read_only,$$says)

# lock, design and bench on the gated copy, with mutants
signoff-b12-gated-function: b12-gated-copy
	signoff run $(B12G_CONFIG) -j $(SIGNOFF_JOBS) --only $(B12_CI_CHECKS) --out $(B12G_DIR)/signoff/function

# setup at the slow corner by path class at placement, global route and on the final layout. The class of
# ports into register-file gate enables must stay empty at every stage; the planted case enables one
# staging read gate by its macro's ren_in, which dr_ready reaches, and must fill it.
B12G_FLOW_ENV   = FLOW_VARIANT=$(B12G_SETTINGS) FLOW_VARIANT_BUILD=$(B12G_DIR)
B12G_CLASSES   := placed groute final
B12G_CLASS_SAYS := ports into register-file gate enables: 0 endpoints
.PHONY: b12-gated-classes-placed b12-gated-classes-groute b12-gated-classes-final b12-gated-classes b12-gated-classes-fault
b12-gated-classes-placed: b12-gated-place flow/path_classes.tcl
	$(B12G_FLOW_ENV) CLASS_DB=$(B12G_PNR)/7_place.odb CLASS_STAGE="placed, ideal clocks" CLASS_REPORT=$(B12G_DIR)/classes_placed.txt \
	  $(PNR) -log $(B12G_DIR)/classes_placed.log flow/path_classes.tcl > /dev/null
	@cat $(B12G_DIR)/classes_placed.txt
	@grep -q '^$(B12G_CLASS_SAYS)$$' $(B12G_DIR)/classes_placed.txt

b12-gated-classes-groute: b12-gated-groute flow/path_classes.tcl
	$(B12G_FLOW_ENV) CLASS_DB=$(B12G_PNR)/9_groute.odb CLASS_PROPAGATED=1 CLASS_STAGE="global route, clocks propagated" \
	  CLASS_REPORT=$(B12G_DIR)/classes_groute.txt $(PNR) -log $(B12G_DIR)/classes_groute.log flow/path_classes.tcl > /dev/null
	@cat $(B12G_DIR)/classes_groute.txt
	@grep -q '^$(B12G_CLASS_SAYS)$$' $(B12G_DIR)/classes_groute.txt

b12-gated-classes-final: b12-gated-layout flow/path_classes.tcl
	$(B12G_FLOW_ENV) CLASS_DB=$(B12G_FINAL)/$(TOP).odb CLASS_SPEF=$(B12G_FINAL)/$(TOP).spef CLASS_STAGE="final layout, extracted" \
	  CLASS_REPORT=$(B12G_DIR)/classes_final.txt $(PNR) -log $(B12G_DIR)/classes_final.log flow/path_classes.tcl > /dev/null
	@cat $(B12G_DIR)/classes_final.txt
	@grep -q '^$(B12G_CLASS_SAYS)$$' $(B12G_DIR)/classes_final.txt

b12-gated-classes: b12-gated-classes-placed b12-gated-classes-groute b12-gated-classes-final

b12-gated-classes-fault: b12-gated-place flow/path_classes.tcl
	@mkdir -p $(B12G_DIR)/checks/faults/classes
	@scripts/expect_failure.sh classes/read_gate_on_ren $(B12G_DIR)/checks/faults/classes/read_gate_on_ren.log \
	  'ports into register-file gate enables: [1-9][0-9]* endpoints' \
	  sh -c '$(B12G_FLOW_ENV) CLASS_DB=$(B12G_PNR)/7_place.odb CLASS_PLANT=read_gate_on_ren CLASS_STAGE="placed, planted" \
	    CLASS_REPORT=$(B12G_DIR)/checks/faults/classes/read_gate_on_ren.txt $(PNR) \
	    -log $(B12G_DIR)/checks/faults/classes/read_gate_on_ren.pnr.log flow/path_classes.tcl > /dev/null; \
	    cat $(B12G_DIR)/checks/faults/classes/read_gate_on_ren.txt; \
	    grep -q "^$(B12G_CLASS_SAYS)$$" $(B12G_DIR)/checks/faults/classes/read_gate_on_ren.txt'

# the floorplan check with release 3.1's spare items and revision 0x04 on the placed layout and the final
# one, and its planted faults on the placed layout
B12G_REVISION    := 0x04
B12G_SPARE_FLAGS  = --spares --spares-reference $(B12G_PNR)/6_scan_stitch.def --revision $(B12G_REVISION)
B12G_FAULTS_DIR  := $(B12G_DIR)/checks/faults/spares
.PHONY: b12-gated-check-floorplan b12-gated-check-final b12-gated-check-faults
b12-gated-check-floorplan: b12-gated-place
	python3 scripts/check_floorplan.py $(B12G_PNR)/7_place.def --outline-def $(B12G_PNR)/4_spares.def \
	  --settings $(FLOW_SETTINGS) --banks $(B12_BANKS) $(B12G_SPARE_FLAGS)

b12-gated-check-final: $(B12G_FINAL)/$(TOP).def
	python3 scripts/check_floorplan.py $(B12G_FINAL)/$(TOP).def --outline-def $(B12G_PNR)/4_spares.def \
	  --settings $(FLOW_SETTINGS) --banks $(B12_BANKS) $(B12G_SPARE_FLAGS)

b12-gated-check-faults: b12-gated-place
	@rm -rf $(B12G_FAULTS_DIR) && mkdir -p $(B12G_FAULTS_DIR)
	@python3 tests/faults/spare_cases.py $(B12G_PNR)/7_place.def $(B12G_FAULTS_DIR)
	@failed=0; total=0; \
	for name in $$(python3 tests/faults/spare_cases.py --list $(B12G_PNR)/7_place.def $(B12G_FAULTS_DIR)); do \
	  item=$${name%%-*}; total=$$((total + 1)); \
	  scripts/expect_failure.sh spares/$$name $(B12G_FAULTS_DIR)/$$name.log "^$$item +FAIL" \
	    python3 scripts/check_floorplan.py $(B12G_FAULTS_DIR)/$$name.def --outline-def $(B12G_PNR)/4_spares.def \
	      --banks $(B12_BANKS) $(B12G_SPARE_FLAGS) || failed=$$((failed + 1)); \
	done; \
	echo "b12-gated-check-faults: $$failed of $$total cases failed"; [ $$failed -eq 0 ]

# the spare cells of the final layout, every one free, and a picture with the islands in red and the
# revision cells in yellow
B12G_SPARE_LIST := $(B12G_DIR)/views/spare_cells.tsv
.PHONY: b12-gated-list b12-gated-picture b12-gated-bumps b12-gated-early b12-gated-tree-report
b12-gated-list: $(B12G_SPARE_LIST)
$(B12G_SPARE_LIST): $(B12G_FINAL)/$(TOP).def scripts/spare_list.py scripts/design_files.py scripts/spare_checks.py
	mkdir -p $(dir $@)
	python3 scripts/spare_list.py $< --state --out $@
	@awk -F'\t' '!/^#/ && $$NF == "used" { used++ } !/^#/ && $$NF == "free" { free++ } \
	  END { print "b12-gated-list: " used + 0 " spare cells in use, " free + 0 " free"; exit used > 0 || free == 0 }' $@

b12-gated-picture: $(B12G_FINAL)/$(TOP).def scripts/draw_spares.py
	$(PYTHON_EXE) scripts/draw_spares.py $< --out $(B12G_DIR)/gated.png

# bumps: release 3.0's, on the same M7 straps
b12-gated-bumps: $(B12G_FINAL)/$(TOP).def flow/bumps.py
	python3 flow/bumps.py $< --config $(B12G_CONFIG) --origin $(B12_BUMP_ORIGIN)

# constraints and taps on 3.4's global placement
b12-gated-early: b12-gated-gplace
	signoff run $(B12G_CONFIG) -j $(SIGNOFF_JOBS) --early $(B12G_PNR)/5_gplace.def --out $(B12G_DIR)/signoff/early

# the clock trees of releases 3.0, 3.1 and 3.4 side by side at the slow corner
b12-gated-tree-report: $(B12_FINAL)/$(TOP).odb $(B12_FINAL)/$(TOP).spef $(B12S_FINAL)/$(TOP).odb $(B12S_FINAL)/$(TOP).spef \
                       $(B12G_FINAL)/$(TOP).odb $(B12G_FINAL)/$(TOP).spef flow/tree_report.tcl
	for release in 3.0 3.1 3.4; do \
	  case $$release in 3.0) dir=$(B12_DIR); settings=$(B12_SETTINGS);; 3.1) dir=$(B12S_DIR); settings=$(B12S_SETTINGS);; \
	    3.4) dir=$(B12G_DIR); settings=$(B12G_SETTINGS);; esac; \
	  FLOW_VARIANT=$$settings FLOW_VARIANT_BUILD=$$dir TREE_DB=$$dir/final/$(TOP).odb TREE_SPEF=$$dir/final/$(TOP).spef \
	    $(PNR) -log $(B12G_DIR)/tree_$$release.log flow/tree_report.tcl > /dev/null || { tail -n 20 $(B12G_DIR)/tree_$$release.log; exit 1; }; \
	done
	grep -E '^(trunk|clock wire|sinks|all sinks|mean clk|clock gates:)' $(B12G_DIR)/tree_3.0.log $(B12G_DIR)/tree_3.1.log $(B12G_DIR)/tree_3.4.log

# The project's checks on 3.4's layout, netlists and RTL, then its whole sign-off. Release 3.0's final
# layout is built first, since the frozen check compares 3.4's ports, pins and outline with it.
.PHONY: signoff-b12-gated
signoff-b12-gated: b12-gated
	$(MAKE) --no-print-directory $(B12_FINAL)/$(TOP).def $(B12_VARS)
	$(MAKE) --no-print-directory b12-gated-check-floorplan b12-gated-check-final b12-gated-check-faults b12-gated-list \
	  b12-gated-picture b12-gated-classes b12-gated-classes-fault
	$(MAKE) --no-print-directory b12-gated-gate-check B12G_GATE_NETLIST=$(B12G_FINAL)/$(TOP).v
	$(MAKE) --no-print-directory b12-gated-gate-check-faults
	$(MAKE) --no-print-directory check-gds FINAL_GDS=$(B12G_FINAL)/$(TOP).gds
	$(MAKE) --no-print-directory check-vt VT_DESIGN=$(B12G_FINAL)/$(TOP).v
	mkdir -p $(B12G_DIR)/checks/scan $(B12G_DIR)/checks/xcheck
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(B12G_FINAL)/$(TOP).v SCAN_DIR=$(B12G_DIR)/checks/scan
	$(MAKE) --no-print-directory xcheck XCHECK_RTL=$(B12G_COPY)/rtl XCHECK_DIR=$(B12G_DIR)/checks/xcheck NUM_BANKS=$(B12_BANKS)
	$(MAKE) --no-print-directory check-views-faults $(B12G_VARS) VIEWS_FAULTS_DIR=$(B12G_DIR)/checks/faults/views
	$(MAKE) --no-print-directory b12-gated-bench b12-gated-bench-fault b12-gated-drain-enable
	$(MAKE) --no-print-directory b12-gated-clock-bench b12-gated-clock-faults b12-gated-duties
	$(MAKE) --no-print-directory b12-gated-bumps
	signoff run $(B12G_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(B12G_DIR)/signoff/$(TOP)_b12_gated
