# place and route: each stage is redone when the content of its inputs changes
PNR_DIR     := $(BUILD)/pnr
TECH_DIR    := $(BUILD)/tech
TECH_LEF    := $(TECH_DIR)/asap7_tech_7layer.lef
PNR_THREADS := 8
export FLOW_HOOKS := tools/pnr_hooks.tcl
# a variant of the block (a speed grade) passes its settings file, build folder, netlist, final folder and
# constraints; the defaults are release 1.0's
FLOW_VARIANT       ?=
FLOW_VARIANT_BUILD ?=
export FLOW_VARIANT FLOW_VARIANT_BUILD
PNR_NETLIST   ?= $(BUILD)/synth/$(TOP).synth.v
# the stage that global placement starts from: a variant with spare cells adds them in a stage of its own
GPLACE_FROM   ?= 4_scan_swap
PNR_SDC_FILES ?= $(wildcard constraints/*.sdc)
FINAL_DIR     ?= $(BUILD)/final
PNR         := laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit
PNR_COMMON  := flow/settings.tcl flow/steps.tcl tools/pnr_hooks.tcl flow/open.tcl flow/open_corners.tcl flow/design.tcl \
               flow/timing.tcl flow/report.tcl \
               $(TECH_LEF) $(PNR_SDC_FILES) $(FLOW_VARIANT)

.PHONY: floorplan gplace place cts groute route final eco views FORCE
FORCE:

floorplan: $(PNR_DIR)/3_pdn.odb
gplace: $(PNR_DIR)/5_gplace.odb $(PNR_DIR)/5_check.ok
place: $(PNR_DIR)/7_place.odb $(PNR_DIR)/7_place.png
cts: $(PNR_DIR)/8_cts.odb
groute: $(PNR_DIR)/9_groute.odb
route: $(PNR_DIR)/10_droute.odb
final: $(PNR_DIR)/11_final.odb
eco: $(PNR_DIR)/14_report.log
	$(MAKE) --no-print-directory gds $(PNR_DIR)/13_eco.png

# $(1) stage, $(2) its inputs besides the script and the common files
define pnr_stage
$(PNR_DIR)/$(1).md5: flow/$(1).tcl $(PNR_COMMON) $(2) FORCE
	@mkdir -p $$(@D)
	@md5sum flow/$(1).tcl $(PNR_COMMON) $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).md5
	$(PNR) -log $(PNR_DIR)/$(1).log flow/$(1).tcl > /dev/null || { tail -n 20 $(PNR_DIR)/$(1).log; exit 1; }

$(PNR_DIR)/$(1).def: $(PNR_DIR)/$(1).odb ;
endef

$(eval $(call pnr_stage,2_floorplan,$(PNR_NETLIST)))
$(eval $(call pnr_stage,3_pdn,$(PNR_DIR)/2_floorplan.odb))
$(eval $(call pnr_stage,4_scan_swap,$(PNR_DIR)/3_pdn.odb))
$(eval $(call pnr_stage,4_spares,$(PNR_DIR)/4_scan_swap.odb flow/free_spots.tcl))
$(eval $(call pnr_stage,5_gplace,$(PNR_DIR)/$(GPLACE_FROM).odb))
$(eval $(call pnr_stage,6_scan_stitch,$(PNR_DIR)/5_gplace.odb $(PNR_DIR)/5_check.ok flow/revision_place.tcl flow/free_spots.tcl))
$(eval $(call pnr_stage,7_place,$(PNR_DIR)/6_scan_stitch.odb flow/port_buffers.tcl))
$(eval $(call pnr_stage,8_cts,$(PNR_DIR)/7_place.odb flow/scan_reorder.tcl))
$(eval $(call pnr_stage,9_groute,$(PNR_DIR)/8_cts.odb))
$(eval $(call pnr_stage,10_droute,$(PNR_DIR)/9_groute.odb))
$(eval $(call pnr_stage,11_final,$(PNR_DIR)/10_droute.odb))
$(eval $(call pnr_stage,12_eco,$(PNR_DIR)/11_final.odb $(PNR_DIR)/11_final.spef flow/eco_round.tcl flow/port_buffers.tcl))
$(eval $(call pnr_stage,13_eco,$(PNR_DIR)/12_eco.odb $(PNR_DIR)/12_eco.spef flow/eco_round.tcl flow/port_buffers.tcl))

$(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v: $(PNR_DIR)/13_eco.odb ;

# timing of the final layout on the same extraction as sign-off's
$(PNR_DIR)/14_report.log: flow/14_report.tcl $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).spef $(PNR_COMMON)
	$(PNR) -log $@.new flow/14_report.tcl > /dev/null || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

# hand-off views of the final layout, then a read-back of them in fresh sessions. ASAP7 has one set of
# extraction rules, so both RC corners get the final SPEF. The timing models are written one corner a
# session from constraints without the driving cell, which write_timing_model counts into every arc. A
# mode's SDC is written with both corners loaded, and its driving cells then name the slow library,
# which a session at the fast corner lacks: the name is taken out.
VIEWS_DIR := $(BUILD)/views
VIEW_MODES := func shift
VIEW_CORNERS := slow fast
VIEW_FINAL_LOG ?= $(PNR_DIR)/14_report.log
VIEW_FINAL_DIR ?= $(FINAL_DIR)
VIEW_SDC_DIR ?= constraints
VIEW_ENV = VIEW_DIR=$(VIEWS_DIR) VIEW_FINAL=$(VIEW_FINAL_DIR) VIEW_TECH_LEF=$(TECH_LEF) VIEW_SDC_DIR=$(VIEW_SDC_DIR)
VIEW_SOURCE := (^|[[;{])[[:space:]]*source[[:space:]]

views: $(addprefix $(VIEW_FINAL_DIR)/$(TOP).,odb def v spef gds) $(VIEW_FINAL_LOG)
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/constraints $(VIEWS_DIR)/logs
	cp $(VIEW_FINAL_DIR)/$(TOP).gds $(VIEWS_DIR)/
	$(PYTHON_EXE) scripts/check_gds_layers.py $(VIEWS_DIR)/$(TOP).gds
	for corner in $(VIEW_CORNERS); do cp $(VIEW_FINAL_DIR)/$(TOP).spef $(VIEWS_DIR)/$(TOP)_$$corner.spef; done
	cp $(VIEW_SDC_DIR)/*.sdc $(VIEWS_DIR)/constraints/
	sed -i '/set_driving_cell/d' $(VIEWS_DIR)/constraints/environment.sdc
	for corner in $(VIEW_CORNERS); do \
	  log=$(VIEWS_DIR)/logs/$$corner.log; \
	  VIEW_CORNER=$$corner $(VIEW_ENV) $(PNR) -log $$log flow/views.tcl > /dev/null || { tail -n 20 $$log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	  log=$(VIEWS_DIR)/logs/$$mode.log; sdc=$(VIEWS_DIR)/$(TOP).$$mode.sdc; \
	  VIEW_MODE=$$mode $(VIEW_ENV) $(PNR) -log $$log flow/views_sdc.tcl > /dev/null || { tail -n 20 $$log; exit 1; }; \
	  sed -i -E 's/^(set_driving_cell) -library [^ ]+/\1/' $$sdc; \
	  if grep -nE '$(VIEW_SOURCE)' $$sdc; then echo "views: $$sdc sources a file"; exit 1; fi; \
	done
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  log=$(VIEWS_DIR)/logs/readback_$${mode}_$$corner.log; \
	  VIEW_MODE=$$mode VIEW_CORNER=$$corner $(VIEW_ENV) $(PNR) -log $$log flow/readback.tcl > /dev/null \
	    || { tail -n 20 $$log; exit 1; }; \
	done; done
	python3 scripts/check_views.py $(VIEWS_DIR) --top $(TOP) --def $(VIEW_FINAL_DIR)/$(TOP).def --settings flow/settings.tcl \
	  --final-log $(VIEW_FINAL_LOG) --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) \
	  --unmatched '$(SDC_UNMATCHED)' --report $(VIEWS_DIR)/readback.txt
	cat $(VIEWS_DIR)/readback.txt

# hold buffers of the routed layout, classed by the paths they delay
.PHONY: hold-buffers
hold-buffers: $(BUILD)/final/$(TOP).odb $(BUILD)/final/$(TOP).spef
	rm -f $(PNR_DIR)/hold_buffers.rpt
	HOLD_DB=$< HOLD_SPEF=$(BUILD)/final/$(TOP).spef HOLD_REPORT=$(PNR_DIR)/hold_buffers.rpt \
	  $(PNR) -log $(PNR_DIR)/hold_buffers.log flow/hold_buffers.tcl > /dev/null || { tail -n 20 $(PNR_DIR)/hold_buffers.log; exit 1; }
	cat $(PNR_DIR)/hold_buffers.rpt

# the flow's hold slack at the fast corner beside sign-off's, endpoint by endpoint, from a sign-off run's
# timing facts
SIGNOFF_FACTS ?= $(BUILD)/signoff/$(TOP)/timing/func/FF/sta.tsv
.PHONY: correlate
correlate: $(BUILD)/final/$(TOP).odb $(BUILD)/final/$(TOP).spef
	SIGNOFF_FACTS=$(SIGNOFF_FACTS) $(PNR) -log $(PNR_DIR)/correlate.log flow/correlate.tcl > /dev/null \
	  || { tail -n 20 $(PNR_DIR)/correlate.log; exit 1; }
	grep -E '^(class|port|internal|largest) ' $(PNR_DIR)/correlate.log

# checks after global placement: constraints, macros and supplies; the router's timer only warns on a
# constraint whose object is not found, so its log is searched for those warnings
SDC_UNMATCHED := \[WARNING STA-[0-9]+\] .*( not found| does nothing)
FLOW_CHECK_LOG ?= $(PNR_DIR)/5_check.log

.PHONY: flow-check check-flow-faults
flow-check:
	@mkdir -p $(dir $(FLOW_CHECK_LOG))
	@CHECK_BANKS=$(NUM_BANKS) $(PNR) -log $(FLOW_CHECK_LOG) flow/5_check.tcl > /dev/null || { grep -E '^check FAIL|^Error' $(FLOW_CHECK_LOG); exit 1; }
	@if grep -E '$(SDC_UNMATCHED)' $(FLOW_CHECK_LOG); then echo "check FAIL constraints: a name in the constraints matches nothing"; exit 1; fi
	@grep '^check PASS' $(FLOW_CHECK_LOG)

$(PNR_DIR)/5_check.md5: flow/5_check.tcl $(PNR_COMMON) $(PNR_DIR)/5_gplace.odb FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PNR_DIR)/5_check.ok: $(PNR_DIR)/5_check.md5
	@$(MAKE) --no-print-directory flow-check
	@touch $@

# each case in tests/cases/flow must fail the checks: a .sed edits a copy of the constraints, a .tcl edits
# the placed design in the check's session
FLOW_FAULTS_DIR := $(BUILD)/checks/faults/flow
FLOW_CASES := $(sort $(wildcard tests/cases/flow/*.sed tests/cases/flow/*.tcl))
flow_expect = $(strip $(if $(findstring unmatched,$(1)),a name in the constraints matches nothing,\
                $(if $(findstring macro-,$(1)),^check FAIL macros,\
                $(if $(findstring supply-,$(1)),^check FAIL supply,^check FAIL constraints))))

check-flow-faults: $(PNR_DIR)/5_gplace.odb
	@failed=0; \
	for case in $(FLOW_CASES); do \
	  name=$$(basename $$case); name=$${name%.*}; dir=$(FLOW_FAULTS_DIR)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  case $$case in \
	  *.sed) cp -r constraints $$dir/; sed -i -f $$case $$dir/constraints/*.sdc; \
	    if diff -rq constraints $$dir/constraints > /dev/null; then \
	      echo "check-flow-faults: FAIL $$name no longer changes the constraints"; failed=$$((failed + 1)); continue; fi; \
	    export CHECK_SDC=$$dir/constraints/func.sdc; unset CHECK_EDIT ;; \
	  *.tcl) export CHECK_EDIT=$$case; unset CHECK_SDC ;; \
	  esac; \
	  case $$name in unmatched*) pattern="$(call flow_expect,unmatched)" ;; macro-*) pattern="$(call flow_expect,macro-)" ;; \
	    supply-*) pattern="$(call flow_expect,supply-)" ;; *) pattern="$(call flow_expect,other)" ;; esac; \
	  CHECK_REPORTS=$$dir scripts/expect_failure.sh flow/$$name $$dir/make.log "$$pattern" \
	    $(MAKE) --no-print-directory flow-check FLOW_CHECK_LOG=$$dir/5_check.log || failed=$$((failed + 1)); \
	done; \
	echo "check-flow-faults: $$failed failed"; [ $$failed -eq 0 ]

# netlist of the last stage that CI runs, proved equal to the RTL
$(PNR_DIR)/5_gplace.v: $(PNR_DIR)/5_gplace.odb flow/write_netlist.tcl
	$(PNR) -log $(PNR_DIR)/5_gplace_netlist.log flow/write_netlist.tcl > /dev/null

.PHONY: equiv-placed
equiv-placed: $(PNR_DIR)/5_gplace.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$<
