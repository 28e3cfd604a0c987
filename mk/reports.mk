# ============================================================================
# reports.mk    Buffer classes of both levels
# ============================================================================

CLASS_BUILD    := $(BUILD)/hold_classes
CLASS_ENV       = PART_LIB=$(TOP_PART_LIB) SENSOR_LIB=$(TOP_SENSOR_LIB) FLOW_THREADS=4

.PHONY: hold-classes

# Hold, port and repair buffers of each final database by the paths they
# serve, at FF on sign-off's extraction, and the hold need of each tree
# stage before repair. Both sign-off runs must have written their FF
# parasitics first.
#   $(call hold_classes,LEVEL,DATABASE,SPEF,WORK)
define hold_classes
	@mkdir -p $(CLASS_BUILD)/$(4)
	@$(CLASS_ENV) CLASS_LEVEL=$(1) CLASS_DB=$(2) $(if $(3),CLASS_SPEF=$(3)) CLASS_OUT=$(CLASS_BUILD)/$(4) \
	  $(OPENROAD) scripts/hold_classes.tcl > $(CLASS_BUILD)/$(4).log 2>&1 \
	  || { tail -20 $(CLASS_BUILD)/$(4).log; exit 1; }
	@echo "hold-classes: $(CLASS_BUILD)/$(4)/classes.txt and needs.txt"
endef

hold-classes:
	$(call hold_classes,trf_part,$(PART_FINAL),$(BUILD)/signoff/trf_part/parasitics/FF.spef,part_final)
	$(call hold_classes,trf_part,$(PART_BUILD)/cts/tree.odb,,part_tree)
	$(call hold_classes,trf_top,$(TOP_FINAL),$(BUILD)/signoff/trf_top/parasitics/FF.spef,top_final)
	$(call hold_classes,trf_top,$(TOP_BUILD)/cts/tree.odb,,top_tree)
