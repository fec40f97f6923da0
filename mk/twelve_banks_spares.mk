# choshi_grc_b12_spares, release 3.1: the derivative with spare-cell islands and revision cells, built in a
# folder of its own. Its copy is the derivative's patched copy with the units of b12_spares/rtl over it;
# grc_revision is the one unit that release 3.0 lacks.
B12S_DIR      ?= $(BUILD)/b12_spares
B12S_COPY     := $(B12S_DIR)/src
B12S_UNITS    ?= $(sort $(wildcard b12_spares/rtl/*.sv))
B12S_NEW      := grc_revision.sv
B12S_CELLS    := $(sort $(wildcard b12_spares/cells/*.sv))
B12S_SETTINGS := b12_spares/settings.tcl
B12S_CONFIG   := signoff/$(TOP)_b12_spares.toml
B12S_PNR      := $(B12S_DIR)/pnr
B12S_FINAL    := $(B12S_DIR)/final
B12S_RTL       = $(sort $(wildcard $(B12S_COPY)/rtl/*_pkg.sv)) \
                 $(filter-out %_pkg.sv,$(sort $(wildcard $(B12S_COPY)/rtl/*.sv)))

.PHONY: b12-spares-copy

b12-spares-copy: $(B12S_COPY)/design.json

$(B12S_COPY)/design.json: $(B12_COPY)/design.json $(B12S_UNITS) design.json scripts/eco_design.py
	rm -rf $(B12S_DIR)/scratch && mkdir -p $(B12S_DIR)/scratch $(B12S_COPY)
	cp -r $(B12_COPY)/rtl $(B12_COPY)/model $(B12_COPY)/tb $(B12S_DIR)/scratch/
	for unit in $(B12S_UNITS); do \
	  name=$$(basename $$unit); \
	  old=0; [ -f $(B12S_DIR)/scratch/rtl/$$name ] && old=1; \
	  new=0; case " $(B12S_NEW) " in *" $$name "*) new=1;; esac; \
	  [ $$old != $$new ] || { echo "b12-spares-copy: $$unit must replace a unit of release 3.0 or be one of $(B12S_NEW)"; exit 1; }; \
	  cp $$unit $(B12S_DIR)/scratch/rtl/; \
	done
	rsync -rc --delete $(B12S_DIR)/scratch/ $(B12S_COPY)/ --exclude design.json
	rm -rf $(B12S_DIR)/scratch
	python3 scripts/eco_design.py design.json --copy $(B12S_COPY) $(addprefix --run ,$(ECO1_RUNS) $(B12_RUNS)) \
	  $(addprefix --file rtl/,$(B12S_NEW)) --sdc $(B12_SDC_DIR)/func.sdc --out $@

# file list in the simulator's order: $(1) the RTL's folder, $(2) the bench's
b12s_files = $(sort $(wildcard $(1)/rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(1)/rtl/*.sv))) \
             $(1)/rtl/models/fakeregfile_128x64.sv $(2)/tb/ICGx1_ASAP7_75t_R.sv $(B12S_CELLS) \
             $(2)/model/grc_model_pkg.sv $(2)/tb/grc_traffic_pkg.sv $(2)/tb/choshi_grc_tb.sv
b12s_checked_files = $(call b12s_files,$(1),$(2)) $(B12_CHECKS) tests/b12/$(B12_CHECKS_TOP).sv

# the derivative's bench, unchanged, under the derivative's checkers
B12S_BENCH_DIR := $(B12S_DIR)/checks/bench
.PHONY: b12-spares-bench
b12-spares-bench: BENCH_TOP = $(B12_CHECKS_TOP)
b12-spares-bench: b12-spares-copy
	@mkdir -p $(B12S_BENCH_DIR)
	@printf '%s\n' $(call b12s_checked_files,$(B12S_COPY),$(B12S_COPY)) > $(B12S_BENCH_DIR)/files.f
	$(call bench_runs,$(B12S_BENCH_DIR)/files.f,$(B12_BENCH_RUNS),$(B12S_BENCH_DIR))

# everything that release 1.0's synthesis, layout and views rules need to build release 3.1 instead
B12S_VARS = NUM_BANKS=$(B12_BANKS) SYNTH_DIR=$(B12S_DIR)/synth SYNTH_RTL="$(B12S_RTL)" SYNTH_SDC=$(B12_SDC_DIR)/func.sdc \
  SYNTH_SDC_FILES="$(B12_SDC)" PNR_DIR=$(B12S_PNR) PNR_NETLIST=$(B12S_DIR)/synth/$(TOP).synth.v \
  PNR_SDC_FILES="$(B12_SDC)" FINAL_DIR=$(B12S_FINAL) FLOW_VARIANT=$(B12S_SETTINGS) FLOW_VARIANT_BUILD=$(B12S_DIR) \
  VIEWS_DIR=$(B12S_DIR)/views VIEW_SDC_DIR=$(B12_SDC_DIR) VIEW_FINAL_DIR=$(B12S_FINAL) \
  VIEW_FINAL_LOG=$(B12S_PNR)/14_report.log GPLACE_FROM=4_spares

.PHONY: b12-spares-synth b12-spares-floorplan b12-spares-islands b12-spares-gplace b12-spares-place \
        b12-spares-groute b12-spares-route b12-spares-layout b12-spares-equiv b12-spares

b12-spares-synth: b12-spares-copy
	$(MAKE) --no-print-directory synth $(B12S_VARS)

b12-spares-floorplan: b12-spares-synth
	$(MAKE) --no-print-directory floorplan $(B12S_VARS)

b12-spares-islands: b12-spares-synth
	$(MAKE) --no-print-directory $(B12S_PNR)/4_spares.odb $(B12S_VARS)

b12-spares-gplace: b12-spares-synth
	$(MAKE) --no-print-directory gplace $(B12S_VARS)

b12-spares-place: b12-spares-synth
	$(MAKE) --no-print-directory place $(B12S_VARS)

b12-spares-groute: b12-spares-synth
	$(MAKE) --no-print-directory groute $(B12S_VARS)

b12-spares-route: b12-spares-synth
	$(MAKE) --no-print-directory route $(B12S_VARS)

b12-spares-layout: b12-spares-synth
	$(MAKE) --no-print-directory eco $(B12S_VARS)

b12-spares-equiv: b12-spares-synth
	$(MAKE) --no-print-directory equiv $(B12S_VARS)

b12-spares: b12-spares-layout
	$(MAKE) --no-print-directory views $(B12S_VARS)

# the floorplan check with the spare items on the placed layout and on the final one, against the stage that
# placed the spare and revision cells (the scan stitch, after which no stage may move them); utilization
# is judged after the islands are made
B12S_REVISION    := 0x01
B12S_SPARE_FLAGS  = --spares --spares-reference $(B12S_PNR)/6_scan_stitch.def --revision $(B12S_REVISION)
.PHONY: b12-spares-check-floorplan b12-spares-check-final b12-spares-check-faults
b12-spares-check-floorplan: b12-spares-place
	python3 scripts/check_floorplan.py $(B12S_PNR)/7_place.def --outline-def $(B12S_PNR)/4_spares.def \
	  --settings $(FLOW_SETTINGS) --banks $(B12_BANKS) $(B12S_SPARE_FLAGS)

b12-spares-check-final: $(B12S_FINAL)/$(TOP).def
	python3 scripts/check_floorplan.py $(B12S_FINAL)/$(TOP).def --outline-def $(B12S_PNR)/4_spares.def \
	  --settings $(FLOW_SETTINGS) --banks $(B12_BANKS) $(B12S_SPARE_FLAGS)

# each planted fault in a copy of the placed layout must fail its item of the floorplan check
B12S_FAULTS_DIR := $(B12S_DIR)/checks/faults/spares
b12-spares-check-faults: b12-spares-place
	@rm -rf $(B12S_FAULTS_DIR) && mkdir -p $(B12S_FAULTS_DIR)
	@python3 tests/faults/spare_cases.py $(B12S_PNR)/7_place.def $(B12S_FAULTS_DIR)
	@failed=0; total=0; \
	for name in $$(python3 tests/faults/spare_cases.py --list $(B12S_PNR)/7_place.def $(B12S_FAULTS_DIR)); do \
	  item=$${name%%-*}; total=$$((total + 1)); \
	  scripts/expect_failure.sh spares/$$name $(B12S_FAULTS_DIR)/$$name.log "^$$item +FAIL" \
	    python3 scripts/check_floorplan.py $(B12S_FAULTS_DIR)/$$name.def --outline-def $(B12S_PNR)/4_spares.def \
	      --banks $(B12_BANKS) $(B12S_SPARE_FLAGS) || failed=$$((failed + 1)); \
	done; \
	echo "b12-spares-check-faults: $$failed of $$total cases failed"; [ $$failed -eq 0 ]

# the spare cells of the final layout, for the hand-off: instance, cell, lower-left corner and orientation
B12S_SPARE_LIST := $(B12S_DIR)/views/spare_cells.tsv
.PHONY: b12-spares-list
b12-spares-list: $(B12S_SPARE_LIST)
$(B12S_SPARE_LIST): $(B12S_FINAL)/$(TOP).def scripts/spare_list.py scripts/design_files.py
	mkdir -p $(dir $@)
	python3 scripts/spare_list.py $< --out $@

# bumps: release 3.0's, on the same grid
b12-spares-bumps: $(B12S_FINAL)/$(TOP).def flow/bumps.py
	python3 flow/bumps.py $< --config $(B12S_CONFIG) --origin $(B12_BUMP_ORIGIN)

# lock, design and bench on 3.1's copy, with mutants, as CI runs it
.PHONY: signoff-b12-spares-function b12-spares-early signoff-b12-spares b12-spares-bumps
signoff-b12-spares-function: b12-spares-copy
	signoff run $(B12S_CONFIG) -j $(SIGNOFF_JOBS) --only $(B12_CI_CHECKS) --out $(B12S_DIR)/signoff/function

# constraints and taps on 3.1's global placement
b12-spares-early: b12-spares-gplace
	signoff run $(B12S_CONFIG) -j $(SIGNOFF_JOBS) --early $(B12S_PNR)/5_gplace.def --out $(B12S_DIR)/signoff/early

# the project's checks on 3.1's layout and RTL, then its whole sign-off. Release 3.0's final layout is
# built first, since the frozen check compares 3.1's ports, pins and outline with it.
signoff-b12-spares: b12-spares
	$(MAKE) --no-print-directory $(B12_FINAL)/$(TOP).def $(B12_VARS)
	$(MAKE) --no-print-directory b12-spares-check-floorplan b12-spares-check-final b12-spares-check-faults b12-spares-list
	$(MAKE) --no-print-directory check-gds FINAL_GDS=$(B12S_FINAL)/$(TOP).gds
	$(MAKE) --no-print-directory check-vt VT_DESIGN=$(B12S_FINAL)/$(TOP).v
	mkdir -p $(B12S_DIR)/checks/scan $(B12S_DIR)/checks/xcheck
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(B12S_FINAL)/$(TOP).v SCAN_DIR=$(B12S_DIR)/checks/scan
	$(MAKE) --no-print-directory xcheck XCHECK_RTL=$(B12S_COPY)/rtl XCHECK_DIR=$(B12S_DIR)/checks/xcheck NUM_BANKS=$(B12_BANKS)
	$(MAKE) --no-print-directory check-views-faults $(B12S_VARS) VIEWS_FAULTS_DIR=$(B12S_DIR)/checks/faults/views
	$(MAKE) --no-print-directory b12-spares-bench
	$(MAKE) --no-print-directory b12-spares-bumps
	signoff run $(B12S_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(B12S_DIR)/signoff/$(TOP)_b12_spares

# a picture of the final layout with the spare islands in red and the revision cells in yellow
.PHONY: b12-spares-picture
b12-spares-picture: $(B12S_FINAL)/$(TOP).def scripts/draw_spares.py
	$(PYTHON_EXE) scripts/draw_spares.py $< --out $(B12S_DIR)/spares.png

# the clock trees of releases 3.0 and 3.1 side by side: trunk cells, cells by type, wire, sinks and the
# arrival at each stage at the slow corner
.PHONY: b12-tree-report
b12-tree-report: $(B12_FINAL)/$(TOP).odb $(B12_FINAL)/$(TOP).spef $(B12S_FINAL)/$(TOP).odb $(B12S_FINAL)/$(TOP).spef flow/tree_report.tcl
	for release in 3.0 3.1; do \
	  if [ $$release = 3.0 ]; then dir=$(B12_DIR); settings=$(B12_SETTINGS); else dir=$(B12S_DIR); settings=$(B12S_SETTINGS); fi; \
	  FLOW_VARIANT=$$settings FLOW_VARIANT_BUILD=$$dir TREE_DB=$$dir/final/$(TOP).odb TREE_SPEF=$$dir/final/$(TOP).spef \
	    $(PNR) -log $(B12S_DIR)/tree_$$release.log flow/tree_report.tcl > /dev/null || { tail -n 20 $(B12S_DIR)/tree_$$release.log; exit 1; }; \
	done
	grep -E '^(trunk|clock wire|sinks|all sinks|mean clk|clock gates:)' $(B12S_DIR)/tree_3.0.log $(B12S_DIR)/tree_3.1.log
