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
