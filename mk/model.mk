# ============================================================================
# model.mk    Murphi protocol models, run outside CI
# ============================================================================

MODEL_DIR      := $(BUILD)/model
MODEL_THREADS  ?= 2
MODEL_TIMEOUT  ?= 300
MODEL_CFLAGS   := -O2 -mcx16

.PHONY: model model-tools

model-tools:
	@command -v rumur >/dev/null || { echo "model: rumur not installed (apt-get install -y rumur)"; exit 1; }
	@command -v cc >/dev/null || { echo "model: no C compiler"; exit 1; }
	@mkdir -p $(MODEL_DIR)

# ----------------------------------------------------------------------------
# One checker run
# ----------------------------------------------------------------------------

# $(1) model, $(2) VARIANT, $(3) expected error text, or "pass". A fault
# variant must fail with its own error, so that a check which has stopped
# biting is noticed. A time-out fails either way.

define model_run
model: $(MODEL_DIR)/$(1)_v$(2).done

$(MODEL_DIR)/$(1)_v$(2).done: model/$(1).m | model-tools
	sed 's/^\(  VARIANT *: \)0;/\1$(2);/' $$< > $(MODEL_DIR)/$(1)_v$(2).m
	rumur --threads $(MODEL_THREADS) $(MODEL_DIR)/$(1)_v$(2).m -o $(MODEL_DIR)/$(1)_v$(2).c
	cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1)_v$(2) $(MODEL_DIR)/$(1)_v$(2).c -lpthread
	status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1)_v$(2) > $(MODEL_DIR)/$(1)_v$(2).log 2>&1 || status=$$$$?; \
	tail -4 $(MODEL_DIR)/$(1)_v$(2).log; \
	if [ $$$$status -eq 124 ]; then echo "model $(1) variant $(2): timed out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ "$(3)" = pass ]; then \
	  [ $$$$status -eq 0 ] && grep -q "No error found" $(MODEL_DIR)/$(1)_v$(2).log \
	    || { echo "model $(1): FAILED, see $(MODEL_DIR)/$(1)_v$(2).log"; exit 1; }; \
	else \
	  [ $$$$status -ne 0 ] && grep -qF "$(3)" $(MODEL_DIR)/$(1)_v$(2).log \
	    || { echo "model $(1) variant $(2): expected error '$(3)' not found"; exit 1; }; \
	fi
	echo "model $(1) variant $(2): $(3) as expected"
	touch $$@
endef

# ----------------------------------------------------------------------------
# Row streams
# ----------------------------------------------------------------------------

$(eval $(call model_run,trf_streams,0,pass))
$(eval $(call model_run,trf_streams,1,load row accepted with no LOAD waiting))
$(eval $(call model_run,trf_streams,2,orphan result matched to a STEP))
$(eval $(call model_run,trf_streams,3,FIFO overflow))

# ----------------------------------------------------------------------------
# Rename and copy-on-write pipeline
# ----------------------------------------------------------------------------

$(eval $(call model_run,trf_rename_pipe,0,pass))
$(eval $(call model_run,trf_rename_pipe,1,port A read returned the wrong write))
$(eval $(call model_run,trf_rename_pipe,2,port A read returned the wrong write))
$(eval $(call model_run,trf_rename_pipe,3,deadlock))
