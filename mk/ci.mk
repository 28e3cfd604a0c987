# ============================================================================
# ci.mk    Continuous integration checks
# ============================================================================

.PHONY: ci test

# Each step runs even when an earlier one failed, and the summary counts both.
ci test:
	bash scripts/ci.sh $(THREADS)
