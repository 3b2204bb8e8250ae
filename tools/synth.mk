# ============================================================================
# synth.mk
# Cell list, synthesis and equivalence rules
# ============================================================================

# ---------------------------------------------------------------------------
# Tools and design
# ---------------------------------------------------------------------------

empty :=
space := $(empty) $(empty)
comma := ,

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
TCLSH   ?= tclsh

DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
DESIGN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

NLDM_DIR  ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
BLOCK_DIR ?= build/$(DESIGN_TOP)

# ---------------------------------------------------------------------------
# Cell list
# ---------------------------------------------------------------------------

CELL_DIR      ?= build/cells
CELL_APPROVED := $(CELL_DIR)/approved_cells.txt
CELL_DONT_USE := $(CELL_DIR)/dont_use_cells.txt
CELL_EXCLUDED := $(CELL_DIR)/excluded_cells.tsv

$(CELL_APPROVED) $(CELL_DONT_USE) $(CELL_EXCLUDED) &: scripts/cell_list.tcl
	$(TCLSH) scripts/cell_list.tcl $(CELL_DIR) $(NLDM_DIR)/asap7sc7p5t_*.lib*

.PHONY: cells check-cells cells-selftest
cells: $(CELL_APPROVED)

# Netlists and DEF files to check, the synthesized netlist by default
CHECK_CELLS_FILES ?= $(SYNTH_NETLIST)

check-cells: $(CELL_APPROVED)
	$(TCLSH) scripts/check_cells.tcl -approved $(CELL_APPROVED) $(CHECK_CELLS_FILES)

# Each check must refuse its bad inputs with exit 1 and pass the clean one.
cells-selftest: $(CELL_APPROVED)
	$(TCLSH) scripts/check_cells.tcl -approved $(CELL_APPROVED) tests/cases/cells_clean.v
	$(TCLSH) scripts/check_cells.tcl -approved $(CELL_APPROVED) \
	    tests/cases/cells_banned.v tests/cases/cells_banned.def > $(CELL_DIR)/selftest.out; \
	    test $$? -eq 1
	grep -P '\t' $(CELL_DIR)/selftest.out | diff tests/cases/cells_banned.expected -
	for library in tests/cases/cells_*.lib; do \
	    $(TCLSH) scripts/cell_list.tcl $(CELL_DIR)/selftest $$library; \
	    test $$? -eq 1 || exit 1; \
	done
	@echo "cells-selftest: every bad input was refused"

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_DIR      ?= $(BLOCK_DIR)/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_FLAVOURS ?= R L SL

$(SYNTH_NETLIST): design.json $(DESIGN_RTL) tools/synth.tcl constraints/func.sdc $(CELL_APPROVED)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(DESIGN_TOP) $(SYNTH_DIR) $(CELL_APPROVED) \
	    "$(SYNTH_FLAVOURS)" $(DESIGN_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@if grep -q 'SDC-002' $(SYNTH_DIR)/synth.log; then \
	    grep 'SDC-002' $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; fi
	$(TCLSH) scripts/check_cells.tcl -approved $(CELL_APPROVED) $@ || { rm -f $@; exit 1; }
	tail -10 $(SYNTH_DIR)/cell_report.txt
	grep -E 'FLOW-04[0-6]' $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST)

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with the inputs copied one level below.
EQ_NETLIST   ?= $(SYNTH_NETLIST)
EQ_STAGES    ?= $(SYNTH_DIR)/stages
EQ_NAME      ?= synth
EQ_SCAN      ?= 0
EQ_WALL_S    ?= 3600
EQ_GOLDEN_X  ?= free
EQ_DIR      = $(realpath build)/$(DESIGN_TOP)/equiv/$(EQ_NAME)
EQ_MACROS   = fakeram7_256x256 fakeram7_64x256 fakeram_32x46
EQ_LIBS     = $(foreach flavour,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
                $(wildcard $(NLDM_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*))) \
              $(foreach macro,$(EQ_MACROS),$(NLDM_DIR)/$(macro).lib)

.PHONY: equiv
equiv: $(EQ_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in/lib
	for library in $(EQ_LIBS); do \
	    case $$library in \
	        *.gz) gunzip -c $$library > $(EQ_DIR)/in/lib/$$(basename $$library .gz) ;; \
	        *)    cp $$library $(EQ_DIR)/in/lib/ ;; \
	    esac; \
	done
	$(GATESYN) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQ_LIBS)) \
	    $(if $(filter 1,$(EQ_SCAN)),--remove-port scan_out) \
	    --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(DESIGN_RTL) \
	    > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	if [ $(EQ_SCAN) = 1 ]; then \
	    $(TCLSH) tools/eqcheck/drop_output.tcl scan_out $(EQ_NETLIST) $(EQ_DIR)/in/net.v; \
	else \
	    cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v; \
	fi
	if [ -d $(EQ_STAGES) ]; then cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages; else mkdir $(EQ_DIR)/in/stages; fi
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' \
	    -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(patsubst %,'in/lib/%',$(notdir $(EQ_LIBS:.gz=))))|" \
	    -e 's|@WALL@|$(EQ_WALL_S)|' -e 's|@GOLDEN_X@|$(EQ_GOLDEN_X)|' \
	    tools/eqcheck/job.yaml > $(EQ_DIR)/job.yaml
	if [ $(EQ_SCAN) = 1 ]; then echo 'constants: {scan_en: 0}' >> $(EQ_DIR)/job.yaml; fi
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; tail -5 eqcheck.out; \
	    if [ $$status -ne 0 ]; then echo "equiv: eqcheck exit $$status, not proved"; exit 1; fi
