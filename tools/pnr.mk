# ============================================================================
# pnr.mk
# Place-and-route tool invocation
# ============================================================================

# One layout script per call, run to its end with a fixed thread count. The
# log goes beside the stage's database.
PNR_THREADS ?= 6
PNR          = laypnr -exit -no_splash -threads $(PNR_THREADS) -log $(@D)/pnr.log
PNR_SCRIPT   = laypnr -exit -no_splash -threads $(PNR_THREADS)

# Settings that only laypnr has, sourced by the layout scripts at their hooks
export PNR_HOOKS := $(CURDIR)/tools/hooks
PNR_HOOK_FILES   := tools/hooks/repair.tcl
ECO_HOOK_FILES   := tools/hooks/eco_repair.tcl
