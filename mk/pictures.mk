# ============================================================================
# pictures.mk    Layout pictures for the README
# ============================================================================

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS  = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
                $(wildcard $(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
                $(PLATFORM_LEF)/fakeregfile_64x64.lef \
                $(TOP_PART_LEF) views/trf_sensor.lef

.PHONY: pictures

# The PNG files under doc/img are generated here and committed
pictures: $(PART_PLACE) $(TOP_PLACE) $(TOP_PART_LEF)
	@mkdir -p $(BUILD)/pictures
	@printf 'read_db %s\nwrite_def %s\n' $(PART_PLACE) $(BUILD)/pictures/trf_part_placed.def > $(BUILD)/pictures/part.tcl
	@printf 'read_db %s\nwrite_def %s\n' $(TOP_PLACE) $(BUILD)/pictures/trf_top_placed.def > $(BUILD)/pictures/top.tcl
	@$(OPENROAD) $(BUILD)/pictures/part.tcl > $(BUILD)/pictures/part.log 2>&1
	@$(OPENROAD) $(BUILD)/pictures/top.tcl > $(BUILD)/pictures/top.log 2>&1
	$(PYTHON_EXE) scripts/layout_png.py $(BUILD)/pictures/trf_part_placed.def doc/img/trf_part_placed.png 480 $(PICTURE_LEFS)
	$(PYTHON_EXE) scripts/layout_png.py $(BUILD)/pictures/trf_top_placed.def doc/img/trf_top_placed.png 800 $(PICTURE_LEFS)
