# ============================================================================
# top_back.mk    Top level trf_top, scan stitch to GDS
# ============================================================================

TOP_STITCH        := $(TOP_BUILD)/scan_stitch/trf_top.odb
TOP_CTS           := $(TOP_BUILD)/cts/trf_top.odb
TOP_GROUTE        := $(TOP_BUILD)/groute/trf_top.odb
TOP_ROUTED        := $(TOP_BUILD)/droute/trf_top.odb
TOP_ECO_SPEF      := $(TOP_BUILD)/eco_extract/trf_top.spef
TOP_ECO_PLACED    := $(TOP_BUILD)/eco/trf_top_placed.odb
TOP_ROUTE1        := $(TOP_BUILD)/route1/trf_top.odb
TOP_ECO2_PLACED   := $(TOP_BUILD)/eco2/trf_top_placed.odb
TOP_ROUTE2        := $(TOP_BUILD)/route2/trf_top.odb
TOP_FINAL         := $(TOP_BUILD)/final/trf_top.odb
TOP_GDS           := $(TOP_BUILD)/final/trf_top.gds
TOP_PICTURE       := doc/img/trf_top_routed.png
# The back-end stages leave CPUs 12 to 14 to the partition's sign-off,
# which make signoff runs beside the top's build
TOP_BACK_THREADS  ?= 10
TOP_BACK_CPUS     ?= 0-9
# The routes run alone at the end of a build, on more threads and CPUs
TOP_ROUTE_THREADS ?= 12
TOP_ROUTE_CPUS    ?= 0-11

TOP_BACK_ENV = FLOW_THREADS=$(TOP_BACK_THREADS) TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) \
               TOP_PLACE=$(TOP_PLACE) PART_LEF=$(TOP_PART_LEF) \
               PART_LIB=$(TOP_PART_LIB) \
               SENSOR_LEF=$(TOP_SENSOR_LEF) SENSOR_LIB=$(TOP_SENSOR_LIB) \
               PART_CLOCKS=$(PART_BUILD)/clock_report
TOP_BACK_INPUTS   := flow/trf_top/corners.tcl flow/trf_top/clock_groups.tcl $(FLOW_COMMON) $(TOP_SDC) \
                     $(TOP_PART_LIB) $(PART_BUILD)/clock_report/clock_SS.rpt $(PART_CLOCKS)

.PHONY: top-stitch top-cts top-groute top-droute top-route top-eco-extract top-eco top-route1 top-eco2 top-route2 top-report top-gds top-picture top-final

top-stitch:  $(TOP_STITCH)
top-cts:     $(TOP_CTS)
top-groute:  $(TOP_GROUTE)
top-droute:  $(TOP_ROUTED)
top-route:   $(TOP_FINAL)
top-eco-extract: $(TOP_ECO_SPEF)
top-eco:     $(TOP_ECO_PLACED)
top-route1:  $(TOP_ROUTE1)
top-eco2:    $(TOP_ECO2_PLACED)
top-route2:  $(TOP_ROUTE2)
top-report:  $(TOP_BUILD)/final_report/wns.rpt
top-gds:     $(TOP_GDS)
top-picture: $(TOP_PICTURE)
top-final:   $(TOP_GDS) $(TOP_PICTURE) top-report

# Run one back-end stage on its own CPUs, with its log; SETTINGS are
# environment settings that override those of TOP_BACK_ENV, and CPUS
# another CPU list than TOP_BACK_CPUS
#   $(call top_back_stage,SCRIPT,STAGE[,SETTINGS[,CPUS]])
define top_back_stage
	@mkdir -p $(TOP_BUILD)/$(2)
	@echo "top: $(2) ($(1), CPUs $(or $(4),$(TOP_BACK_CPUS)))"
	@$(TOP_BACK_ENV) $(3) taskset -c $(or $(4),$(TOP_BACK_CPUS)) $(OPENROAD) $(1) > $(TOP_BUILD)/$(2)/$(2).log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/$(2)/$(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,$(TOP_BUILD)/scan_stitch/inputs.sha,\
  flow/trf_top/open.tcl flow/trf_top/scan_stitch.tcl $(FLOW_COMMON) $(TOP_PLACE),$(TOP_ENV)))

$(TOP_STITCH): $(TOP_BUILD)/scan_stitch/inputs.sha
	$(call top_back_stage,flow/trf_top/scan_stitch.tcl,scan_stitch)
	@grep "^scan_stitch:" $(TOP_BUILD)/scan_stitch/scan_stitch.log

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,$(TOP_BUILD)/cts/inputs.sha,\
  flow/trf_top/cts.tcl flow/common/scan_order.tcl flow/common/hold_repair.tcl $(TOP_BACK_INPUTS) $(TOP_STITCH),$(TOP_BACK_ENV)))

$(TOP_CTS): $(TOP_BUILD)/cts/inputs.sha
	$(call top_back_stage,flow/trf_top/cts.tcl,cts)
	@grep "^cts:" $(TOP_BUILD)/cts/cts.log

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,$(TOP_BUILD)/groute/inputs.sha,\
  flow/trf_top/groute.tcl flow/trf_top/clock_ndr.tcl $(TOP_BACK_INPUTS) $(TOP_CTS),$(TOP_BACK_ENV)))

$(TOP_GROUTE): $(TOP_BUILD)/groute/inputs.sha
	$(call top_back_stage,flow/trf_top/groute.tcl,groute)
	@grep "^groute:" $(TOP_BUILD)/groute/groute.log

$(eval $(call content_stamp,$(TOP_BUILD)/droute/inputs.sha,\
  flow/trf_top/droute.tcl $(TOP_BACK_INPUTS) $(TOP_GROUTE),$(TOP_BACK_ENV) TOP_ROUTE_THREADS=$(TOP_ROUTE_THREADS)))

$(TOP_ROUTED): $(TOP_BUILD)/droute/inputs.sha
	$(call top_back_stage,flow/trf_top/droute.tcl,droute,FLOW_THREADS=$(TOP_ROUTE_THREADS),$(TOP_ROUTE_CPUS))
	@grep "^droute:" $(TOP_BUILD)/droute/droute.log

# One eco round and a threshold swap follow the detailed route
# (flow/trf_top/eco_round.tcl). The round extracts its source database and
# chooses clock edits in a session that writes no database (eco_extract),
# repairs clock, setup and hold on that extraction (eco), and routes the
# top again (eco_route), from droute/ into route1/. TOP_ECO_ROUNDS=2 adds
# a second round from route1/ into route2/. The swap stage extracts the
# last round's result and swaps cells between LVT and RVT on its last
# misses into final/, with no route.
#   $(call top_eco_round,ROUND,STAGE,SOURCE,RESULT)
define top_eco_round
$$(eval $$(call content_stamp,$$(TOP_BUILD)/$(2)_extract/inputs.sha,\
  flow/trf_top/eco_extract.tcl flow/trf_top/eco_round.tcl $$(TOP_BACK_INPUTS) $(3),$$(TOP_BACK_ENV) ECO_ROUND=$(1)))

$$(TOP_BUILD)/$(2)_extract/trf_top.spef: $$(TOP_BUILD)/$(2)_extract/inputs.sha
	$$(call top_back_stage,flow/trf_top/eco_extract.tcl,$(2)_extract,ECO_ROUND=$(1))
	@grep "^eco_extract:" $$(TOP_BUILD)/$(2)_extract/$(2)_extract.log

$$(eval $$(call content_stamp,$$(TOP_BUILD)/$(2)/inputs.sha,\
  flow/trf_top/eco.tcl flow/trf_top/eco_round.tcl flow/trf_top/part_margin.tcl flow/common/hold_repair.tcl $$(TOP_BACK_INPUTS) $(3) $$(TOP_BUILD)/$(2)_extract/trf_top.spef,$$(TOP_BACK_ENV) ECO_ROUND=$(1)))

$$(TOP_BUILD)/$(2)/trf_top_placed.odb: $$(TOP_BUILD)/$(2)/inputs.sha
	$$(call top_back_stage,flow/trf_top/eco.tcl,$(2),ECO_ROUND=$(1))
	@grep "^eco:" $$(TOP_BUILD)/$(2)/$(2).log

$$(eval $$(call content_stamp,$$(TOP_BUILD)/$(2)_route/inputs.sha,\
  flow/trf_top/eco_route.tcl flow/trf_top/eco_round.tcl flow/trf_top/comb_stacks.tcl flow/trf_top/clock_ndr.tcl $$(TOP_BACK_INPUTS) $$(TOP_BUILD)/$(2)/trf_top_placed.odb,$$(TOP_BACK_ENV) ECO_ROUND=$(1) TOP_ROUTE_THREADS=$$(TOP_ROUTE_THREADS)))

$(4): $$(TOP_BUILD)/$(2)_route/inputs.sha
	$$(call top_back_stage,flow/trf_top/eco_route.tcl,$(2)_route,ECO_ROUND=$(1) FLOW_THREADS=$$(TOP_ROUTE_THREADS),$$(TOP_ROUTE_CPUS))
	@grep "^eco_route:" $$(TOP_BUILD)/$(2)_route/$(2)_route.log
endef

$(eval $(call top_eco_round,1,eco,$(TOP_ROUTED),$(TOP_ROUTE1)))
$(eval $(call top_eco_round,2,eco2,$(TOP_ROUTE1),$(TOP_ROUTE2)))

# The swap stage takes the last round's result: route1/ by default
TOP_ECO_ROUNDS    ?= 1
TOP_ECO_LAST      := $(TOP_BUILD)/route$(TOP_ECO_ROUNDS)/trf_top.odb

$(eval $(call content_stamp,$(TOP_BUILD)/vt_extract/inputs.sha,\
  flow/trf_top/eco_extract.tcl flow/trf_top/eco_round.tcl $(TOP_BACK_INPUTS) $(TOP_ECO_LAST),$(TOP_BACK_ENV) ECO_ROUND=3 ECO_ROUNDS=$(TOP_ECO_ROUNDS)))

$(TOP_BUILD)/vt_extract/trf_top.spef: $(TOP_BUILD)/vt_extract/inputs.sha
	$(call top_back_stage,flow/trf_top/eco_extract.tcl,vt_extract,ECO_ROUND=3 ECO_ROUNDS=$(TOP_ECO_ROUNDS))
	@grep "^eco_extract:" $(TOP_BUILD)/vt_extract/vt_extract.log

$(eval $(call content_stamp,$(TOP_BUILD)/vt/inputs.sha,\
  flow/trf_top/eco_vt.tcl flow/trf_top/eco_round.tcl flow/trf_top/part_margin.tcl $(TOP_BACK_INPUTS) $(TOP_ECO_LAST) $(TOP_BUILD)/vt_extract/trf_top.spef,$(TOP_BACK_ENV) ECO_ROUNDS=$(TOP_ECO_ROUNDS)))

$(TOP_FINAL): $(TOP_BUILD)/vt/inputs.sha
	$(call top_back_stage,flow/trf_top/eco_vt.tcl,vt,ECO_ROUNDS=$(TOP_ECO_ROUNDS))
	@grep "^eco_vt:" $(TOP_BUILD)/vt/vt.log

# Slack and clocks on extracted parasitics, in a session of their own
$(TOP_BUILD)/final_report/wns.rpt: $(TOP_FINAL) flow/trf_top/final_report.tcl
	$(call top_back_stage,flow/trf_top/final_report.tcl,final_report)
	@grep "^final:" $(TOP_BUILD)/final_report/final_report.log

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,$(TOP_BUILD)/gds/inputs.sha,\
  flow/trf_top/gds.py $(TOP_FINAL) $(TOP_SENSOR_LEF) $(wildcard $(PART_BUILD)/eco/trf_part.gds),VT_LIST=$(VT_LIST)))

$(TOP_GDS): $(TOP_BUILD)/gds/inputs.sha
	@mkdir -p $(TOP_BUILD)/gds
	@echo "top: gds"
	@$(PYTHON_EXE) flow/trf_top/gds.py $(TOP_BUILD)/final/trf_top.def $@ $(TOP_BUILD)/gds \
	  $(TOP_PART_LEF) $(TOP_SENSOR_LEF) $(PART_BUILD)/eco/trf_part.gds \
	  > $(TOP_BUILD)/gds/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds/gds.log; exit 1; }
	@grep "^gds:" $(TOP_BUILD)/gds/gds.log

$(TOP_PICTURE): $(TOP_GDS) scripts/routed_png.py
	@klayout -zz -r scripts/routed_png.py -rd gds=$(TOP_GDS) -rd png=$@ -rd width=900

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

TOP_SCAN_SIM      := $(TOP_BUILD)/scan_sim/pass
TOP_SCAN_CHAINS   := $(TOP_BUILD)/scan_stitch/chains.txt
TOP_SCAN_OPTIONS  := --top trf_top --chain-clock 19=sensor_clk \
                     --lef $(TOP_PART_LEF) --lef $(TOP_SENSOR_LEF)

.PHONY: top-scan-sim top-scan-sim-selftest top-scan-sim-dev

top-scan-sim: $(TOP_SCAN_SIM)

# Shift chains 16 to 19 through a netlist
#   $(call top_scan_shift,NETLIST,WORK)
define top_scan_shift
	@scripts/scan_shift_sim $(1) $(TOP_SCAN_CHAINS) $(2) $(TOP_SCAN_OPTIONS)
endef

# Chain 16 with the SI of its last flop tied low must fail, and only there.
# Exit 1 is the mismatch verdict. Any other exit means the run did not finish.
#   $(call top_scan_broken,NETLIST,WORK)
define top_scan_broken
	@mkdir -p $(2)
	@scripts/scan_shift_sim $(1) $(TOP_SCAN_CHAINS) $(2) $(TOP_SCAN_OPTIONS) --break-chain 16 \
	  > $(2)/selftest.log 2>&1; status=$$?; cat $(2)/selftest.log; \
	failed=$$(sed -n 's/^scan_shift_sim: chain \([0-9]*\) of .*, [1-9][0-9]* mismatches$$/\1/p' $(2)/selftest.log); \
	if [ $$status -ne 1 ] || [ "$$failed" != 16 ]; then \
	  echo "top-scan-sim-selftest: FAIL, exit $$status and failed chains '$$failed' with chain 16 broken"; exit 1; \
	fi
	@echo "top-scan-sim-selftest: PASS, the broken chain 16 failed the simulation and the others passed"
endef

$(eval $(call content_stamp,$(TOP_BUILD)/scan_sim/inputs.sha,\
  scripts/scan_shift_sim views/fakeregfile_64x64.v $(TOP_FINAL) $(TOP_PART_LEF) $(TOP_SENSOR_LEF),VT_LIST=$(VT_LIST)))

$(TOP_SCAN_SIM): $(TOP_BUILD)/scan_sim/inputs.sha
	@echo "top: scan shift simulation"
	$(call top_scan_shift,$(TOP_BUILD)/final/trf_top.v,$(TOP_BUILD)/scan_sim)
	@touch $@

top-scan-sim-selftest: $(TOP_FINAL)
	$(call top_scan_broken,$(TOP_BUILD)/final/trf_top.v,$(TOP_BUILD)/scan_sim_broken)

# Both runs on another netlist, such as one written from the stitch database
#   make top-scan-sim-dev TOP_SCAN_NETLIST=build/trf_top/scan_sim_dev/trf_top.v
top-scan-sim-dev:
	@test -f "$(TOP_SCAN_NETLIST)" || { echo "top-scan-sim-dev: FAIL, no netlist '$(TOP_SCAN_NETLIST)'"; exit 1; }
	$(call top_scan_shift,$(TOP_SCAN_NETLIST),$(TOP_BUILD)/scan_sim_dev/shift)
	$(call top_scan_broken,$(TOP_SCAN_NETLIST),$(TOP_BUILD)/scan_sim_dev/broken)
