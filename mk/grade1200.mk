# release 2.0: the 1.2 GHz speed grade choshi_grc_1200, built beside release 1.x in a folder of its own.
# Its RTL is release 1.1's (the copy that make eco1 patches) with the grade's own versions of the units it
# changes, whole files from grade1200/rtl; its model and bench are release 1.1's. Release 1.0's flow takes
# the grade's folders, netlist, constraints and fixed outline through grade1200/settings.tcl.
G12_DIR      ?= $(BUILD)/g1200
G12_COPY     := $(G12_DIR)/src
G12_UNITS    ?= $(sort $(wildcard grade1200/rtl/*.sv))
G12_SDC_DIR  := grade1200/constraints
G12_SDC      := $(sort $(wildcard $(G12_SDC_DIR)/*.sdc))
G12_SETTINGS := grade1200/settings.tcl
G12_CONFIG   := signoff/$(TOP)_1200.toml
G12_PERIOD   := 0.833
G12_PNR      := $(G12_DIR)/pnr
G12_FINAL    := $(G12_DIR)/final
G12_RTL       = $(sort $(wildcard $(G12_COPY)/rtl/*_pkg.sv)) \
                $(filter-out %_pkg.sv,$(sort $(wildcard $(G12_COPY)/rtl/*.sv)))

# everything that release 1.0's synthesis, layout and views rules need to build the grade instead
G12_VARS = SYNTH_DIR=$(G12_DIR)/synth SYNTH_RTL="$(G12_RTL)" SYNTH_SDC=$(G12_SDC_DIR)/func.sdc \
  SYNTH_SDC_FILES="$(G12_SDC)" PNR_DIR=$(G12_PNR) PNR_NETLIST=$(G12_DIR)/synth/$(TOP).synth.v \
  PNR_SDC_FILES="$(G12_SDC)" FINAL_DIR=$(G12_FINAL) FLOW_VARIANT=$(G12_SETTINGS) FLOW_VARIANT_BUILD=$(G12_DIR) \
  VIEWS_DIR=$(G12_DIR)/views VIEW_SDC_DIR=$(G12_SDC_DIR) VIEW_FINAL_DIR=$(G12_FINAL) \
  VIEW_FINAL_LOG=$(G12_PNR)/14_report.log

.PHONY: g1200-copy g1200-synth g1200-floorplan g1200-gplace g1200-place g1200-groute g1200-route g1200-layout \
        grade-1200 g1200-check-floorplan g1200-equiv signoff-1200 signoff-1200-function

# release 1.1's patched copy, then the grade's units over it; a unit must replace one of release 1.1's
g1200-copy: $(G12_COPY)/design.json

$(G12_COPY)/design.json: $(ECO1_COPY)/design.json $(G12_UNITS) design.json scripts/eco_design.py
	rm -rf $(G12_DIR)/scratch && mkdir -p $(G12_DIR)/scratch $(G12_COPY)
	cp -r $(ECO1_COPY)/rtl $(ECO1_COPY)/model $(ECO1_COPY)/tb $(G12_DIR)/scratch/
	for unit in $(G12_UNITS); do \
	  [ -f $(G12_DIR)/scratch/rtl/$$(basename $$unit) ] || { echo "g1200-copy: $$unit replaces no unit of release 1.1"; exit 1; }; \
	  cp $$unit $(G12_DIR)/scratch/rtl/; \
	done
	rsync -rc --delete $(G12_DIR)/scratch/ $(G12_COPY)/ --exclude design.json
	rm -rf $(G12_DIR)/scratch
	python3 scripts/eco_design.py design.json --copy $(G12_COPY) $(addprefix --run ,$(ECO1_RUNS)) \
	  --period clk=$(G12_PERIOD) --sdc $(G12_SDC_DIR)/func.sdc --out $@

g1200-synth: g1200-copy
	$(MAKE) --no-print-directory synth $(G12_VARS)

g1200-floorplan: g1200-synth
	$(MAKE) --no-print-directory floorplan $(G12_VARS)

g1200-gplace: g1200-synth
	$(MAKE) --no-print-directory gplace $(G12_VARS)

g1200-place: g1200-synth
	$(MAKE) --no-print-directory place $(G12_VARS)

g1200-groute: g1200-synth
	$(MAKE) --no-print-directory groute $(G12_VARS)

g1200-route: g1200-synth
	$(MAKE) --no-print-directory route $(G12_VARS)

# the routed layout after its ECO rounds, with its final report, GDS and picture
g1200-layout: g1200-synth
	$(MAKE) --no-print-directory eco $(G12_VARS)

# the grade's layout and hand-off views with their read-back
grade-1200: g1200-layout
	$(MAKE) --no-print-directory views $(G12_VARS)

# utilization of the grade's own netlist in release 1.0's outline, judged against the specification's 46%
g1200-check-floorplan: g1200-place
	$(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(G12_PNR)/7_place.def OUTLINE_DEF=$(G12_PNR)/4_scan_swap.def

g1200-equiv: g1200-synth
	$(MAKE) --no-print-directory equiv $(G12_VARS)

# the grade's bench on release 1.1's bench and model, as CI runs it
G12_CI_CHECKS ?= lock,design,bench
signoff-1200-function: g1200-copy
	signoff run $(G12_CONFIG) -j $(SIGNOFF_JOBS) --only $(G12_CI_CHECKS) --out $(G12_DIR)/signoff/function

# the project's checks on the grade's layout and RTL, then its whole sign-off. Release 1.0's final layout
# is built first, since the frozen check compares the grade's ports, pins and outline with it.
signoff-1200: grade-1200
	$(MAKE) --no-print-directory $(FINAL_DIR)/$(TOP).def
	$(MAKE) --no-print-directory g1200-check-floorplan
	$(MAKE) --no-print-directory g1200-gate-check GATE_NETLIST=$(G12_FINAL)/$(TOP).v
	$(MAKE) --no-print-directory check-gds FINAL_GDS=$(G12_FINAL)/$(TOP).gds
	$(MAKE) --no-print-directory check-vt VT_DESIGN=$(G12_FINAL)/$(TOP).v
	mkdir -p $(G12_DIR)/checks/scan $(G12_DIR)/checks/xcheck
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(G12_FINAL)/$(TOP).v SCAN_DIR=$(G12_DIR)/checks/scan
	$(MAKE) --no-print-directory xcheck XCHECK_RTL=$(G12_COPY)/rtl XCHECK_DIR=$(G12_DIR)/checks/xcheck
	$(MAKE) --no-print-directory check-views-faults $(G12_VARS) VIEWS_FAULTS_DIR=$(G12_DIR)/checks/faults/views
	$(MAKE) --no-print-directory g1200-benches g1200-bench-faults
	signoff run $(G12_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(G12_DIR)/signoff/$(TOP)_1200

# setup slack at the slow corner by path class: at placement (ideal clocks), at global route (clocks
# propagated, wires from the placement) and on the final layout's extraction
G12_FLOW_ENV = FLOW_VARIANT=$(G12_SETTINGS) FLOW_VARIANT_BUILD=$(G12_DIR)
.PHONY: g1200-classes
g1200-classes: $(G12_PNR)/7_place.odb $(G12_PNR)/9_groute.odb $(G12_FINAL)/$(TOP).odb $(G12_FINAL)/$(TOP).spef
	$(G12_FLOW_ENV) CLASS_DB=$(G12_PNR)/7_place.odb CLASS_STAGE="placed, ideal clocks" CLASS_REPORT=$(G12_DIR)/classes_placed.txt \
	  $(PNR) -log $(G12_DIR)/classes_placed.log flow/path_classes.tcl > /dev/null
	$(G12_FLOW_ENV) CLASS_DB=$(G12_PNR)/9_groute.odb CLASS_PROPAGATED=1 CLASS_STAGE="global route, clocks propagated" \
	  CLASS_REPORT=$(G12_DIR)/classes_groute.txt $(PNR) -log $(G12_DIR)/classes_groute.log flow/path_classes.tcl > /dev/null
	$(G12_FLOW_ENV) CLASS_DB=$(G12_FINAL)/$(TOP).odb CLASS_SPEF=$(G12_FINAL)/$(TOP).spef CLASS_STAGE="final layout, extracted" \
	  CLASS_REPORT=$(G12_DIR)/classes_final.txt $(PNR) -log $(G12_DIR)/classes_final.log flow/path_classes.tcl > /dev/null
	for stage in placed groute final; do head -n 12 $(G12_DIR)/classes_$$stage.txt; done

# hold buffers of the grade's routed layout, classed by the paths they delay
.PHONY: g1200-hold-buffers
g1200-hold-buffers: $(G12_FINAL)/$(TOP).odb $(G12_FINAL)/$(TOP).spef
	rm -f $(G12_DIR)/hold_buffers.rpt
	$(G12_FLOW_ENV) HOLD_DB=$< HOLD_SPEF=$(G12_FINAL)/$(TOP).spef HOLD_REPORT=$(G12_DIR)/hold_buffers.rpt \
	  $(PNR) -log $(G12_DIR)/hold_buffers.log flow/hold_buffers.tcl > /dev/null || { tail -n 20 $(G12_DIR)/hold_buffers.log; exit 1; }
	cat $(G12_DIR)/hold_buffers.rpt

# density of the drain band, where the grade's output multiplexers sit, after placement
.PHONY: g1200-band
g1200-band: $(G12_PNR)/7_place.def
	BAND_DEF=$< $(PNR) -log $(G12_DIR)/band.log flow/band_density.tcl > /dev/null \
	  || { tail -n 20 $(G12_DIR)/band.log; exit 1; }
	grep -E '^(drain band|rest)' $(G12_DIR)/band.log

# the grade's own benches beyond release 1.1's: the drain-port bench runs release 1.1's bench unchanged and
# checks the drain port at every edge, and the counter bench clears LINES while lines stream in. Each must
# pass on the grade's RTL and fail on a copy with its planted fault, which release 1.1's bench passes.
G12_BENCHES       := port counter clock
G12_port_TOP      := drain_port_tb
G12_port_BENCH    := tests/grade1200/drain_port_tb.sv
G12_port_RUNS     := test=drain,seed=3 test=registers test=core_reset test=fabric_reset,seed=4
G12_port_FAULT    := tests/faults/grade1200/read_in_reset.patch
G12_port_SAYS     := drain port, outputs held without a new beat
G12_counter_TOP   := counter_clear_tb
G12_counter_BENCH := tests/grade1200/counter_clear_tb.sv
G12_counter_RUNS  := seed=1 seed=2
G12_counter_FAULT := tests/faults/grade1200/csr_repeated_access.patch
G12_counter_SAYS  := accepted after HREADYOUT rose
G12_clock_TOP     := macro_clock_tb
G12_clock_BENCH   := tests/grade1200/macro_clock_tb.sv
G12_clock_RUNS    := test=workload test=drain,seed=3 test=core_reset test=registers
G12_clock_FAULT   := tests/faults/grade1200/gate_open.patch
G12_clock_SAYS    := rclk rose with ren_in low
G12_BENCH_DIR     := $(G12_DIR)/checks/benches
BENCH_FILES        = $(sort $(wildcard $(BENCH_SOURCES)/rtl/*.sv)) $(BENCH_SOURCES)/rtl/models/fakeregfile_128x64.sv \
                     $(BENCH_SOURCES)/tb/ICGx1_ASAP7_75t_R.sv $(BENCH_SOURCES)/model/grc_model_pkg.sv \
                     $(BENCH_SOURCES)/tb/grc_traffic_pkg.sv $(BENCH_SOURCES)/tb/choshi_grc_tb.sv $(G12_$(GRADE_BENCH)_BENCH)

.PHONY: g1200-bench-run g1200-benches g1200-bench-faults
g1200-bench-run: BENCH_TOP = $(G12_$(GRADE_BENCH)_TOP)
g1200-bench-run: BENCH_PERIOD_NS = $(G12_PERIOD)
g1200-bench-run:
	@mkdir -p $(RUN_DIR)
	@printf '%s\n' $(BENCH_FILES) > $(RUN_DIR)/files.f
	$(call bench_runs,$(RUN_DIR)/files.f,$(G12_$(GRADE_BENCH)_RUNS),$(RUN_DIR))

g1200-benches: g1200-copy
	for bench in $(G12_BENCHES); do \
	  $(MAKE) --no-print-directory g1200-bench-run GRADE_BENCH=$$bench BENCH_SOURCES=$(G12_COPY) \
	    RUN_DIR=$(G12_BENCH_DIR)/$$bench || exit 1; \
	done

# each fault goes into a copy laid out as the grade's build folder, which its patch names
g1200-bench-faults: g1200-copy
	@failed=0; \
	for bench in $(G12_BENCHES); do \
	  case $$bench in port) patch=$(G12_port_FAULT); says="$(G12_port_SAYS)" ;; \
	    counter) patch=$(G12_counter_FAULT); says="$(G12_counter_SAYS)" ;; \
	    clock) patch=$(G12_clock_FAULT); says="$(G12_clock_SAYS)" ;; esac; \
	  dir=$(G12_BENCH_DIR)/faults/$$bench; rm -rf $$dir && mkdir -p $$dir/build/g1200; \
	  cp -r $(G12_COPY) $$dir/build/g1200/src && patch -s -p1 -d $$dir < $$patch || exit 1; \
	  scripts/expect_failure.sh grade1200/$$(basename $$patch .patch) $$dir/make.log "$$says" \
	    sh -c "$(MAKE) --no-print-directory g1200-bench-run GRADE_BENCH=$$bench BENCH_SOURCES=$$dir/build/g1200/src \
	      RUN_DIR=$$dir/run; status=\$$?; cat $$dir/run/*.log; exit \$$status" || failed=$$((failed + 1)); \
	done; \
	echo "g1200-bench-faults: $$failed failed"; [ $$failed -eq 0 ]
