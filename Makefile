# ============================================================================
# Makefile
# Build of the xdp_encoder block
# ============================================================================

.DEFAULT_GOAL := place

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk

# ---------------------------------------------------------------- layout
DESIGN    := $(DESIGN_TOP)
PNR_DIR   ?= $(BLOCK_DIR)
NETLIST   ?= $(SYNTH_NETLIST)
SDC_FILES ?= constraints/func.sdc
SCAN_SDC_FILES ?= constraints/scan.sdc
DONT_USE  ?= $(CELL_DONT_USE)
OPENROAD  ?= openroad
FLOW_DIR  ?= flow

# Detailed routing starts from a global route whose overflow against the
# adjusted capacity is at most this many tracks. The global route of layout
# run 33 ends 4 tracks over on four edges with free tracks, at the west
# mouth of the horizontal channel beside bank column 1, where the
# negotiation stalls. Three changes of the placement there left more
# (runs/33-final-layout.rst). The allowance is an open item in
# signoff/pending.
ROUTE_OVERFLOW_ALLOWED ?= 4
export ROUTE_OVERFLOW_ALLOWED

# The hold ECO reads sign-off's parasitics of the routed stage when given
# their folder, and extracts its own otherwise.
ECO_PARASITICS ?=

export DESIGN NETLIST SDC_FILES SCAN_SDC_FILES DONT_USE ECO_PARASITICS
export BUILD_DIR := $(PNR_DIR)

FLOORPLAN_INPUTS := $(NETLIST) $(SDC_FILES) $(DONT_USE) $(addprefix $(FLOW_DIR)/,setup.tcl scan.tcl floorplan.tcl)
PDN_INPUTS       := $(PNR_DIR)/floorplan/$(DESIGN).odb $(addprefix $(FLOW_DIR)/,setup.tcl pdn.tcl)
PLACE_INPUTS     := $(PNR_DIR)/pdn/$(DESIGN).odb $(SDC_FILES) $(DONT_USE) $(addprefix $(FLOW_DIR)/,setup.tcl scan.tcl place.tcl)
CTS_INPUTS       := $(PNR_DIR)/place/$(DESIGN).odb $(SDC_FILES) $(SCAN_SDC_FILES) $(DONT_USE) $(PNR_HOOK_FILES) $(addprefix $(FLOW_DIR)/,setup.tcl clocks.tcl cts.tcl)
GROUTE_INPUTS    := $(PNR_DIR)/cts/$(DESIGN).odb $(SDC_FILES) $(DONT_USE) $(PNR_HOOK_FILES) $(addprefix $(FLOW_DIR)/,setup.tcl groute.tcl)
ROUTE_INPUTS     := $(PNR_DIR)/groute/$(DESIGN).odb $(SDC_FILES) $(addprefix $(FLOW_DIR)/,setup.tcl route.tcl)
ECO_INPUTS       := $(PNR_DIR)/route/$(DESIGN).odb $(SDC_FILES) $(SCAN_SDC_FILES) $(DONT_USE) $(PNR_HOOK_FILES) $(addprefix $(FLOW_DIR)/,setup.tcl eco.tcl) \
                    $(if $(ECO_PARASITICS),$(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef)

# A stage runs again only when the content of its inputs changes. Its stamp
# holds their checksums and is rewritten only when they differ.
define layout_stage
$(PNR_DIR)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_DIR)/$(1)/$(DESIGN).odb: $(PNR_DIR)/$(1)/inputs.sha256
	rm -f $$@ $$(@D)/$(DESIGN).def
	$$(PNR) $(FLOW_DIR)/$(1).tcl

.PHONY: $(1)
$(1): $(PNR_DIR)/$(1)/$(DESIGN).odb
endef

$(eval $(call layout_stage,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call layout_stage,pdn,$(PDN_INPUTS)))
$(eval $(call layout_stage,place,$(PLACE_INPUTS)))
$(eval $(call layout_stage,cts,$(CTS_INPUTS)))
$(eval $(call layout_stage,groute,$(GROUTE_INPUTS)))
$(eval $(call layout_stage,route,$(ROUTE_INPUTS)))
$(eval $(call layout_stage,eco,$(ECO_INPUTS)))

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------- final views
# The routed DEF and netlist, and the GDS streamed from them with the kit's
# cell layouts. The memories have no layout and stay black boxes.
FINAL_DIR   := $(PNR_DIR)/final
FINAL_STAGE ?= eco
KLAYOUT     ?= klayout

$(FINAL_DIR)/$(DESIGN).gds: $(PNR_DIR)/$(FINAL_STAGE)/$(DESIGN).odb flow/gds.py
	mkdir -p $(@D)
	cp $(PNR_DIR)/$(FINAL_STAGE)/$(DESIGN).def $(PNR_DIR)/$(FINAL_STAGE)/$(DESIGN).v $(@D)/
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd def_path=$(@D)/$(DESIGN).def -rd gds_path=$@ \
	    -rd top_name=$(DESIGN) -r flow/gds.py > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; rm -f $@; exit 1; }
	tail -1 $(@D)/gds.log

.PHONY: finish
finish: $(FINAL_DIR)/$(DESIGN).gds

# ---------------------------------------------------------------- hand-off views
# Every view of the routed block that integration receives, in
# $(VIEWS_DIR). The Liberty models are written one corner a session, and
# the SS session also writes the LEF abstract, both netlists and the block's
# constraints. The abstract, the models and the pin order are committed in
# views/, and sign-off's rebuilt check compares them with these.
VIEW_STAGE   ?= $(FINAL_STAGE)
VIEW_CORNERS := SS TT FF
VIEWS_DIR    := $(PNR_DIR)/views
VIEW_INPUTS  := $(PNR_DIR)/$(VIEW_STAGE)/$(DESIGN).odb $(PNR_DIR)/$(VIEW_STAGE)/$(DESIGN).spef \
                $(SDC_FILES) flow/views.tcl flow/setup.tcl
SS_VIEWS     := $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .v _phys.v .sdc)
HANDOFF      := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) $(SS_VIEWS) \
                $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .spef .pins) \
                $(VIEWS_DIR)/approved_cells.txt $(VIEWS_DIR)/excluded_cells.tsv

$(VIEWS_DIR)/inputs.sha256: $(VIEW_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(VIEW_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/inputs.sha256
	VIEW_CORNER=$* VIEW_STAGE=$(VIEW_STAGE) $(PNR_SCRIPT) flow/views.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -5 $(@D)/$*.log; rm -f $@; exit 1; }
	tail -1 $(@D)/$*.log

$(SS_VIEWS): $(VIEWS_DIR)/$(DESIGN)_SS.lib

$(PNR_DIR)/$(VIEW_STAGE)/$(DESIGN).spef: $(PNR_DIR)/$(VIEW_STAGE)/$(DESIGN).odb
	test -f $@

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).gds
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).spef: $(VIEWS_DIR)/inputs.sha256
	cp $(PNR_DIR)/$(VIEW_STAGE)/$(DESIGN).spef $@

$(VIEWS_DIR)/$(DESIGN).pins: $(FINAL_DIR)/$(DESIGN).gds scripts/pin_order.py
	python3 scripts/pin_order.py $(FINAL_DIR)/$(DESIGN).def $@

$(VIEWS_DIR)/approved_cells.txt $(VIEWS_DIR)/excluded_cells.tsv: $(VIEWS_DIR)/%: $(CELL_APPROVED)
	@mkdir -p $(@D)
	cp $(CELL_DIR)/$* $@

.PHONY: views
views: $(HANDOFF)

# The committed views from the last build, after a change of the layout
.PHONY: commit-views
commit-views: views
	mkdir -p views
	cp $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).pins \
	   $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) views/

# ---------------------------------------------------------------- abstract timing
# Each port group's worst slack at SS and FF, once with the block's timing
# model in a top of its own and once flat with sign-off's extraction, which
# a whole sign-off run leaves in its folder.
ABSTRACT_DIR     := $(PNR_DIR)/abstract_timing
ABSTRACT_CORNERS := SS FF
SIGNOFF_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics

.PHONY: abstract-timing
abstract-timing: views
	mkdir -p $(ABSTRACT_DIR)
	for corner in $(ABSTRACT_CORNERS); do \
	    test -f $(SIGNOFF_SPEF_DIR)/$$corner.spef || { echo "abstract-timing: no $(SIGNOFF_SPEF_DIR)/$$corner.spef"; exit 1; }; \
	    for view in flat abstract; do \
	        HARNESS_CORNER=$$corner HARNESS_VIEW=$$view HARNESS_DIR=$(ABSTRACT_DIR) HARNESS_VIEWS=$(VIEWS_DIR) \
	        HARNESS_SPEF=$(SIGNOFF_SPEF_DIR)/$$corner.spef $(PNR_SCRIPT) scripts/abstract_timing.tcl \
	            > $(ABSTRACT_DIR)/$${view}_$$corner.log 2>&1 || { tail -5 $(ABSTRACT_DIR)/$${view}_$$corner.log; exit 1; }; \
	        tail -1 $(ABSTRACT_DIR)/$${view}_$$corner.log; \
	    done; \
	    cat $(ABSTRACT_DIR)/compare_$$corner.txt; \
	done

# ---------------------------------------------------------------- checks
.PHONY: check-floorplan check-final check-layout-cells clock-report early picture

check-floorplan: $(PNR_DIR)/place/$(DESIGN).odb
	CHECK_STAGE=floorplan $(OPENROAD) -no_init -no_splash -exit -threads 2 scripts/check_floorplan.tcl
	CHECK_STAGE=place $(OPENROAD) -no_init -no_splash -exit -threads 2 scripts/check_floorplan.tcl

# The routed layout against the same targets, with the SLVT share
check-final: $(FINAL_DIR)/$(DESIGN).gds
	CHECK_STAGE=final $(OPENROAD) -no_init -no_splash -exit -threads 2 scripts/check_floorplan.tcl

# Every netlist and DEF that the flow writes
LAYOUT_CELL_FILES = $(SYNTH_NETLIST) $(PNR_DIR)/place/$(DESIGN).v \
                    $(foreach stage,floorplan pdn place cts groute route eco,$(PNR_DIR)/$(stage)/$(DESIGN).def) \
                    $(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).def

check-layout-cells: $(FINAL_DIR)/$(DESIGN).gds
	$(MAKE) --no-print-directory check-cells CHECK_CELLS_FILES="$(LAYOUT_CELL_FILES)"

# Skew and insertion delay at the port registers and at the memories
CLOCK_STAGE ?= $(FINAL_STAGE)
clock-report: $(PNR_DIR)/$(CLOCK_STAGE)/$(DESIGN).odb
	CLOCK_STAGE=$(CLOCK_STAGE) $(PNR_SCRIPT) scripts/clock_report.tcl

early: $(PNR_DIR)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(PNR_DIR)/place/$(DESIGN).def

# Pictures of the placed, globally routed and final layout, and the
# overflow map, in $(PNR_DIR)/pictures. The placed picture is the one the
# documents show: the routed drawing is too dense to read.
PICTURE_DOC      := doc/layout.png
PICTURE_DOC_SIZE := 300000

picture: $(FINAL_DIR)/$(DESIGN).gds
	for stage in place groute final; do \
	    PICTURE_STAGE=$$stage QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r scripts/picture.py || exit 1; \
	done
	test $$(stat -c %s $(PNR_DIR)/pictures/place_layout.png) -lt $(PICTURE_DOC_SIZE) \
	    || { echo "picture: place_layout.png is not under $(PICTURE_DOC_SIZE) bytes"; exit 1; }
	cp $(PNR_DIR)/pictures/place_layout.png $(PICTURE_DOC)

# ---------------------------------------------------------------- sign-off of release 1.0
# Release 1.0's database before the ECOs, with its own configuration. The
# delivered design's sign-off is make signoff, below the ECOs. The whole
# sign-off run goes in the background with its own log, while the
# project's checks run beside it. Each check is run even when one fails.
# The checks judge the layout that finish left and never rebuild a stage,
# since a changed input would otherwise start the flow under the running
# sign-off.
SIGNOFF_LOG    := $(PNR_DIR)/signoff.log
# --record writes the run's figures to runs/signoff.csv, for a run whose
# figures are to be committed
SIGNOFF_FLAGS  ?=
PROJECT_CHECKS := check-layout-cells scan-shift xcheck check-floorplan check-final clock-report
CHECK_AS_BUILT := $(addprefix -o ,$(SYNTH_NETLIST) $(CELL_APPROVED) \
                    $(foreach stage,floorplan pdn place cts groute route eco,$(PNR_DIR)/$(stage)/$(DESIGN).odb) \
                    $(FINAL_DIR)/$(DESIGN).gds)

.PHONY: base-signoff
base-signoff: finish views
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) > $(SIGNOFF_LOG) 2>&1 & signoff_pid=$$!; \
	failed=""; \
	for check in $(PROJECT_CHECKS); do \
	    $(MAKE) --no-print-directory $(CHECK_AS_BUILT) $$check SCAN_NETLIST=$(FINAL_DIR)/$(DESIGN).v \
	        > $(PNR_DIR)/$$check.log 2>&1 || failed="$$failed $$check"; \
	done; \
	wait $$signoff_pid; signoff_status=$$?; \
	tail -3 $(SIGNOFF_LOG); \
	if [ -n "$$failed" ]; then echo "project checks failed:$$failed"; fi; \
	test $$signoff_status -eq 0 -a -z "$$failed"

# Verdict and failing items of the last whole run, for the README
SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json

.PHONY: signoff-summary
signoff-summary:
	python3 scripts/signoff_summary.py $(SIGNOFF_REPORT) signoff/pending runs/signoff.rst

# ---------------------------------------------------------------- continuous integration
.PHONY: ci
ci:
	bash scripts/ci.sh

# ---------------------------------------------------------------- revision 2
# Release 1.1 is a functional ECO on the routed database of release 1.0.
# The released RTL, bench and scripts stay as they are, so every target
# above still builds release 1.0. The RTL and bench of revision 2 are the
# released files with the patches of eco/rev2 applied to a copy, which is
# synthesized again. The gates that drive the changed registers are then
# copied from that netlist into the released database by eco/functional.tcl.
REV2_DIR      := build/rev2
REV2_SRC      := $(REV2_DIR)/src
REV2_PATCHES  := eco/rev2/rtl.patch eco/rev2/bench.patch
RELEASE_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
REV2_SOURCES  := $(RELEASE_RTL) $(wildcard tb/*.sv tb/models/*.sv tests/cases/*.svh)
REV2_RTL      := $(addprefix $(REV2_SRC)/,$(RELEASE_RTL))
REV2_NETLIST  := $(REV2_DIR)/synth/$(DESIGN).v
REV2_PATCH    := $(REV2_DIR)/patch/patch.tcl
REV2_DB       := $(REV2_DIR)/rev2/$(DESIGN).odb
REV2_GDS      := $(REV2_DIR)/final/$(DESIGN).gds
RELEASE_DB    := $(BLOCK_DIR)/eco/$(DESIGN).odb

# Endpoints whose logic the RTL patch changes: the read data register, which
# gains PENDING_LEVEL and the new ID, and the peak register behind it
REV2_ENDPOINTS := 'u_regs.rdata[[]*' 'u_regs.pending_peak*'

$(REV2_SRC)/inputs.sha256: $(REV2_SOURCES) $(REV2_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(REV2_SOURCES) $(REV2_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REV2_SRC)/applied: $(REV2_SRC)/inputs.sha256
	rm -rf $(REV2_SRC)/rtl $(REV2_SRC)/tb $(REV2_SRC)/tests
	mkdir -p $(REV2_SRC)/tests
	cp -r rtl tb $(REV2_SRC)/
	cp -r tests/cases $(REV2_SRC)/tests/
	for patch in $(REV2_PATCHES); do patch -d $(REV2_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

.PHONY: rev2-sources rev2-synth rev2-patch rev2 rev2-finish rev2-views
rev2-sources: $(REV2_SRC)/applied

# The patched RTL's content, so that a change of the bench alone does not
# synthesize it again
$(REV2_SRC)/rtl.sha256: $(REV2_SRC)/applied
	@sha256sum $(REV2_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The synthesis rule of synth.mk builds it, in a make of its own whose
# SYNTH_DIR is this folder; that make must not see this rule.
ifneq ($(SYNTH_DIR),$(REV2_DIR)/synth)
$(REV2_NETLIST): $(REV2_SRC)/rtl.sha256
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(REV2_DIR)/synth DESIGN_RTL="$(REV2_RTL)"
endif

rev2-synth: $(REV2_NETLIST)

KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
$(REV2_PATCH): $(SYNTH_NETLIST) $(REV2_NETLIST) eco/cone_patch.py
	mkdir -p $(@D)
	python3 eco/cone_patch.py $(SYNTH_NETLIST) $(REV2_NETLIST) \
	    $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,fakeram7_256x256 fakeram7_64x256 fakeram_32x46,$(KIT_LEF)/$(macro).lef) \
	    --endpoint $(REV2_ENDPOINTS) --tcl $@ --report $(@D)/patch.rpt

rev2-patch: $(REV2_PATCH)

ECO_SCRIPTS := eco/functional.tcl $(addprefix $(FLOW_DIR)/,setup.tcl scan.tcl)
REV2_INPUTS := $(RELEASE_DB) $(REV2_PATCH) $(SDC_FILES) $(DONT_USE) $(PNR_HOOK_FILES) $(ECO_HOOK_FILES) \
               $(ECO_SCRIPTS) eco/spare_cells.tcl

$(REV2_DIR)/rev2/inputs.sha256: $(REV2_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(REV2_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REV2_DB): $(REV2_DIR)/rev2/inputs.sha256
	rm -f $@ $(@D)/$(DESIGN).def
	ECO_NAME=rev2 ECO_SPARES=1 START_DB=$(RELEASE_DB) PATCH_TCL=$(REV2_PATCH) BUILD_DIR=$(REV2_DIR) \
	    $(PNR) eco/functional.tcl

rev2: $(REV2_DB)

# The GDS rule above builds it in a make whose PNR_DIR is this folder
ifneq ($(PNR_DIR),$(REV2_DIR))
$(REV2_GDS): $(REV2_DB) flow/gds.py
	$(MAKE) --no-print-directory finish PNR_DIR=$(REV2_DIR) FINAL_STAGE=rev2
endif

rev2-finish: $(REV2_GDS)

rev2-views: $(REV2_GDS)
	$(MAKE) --no-print-directory views PNR_DIR=$(REV2_DIR) FINAL_STAGE=rev2 VIEW_STAGE=rev2

# The views of release 1.1 that differ from release 1.0's: the LEF abstract
# (its obstructions) and the Liberty models. The pin order is release 1.0's,
# which sign-off's rebuilt check compares with the one of the ECO.
.PHONY: rev2-commit-views
rev2-commit-views: rev2-views
	mkdir -p views/rev2
	cp $(REV2_DIR)/views/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(REV2_DIR)/views/$(DESIGN)_$(corner).lib) views/rev2/

# ---------------------------------------------------------------- revision 3
# The repair of revision 3 is a second functional ECO, on the routed
# database of revision 2. Its RTL and bench are the released files with the
# patches of eco/rev2 and then eco/rev3 applied to a copy. eco/cone_match.py
# finds the changed endpoints and the nets that the patch can reuse by
# simulating the routed netlist of revision 2 against the new synthesis,
# and cuts the nets that eco/rev3/cuts.txt names.
REV3_DIR      := build/rev3
REV3_SRC      := $(REV3_DIR)/src
REV3_PATCHES  := $(REV2_PATCHES) eco/rev3/rtl.patch eco/rev3/bench.patch
REV3_SOURCES  := $(REV2_SOURCES)
REV3_RTL      := $(addprefix $(REV3_SRC)/,$(RELEASE_RTL))
REV3_NETLIST  := $(REV3_DIR)/synth/$(DESIGN).v
REV3_PATCH    := $(REV3_DIR)/patch/patch.tcl
REV3_DB       := $(REV3_DIR)/rev3/$(DESIGN).odb
REV3_GDS      := $(REV3_DIR)/final/$(DESIGN).gds
REV2_NETLIST_ROUTED := $(REV2_DIR)/rev2/$(DESIGN).v

$(REV3_SRC)/inputs.sha256: $(REV3_SOURCES) $(REV3_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(REV3_SOURCES) $(REV3_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REV3_SRC)/applied: $(REV3_SRC)/inputs.sha256
	rm -rf $(REV3_SRC)/rtl $(REV3_SRC)/tb $(REV3_SRC)/tests
	mkdir -p $(REV3_SRC)/tests
	cp -r rtl tb $(REV3_SRC)/
	cp -r tests/cases $(REV3_SRC)/tests/
	for patch in $(REV3_PATCHES); do patch -d $(REV3_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

.PHONY: rev3-sources rev3-synth rev3-patch rev3 rev3-finish rev3-views
rev3-sources: $(REV3_SRC)/applied

$(REV3_SRC)/rtl.sha256: $(REV3_SRC)/applied
	@sha256sum $(REV3_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ifneq ($(SYNTH_DIR),$(REV3_DIR)/synth)
$(REV3_NETLIST): $(REV3_SRC)/rtl.sha256
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(REV3_DIR)/synth DESIGN_RTL="$(REV3_RTL)"
endif

rev3-synth: $(REV3_NETLIST)

KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
$(REV3_PATCH): $(REV2_DB) $(REV3_NETLIST) eco/cone_match.py eco/cone_patch.py eco/rev3/cuts.txt
	mkdir -p $(@D)
	python3 eco/cone_match.py $(REV2_NETLIST_ROUTED) $(REV3_NETLIST) \
	    --lef $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	          $(foreach macro,fakeram7_256x256 fakeram7_64x256 fakeram_32x46,$(KIT_LEF)/$(macro).lef) \
	    --liberty $(foreach vt,R L SL,$(foreach group,AO OA SIMPLE INVBUF SEQ, \
	                $(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib*))) \
	    --width 32768 --cut $$(grep -v '^#' eco/rev3/cuts.txt) --tcl $@ --report $(@D)/patch.rpt

rev3-patch: $(REV3_PATCH)

REV3_INPUTS := $(REV2_DB) $(REV3_PATCH) $(SDC_FILES) $(DONT_USE) $(PNR_HOOK_FILES) $(ECO_HOOK_FILES) $(ECO_SCRIPTS)

$(REV3_DIR)/rev3/inputs.sha256: $(REV3_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(REV3_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REV3_DB): $(REV3_DIR)/rev3/inputs.sha256
	rm -f $@ $(@D)/$(DESIGN).def
	ECO_NAME=rev3 ECO_SPARES=0 ECO_LEAF_BUFFERS=1 START_DB=$(REV2_DB) PATCH_TCL=$(REV3_PATCH) BUILD_DIR=$(REV3_DIR) \
	    $(PNR) eco/functional.tcl

rev3: $(REV3_DB)

ifneq ($(PNR_DIR),$(REV3_DIR))
$(REV3_GDS): $(REV3_DB) flow/gds.py
	$(MAKE) --no-print-directory finish PNR_DIR=$(REV3_DIR) FINAL_STAGE=rev3
endif

rev3-finish: $(REV3_GDS)

rev3-views: $(REV3_GDS)
	$(MAKE) --no-print-directory views PNR_DIR=$(REV3_DIR) FINAL_STAGE=rev3 VIEW_STAGE=rev3

.PHONY: rev3-commit-views
rev3-commit-views: rev3-views
	mkdir -p views/rev3
	cp $(REV3_DIR)/views/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(REV3_DIR)/views/$(DESIGN)_$(corner).lib) views/rev3/

# ---------------------------------------------------------------- ECO sign-off
# Sign-off of an ECO configuration in the background, beside the project's
# checks on the ECO database: banned cells in every netlist and DEF of the
# revision, scan shift of the 16 chains on the final netlist, the four-state
# check on the patched RTL and bench, the floorplan check on the ECO stage,
# the final check and the clock report. Like the release's target, the
# checks judge what the build left and rebuild nothing. ECO_REV names the
# revision, and ECO_AS_BUILT the files that make must not rebuild.
ECO_REV         ?= rev3
ECO_DIR          = build/$(ECO_REV)
ECO_SIGNOFF_LOG  = $(ECO_DIR)/signoff.log
ECO_CELL_FILES   = $(ECO_DIR)/synth/$(DESIGN).v $(ECO_DIR)/$(ECO_REV)/$(DESIGN).def $(ECO_DIR)/$(ECO_REV)/$(DESIGN).v \
                   $(ECO_DIR)/final/$(DESIGN).v $(ECO_DIR)/final/$(DESIGN).def
ECO_CHECKS      := eco-check-cells eco-scan-shift eco-xcheck eco-check-floorplan eco-check-final eco-clock-report
REV2_AS_BUILT   := $(SYNTH_NETLIST) $(CELL_APPROVED) $(REV2_SRC)/applied $(REV2_NETLIST) \
                   $(REV2_PATCH) $(RELEASE_DB) $(REV2_DB) $(REV2_GDS)
REV3_AS_BUILT   := $(REV2_AS_BUILT) $(REV3_SRC)/applied $(REV3_NETLIST) $(REV3_PATCH) $(REV3_DB) $(REV3_GDS)
ECO_AS_BUILT    ?= $(REV3_AS_BUILT)

.PHONY: eco-project-checks $(ECO_CHECKS)
eco-check-cells:
	$(MAKE) --no-print-directory check-cells CHECK_CELLS_FILES="$(ECO_CELL_FILES)"

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_DIR)/final/$(DESIGN).v SCAN_DIR=$(ECO_DIR)/scan_shift

eco-xcheck:
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(addprefix $(ECO_DIR)/src/,$(RELEASE_RTL))" \
	    XCHECK_TB=$(ECO_DIR)/src/tb/xdp_xcheck_tb.sv XCHECK_DIR=$(ECO_DIR)/xcheck

eco-check-floorplan:
	BUILD_DIR=$(ECO_DIR) CHECK_STAGE=$(ECO_REV) $(OPENROAD) -no_init -no_splash -exit -threads 2 scripts/check_floorplan.tcl

eco-check-final:
	BUILD_DIR=$(ECO_DIR) CHECK_STAGE=final $(OPENROAD) -no_init -no_splash -exit -threads 2 scripts/check_floorplan.tcl

eco-clock-report:
	BUILD_DIR=$(ECO_DIR) CLOCK_STAGE=$(ECO_REV) $(PNR_SCRIPT) scripts/clock_report.tcl

eco-project-checks:
	failed=""; \
	for check in $(ECO_CHECKS); do \
	    $(MAKE) --no-print-directory $(addprefix -o ,$(ECO_AS_BUILT)) $$check ECO_REV=$(ECO_REV) \
	        > $(ECO_DIR)/$$check.log 2>&1 || failed="$$failed $$check"; \
	    tail -1 $(ECO_DIR)/$$check.log; \
	done; \
	if [ -n "$$failed" ]; then echo "project checks failed:$$failed"; exit 1; fi

# The whole run of one revision: its sign-off configuration in the
# background and the project's checks beside it
.PHONY: eco-signoff-run
eco-signoff-run:
	signoff run signoff/$(DESIGN)_$(ECO_REV).toml $(SIGNOFF_FLAGS) > $(ECO_SIGNOFF_LOG) 2>&1 & signoff_pid=$$!; \
	$(MAKE) --no-print-directory eco-project-checks ECO_REV=$(ECO_REV) ECO_AS_BUILT="$(ECO_AS_BUILT)"; checks_status=$$?; \
	wait $$signoff_pid; signoff_status=$$?; \
	tail -3 $(ECO_SIGNOFF_LOG); \
	test $$signoff_status -eq 0 -a $$checks_status -eq 0

# Release 1.1 as it was signed off: the ECO of revision 2 alone
.PHONY: rev2-signoff
rev2-signoff: rev2-finish rev2-views
	$(MAKE) --no-print-directory eco-signoff-run ECO_REV=rev2 ECO_AS_BUILT="$(REV2_AS_BUILT)"

# The delivered design: release 1.0's build, the ECO of revision 2 and the
# repair of revision 3 on it, from a clean checkout to GDS and views.
# Release 1.1's final DEF is the frozen check's start, so it is built too.
.PHONY: signoff
signoff: rev2-finish rev3-finish rev3-views
	$(MAKE) --no-print-directory eco-signoff-run ECO_REV=rev3 ECO_AS_BUILT="$(REV3_AS_BUILT)"

# Pictures of the ECOs for the README: the patch red, the spare cells blue
.PHONY: rev2-picture rev3-picture
rev2-picture: $(REV2_GDS)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd def_path=$(REV2_DIR)/final/$(DESIGN).def \
	    -rd png_path=doc/rev2_layout.png -r eco/picture.py

rev3-picture: $(REV3_GDS)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd def_path=$(REV3_DIR)/final/$(DESIGN).def \
	    -rd png_path=doc/rev3_layout.png -rd patch_prefix=rev3_ -rd patch_registers=refill_mask_q \
	    -r eco/picture.py
