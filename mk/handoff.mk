# ============================================================================
# handoff.mk    Views of the hardened block for chip integration
# ============================================================================

HANDOFF_DIR      ?= $(BUILD)/handoff
HANDOFF_WORK     ?= $(BUILD)/handoff_work
HANDOFF_RUN      ?= unrecorded
HANDOFF_THREADS  ?= 2
HANDOFF_CORNERS  := SS TT FF

# The final files are named with "/." in their path, so that make does not
# match them to their own stage rules. Those rules refresh the content stamps
# of every earlier stage and could run the flow again. The handoff reads the
# files as they stand, and a missing one stops make.
HANDOFF_FROM     := $(BUILD)/.
HANDOFF_TOP_ODB  := $(HANDOFF_FROM)/trf_top/final/trf_top.odb
HANDOFF_TOP_DEF  := $(HANDOFF_FROM)/trf_top/final/trf_top.def
HANDOFF_PART_ODB := $(HANDOFF_FROM)/trf_part/eco/trf_part.odb
HANDOFF_PARTS    := $(HANDOFF_FROM)/trf_part/abstract_final

HANDOFF_ENV = FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)

.PHONY: handoff handoff-check handoff-check-selftest

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

# Each delivered copy as FILE=SOURCE, relative to the handoff folder
HANDOFF_COPIES := \
  gds/trf_top.gds=$(HANDOFF_FROM)/trf_top/final/trf_top.gds \
  gds/trf_part.gds=$(HANDOFF_FROM)/trf_part/eco/trf_part.gds \
  netlist/trf_top.v=$(HANDOFF_FROM)/trf_top/final/trf_top.v \
  netlist/trf_part.v=$(HANDOFF_FROM)/trf_part/eco/trf_part.v \
  lef/trf_part.lef=$(HANDOFF_PARTS)/trf_part.lef \
  $(foreach corner,$(HANDOFF_CORNERS),lib/trf_part_$(corner).lib=$(HANDOFF_PARTS)/trf_part_$(corner).lib) \
  $(foreach sdc,trf_top_func trf_top_shift trf_part_func trf_part_shift,sdc/$(sdc).sdc=constraints/$(sdc).sdc) \
  $(foreach view,trf_sensor.lef trf_sensor_ss.lib trf_sensor_tt.lib trf_sensor_ff.lib trf_sensor_model.sv,sensor/$(view)=views/$(view)) \
  sensor/trf_sensor.sv=rtl/trf_sensor.sv

handoff_file   = $(HANDOFF_DIR)/$(firstword $(subst =, ,$(1)))
handoff_source = $(lastword $(subst =, ,$(1)))

define handoff_copy
$(call handoff_file,$(1)): $(call handoff_source,$(1))
	@mkdir -p $$(@D)
	@cp $$< $$@
endef
$(foreach copy,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(copy))))

# ----------------------------------------------------------------------------
# Abstract, timing models and parasitics
# ----------------------------------------------------------------------------

HANDOFF_TOP_LEF  := $(HANDOFF_DIR)/lef/trf_top.lef
HANDOFF_TOP_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/trf_top_$(corner).lib)
HANDOFF_ARRIVALS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/trf_top_$(corner).clock)
HANDOFF_SPEFS    := $(foreach level,trf_top trf_part,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(level)_$(corner).spef))

$(HANDOFF_TOP_LEF): $(HANDOFF_TOP_ODB) flow/handoff/top_abstract.tcl flow/common/platform.tcl
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: top abstract"
	@$(HANDOFF_ENV) TOP_ODB=$(HANDOFF_TOP_ODB) $(OPENROAD) flow/handoff/top_abstract.tcl \
	  > $(HANDOFF_WORK)/top_abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/top_abstract.log; exit 1; }
	@grep "^top_abstract:" $(HANDOFF_WORK)/top_abstract.log

# One corner a session, which writes the model, its mean clock arrivals and
# the parasitics
$(HANDOFF_DIR)/lib/trf_top_%.lib $(HANDOFF_DIR)/lib/trf_top_%.clock $(HANDOFF_DIR)/spef/trf_top_%.spef: $(HANDOFF_TOP_ODB) $(HANDOFF_PARTS)/trf_part_%.lib \
    flow/handoff/top_views.tcl flow/trf_part/annotation.tcl flow/common/platform.tcl constraints/trf_top_func.sdc $(wildcard views/trf_sensor_*.lib)
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: top timing model and parasitics $*"
	@$(HANDOFF_ENV) CORNER=$* TOP_ODB=$(HANDOFF_TOP_ODB) TOP_SDC=constraints/trf_top_func.sdc \
	  PART_VIEWS=$(HANDOFF_PARTS) SENSOR_VIEWS=views $(OPENROAD) flow/handoff/top_views.tcl \
	  > $(HANDOFF_WORK)/top_views_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/top_views_$*.log; exit 1; }
	@grep "^top_views:\|^worst slack" $(HANDOFF_WORK)/top_views_$*.log

$(HANDOFF_DIR)/spef/trf_part_%.spef: $(HANDOFF_PART_ODB) flow/handoff/part_spef.tcl flow/common/platform.tcl
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: partition parasitics $*"
	@$(HANDOFF_ENV) CORNER=$* PART_ODB=$(HANDOFF_PART_ODB) $(OPENROAD) flow/handoff/part_spef.tcl \
	  > $(HANDOFF_WORK)/part_spef_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/part_spef_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

HANDOFF_MADE := \
  lef/trf_top.lef=$(HANDOFF_TOP_ODB):flow/handoff/top_abstract.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),lib/trf_top_$(corner).lib=$(HANDOFF_TOP_ODB):flow/handoff/top_views.tcl:CORNER=$(corner)) \
  $(foreach corner,$(HANDOFF_CORNERS),lib/trf_top_$(corner).clock=$(HANDOFF_TOP_ODB):flow/handoff/top_views.tcl:CORNER=$(corner)) \
  $(foreach corner,$(HANDOFF_CORNERS),spef/trf_top_$(corner).spef=$(HANDOFF_TOP_ODB):flow/handoff/top_views.tcl:CORNER=$(corner)) \
  $(foreach corner,$(HANDOFF_CORNERS),spef/trf_part_$(corner).spef=$(HANDOFF_PART_ODB):flow/handoff/part_spef.tcl:CORNER=$(corner))

HANDOFF_FILES := $(foreach copy,$(HANDOFF_COPIES),$(call handoff_file,$(copy))) \
                 $(HANDOFF_TOP_LEF) $(HANDOFF_TOP_LIBS) $(HANDOFF_ARRIVALS) $(HANDOFF_SPEFS)

# Outputs that make would rebuild from the final databases, as LATER,EARLIER.
# Since the handoff does not run their rules, a stale one stops it.
HANDOFF_ORDER := \
  $(HANDOFF_FROM)/trf_top/final/trf_top.gds,$(HANDOFF_TOP_DEF) \
  $(HANDOFF_FROM)/trf_part/eco/trf_part.gds,$(HANDOFF_FROM)/trf_part/eco/trf_part.def \
  $(foreach view,trf_part.lef trf_part_SS.lib trf_part_TT.lib trf_part_FF.lib,$(HANDOFF_PARTS)/$(view),$(HANDOFF_PART_ODB))

# Rewritten on every run, since the commit and the run name can change
# while the files do not
$(HANDOFF_DIR)/manifest.json: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	@for pair in $(HANDOFF_ORDER); do \
	  test "$${pair%%,*}" -nt "$${pair##*,}" \
	    || { echo "handoff: $${pair%%,*} is older than $${pair##*,}"; exit 1; }; \
	done
	@python3 scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --run "$(HANDOFF_RUN)" \
	  $(HANDOFF_COPIES) $(HANDOFF_MADE)

handoff: $(HANDOFF_DIR)/manifest.json

# ----------------------------------------------------------------------------
# View consistency
# ----------------------------------------------------------------------------

HANDOFF_CHECK = python3 scripts/check_handoff.py --handoff $(HANDOFF_DIR) \
                --def $(HANDOFF_TOP_DEF) --sdc constraints/trf_top_func.sdc

handoff-check: handoff
	@$(HANDOFF_CHECK)

# Copies with a LEF pin dropped, an SS setup and an SS clock-to-output arc
# past their budgets, and the SS mean arrivals missing or garbled must each
# fail. A copy with an output arc just inside its budget must not.
handoff-check-selftest: handoff
	@$(HANDOFF_CHECK) --selftest $(HANDOFF_WORK)/selftest
