# ============================================================================
# Makefile    Phrae-TRF build, flow and sign-off targets
# ============================================================================

SHELL        := /bin/bash
BUILD        := build
THREADS      ?= 8
export TMPDIR := /tmp

.PHONY: all test signoff clean
all: test

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
