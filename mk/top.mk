# ============================================================================
# top.mk    Top level trf_top, synthesis to placement
# ============================================================================

TOP_BUILD       := $(BUILD)/trf_top
TOP_THREADS     ?= 10
TOP_RTL         := $(call design_files,design.json)
TOP_SDC         := constraints/trf_top_func.sdc
TOP_PART_LEF    ?= $(PART_BUILD)/abstract_final/trf_part.lef
TOP_PART_LIB    ?= $(PART_BUILD)/abstract_final/trf_part_SS.lib
TOP_SENSOR_LEF  ?= views/trf_sensor.lef
TOP_SENSOR_LIB  ?= views/trf_sensor_ss.lib

TOP_SYNTH       := $(TOP_BUILD)/synth/trf_top.v
TOP_FLOORPLAN   := $(TOP_BUILD)/floorplan/floorplan.odb
TOP_PDN         := $(TOP_BUILD)/floorplan/trf_top.odb
TOP_PLACE       := $(TOP_BUILD)/place/trf_top.odb
TOP_VIEWS       := $(TOP_PART_LEF) $(TOP_PART_LIB) $(TOP_SENSOR_LEF) $(TOP_SENSOR_LIB)

TOP_ENV = FLOW_THREADS=$(TOP_THREADS) TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) \
          PART_LEF=$(TOP_PART_LEF) PART_LIB=$(TOP_PART_LIB) \
          SENSOR_LEF=$(TOP_SENSOR_LEF) SENSOR_LIB=$(TOP_SENSOR_LIB) \
          PART_CLOCKS=$(PART_BUILD)/clock_report

.PHONY: top-synth top-floorplan top-place top-ir top-check-floorplan top-check-floorplan-fails

top-synth:     $(TOP_SYNTH)
top-floorplan: $(TOP_PDN)
top-place:     $(TOP_PLACE)

# Run one top stage script with its log, and show the log's end on failure
#   $(call top_stage,SCRIPT,STAGE,LOG)
define top_stage
	@mkdir -p $(TOP_BUILD)/$(2)
	@echo "top: $(3) ($(1))"
	@$(TOP_ENV) $(OPENROAD) $(1) > $(TOP_BUILD)/$(2)/$(3).log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/$(2)/$(3).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The partitions and the sensor stay black boxes. Yosys writes the
# partition's local parameters on its black-box instances, which the netlist
# readers of OpenROAD and sign-off reject, so they are removed.
$(eval $(call content_stamp,$(TOP_BUILD)/synth/inputs.sha,\
  syn/synth.tcl flow/common/platform.tcl design.json $(TOP_RTL),VT_LIST=$(VT_LIST)))

$(TOP_SYNTH): $(TOP_BUILD)/synth/inputs.sha
	@echo "top: synth"
	@LEVEL=trf_top OUT_DIR=$(TOP_BUILD)/synth SYNTH_FILES="$(TOP_RTL)" \
	  SYNTH_BLACKBOXES="trf_part trf_sensor" CLOCK_PS=1111 \
	  $(YOSYS) -c syn/synth.tcl > $(TOP_BUILD)/synth/synth.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/synth/synth.log; exit 1; }
	@sed -E -i '/^  trf_part #\($$/,/^  \) u_part[0-9] \($$/{/^  trf_part #\($$/d;/^    \./d;s/^  \) (u_part[0-9]) \($$/  trf_part \1 (/}' $@
	@grep -o "synth: trf_top has .*" $(TOP_BUILD)/synth/synth.log

# ----------------------------------------------------------------------------
# Floorplan and power grid
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,$(TOP_BUILD)/floorplan/inputs.sha,\
  flow/trf_top/open.tcl flow/trf_top/floorplan.tcl flow/trf_part/scan_swap.tcl \
  $(FLOW_COMMON) $(TOP_SDC) $(TOP_SYNTH) $(TOP_VIEWS),$(TOP_ENV) VT_LIST=$(VT_LIST)))

$(TOP_FLOORPLAN): $(TOP_BUILD)/floorplan/inputs.sha $(TOP_PART_LEF)
	$(call top_stage,flow/trf_top/floorplan.tcl,floorplan,floorplan)
	@grep "^outline" $(TOP_BUILD)/floorplan/floorplan.log

$(eval $(call content_stamp,$(TOP_BUILD)/floorplan/pdn_inputs.sha,\
  flow/trf_top/open.tcl flow/trf_top/pdn.tcl flow/trf_top/comb_stacks.tcl $(FLOW_COMMON) $(TOP_FLOORPLAN),$(TOP_ENV)))

$(TOP_PDN): $(TOP_BUILD)/floorplan/pdn_inputs.sha
	$(call top_stage,flow/trf_top/pdn.tcl,floorplan,pdn)
	@grep "PSM-0040" $(TOP_BUILD)/floorplan/pdn.log

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,$(TOP_BUILD)/place/inputs.sha,\
  flow/trf_top/open.tcl flow/trf_top/place.tcl $(FLOW_COMMON) $(TOP_SDC) $(TOP_PDN) \
  $(PART_BUILD)/clock_report/clock_SS.rpt,$(TOP_ENV)))

$(TOP_PLACE): $(TOP_BUILD)/place/inputs.sha
	$(call top_stage,flow/trf_top/place.tcl,place,place)
	@grep "^place:" $(TOP_BUILD)/place/place.log

# ----------------------------------------------------------------------------
# Static drop estimate at TT
# ----------------------------------------------------------------------------

TOP_IR := $(TOP_BUILD)/ir/VDD.rpt

$(eval $(call content_stamp,$(TOP_BUILD)/ir/inputs.sha,\
  flow/trf_top/open.tcl flow/trf_top/ir.tcl $(FLOW_COMMON) $(TOP_SDC) $(TOP_PLACE),$(TOP_ENV)))

$(TOP_IR): $(TOP_BUILD)/ir/inputs.sha
	@mkdir -p $(TOP_BUILD)/ir
	@echo "top: ir (flow/trf_top/ir.tcl)"
	@CORNER=TT $(TOP_ENV) $(OPENROAD) flow/trf_top/ir.tcl > $(TOP_BUILD)/ir/ir.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/ir/ir.log; exit 1; }
	@grep -h "Percentage drop" $(TOP_BUILD)/ir/VDD.rpt $(TOP_BUILD)/ir/VSS.rpt
	@grep "^ir:" $(TOP_BUILD)/ir/ir.log

top-ir: $(TOP_IR)

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

top-check-floorplan: $(TOP_PDN)
	@CHECK_ODB=$(TOP_PDN) $(OPENROAD) scripts/check_top_floorplan

# The check must fail on a copy of the floorplan with u_part2 unmirrored
# and the notch open on M3.
top-check-floorplan-fails: $(TOP_PDN)
	@mkdir -p $(TOP_BUILD)/check
	@CHECK_ODB=$(TOP_PDN) CHECK_BAD=$(TOP_BUILD)/check/bad.odb \
	  $(OPENROAD) scripts/break_top_floorplan.tcl > $(TOP_BUILD)/check/break.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/check/break.log; exit 1; }
	@if CHECK_ODB=$(TOP_BUILD)/check/bad.odb $(OPENROAD) scripts/check_top_floorplan \
	    > $(TOP_BUILD)/check/bad.log 2>&1; then \
	  echo "top-check-floorplan-fails: the broken floorplan passed"; exit 1; \
	fi
	@grep "^FAIL" $(TOP_BUILD)/check/bad.log
	@grep -q "FAIL u_part2 is R0" $(TOP_BUILD)/check/bad.log
	@grep -q "FAIL notch not blocked on M3" $(TOP_BUILD)/check/bad.log
	@echo "top-check-floorplan-fails: PASS, the broken floorplan failed the check"
