# ============================================================================
# Makefile
# Build of the xdp_encoder block
# ============================================================================

.DEFAULT_GOAL := place

include tools/synth.mk
include tools/pnr.mk

# ---------------------------------------------------------------- layout
DESIGN    := $(DESIGN_TOP)
PNR_DIR   ?= $(BLOCK_DIR)
NETLIST   ?= $(SYNTH_NETLIST)
SDC_FILES ?= constraints/func.sdc
DONT_USE  ?= $(CELL_DONT_USE)
OPENROAD  ?= openroad
FLOW_DIR  ?= flow

export DESIGN NETLIST SDC_FILES DONT_USE
export BUILD_DIR := $(PNR_DIR)

FLOORPLAN_INPUTS := $(NETLIST) $(SDC_FILES) $(DONT_USE) $(addprefix $(FLOW_DIR)/,setup.tcl scan.tcl floorplan.tcl)
PDN_INPUTS       := $(PNR_DIR)/floorplan/$(DESIGN).odb $(addprefix $(FLOW_DIR)/,setup.tcl pdn.tcl)
PLACE_INPUTS     := $(PNR_DIR)/pdn/$(DESIGN).odb $(SDC_FILES) $(DONT_USE) $(addprefix $(FLOW_DIR)/,setup.tcl scan.tcl place.tcl)
GROUTE_INPUTS    := $(PNR_DIR)/place/$(DESIGN).odb $(SDC_FILES) $(addprefix $(FLOW_DIR)/,setup.tcl groute.tcl)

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
$(eval $(call layout_stage,groute,$(GROUTE_INPUTS)))

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------- checks
.PHONY: check-floorplan early picture

check-floorplan: $(PNR_DIR)/place/$(DESIGN).odb
	CHECK_STAGE=floorplan $(OPENROAD) -no_init -no_splash -exit -threads 2 scripts/check_floorplan.tcl
	CHECK_STAGE=place $(OPENROAD) -no_init -no_splash -exit -threads 2 scripts/check_floorplan.tcl

early: $(PNR_DIR)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(PNR_DIR)/place/$(DESIGN).def

# Pictures of the placed and globally routed layout, and the overflow map,
# in $(PNR_DIR)/pictures
picture: $(PNR_DIR)/groute/$(DESIGN).odb
	for stage in place groute; do \
	    PICTURE_STAGE=$$stage QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/picture.py || exit 1; \
	done
