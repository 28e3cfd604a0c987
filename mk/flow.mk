# ============================================================================
# flow.mk    Common machinery of the Yosys and OpenROAD flow
# ============================================================================

FLOW_THREADS   ?= 6
YOSYS          ?= yosys
OPENROAD       ?= openroad -no_splash -exit
export FLOW_THREADS

FLOW_COMMON    := flow/common/platform.tcl flow/common/open.tcl flow/common/procs.tcl \
                  flow/common/settings.tcl

# RTL file list of a design file
design_files    = $(shell python3 -c 'import json; print(*json.load(open("$(1)"))["files"])')

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on a stamp that holds the hash of its inputs and settings.
# The stamp is rewritten only when the hash changes, so a stage reruns when
# an input's content changes and not when only its date does.
#   $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.next
	@if cmp -s $$@.next $$@; then rm $$@.next; else mv $$@.next $$@; echo "stamp: $$@ changed"; fi
endef

.PHONY: FORCE
FORCE:

# A stage that fails leaves no output behind for the next make to trust
.DELETE_ON_ERROR:
