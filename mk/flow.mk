# seven-layer technology and layout pictures
.PHONY: tech
tech: $(TECH_LEF)

$(TECH_DIR)/derive.md5: flow/derive_tech.py $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/setRC.tcl FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TECH_LEF): $(TECH_DIR)/derive.md5
	python3 flow/derive_tech.py --platform $(PLATFORM_DIR) --out $(TECH_DIR)

%.png: %.def flow/draw.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$@ openroad -no_init -no_splash -exit flow/draw.tcl > $(@:.png=.draw.log) 2>&1

# parasitics as sign-off extracts them, from the DEF with the kit's cut resistances; the router's own
# extraction read about a fifth more capacitance on the same layout and rules
%.spef: %.def flow/extract.tcl flow/settings.tcl $(TECH_LEF)
	EXTRACT_DEF=$< EXTRACT_SPEF=$@.new openroad -no_init -no_splash -threads $(THREADS) -exit flow/extract.tcl \
	  > $(@:.spef=.extract.log) 2>&1 || { tail -n 20 $(@:.spef=.extract.log); exit 1; }
	mv $@.new $@

# GDS of the final layout; the register files have no layout and stay empty cells
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: gds
gds: $(FINAL_DIR)/$(TOP).gds

# $(1) DEF, $(2) GDS
merge_gds = $(PYTHON_EXE) flow/merge_gds.py --def $(1) --top $(TOP) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS)) --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fakeregfile_.*' --out $(2)

$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).def flow/merge_gds.py
	$(call merge_gds,$<,$@)

# sign-off's feed points for static IR drop, from the final layout's M7 straps
.PHONY: bumps
bumps: $(FINAL_DIR)/$(TOP).def flow/bumps.py
	python3 flow/bumps.py $< --config signoff/$(TOP)_banks16.toml
