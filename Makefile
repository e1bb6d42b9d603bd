# ==============================================================================
# Makefile
# Stage builds of cfp_chip from the committed sources
# ==============================================================================

BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad
PYTHON    ?= python3

include flow/config.mk

export FLOW_HOME
export FLOW_DIR    := $(CURDIR)/flow
export RESULTS_DIR := $(abspath $(BUILD))/flow/results/$(DESIGN_NAME)
export REPORTS_DIR := $(abspath $(BUILD))/flow/reports/$(DESIGN_NAME)
export LOG_DIR     := $(abspath $(BUILD))/flow/logs/$(DESIGN_NAME)
export OBJECTS_DIR := $(abspath $(BUILD))/flow/objects/$(DESIGN_NAME)
STAMP_DIR          := $(abspath $(BUILD))/flow/stamps

COMMON := flow/config.mk flow/setup.tcl $(SDC_FILE)

# A stage that stops with an error leaves no result that a later make would
# take for a finished one.
.DELETE_ON_ERROR:

.PHONY: all synth floorplan place image image_units image_routed ci check pad_order clean FORCE
all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage's stamp holds the hashes of its inputs and of the stage before it,
# and is rewritten only when that text changes. Stages depend on stamps, so
# they rerun on a change of content, whatever the file dates.
define stamp
$(STAMP_DIR)/$(1).sha: $(3) FORCE
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# design.json also lists the benches, so the stamp takes its source list
# (through VERILOG_FILES) and not the whole file: a new bench run must not
# start the layout again.
$(eval $(call stamp,synth,$(VERILOG_FILES) $(COMMON)))

ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_DIR=$(CURDIR) \
  WORK_HOME=$(abspath $(BUILD))/flow \
  RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(REPORTS_DIR) \
  LOG_DIR=$(LOG_DIR) OBJECTS_DIR=$(OBJECTS_DIR)

$(RESULTS_DIR)/1_2_yosys.v: $(STAMP_DIR)/synth.sha
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR) $(OBJECTS_DIR)
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) synth
	cp $@ $(RESULTS_DIR)/synth.v

synth: $(RESULTS_DIR)/1_2_yosys.v

# ------------------------------------------------------------------------------
# Own stages on saved databases
# ------------------------------------------------------------------------------

# The global placer's result depends on its thread count, and with several
# threads on how the machine schedules them: four placements of one
# database on eight threads gave three different results, and two on one
# thread gave the same (flow run 38). That stage runs on one thread, with
# OpenMP's thread count set to match, so that its result does not depend on
# the machine. The stages after it, up to detailed placement, gave the same
# result on four threads as on eight.
STAGE_THREADS_3_1_global_place := 1

# stage name, script, stage before, its output, this stage's output, and any
# further scripts that the stage sources
define stage
$(eval $(call stamp,$(1),flow/$(2).tcl $(6) $(COMMON),$(STAMP_DIR)/$(3).sha))
$(5): $(STAMP_DIR)/$(1).sha | $(4)
	$(if $(STAGE_THREADS_$(1)),OMP_NUM_THREADS=$(STAGE_THREADS_$(1)) )$(OPENROAD) -exit -no_init \
	  -threads $(or $(STAGE_THREADS_$(1)),$(NUM_CORES)) -log $(LOG_DIR)/$(1).log flow/$(2).tcl
endef

R := $(RESULTS_DIR)
$(eval $(call stage,2_1_floorplan,floorplan,synth,$(R)/1_2_yosys.v,$(R)/2_1_floorplan.odb))
$(eval $(call stage,2_2_scan,scan,2_1_floorplan,$(R)/2_1_floorplan.odb,$(R)/2_2_scan.odb))
$(eval $(call stage,2_3_pads,pads,2_2_scan,$(R)/2_2_scan.odb,$(R)/2_3_pads.odb))
$(eval $(call stage,2_4_macros,macros,2_3_pads,$(R)/2_3_pads.odb,$(R)/2_4_macros.odb))
$(eval $(call stage,2_5_pdn,pdn,2_4_macros,$(R)/2_4_macros.odb,$(R)/2_5_pdn.odb))
$(eval $(call stage,3_1_global_place,global_place,2_5_pdn,$(R)/2_5_pdn.odb,$(R)/3_1_global_place.odb))
$(eval $(call stage,3_2_resize,resize,3_1_scan_stitch,$(R)/3_1_scan_stitch.odb,$(R)/3_2_resize.odb))
$(eval $(call stage,3_3_detail_place,detail_place,3_2_resize,$(R)/3_2_resize.odb,$(R)/3_place.odb))
$(eval $(call stage,3_4_place_report,place_report,3_3_detail_place,$(R)/3_place.odb,$(REPORTS_DIR)/3_place_summary.txt))

floorplan: $(RESULTS_DIR)/2_5_pdn.odb
place: $(REPORTS_DIR)/3_place_summary.txt

# Placed and routed layout pictures, drawn by the GUI without a display
image: $(RESULTS_DIR)/3_place.odb
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=3_place.odb IMAGE_FILE=$(REPORTS_DIR)/placed.png \
	  $(OPENROAD) -gui -no_splash -exit flow/image.tcl

image_units: $(RESULTS_DIR)/3_place.odb
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=3_place.odb IMAGE_FILE=$(REPORTS_DIR)/placed_units.png \
	  $(OPENROAD) -gui -no_splash -exit flow/image_units.tcl

image_routed: $(RESULTS_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=final.odb IMAGE_FILE=$(REPORTS_DIR)/routed.png \
	  $(OPENROAD) -gui -no_splash -exit flow/image.tcl

# ------------------------------------------------------------------------------
# Pad order
# ------------------------------------------------------------------------------

# The committed pad-order file is the copy that the pad stage writes.
pad_order: $(RESULTS_DIR)/2_3_pads.odb
	cp $(RESULTS_DIR)/pad_order.txt flow/pad_order.txt

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check: $(RESULTS_DIR)/3_place.odb
	$(OPENROAD) -python -exit flow/check_floorplan.py $(RESULTS_DIR)/3_place.odb

# The CI flow stops at global placement and the stitched chains. It fails on
# an unconstrained endpoint, an SDC object that matches nothing, an
# unconnected supply, an illegal or misplaced macro, or a pad order that
# differs from the committed one.
ci: $(RESULTS_DIR)/3_1_scan_stitch.odb
	$(OPENROAD) -exit -no_init -log $(LOG_DIR)/ci_checks.log flow/ci_checks.tcl
	$(OPENROAD) -python -exit flow/check_floorplan.py $(RESULTS_DIR)/3_1_scan_stitch.odb
	cmp $(RESULTS_DIR)/pad_order.txt flow/pad_order.txt

clean:
	rm -rf $(BUILD)/flow

# Each stage result's checksum, with the host and the tool versions, for a
# run record; with REFERENCE=FILE (a run record's copy), it fails on the
# first stage whose result differs.
.PHONY: stage_hashes
stage_hashes:
	$(PYTHON) flow/stage_hashes.py --results $(RESULTS_DIR) \
	  --output $(abspath $(BUILD))/stage_hashes.txt $(if $(REFERENCE),--compare $(REFERENCE))

# Scan stitching, the stages after placement and the hand-off views
include flow/backend.mk

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every step runs even when an earlier one fails, so that one run lists every
# miss. The target fails if any step failed.
.PHONY: signoff
signoff: $(RESULTS_DIR)/final.odb
	@status=0; \
	signoff run signoff/cfp_chip.toml -j $(NUM_CORES) --record || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory check || status=1; \
	$(MAKE) --no-print-directory backend_checks || status=1; \
	$(PYTHON) tests/reset_four_state.py || status=1; \
	$(MAKE) --no-print-directory stage_hashes || status=1; \
	exit $$status
