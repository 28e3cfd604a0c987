# ============================================================================
# part_back.mk    Bank partition trf_part, scan stitch to GDS and sign-off
# ============================================================================

PART_STITCH    := $(PART_BUILD)/scan_stitch/trf_part.odb
PART_CTS       := $(PART_BUILD)/cts/trf_part.odb
PART_GROUTE    := $(PART_BUILD)/groute/trf_part.odb
PART_ROUTED    := $(PART_BUILD)/final/trf_part.odb
PART_FINAL     := $(PART_BUILD)/eco/trf_part.odb
PART_GDS       := $(PART_BUILD)/eco/trf_part.gds
PART_SCAN_SIM  := $(PART_BUILD)/scan_sim/pass
PART_VIEWS     := $(PART_BUILD)/abstract_final/trf_part.lef
PART_CLOCKS    := $(PART_BUILD)/clock_report/clock_FF.rpt
PART_CORNERS   := flow/common/corners.tcl

.PHONY: part-stitch part-cts part-groute part-route part-eco part-gds part-scan-sim \
        part-scan-sim-selftest part-views part-clocks part-final part-signoff

part-stitch:    $(PART_STITCH)
part-cts:       $(PART_CTS)
part-groute:    $(PART_GROUTE)
part-route:     $(PART_ROUTED)
part-eco:       $(PART_FINAL)
part-gds:       $(PART_GDS)
part-scan-sim:  $(PART_SCAN_SIM)
part-views:     $(PART_VIEWS)
part-clocks:    $(PART_CLOCKS)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,$(PART_BUILD)/scan_stitch/inputs.sha,\
  flow/trf_part/scan_stitch.tcl $(FLOW_COMMON) $(PART_PLACE),))

$(PART_STITCH): $(PART_BUILD)/scan_stitch/inputs.sha
	$(call part_stage,flow/trf_part/scan_stitch.tcl,scan_stitch)
	@grep "^scan_stitch:" $(PART_BUILD)/scan_stitch/scan_stitch.log

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,$(PART_BUILD)/cts/inputs.sha,\
  flow/trf_part/cts.tcl flow/common/scan_order.tcl flow/common/hold_repair.tcl $(PART_CORNERS) $(FLOW_COMMON) $(PART_SDC) $(PART_STITCH),))

$(PART_CTS): $(PART_BUILD)/cts/inputs.sha
	$(call part_stage,flow/trf_part/cts.tcl,cts)
	@grep "^cts:" $(PART_BUILD)/cts/cts.log
	@cat $(PART_BUILD)/cts/wns.rpt | grep "^worst\|^tns"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,$(PART_BUILD)/groute/inputs.sha,\
  flow/trf_part/groute.tcl flow/common/hold_repair.tcl $(PART_CORNERS) $(FLOW_COMMON) $(PART_SDC) $(PART_CTS),))

$(PART_GROUTE): $(PART_BUILD)/groute/inputs.sha
	$(call part_stage,flow/trf_part/groute.tcl,groute)
	@grep "^groute:" $(PART_BUILD)/groute/groute.log

$(eval $(call content_stamp,$(PART_BUILD)/droute/inputs.sha,\
  flow/trf_part/droute.tcl $(PART_CORNERS) $(FLOW_COMMON) $(PART_SDC) $(PART_GROUTE),))

# The routed DEF and netlist are written beside the database
$(PART_ROUTED): $(PART_BUILD)/droute/inputs.sha
	$(call part_stage,flow/trf_part/droute.tcl,droute)
	@grep "Total Number of violations\|^worst\|^tns" $(PART_BUILD)/droute/droute.log | tail -4

# ----------------------------------------------------------------------------
# Hold repair on the routed database (ECO); its output is the final layout
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,$(PART_BUILD)/eco/inputs.sha,\
  flow/trf_part/eco.tcl flow/common/hold_repair.tcl $(FLOW_COMMON) $(PART_SDC) $(PART_ROUTED),))

$(PART_FINAL): $(PART_BUILD)/eco/inputs.sha
	$(call part_stage,flow/trf_part/eco.tcl,eco)
	@grep "^eco:" $(PART_BUILD)/eco/eco.log

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,$(PART_BUILD)/gds/inputs.sha,\
  flow/trf_part/gds.py $(PART_FINAL),VT_LIST=$(VT_LIST)))

$(PART_GDS): $(PART_BUILD)/gds/inputs.sha
	@mkdir -p $(PART_BUILD)/gds
	@echo "part: gds"
	@$(PYTHON_EXE) flow/trf_part/gds.py $(PART_BUILD)/eco/trf_part.def $@ \
	  $(PART_BUILD)/gds/klayout.lyt > $(PART_BUILD)/gds/gds.log 2>&1 \
	  || { tail -20 $(PART_BUILD)/gds/gds.log; exit 1; }
	@grep "^gds:" $(PART_BUILD)/gds/gds.log

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,$(PART_BUILD)/scan_sim/inputs.sha,\
  scripts/scan_shift_sim views/fakeregfile_64x64.v $(PART_FINAL),VT_LIST=$(VT_LIST)))

$(PART_SCAN_SIM): $(PART_BUILD)/scan_sim/inputs.sha
	@echo "part: scan shift simulation"
	@scripts/scan_shift_sim $(PART_BUILD)/eco/trf_part.v \
	  $(PART_BUILD)/scan_stitch/chains.txt $(PART_BUILD)/scan_sim
	@touch $@

# Chain 1 with the SI of its last flop tied low must fail
part-scan-sim-selftest: $(PART_FINAL)
	@if scripts/scan_shift_sim $(PART_BUILD)/eco/trf_part.v \
	    $(PART_BUILD)/scan_stitch/chains.txt $(PART_BUILD)/scan_sim_broken --break-chain 1; then \
	  echo "part-scan-sim-selftest: the broken chain was not caught"; exit 1; \
	fi
	@echo "part-scan-sim-selftest: PASS, the broken chain failed the simulation"

# ----------------------------------------------------------------------------
# Abstract and timing views of the routed partition
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,$(PART_BUILD)/abstract_final/inputs.sha,\
  flow/trf_part/abstract_final.tcl flow/trf_part/annotation.tcl $(FLOW_COMMON) $(PART_SDC) $(PART_FINAL),))

$(PART_VIEWS): $(PART_BUILD)/abstract_final/inputs.sha
	@mkdir -p $(PART_BUILD)/abstract_final
	@for corner in SS TT FF; do \
	  echo "part: views $$corner"; \
	  CORNER=$$corner $(OPENROAD) flow/trf_part/abstract_final.tcl \
	    > $(PART_BUILD)/abstract_final/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(PART_BUILD)/abstract_final/abstract_$$corner.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Clock arrivals on extracted parasitics, one corner a session
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,$(PART_BUILD)/clock_report/inputs.sha,\
  flow/trf_part/clock_report.tcl flow/trf_part/annotation.tcl $(FLOW_COMMON) $(PART_SDC) $(PART_FINAL),))

$(PART_CLOCKS): $(PART_BUILD)/clock_report/inputs.sha
	@mkdir -p $(PART_BUILD)/clock_report
	@for corner in SS TT FF; do \
	  CORNER=$$corner $(OPENROAD) flow/trf_part/clock_report.tcl \
	    > $(PART_BUILD)/clock_report/clock_$$corner.log 2>&1 \
	    || { tail -30 $(PART_BUILD)/clock_report/clock_$$corner.log; exit 1; }; \
	  cat $(PART_BUILD)/clock_report/clock_$$corner.rpt; \
	done

# The views and reports of the other corners come with the last one
$(addprefix $(PART_BUILD)/abstract_final/trf_part_,SS.lib TT.lib FF.lib): $(PART_VIEWS)
	@test -f $@
$(addprefix $(PART_BUILD)/clock_report/clock_,SS.rpt TT.rpt): $(PART_CLOCKS)
	@test -f $@

# ----------------------------------------------------------------------------
# Whole partition and sign-off
# ----------------------------------------------------------------------------

part-final: $(PART_GDS) $(PART_SCAN_SIM) $(PART_VIEWS) $(PART_CLOCKS)

part-signoff: part-final
	signoff run signoff/trf_part.toml -j 8 --out $(BUILD)/signoff/trf_part

# ----------------------------------------------------------------------------
# Layout picture of the routed partition
# ----------------------------------------------------------------------------

PART_PICTURE   := doc/img/trf_part_routed.png

.PHONY: part-picture
part-picture: $(PART_GDS) scripts/routed_png.py
	@klayout -zz -r scripts/routed_png.py -rd gds=$(PART_GDS) -rd png=$(PART_PICTURE) -rd width=640
