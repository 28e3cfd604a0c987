# ============================================================================
# checks.mk    Own checks beside sign-off, and the whole sign-off run
# ============================================================================

CHECK_BUILD    := $(BUILD)/checks

.PHONY: fourstate fourstate-selftest slvt slvt-selftest

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

fourstate:
	@python3 scripts/fourstate_sim.py --work $(CHECK_BUILD)/fourstate

# A copy of the operation queue whose credit count keeps no reset must fail
fourstate-selftest:
	@mkdir -p $(CHECK_BUILD)/fourstate_selftest
	@if python3 scripts/fourstate_sim.py --work $(CHECK_BUILD)/fourstate_selftest \
	    --drop-reset rtl/trf_op_queue.sv:held_q > $(CHECK_BUILD)/fourstate_selftest/out.log 2>&1; then \
	  cat $(CHECK_BUILD)/fourstate_selftest/out.log; \
	  echo "fourstate-selftest: the missing reset was not caught"; exit 1; \
	fi
	@grep -m1 "op_ready is x" $(CHECK_BUILD)/fourstate_selftest/out.log
	@echo "fourstate-selftest: PASS, the missing reset failed the simulation"

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

SLVT_INPUTS    ?= $(PART_PLACE) $(TOP_PLACE)

slvt: $(SLVT_INPUTS)
	@mkdir -p $(CHECK_BUILD)/slvt
	@status=0; for input in $(SLVT_INPUTS); do \
	  log=$(CHECK_BUILD)/slvt/$$(basename $$input).log; \
	  SLVT_INPUT=$$input $(OPENROAD) scripts/slvt_share.tcl > $$log 2>&1 || status=1; \
	  grep "^slvt:" $$log || tail -5 $$log; \
	done; exit $$status

# The synthesized partition with every LVT cell swapped to SLVT must fail
slvt-selftest: $(PART_SYNTH)
	@mkdir -p $(CHECK_BUILD)/slvt_selftest
	@sed -E 's/^(\s+[A-Za-z0-9_]+_ASAP7_75t_)L /\1SL /' $(PART_SYNTH) > $(CHECK_BUILD)/slvt_selftest/trf_part.v
	@if SLVT_INPUT=$(CHECK_BUILD)/slvt_selftest/trf_part.v $(OPENROAD) scripts/slvt_share.tcl \
	    > $(CHECK_BUILD)/slvt_selftest/out.log 2>&1; then \
	  cat $(CHECK_BUILD)/slvt_selftest/out.log; \
	  echo "slvt-selftest: the swapped netlist passed"; exit 1; \
	fi
	@grep "^slvt: FAIL.*over 32%" $(CHECK_BUILD)/slvt_selftest/out.log
	@echo "slvt-selftest: PASS, the swapped netlist failed the check"
