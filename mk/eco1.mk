# The 16-bank block with release 1.1's patch. The patches go into a copy of the RTL, model and bench, and
# release 1.2 lays the patched copy out anew with release 1.0's settings and outline (eco/settings.tcl).
# Release 1.1's ECO on release 1.0's database runs at its own sign-off commit.
ECO1_DIR      := $(BUILD)/eco1
ECO1_COPY     := $(ECO1_DIR)/src
ECO1_PNR      := $(ECO1_DIR)/pnr
ECO1_FINAL    := $(ECO1_DIR)/final
ECO1_PATCHES  := eco/rtl.patch eco/bench.patch
ECO1_RUNS     := +test=unmapped
ECO1_CONFIG   := signoff/$(TOP)_eco1.toml
ECO1_SETTINGS := eco/settings.tcl
ECO1_SOURCES   = $(sort $(wildcard rtl/*.sv rtl/models/*.sv model/*.sv tb/*.sv))
ECO1_RTL       = $(sort $(wildcard $(ECO1_COPY)/rtl/*_pkg.sv)) \
                 $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO1_COPY)/rtl/*.sv)))

.PHONY: eco1-copy eco1-synth eco1-gplace eco1-place eco1-groute eco1-layout eco1 eco1-views eco1-check-floorplan \
        eco1-equiv eco1-early signoff-eco1 signoff-eco1-function

# the copy is rewritten in a scratch folder and then synchronized by content, so that files the patches
# leave alone keep their dates
eco1-copy: $(ECO1_COPY)/design.json

$(ECO1_COPY)/design.json: $(ECO1_PATCHES) $(ECO1_SOURCES) design.json scripts/eco_design.py
	rm -rf $(ECO1_DIR)/scratch && mkdir -p $(ECO1_DIR)/scratch $(ECO1_COPY)
	cp -r rtl model tb $(ECO1_DIR)/scratch/
	for patch in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO1_DIR)/scratch < $$patch || exit 1; done
	rsync -rc --delete $(ECO1_DIR)/scratch/ $(ECO1_COPY)/ --exclude design.json
	rm -rf $(ECO1_DIR)/scratch
	python3 scripts/eco_design.py design.json --copy $(ECO1_COPY) $(addprefix --run ,$(ECO1_RUNS)) --out $@

# everything that release 1.0's synthesis, layout and views rules need to build release 1.2 instead
ECO1_VARS = SYNTH_DIR=$(ECO1_DIR)/synth SYNTH_RTL="$(ECO1_RTL)" PNR_DIR=$(ECO1_PNR) \
  PNR_NETLIST=$(ECO1_DIR)/synth/$(TOP).synth.v FINAL_DIR=$(ECO1_FINAL) FLOW_VARIANT=$(ECO1_SETTINGS) \
  FLOW_VARIANT_BUILD=$(ECO1_DIR) VIEWS_DIR=$(ECO1_DIR)/views VIEW_FINAL_DIR=$(ECO1_FINAL) \
  VIEW_FINAL_LOG=$(ECO1_PNR)/14_report.log

eco1-synth: eco1-copy
	$(MAKE) --no-print-directory synth $(ECO1_VARS)

eco1-gplace: eco1-synth
	$(MAKE) --no-print-directory gplace $(ECO1_VARS)

eco1-place: eco1-synth
	$(MAKE) --no-print-directory place $(ECO1_VARS)

eco1-groute: eco1-synth
	$(MAKE) --no-print-directory groute $(ECO1_VARS)

# the routed layout after its ECO rounds, with its final report, GDS and picture
eco1-layout: eco1-synth
	$(MAKE) --no-print-directory eco $(ECO1_VARS)

eco1: eco1-layout

eco1-views: eco1-layout
	$(MAKE) --no-print-directory views $(ECO1_VARS)

eco1-check-floorplan: eco1-place
	$(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(ECO1_PNR)/7_place.def OUTLINE_DEF=$(ECO1_PNR)/4_scan_swap.def

# the netlist of global placement against the patched RTL, and sign-off's early check on that placement
eco1-equiv: eco1-gplace
	$(MAKE) --no-print-directory equiv $(ECO1_VARS) EQUIV_NETLIST=$(ECO1_PNR)/5_gplace.v

eco1-early: eco1-gplace
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --early $(ECO1_PNR)/5_gplace.def --out $(ECO1_DIR)/signoff/early

# the patched copy's bench alone, as CI runs it
ECO1_CI_CHECKS ?= lock,design,bench

signoff-eco1-function: eco1-copy
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --only $(ECO1_CI_CHECKS) --out $(ECO1_DIR)/signoff/function

# The project's checks on release 1.2's layout and patched RTL, then its whole sign-off. Release 1.0's final
# layout is built first, since the frozen check compares 1.2's ports, pins and outline with it.
signoff-eco1: eco1-views
	$(MAKE) --no-print-directory $(FINAL_DIR)/$(TOP).def
	$(MAKE) --no-print-directory eco1-check-floorplan
	$(MAKE) --no-print-directory check-gds FINAL_GDS=$(ECO1_FINAL)/$(TOP).gds
	$(MAKE) --no-print-directory check-vt VT_DESIGN=$(ECO1_FINAL)/$(TOP).v
	mkdir -p $(ECO1_DIR)/checks/scan $(ECO1_DIR)/checks/xcheck
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO1_FINAL)/$(TOP).v SCAN_DIR=$(ECO1_DIR)/checks/scan
	$(MAKE) --no-print-directory xcheck XCHECK_RTL=$(ECO1_COPY)/rtl XCHECK_DIR=$(ECO1_DIR)/checks/xcheck
	$(MAKE) --no-print-directory check-views-faults $(ECO1_VARS) VIEWS_FAULTS_DIR=$(ECO1_DIR)/checks/faults/views
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO1_DIR)/signoff/$(TOP)_eco1

