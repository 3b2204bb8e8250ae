# ============================================================================
# sim.mk
# Scan shift and four-state simulation rules
# ============================================================================

# ---------------------------------------------------------------------------
# Simulator and models
# ---------------------------------------------------------------------------

POPPY       ?= poppy
PYTHON      ?= python3
SIM_THREADS ?= 3
SIM_SEED    ?= 1
SIM_TIMEOUT ?= 900

DESIGN_TOP ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
DESIGN_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BLOCK_DIR  ?= build/$(DESIGN_TOP)

KIT_VERILOG  := $(FLOW_HOME)/platforms/asap7/verilog
CELL_MODELS  := $(sort $(filter-out %_SEQ_RVT_TT_220101.v,$(wildcard $(KIT_VERILOG)/stdcell/asap7sc7p5t_*.v)))
SEQ_MODEL    := $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
EMPTY_MODEL  := $(KIT_VERILOG)/stdcell/empty.v
UDP_MODEL    := $(KIT_VERILOG)/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
AO_MODEL     := $(KIT_VERILOG)/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
MACRO_MODELS := $(KIT_VERILOG)/fakeram7_256x256.v $(KIT_VERILOG)/fakeram_32x46.v tb/models/fakeram7_64x256.sv

# Specify blocks are left out, since every delay in the kit's models is zero
POPPY_SIM = timeout $(SIM_TIMEOUT) $(POPPY) sim -nospecify --seed $(SIM_SEED) \
            --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

SCAN_NETLIST  ?= $(BLOCK_DIR)/place/$(DESIGN_TOP).v
SCAN_DIR      ?= $(BLOCK_DIR)/scan_shift
SCAN_SELFTEST ?= $(BLOCK_DIR)/scan_shift_selftest

.PHONY: scan-shift scan-shift-run scan-shift-selftest

# Trace and simulation both run and leave their exit codes, so that a
# broken chain is reported by each of them.
scan-shift-run:
	@test -f $(SCAN_NETLIST) || { echo "scan-shift: no netlist $(SCAN_NETLIST)"; exit 1; }
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_shift/trace_chains.py $(SCAN_NETLIST) $(SCAN_DIR) \
	    --models $(CELL_MODELS) $(SEQ_MODEL) $(EMPTY_MODEL) $(MACRO_MODELS) \
	    --delayed-model $(SEQ_MODEL) > $(SCAN_DIR)/trace.log 2>&1; \
	    echo $$? > $(SCAN_DIR)/trace.status
	$(POPPY_SIM) -I $(SCAN_DIR) --top scan_shift_tb \
	    $(addprefix -v ,$(CELL_MODELS) $(SCAN_DIR)/$(notdir $(SEQ_MODEL)) $(EMPTY_MODEL) $(MACRO_MODELS)) \
	    $(SCAN_DIR)/netlist.v scripts/scan_shift/scan_shift_tb.sv > $(SCAN_DIR)/sim.log 2>&1; \
	    echo $$? > $(SCAN_DIR)/sim.status

scan-shift: scan-shift-run
	@grep -E '^(FAIL|problem|trace_chains)' $(SCAN_DIR)/trace.log || tail -5 $(SCAN_DIR)/trace.log
	@grep -E '^(FAIL|ERROR|scan shift)' $(SCAN_DIR)/sim.log || tail -5 $(SCAN_DIR)/sim.log
	@test "$$(cat $(SCAN_DIR)/trace.status)" = 0 || { echo "scan-shift: chain trace failed"; exit 1; }
	@test "$$(cat $(SCAN_DIR)/sim.status)" = 0 || { echo "scan-shift: simulation failed"; exit 1; }
	@grep -qE '^scan shift: [0-9]+ cycles, [0-9]+ passed, 0 failed$$' $(SCAN_DIR)/sim.log \
	    || { echo "scan-shift: no result line in $(SCAN_DIR)/sim.log"; exit 1; }

# Each broken copy must fail on exactly the chains that were broken, in the
# trace and in the simulation, except where its expected list is empty.
scan-shift-selftest:
	@test -f $(SCAN_NETLIST) || { echo "scan-shift-selftest: no netlist $(SCAN_NETLIST)"; exit 1; }
	rm -rf $(SCAN_SELFTEST) && mkdir -p $(SCAN_SELFTEST)
	$(PYTHON) tests/cases/scan_chain_faults.py $(SCAN_NETLIST) $(SCAN_SELFTEST) \
	    --models $(CELL_MODELS) $(SEQ_MODEL) $(EMPTY_MODEL) $(MACRO_MODELS)
	@for case in scan_open scan_crossed scan_no_lockup; do \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift-run \
	        SCAN_NETLIST=$(SCAN_SELFTEST)/$$case.v SCAN_DIR=$(SCAN_SELFTEST)/$$case > /dev/null || exit 1; \
	    for log in trace sim; do \
	        expected=$(SCAN_SELFTEST)/$$case.$$log.expected; \
	        status=$$(cat $(SCAN_SELFTEST)/$$case/$$log.status); \
	        grep -E '^FAIL' $(SCAN_SELFTEST)/$$case/$$log.log | sed "s/^/$$case $$log: /"; \
	        if [ -s $$expected ] && [ "$$status" = 0 ]; then \
	            echo "$$case: $$log passed a broken netlist"; exit 1; fi; \
	        if [ ! -s $$expected ] && [ "$$status" != 0 ]; then \
	            echo "$$case: $$log failed, exit $$status"; exit 1; fi; \
	        grep -oE '^FAIL: chain [0-9]+' $(SCAN_SELFTEST)/$$case/$$log.log | sort -u | diff $$expected - \
	            || { echo "$$case: $$log named other chains than those broken"; exit 1; }; \
	    done; \
	done
	@echo "scan-shift-selftest: every broken chain was named"

# ---------------------------------------------------------------------------
# Four-state check after reset
# ---------------------------------------------------------------------------

XCHECK_RTL      ?= $(DESIGN_RTL)
XCHECK_TB       ?= tb/xdp_xcheck_tb.sv
XCHECK_DIR      ?= $(BLOCK_DIR)/xcheck
XCHECK_SELFTEST ?= $(BLOCK_DIR)/xcheck_selftest

.PHONY: xcheck xcheck-run xcheck-selftest

# The clock gates are the kit's cell, whose latch table stands in the
# INVBUF model file.
xcheck-run:
	rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_RTL) > $(XCHECK_DIR)/files.f
	printf -- '-v %s\n' $(UDP_MODEL) $(AO_MODEL) $(SEQ_MODEL) $(MACRO_MODELS) >> $(XCHECK_DIR)/files.f
	echo $(XCHECK_TB) >> $(XCHECK_DIR)/files.f
	$(POPPY_SIM) -f $(XCHECK_DIR)/files.f --top xdp_xcheck_tb > $(XCHECK_DIR)/sim.log 2>&1; \
	    echo $$? > $(XCHECK_DIR)/sim.status

xcheck: xcheck-run
	@grep -E '^(FAIL|ERROR|ID|xcheck)' $(XCHECK_DIR)/sim.log || tail -5 $(XCHECK_DIR)/sim.log
	@test "$$(cat $(XCHECK_DIR)/sim.status)" = 0 || { echo "xcheck: simulation failed"; exit 1; }
	@grep -qE '^xcheck: [0-9]+ samples of the control outputs, 0 failures$$' $(XCHECK_DIR)/sim.log \
	    || { echo "xcheck: no result line in $(XCHECK_DIR)/sim.log"; exit 1; }

xcheck-selftest:
	rm -rf $(XCHECK_SELFTEST) && mkdir -p $(XCHECK_SELFTEST)
	$(PYTHON) tests/cases/scan_xcheck_unreset.py $(XCHECK_SELFTEST)/rtl $(DESIGN_RTL)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory xcheck-run XCHECK_DIR=$(XCHECK_SELFTEST)/run \
	    XCHECK_RTL="$(addprefix $(XCHECK_SELFTEST)/rtl/,$(notdir $(DESIGN_RTL)))" > /dev/null
	grep -E '^FAIL' $(XCHECK_SELFTEST)/run/sim.log
	test "$$(cat $(XCHECK_SELFTEST)/run/sim.status)" != 0
	grep -q '^FAIL: pr_valid unknown' $(XCHECK_SELFTEST)/run/sim.log
	@echo "xcheck-selftest: the unreset pr_valid was found"
