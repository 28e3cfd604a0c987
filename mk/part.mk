# ============================================================================
# part.mk    Bank partition trf_part, synthesis to placement
# ============================================================================

PART_BUILD     := $(BUILD)/trf_part
PART_JSON      := designs/trf_part.json
PART_RTL       := $(call design_files,$(PART_JSON))
PART_SDC       := constraints/trf_part_func.sdc
export PART_BUILD

PART_SYNTH     := $(PART_BUILD)/synth/trf_part.v
PART_FLOORPLAN := $(PART_BUILD)/floorplan/trf_part.odb
PART_PDN       := $(PART_BUILD)/pdn/trf_part.odb
PART_PLACE     := $(PART_BUILD)/place/trf_part.odb
PART_CI        := $(PART_BUILD)/ci/trf_part.odb
PART_ABSTRACT  := $(PART_BUILD)/abstract/trf_part.lef
PART_IR        := $(PART_BUILD)/ir/VDD.rpt

.PHONY: part-synth part-floorplan part-place part-abstract part-ir part-ci part-early \
        check-floorplan check-floorplan-selftest

part-synth:     $(PART_SYNTH)
part-floorplan: $(PART_PDN)
part-place:     $(PART_PLACE)
part-abstract:  $(PART_ABSTRACT)
part-ir:        $(PART_IR)

# Run one stage script with its log, and show the log's end on failure
#   $(call part_stage,SCRIPT,STAGE)
define part_stage
	@mkdir -p $(PART_BUILD)/$(2)
	@echo "part: $(2) ($(1))"
	@$(OPENROAD) $(1) > $(PART_BUILD)/$(2)/$(2).log 2>&1 \
	  || { tail -30 $(PART_BUILD)/$(2)/$(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,$(PART_BUILD)/synth/inputs.sha,\
  syn/synth.tcl flow/common/platform.tcl $(PART_JSON) $(PART_RTL),VT_LIST=$(VT_LIST)))

$(PART_SYNTH): $(PART_BUILD)/synth/inputs.sha
	@echo "part: synth"
	@LEVEL=trf_part OUT_DIR=$(PART_BUILD)/synth SYNTH_FILES="$(PART_RTL)" \
	  SYNTH_BLACKBOXES="" CLOCK_PS=1111 \
	  $(YOSYS) -c syn/synth.tcl > $(PART_BUILD)/synth/synth.log 2>&1 \
	  || { tail -30 $(PART_BUILD)/synth/synth.log; exit 1; }
	@grep "^synth:" $(PART_BUILD)/synth/synth.log

# ----------------------------------------------------------------------------
# Floorplan and power grid
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,$(PART_BUILD)/floorplan/inputs.sha,\
  flow/trf_part/floorplan.tcl flow/trf_part/scan_swap.tcl $(FLOW_COMMON) $(PART_SYNTH),VT_LIST=$(VT_LIST)))

$(PART_FLOORPLAN): $(PART_BUILD)/floorplan/inputs.sha
	$(call part_stage,flow/trf_part/floorplan.tcl,floorplan)
	@grep "^floorplan:" $(PART_BUILD)/floorplan/floorplan.log

$(eval $(call content_stamp,$(PART_BUILD)/pdn/inputs.sha,\
  flow/trf_part/pdn.tcl $(FLOW_COMMON) $(PART_FLOORPLAN),))

$(PART_PDN): $(PART_BUILD)/pdn/inputs.sha
	$(call part_stage,flow/trf_part/pdn.tcl,pdn)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,$(PART_BUILD)/place/inputs.sha,\
  flow/trf_part/place.tcl $(FLOW_COMMON) $(PART_SDC) $(PART_PDN),))

$(PART_PLACE): $(PART_BUILD)/place/inputs.sha
	$(call part_stage,flow/trf_part/place.tcl,place)
	@cat $(PART_BUILD)/place/wns.rpt

# ----------------------------------------------------------------------------
# Abstract and timing views
# ----------------------------------------------------------------------------

# Each corner's Liberty view is written in a session of its own
$(eval $(call content_stamp,$(PART_BUILD)/abstract/inputs.sha,\
  flow/trf_part/abstract.tcl $(FLOW_COMMON) $(PART_SDC) $(PART_PLACE),))

$(PART_ABSTRACT): $(PART_BUILD)/abstract/inputs.sha
	@mkdir -p $(PART_BUILD)/abstract
	@for corner in SS TT FF; do \
	  echo "part: abstract $$corner"; \
	  CORNER=$$corner $(OPENROAD) flow/trf_part/abstract.tcl \
	    > $(PART_BUILD)/abstract/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(PART_BUILD)/abstract/abstract_$$corner.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Static drop estimate at the typical corner, as sign-off measures it
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,$(PART_BUILD)/ir/inputs.sha,\
  flow/trf_part/ir.tcl $(FLOW_COMMON) $(PART_SDC) $(PART_PLACE),))

$(PART_IR): $(PART_BUILD)/ir/inputs.sha
	@mkdir -p $(PART_BUILD)/ir
	@echo "part: ir"
	@CORNER=TT $(OPENROAD) flow/trf_part/ir.tcl > $(PART_BUILD)/ir/ir.log 2>&1 \
	  || { tail -30 $(PART_BUILD)/ir/ir.log; exit 1; }
	@grep -h "Percentage drop" $(PART_BUILD)/ir/VDD.rpt $(PART_BUILD)/ir/VSS.rpt

# ----------------------------------------------------------------------------
# CI path and checks
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,$(PART_BUILD)/ci/inputs.sha,\
  flow/trf_part/ci.tcl $(FLOW_COMMON) $(PART_SDC) constraints/trf_part_shift.sdc $(PART_PDN),))

# The shift session checks that mode's SDC alone, the func session places
$(PART_CI): $(PART_BUILD)/ci/inputs.sha
	@mkdir -p $(PART_BUILD)/ci
	@echo "part: ci shift"
	@CI_MODE=shift $(OPENROAD) flow/trf_part/ci.tcl > $(PART_BUILD)/ci/shift.log 2>&1 \
	  || { grep -E "^(FAIL|ci:)" $(PART_BUILD)/ci/shift.log; tail -5 $(PART_BUILD)/ci/shift.log; exit 1; }
	@echo "part: ci func"
	@CI_MODE=func $(OPENROAD) flow/trf_part/ci.tcl > $(PART_BUILD)/ci/func.log 2>&1 \
	  || { grep -E "^(FAIL|ci:)" $(PART_BUILD)/ci/func.log; tail -5 $(PART_BUILD)/ci/func.log; exit 1; }
	@grep -h "^ci:" $(PART_BUILD)/ci/shift.log $(PART_BUILD)/ci/func.log

part-ci: $(PART_CI) check-floorplan

part-early: $(PART_PLACE)
	signoff run signoff/trf_part.toml --early $(PART_PLACE) --out $(BUILD)/h5/early

check-floorplan: $(PART_CI)
	@CHECK_DB=$(PART_CI) $(OPENROAD) scripts/check_floorplan.tcl

# The placed DEF must pass, and the same DEF with opnd_a_data[0] moved to
# the north edge must fail on that pin
check-floorplan-selftest: $(PART_CI)
	@mkdir -p $(PART_BUILD)/selftest
	@CHECK_DEF=$(PART_BUILD)/ci/trf_part.def $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(PART_BUILD)/selftest/good.log 2>&1 \
	  || { cat $(PART_BUILD)/selftest/good.log; exit 1; }
	@awk '/^DIEAREA/ { top = $$8 } \
	  /^ *- opnd_a_data\[0\] / { moving = 1 } \
	  moving && /PLACED|FIXED/ { $$0 = "        + " $$2 " ( " $$4 " " top - 150 " ) S ;"; moving = 0 } \
	  { print }' $(PART_BUILD)/ci/trf_part.def > $(PART_BUILD)/selftest/bad.def
	@if CHECK_DEF=$(PART_BUILD)/selftest/bad.def $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(PART_BUILD)/selftest/bad.log 2>&1; then \
	  echo "check-floorplan-selftest: the moved pin was not caught"; exit 1; \
	fi
	@grep "FAIL.*opnd_a_data\[0\]" $(PART_BUILD)/selftest/bad.log
	@echo "check-floorplan-selftest: PASS, the moved pin failed the check"
