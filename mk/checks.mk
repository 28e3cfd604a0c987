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

# ----------------------------------------------------------------------------
# Static drop at the sensor's supply pins
# ----------------------------------------------------------------------------

SENSOR_IR      ?= $(BUILD)/signoff/trf_top/ir
SENSOR_TEST    := $(CHECK_BUILD)/sensor_drop_selftest

.PHONY: sensor-drop sensor-drop-selftest

sensor-drop:
	@python3 scripts/sensor_drop.py $(SENSOR_IR)

# A copy of the maps with the sensor's VDD pin 10 mV lower must fail
sensor-drop-selftest:
	@rm -rf $(SENSOR_TEST) && mkdir -p $(SENSOR_TEST)/ir
	@cp $(SENSOR_IR)/VSS.voltage.csv $(SENSOR_TEST)/ir/
	@awk -F, -v OFS=, '$$1 == "u_sensor" && $$2 == "VDD" { $$6 = sprintf("%.6f", $$6 - 0.010) } 1' \
	  $(SENSOR_IR)/VDD.voltage.csv > $(SENSOR_TEST)/ir/VDD.voltage.csv
	@if cmp -s $(SENSOR_IR)/VDD.voltage.csv $(SENSOR_TEST)/ir/VDD.voltage.csv; then \
	  echo "sensor-drop-selftest: the map holds no VDD row of u_sensor to lower"; exit 1; \
	fi
	@python3 scripts/sensor_drop.py $(SENSOR_TEST)/ir > $(SENSOR_TEST)/out.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then \
	  cat $(SENSOR_TEST)/out.log; \
	  echo "sensor-drop-selftest: exit $$status, the lowered pin was not failed on its drop"; exit 1; \
	fi
	@grep "^sensor_drop: FAIL, VDD drop .* over 1%" $(SENSOR_TEST)/out.log
	@echo "sensor-drop-selftest: PASS, the lowered pin failed the check"

# ----------------------------------------------------------------------------
# Nets across the partitions
# ----------------------------------------------------------------------------

.PHONY: top-crossings top-crossings-selftest

top-crossings:
	@mkdir -p $(CHECK_BUILD)
	@CROSSINGS_DB=$(BUILD)/trf_top/final/trf_top.odb $(OPENROAD) scripts/partition_crossings.tcl \
	  2>&1 | tee $(CHECK_BUILD)/crossings.log | grep "^partition_crossings:"
	@grep -q "^partition_crossings: PASS" $(CHECK_BUILD)/crossings.log

# A driver moved from north of the partitions into the south strip must fail
top-crossings-selftest:
	@mkdir -p $(CHECK_BUILD)
	@CROSSINGS_SELFTEST=1 CROSSINGS_DB=$(BUILD)/trf_top/final/trf_top.odb $(OPENROAD) \
	  scripts/partition_crossings.tcl > $(CHECK_BUILD)/crossings_selftest.log 2>&1; true
	@grep "^partition_crossings:" $(CHECK_BUILD)/crossings_selftest.log
	@grep -q "^partition_crossings: FAIL, [1-9][0-9]* nets cross" $(CHECK_BUILD)/crossings_selftest.log \
	  || { echo "top-crossings-selftest: FAIL, the moved driver was not caught"; exit 1; }
	@echo "top-crossings-selftest: PASS, the moved driver failed the check"

# The partition's view sessions must fail without their parasitics read back
.PHONY: annotation-selftest
annotation-selftest: $(PART_FINAL)
	@mkdir -p $(CHECK_BUILD)
	@PART_BUILD=$(PART_BUILD) CORNER=SS $(OPENROAD) scripts/annotation_selftest.tcl \
	  > $(CHECK_BUILD)/annotation_selftest.log 2>&1; true
	@grep "^annotation-selftest:" $(CHECK_BUILD)/annotation_selftest.log
	@grep -q "^annotation-selftest: PASS" $(CHECK_BUILD)/annotation_selftest.log

# ----------------------------------------------------------------------------
# Flat timing across both levels
# ----------------------------------------------------------------------------

# The routed netlists and parasitics of both sign-off runs are used once
# they exist. Until then the placed databases give netlists and estimated
# parasitics, and every figure is marked as an estimate.
FLAT_DIR       := $(BUILD)/flat_timing
FLAT_PART_V    := $(BUILD)/signoff/trf_part/layout/final.v
FLAT_TOP_V     := $(BUILD)/signoff/trf_top/layout/final.v
FLAT_SOURCE    ?= $(if $(and $(wildcard $(FLAT_PART_V)),$(wildcard $(FLAT_TOP_V))),final,estimate)
FLAT_ESTIMATE  := $(FLAT_DIR)/estimate/trf_part.v $(FLAT_DIR)/estimate/trf_top.v
FLAT_JOINED    := $(foreach corner,SS TT FF,$(FLAT_DIR)/$(FLAT_SOURCE)/joined/$(corner).spef)
FLAT_NEEDS     := $(if $(filter estimate,$(FLAT_SOURCE)),$(FLAT_ESTIMATE)) $(FLAT_JOINED)
FLAT_PARTS     := u_part0 u_part1 u_part2 u_part3
SPEF_JOIN      := python3 scripts/spef_join.py --instances $(FLAT_PARTS)

.PHONY: flat-timing flat-timing-selftest spef-join-selftest

$(FLAT_DIR)/estimate/trf_part.v: $(PART_PLACE) scripts/flat_estimate.tcl
	@mkdir -p $(FLAT_DIR)/estimate
	@FLAT_DB=$(PART_PLACE) FLAT_OUT=$(FLAT_DIR)/estimate $(OPENROAD) scripts/flat_estimate.tcl \
	  > $(FLAT_DIR)/estimate/trf_part.log 2>&1 || { tail -20 $(FLAT_DIR)/estimate/trf_part.log; exit 1; }
	@grep "^flat_estimate:" $(FLAT_DIR)/estimate/trf_part.log

$(FLAT_DIR)/estimate/trf_top.v: $(TOP_PLACE) scripts/flat_estimate.tcl
	@mkdir -p $(FLAT_DIR)/estimate
	@FLAT_DB=$(TOP_PLACE) FLAT_OUT=$(FLAT_DIR)/estimate $(OPENROAD) scripts/flat_estimate.tcl \
	  > $(FLAT_DIR)/estimate/trf_top.log 2>&1 || { tail -20 $(FLAT_DIR)/estimate/trf_top.log; exit 1; }
	@grep "^flat_estimate:" $(FLAT_DIR)/estimate/trf_top.log

# The nets across the partition edges, joined into one file per corner
$(FLAT_DIR)/final/joined/%.spef: $(BUILD)/signoff/trf_part/parasitics/%.spef \
    $(BUILD)/signoff/trf_top/parasitics/%.spef scripts/spef_join.py
	@mkdir -p $(@D)
	@$(SPEF_JOIN) --part $(word 1,$^) --top $(word 2,$^) --out $@ > $(@:.spef=.log) 2>&1 \
	  || { cat $(@:.spef=.log); rm -f $@; exit 1; }
	@grep "^spef_join:" $(@:.spef=.log)

$(FLAT_DIR)/estimate/joined/%.spef: $(FLAT_ESTIMATE) scripts/spef_join.py
	@mkdir -p $(@D)
	@$(SPEF_JOIN) --part $(FLAT_DIR)/estimate/trf_part.spef --top $(FLAT_DIR)/estimate/trf_top.spef \
	  --out $@ > $(@:.spef=.log) 2>&1 || { cat $(@:.spef=.log); rm -f $@; exit 1; }
	@grep "^spef_join:" $(@:.spef=.log)

# One corner a session, three sessions at a time
flat-timing: $(FLAT_NEEDS)
	@echo "flat-timing: $(FLAT_SOURCE) netlists and parasitics"
	@for mode in func shift; do \
	  for corner in SS TT FF; do \
	    mkdir -p $(FLAT_DIR)/$(FLAT_SOURCE)/$$mode/$$corner; \
	    FLAT_BUILD=$(BUILD) FLAT_SOURCE=$(FLAT_SOURCE) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	      sta -no_splash -exit scripts/flat_timing.tcl \
	      > $(FLAT_DIR)/$(FLAT_SOURCE)/$$mode/$$corner/sta.log 2>&1 & \
	  done; \
	  wait; \
	done
	@status=0; for mode in func shift; do \
	  for corner in SS TT FF; do \
	    log=$(FLAT_DIR)/$(FLAT_SOURCE)/$$mode/$$corner/sta.log; \
	    grep "^flat_timing:" $$log || { tail -5 $$log; status=1; }; \
	    grep -q "^flat_timing: PASS" $$log || status=1; \
	  done; \
	done; exit $$status

# A copy of the functional SDC with a 500 ps clock must fail at SS
flat-timing-selftest: $(FLAT_NEEDS)
	@mkdir -p $(FLAT_DIR)/selftest
	@sed 's/^create_clock -name clk -period 1111 /create_clock -name clk -period 500 /' \
	  constraints/trf_top_func.sdc > $(FLAT_DIR)/selftest/trf_top_func.sdc
	@grep -q "period 500 " $(FLAT_DIR)/selftest/trf_top_func.sdc
	@if FLAT_BUILD=$(BUILD) FLAT_SOURCE=$(FLAT_SOURCE) FLAT_MODE=func FLAT_CORNER=SS \
	    FLAT_SDC=$(FLAT_DIR)/selftest/trf_top_func.sdc sta -no_splash -exit scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/selftest/sta.log 2>&1; then \
	  grep "^flat_timing:" $(FLAT_DIR)/selftest/sta.log; \
	  echo "flat-timing-selftest: the 500 ps clock passed"; exit 1; \
	fi
	@grep -E "^flat_timing: func SS setup WNS -[0-9]{3}" $(FLAT_DIR)/selftest/sta.log
	@echo "flat-timing-selftest: PASS, the 500 ps clock failed flat timing"

# The hand-written case of tests/cases/spef_join must join and give wire
# delay on both sides of each edge, and fail without its joined file, with
# capacitance in fF in the partition's file, or with a partition port renamed.
JOIN_CASE      := tests/cases/spef_join
JOIN_TEST      := $(CHECK_BUILD)/spef_join_selftest
JOIN_CASE_RUN  := python3 scripts/spef_join.py --top $(JOIN_CASE)/join_top.spef --instances u_part0 u_part1

spef-join-selftest:
	@rm -rf $(JOIN_TEST) && mkdir -p $(JOIN_TEST)
	@$(JOIN_CASE_RUN) --part $(JOIN_CASE)/join_part.spef --out $(JOIN_TEST)/joined.spef \
	  > $(JOIN_TEST)/good.log 2>&1 || { cat $(JOIN_TEST)/good.log; exit 1; }
	@grep "^spef_join: 7 nets joined (4 driven inside a partition, 3 reaching several partitions)" $(JOIN_TEST)/good.log
	@JOIN_SPEF=$(JOIN_TEST)/joined.spef sta -no_splash -exit $(JOIN_CASE)/join_check.tcl \
	  > $(JOIN_TEST)/check.log 2>&1; grep "^join_check:" $(JOIN_TEST)/check.log \
	  || { tail -5 $(JOIN_TEST)/check.log; exit 1; }
	@grep -q "^join_check: PASS" $(JOIN_TEST)/check.log
	@sta -no_splash -exit $(JOIN_CASE)/join_check.tcl > $(JOIN_TEST)/unjoined.log 2>&1; true
	@grep "^join_check: FAIL, 7 drivers are partially unannotated" $(JOIN_TEST)/unjoined.log \
	  || { echo "spef-join-selftest: the split nets were not caught"; tail -5 $(JOIN_TEST)/unjoined.log; exit 1; }
	@sed 's/^\*C_UNIT 1 PF/*C_UNIT 1 FF/' $(JOIN_CASE)/join_part.spef > $(JOIN_TEST)/unit.spef
	@sed 's/din\[1\]/dix[1]/' $(JOIN_CASE)/join_part.spef > $(JOIN_TEST)/port.spef
	@for bad in unit port; do \
	  if $(JOIN_CASE_RUN) --part $(JOIN_TEST)/$$bad.spef --out $(JOIN_TEST)/$$bad.joined.spef \
	      > $(JOIN_TEST)/$$bad.log 2>&1; then \
	    cat $(JOIN_TEST)/$$bad.log; echo "spef-join-selftest: the $$bad case passed"; exit 1; \
	  fi; \
	done
	@grep "^spef_join: FAIL, \*C_UNIT differs" $(JOIN_TEST)/unit.log
	@grep -o "^spef_join: FAIL, pin u_part1:din\[1\] of net link\[1\] is not a port" $(JOIN_TEST)/port.log
	@echo "spef-join-selftest: PASS, the case joined and its bad copies failed"

# ----------------------------------------------------------------------------
# Whole sign-off of both levels
# ----------------------------------------------------------------------------

# The partition is built first, since the top reads its routed views. Its
# sign-off runs beside the top's build, on the CPUs that the top's stages
# leave free (PART_SIGNOFF_CPUS, against TOP_BACK_CPUS and TOP_ROUTE_CPUS),
# and its log is shown once the top is built. Every step runs even when an
# earlier one failed, and the failures close the run. Only SIGNOFF PASS
# counts, as OPEN leaves items on the pending list. The recipe is one shell
# line that calls make, so make -n runs it in full, sign-off included.
TOP_FINAL      := $(BUILD)/trf_top/final/trf_top.odb
TOP_GDS        := $(BUILD)/trf_top/final/trf_top.gds
SIGNOFF_JOBS   ?= 8
PART_SIGNOFF_JOBS ?= 3
PART_SIGNOFF_CPUS ?= 12-14

signoff:
	@mkdir -p $(CHECK_BUILD)
	@failed=""; \
	step() { name=$$1; shift; echo "=== $$name"; "$$@" || failed="$$failed $$name"; }; \
	level() { \
	  signoff run signoff/$$1.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$$1 2>&1 | tee $(CHECK_BUILD)/signoff_$$1.log; \
	  tail -n 1 $(CHECK_BUILD)/signoff_$$1.log | grep -q "^SIGNOFF PASS"; \
	}; \
	step part-build $(MAKE) part-final; \
	echo "=== part-signoff (beside top-build, log $(CHECK_BUILD)/signoff_trf_part.log)"; \
	taskset -c $(PART_SIGNOFF_CPUS) signoff run signoff/trf_part.toml -j $(PART_SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/trf_part > $(CHECK_BUILD)/signoff_trf_part.log 2>&1 & part_job=$$!; \
	step top-build $(MAKE) $(TOP_GDS); \
	wait $$part_job; \
	cat $(CHECK_BUILD)/signoff_trf_part.log; \
	tail -n 1 $(CHECK_BUILD)/signoff_trf_part.log | grep -q "^SIGNOFF PASS" || failed="$$failed part-signoff"; \
	step top-signoff level trf_top; \
	step top-scan-sim $(MAKE) top-scan-sim; \
	step sensor-drop $(MAKE) sensor-drop; \
	step top-crossings $(MAKE) top-crossings; \
	step part-floorplan $(MAKE) check-floorplan; \
	step top-floorplan $(MAKE) top-check-floorplan; \
	step fourstate $(MAKE) fourstate; \
	step slvt $(MAKE) slvt SLVT_INPUTS="$(PART_FINAL) $(TOP_FINAL)"; \
	step flat-timing $(MAKE) flat-timing FLAT_SOURCE=final; \
	step handoff $(MAKE) handoff; \
	echo; \
	if [ -n "$$failed" ]; then echo "signoff: not signed off, failed:$$failed"; exit 1; fi; \
	echo "signoff: both levels SIGNOFF PASS and every own check passed"
