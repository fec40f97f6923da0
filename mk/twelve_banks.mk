# choshi_grc_b12, the 12-bank derivative: release 1.1's function at NUM_BANKS = 12 in an outline of its
# own, built in a folder of its own. Its copy is release 1.1's patched copy with the derivative's bench
# patch, its own units from b12/rtl, and a top whose NUM_BANKS defaults to 12.
B12_DIR      ?= $(BUILD)/b12
B12_COPY     := $(B12_DIR)/src
B12_BANKS    := 12
B12_UNITS    ?= $(sort $(wildcard b12/rtl/*.sv))
B12_PATCH    := b12/bench.patch
B12_RUNS     := +test=drain_disable
B12_SDC_DIR  := b12/constraints
B12_SDC      := $(sort $(wildcard $(B12_SDC_DIR)/*.sdc))
B12_SETTINGS := b12/settings.tcl
B12_CONFIG   := signoff/$(TOP)_b12.toml
B12_PNR      := $(B12_DIR)/pnr
B12_FINAL    := $(B12_DIR)/final
B12_RTL       = $(sort $(wildcard $(B12_COPY)/rtl/*_pkg.sv)) \
                $(filter-out %_pkg.sv,$(sort $(wildcard $(B12_COPY)/rtl/*.sv)))

.PHONY: b12-copy

b12-copy: $(B12_COPY)/design.json

$(B12_COPY)/design.json: $(ECO1_COPY)/design.json $(B12_UNITS) $(B12_PATCH) design.json scripts/eco_design.py
	rm -rf $(B12_DIR)/scratch && mkdir -p $(B12_DIR)/scratch $(B12_COPY)
	cp -r $(ECO1_COPY)/rtl $(ECO1_COPY)/model $(ECO1_COPY)/tb $(B12_DIR)/scratch/
	patch -p1 --no-backup-if-mismatch -d $(B12_DIR)/scratch < $(B12_PATCH)
	for unit in $(B12_UNITS); do \
	  [ -f $(B12_DIR)/scratch/rtl/$$(basename $$unit) ] || { echo "b12-copy: $$unit replaces no unit of release 1.1"; exit 1; }; \
	  cp $$unit $(B12_DIR)/scratch/rtl/; \
	done
	sed -i 's/\(parameter *int *NUM_BANKS *= *\)16/\1$(B12_BANKS)/' $(B12_DIR)/scratch/rtl/$(TOP).sv
	grep -q 'NUM_BANKS *= *$(B12_BANKS)' $(B12_DIR)/scratch/rtl/$(TOP).sv
	rsync -rc --delete $(B12_DIR)/scratch/ $(B12_COPY)/ --exclude design.json
	rm -rf $(B12_DIR)/scratch
	python3 scripts/eco_design.py design.json --copy $(B12_COPY) $(addprefix --run ,$(ECO1_RUNS) $(B12_RUNS)) \
	  --sdc $(B12_SDC_DIR)/func.sdc --out $@

# everything that release 1.0's synthesis, layout and views rules need to build the derivative instead
B12_VARS = NUM_BANKS=$(B12_BANKS) SYNTH_DIR=$(B12_DIR)/synth SYNTH_RTL="$(B12_RTL)" SYNTH_SDC=$(B12_SDC_DIR)/func.sdc \
  SYNTH_SDC_FILES="$(B12_SDC)" PNR_DIR=$(B12_PNR) PNR_NETLIST=$(B12_DIR)/synth/$(TOP).synth.v \
  PNR_SDC_FILES="$(B12_SDC)" FINAL_DIR=$(B12_FINAL) FLOW_VARIANT=$(B12_SETTINGS) FLOW_VARIANT_BUILD=$(B12_DIR) \
  VIEWS_DIR=$(B12_DIR)/views VIEW_SDC_DIR=$(B12_SDC_DIR) VIEW_FINAL_DIR=$(B12_FINAL) \
  VIEW_FINAL_LOG=$(B12_PNR)/14_report.log

.PHONY: b12-synth b12-floorplan b12-gplace b12-place b12-groute b12-route b12-layout b12-equiv

b12-synth: b12-copy
	$(MAKE) --no-print-directory synth $(B12_VARS)

b12-floorplan: b12-synth
	$(MAKE) --no-print-directory floorplan $(B12_VARS)

b12-gplace: b12-synth
	$(MAKE) --no-print-directory gplace $(B12_VARS)

b12-place: b12-synth
	$(MAKE) --no-print-directory place $(B12_VARS)

b12-groute: b12-synth
	$(MAKE) --no-print-directory groute $(B12_VARS)

b12-route: b12-synth
	$(MAKE) --no-print-directory route $(B12_VARS)

# the routed layout after its ECO rounds, with its final report, GDS and picture
b12-layout: b12-synth
	$(MAKE) --no-print-directory eco $(B12_VARS)

b12-equiv: b12-synth
	$(MAKE) --no-print-directory equiv $(B12_VARS)

# the same netlist with dr_data in lane order, through global route, for its overflow beside group order's
B12_LANES_DIR := $(BUILD)/b12_lanes
.PHONY: b12-lane-order
b12-lane-order: b12-synth
	$(MAKE) --no-print-directory groute $(B12_VARS) PNR_DIR=$(B12_LANES_DIR)/pnr FLOW_VARIANT=b12/lane_order.tcl \
	  FLOW_VARIANT_BUILD=$(B12_LANES_DIR)
	grep -E 'Total|overflow' $(B12_LANES_DIR)/pnr/9_groute.log | tail -n 4

# the derivative's layout and hand-off views with their read-back
.PHONY: b12 b12-check-floorplan b12-bumps b12-grid b12-classes signoff-b12 signoff-b12-function b12-early
b12: b12-layout
	$(MAKE) --no-print-directory views $(B12_VARS)

# utilization of the 12-bank netlist in its own outline, keep-outs, strips, pins, chains and settings
b12-check-floorplan: b12-place
	$(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(B12_PNR)/7_place.def OUTLINE_DEF=$(B12_PNR)/4_scan_swap.def \
	  NUM_BANKS=$(B12_BANKS)

# the block's place on the bump grid: a VDD site at this point from the die's lower-left corner, VSS 25 um
# off in x and y, which gives each rail 8 sites on this die, both over the staging row
B12_BUMP_ORIGIN := 28 24
b12-bumps: $(B12_FINAL)/$(TOP).def flow/bumps.py
	python3 flow/bumps.py $< --config $(B12_CONFIG) --origin $(B12_BUMP_ORIGIN)

# static drop of each rail on the layout after the tree stage, with the instance powers of another
# layout's sign-off power report (release 1.0's by default, which make signoff writes)
B12_GRID_POWERS ?= $(BUILD)/signoff/$(TOP)/power/instances.tsv
B12_GRID_DIR    := $(B12_DIR)/grid
b12-grid: $(B12_PNR)/8_cts.odb $(B12_PNR)/3_pdn.def $(B12_GRID_POWERS) flow/grid_solve.tcl flow/bumps.py
	mkdir -p $(B12_GRID_DIR)
	python3 flow/bumps.py $(B12_PNR)/3_pdn.def --origin $(B12_BUMP_ORIGIN) --vsrc $(B12_GRID_DIR)
	FLOW_VARIANT=$(B12_SETTINGS) FLOW_VARIANT_BUILD=$(B12_DIR) GRID_DB=$(B12_PNR)/8_cts.odb GRID_POWERS=$(B12_GRID_POWERS) \
	  GRID_SUPPLY=0.7 GRID_SOURCES=$(B12_GRID_DIR) $(PNR) -log $(B12_GRID_DIR)/solve.log flow/grid_solve.tcl > /dev/null \
	  || { tail -n 20 $(B12_GRID_DIR)/solve.log; exit 1; }
	grep -E '^powers|Worstcase IR drop' $(B12_GRID_DIR)/solve.log

# setup slack at the slow corner by path class, at placement, global route and on the final extraction
B12_FLOW_ENV = FLOW_VARIANT=$(B12_SETTINGS) FLOW_VARIANT_BUILD=$(B12_DIR)
b12-classes: $(B12_PNR)/7_place.odb $(B12_PNR)/9_groute.odb $(B12_FINAL)/$(TOP).odb $(B12_FINAL)/$(TOP).spef
	$(B12_FLOW_ENV) CLASS_DB=$(B12_PNR)/7_place.odb CLASS_STAGE="placed, ideal clocks" CLASS_REPORT=$(B12_DIR)/classes_placed.txt \
	  $(PNR) -log $(B12_DIR)/classes_placed.log flow/path_classes.tcl > /dev/null
	$(B12_FLOW_ENV) CLASS_DB=$(B12_PNR)/9_groute.odb CLASS_PROPAGATED=1 CLASS_STAGE="global route, clocks propagated" \
	  CLASS_REPORT=$(B12_DIR)/classes_groute.txt $(PNR) -log $(B12_DIR)/classes_groute.log flow/path_classes.tcl > /dev/null
	$(B12_FLOW_ENV) CLASS_DB=$(B12_FINAL)/$(TOP).odb CLASS_SPEF=$(B12_FINAL)/$(TOP).spef CLASS_STAGE="final layout, extracted" \
	  CLASS_REPORT=$(B12_DIR)/classes_final.txt $(PNR) -log $(B12_DIR)/classes_final.log flow/path_classes.tcl > /dev/null
	for stage in placed groute final; do head -n 12 $(B12_DIR)/classes_$$stage.txt; done

# the derivative's lock, design and bench on its patched copy, with mutants, as CI runs it
B12_CI_CHECKS ?= lock,design,bench,mutants
signoff-b12-function: b12-copy
	signoff run $(B12_CONFIG) -j $(SIGNOFF_JOBS) --only $(B12_CI_CHECKS) --out $(B12_DIR)/signoff/function

# constraints and taps on the derivative's global placement
b12-early: b12-gplace
	signoff run $(B12_CONFIG) -j $(SIGNOFF_JOBS) --early $(B12_PNR)/5_gplace.def --out $(B12_DIR)/signoff/early

# the project's checks on the derivative's layout and RTL, then its whole sign-off. Release 1.0's final
# layout is built first, since the frozen check compares the derivative's port list with it.
signoff-b12: b12
	$(MAKE) --no-print-directory $(FINAL_DIR)/$(TOP).def
	$(MAKE) --no-print-directory b12-check-floorplan
	$(MAKE) --no-print-directory check-gds FINAL_GDS=$(B12_FINAL)/$(TOP).gds
	$(MAKE) --no-print-directory check-vt VT_DESIGN=$(B12_FINAL)/$(TOP).v
	mkdir -p $(B12_DIR)/checks/scan $(B12_DIR)/checks/xcheck
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(B12_FINAL)/$(TOP).v SCAN_DIR=$(B12_DIR)/checks/scan
	$(MAKE) --no-print-directory xcheck XCHECK_RTL=$(B12_COPY)/rtl XCHECK_DIR=$(B12_DIR)/checks/xcheck NUM_BANKS=$(B12_BANKS)
	$(MAKE) --no-print-directory check-views-faults $(B12_VARS) VIEWS_FAULTS_DIR=$(B12_DIR)/checks/faults/views
	$(MAKE) --no-print-directory b12-bench b12-bench-16 b12-drain-enable b12-bench-fault b12-check-faults b12-xcheck-refused
	$(MAKE) --no-print-directory b12-bumps
	signoff run $(B12_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(B12_DIR)/signoff/$(TOP)_b12
