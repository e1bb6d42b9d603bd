# ==============================================================================
# backend.mk
# Stages after detailed placement, hand-off views and own checks
# ==============================================================================

# Included at the end of the root Makefile, whose stage and stamp templates,
# directories and stamps these rules reuse.

# ------------------------------------------------------------------------------
# Stage settings
# ------------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the clock tree as well. These flags take
# the place of CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE, which the tree command
# never reads when it is called with flags.
export CTS_ARGS          = -sink_clustering_enable \
                           -sink_clustering_size 8 \
                           -sink_clustering_max_diameter 60 \
                           -distance_between_buffers 300 \
                           -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
                           -root_buf sg13g2_buf_16 \
                           -apply_ndr none

# Detailed routing starts only within this many ns of setup closure. The
# floor stands at 3 ns while the receive inputs, whose pads line the west
# side beside the frame-store stack, and the paths that go round the macro
# rows miss by up to 2.5 ns at global route (run 16); sign-off still holds
# setup to zero.
export ROUTE_SETUP_FLOOR ?= 3.0
export ROUTE_GLOBAL_ONLY ?= 0

# The detailed router stops after this many iterations. In run 16 it stood at
# about 500 violations from the eighth iteration on, with iterations of up to
# 18 minutes, and would have run on to its default of 64.
export ROUTE_END_ITERATION ?= 8

# Detailed routing also starts with at most this global-route overflow. The
# global router counts Metal4 as closed over the frame-store macros, whose
# Metal4 is open over about a third of their width, and the 97 nets that it
# still routes across them (1,498 units of overflow on the first database)
# are left to the detailed router there.
export ROUTE_MAX_OVERFLOW ?= 2000

export HANDOFF_DIR := $(abspath $(BUILD))/handoff
export PYTHON_EXE  ?= python3
export KLAYOUT     ?= klayout

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(eval $(call stage,3_1_scan_stitch,scan_stitch,3_1_global_place,$(R)/3_1_global_place.odb,$(R)/3_1_scan_stitch.odb))
$(eval $(call stage,4_cts,cts,3_3_detail_place,$(R)/3_place.odb,$(R)/4_cts.odb,flow/cts_link.tcl))
$(eval $(call stage,5_route,route,4_cts,$(R)/4_cts.odb,$(R)/5_route.odb,flow/antenna_local.tcl))

# Global route alone, to judge a change before the long detailed route.
$(R)/5_1_grt.odb: $(STAMP_DIR)/5_route.sha | $(R)/4_cts.odb
	ROUTE_GLOBAL_ONLY=1 $(OPENROAD) -exit -no_init -threads $(NUM_CORES) \
	  -log $(LOG_DIR)/5_1_grt.log flow/route.tcl

.PHONY: scan_stitch cts grt route finish eco handoff backend_checks
scan_stitch: $(R)/3_1_scan_stitch.odb
cts:         $(R)/4_cts.odb
grt:         $(R)/5_1_grt.odb
route:       $(R)/5_route.odb
finish:      $(R)/final.odb

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# The ECO repairs the routed database in five sessions, scan shift first,
# then operation, then operation twice again, each time on the round
# before's routed wires, and scan shift last on the third round's routed
# wires (flow/eco.tcl); the finish stage streams its result. The third
# round and the scan session write closure reports and save their results
# whether or not they meet their closure targets, so that the flow reaches
# sign-off; backend_checks judges the reports (flow/checks/eco_closure.py),
# where a miss fails unless signoff/pending lists it with its figure.
# Each session is a stage of its own, with its own stamp and result, so
# that a run stopped in one session starts again there and keeps the
# sessions before it.
ECO_INPUTS := flow/eco.tcl flow/eco_extract.tcl flow/antenna_local.tcl \
              constraints/shift.sdc constraints/func_scan.sdc

# stage name, session, stage before, its output, this stage's output
define eco_session
$(eval $(call stamp,$(1),$(ECO_INPUTS) $(COMMON),$(STAMP_DIR)/$(3).sha))
$(5): $(STAMP_DIR)/$(1).sha | $(4)
	ECO_MODE=$(2) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) \
	  -log $(LOG_DIR)/$(1).log flow/eco.tcl
endef

$(eval $(call eco_session,5_2_eco_shift,shift,5_route,$(R)/5_route.odb,$(R)/5_2_eco_shift.odb))
$(eval $(call eco_session,5_3_eco_func,func,5_2_eco_shift,$(R)/5_2_eco_shift.odb,$(R)/5_2_eco_func.odb))
$(eval $(call eco_session,5_4_eco_second,second,5_3_eco_func,$(R)/5_2_eco_func.odb,$(R)/5_2_eco_second.odb))
$(eval $(call eco_session,5_5_eco_third,third,5_4_eco_second,$(R)/5_2_eco_second.odb,$(R)/5_2_eco_third.odb))
$(eval $(call eco_session,5_6_eco_scan,scan,5_5_eco_third,$(R)/5_2_eco_third.odb,$(R)/5_eco.odb))

$(eval $(call stage,6_finish,finish,5_6_eco_scan,$(R)/5_eco.odb,$(R)/final.odb,flow/gds_finish.py))

eco: $(R)/5_eco.odb

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Netlists, abstract and pad table come from one session on the final
# database, and each Liberty view from a session of its own, because with
# several corners loaded a view takes the slow corner's clock-to-output. The
# folder is emptied first, so the manifest lists only this run's views.
HANDOFF_CORNERS := slow typ fast
HANDOFF_VIEW     = $(HANDOFF_DIR)/$(DESIGN_NAME)

handoff: $(R)/final.odb
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	$(OPENROAD) -exit -no_init -threads $(NUM_CORES) -log $(LOG_DIR)/handoff.log flow/handoff.tcl
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner $(OPENROAD) -exit -no_init -threads $(NUM_CORES) \
	    -log $(LOG_DIR)/handoff_$$corner.log flow/handoff.tcl || exit 1; \
	done
	cp $(R)/final.gds $(HANDOFF_VIEW).gds
	cp $(R)/scan_chains.txt constraints/func.sdc constraints/func_scan.sdc constraints/shift.sdc $(HANDOFF_DIR)/
	$(PYTHON_EXE) flow/handoff_readback.py \
	  --gds        $(HANDOFF_VIEW).gds \
	  --lef        $(HANDOFF_VIEW).lef \
	  --liberty    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW)_$(corner).lib) \
	  --netlist    $(HANDOFF_VIEW).v \
	  --pg-netlist $(HANDOFF_VIEW)_pg.v \
	  --present    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW)_$(corner).spef) \
	               $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/port_timing_$(corner).txt) \
	               $(addprefix $(HANDOFF_DIR)/,func.sdc func_scan.sdc shift.sdc pad_order.txt scan_chains.txt spare_cells.txt)
	$(PYTHON) flow/handoff_manifest.py --dir $(HANDOFF_DIR)

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

CHECKS := $(CURDIR)/flow/checks

# Every check runs even when an earlier one fails.
backend_checks: $(R)/final.odb
	@status=0; \
	$(PYTHON) $(CHECKS)/clock_tree.py --odb $(R)/final.odb --spef-dir $(R) \
	  --sdc constraints/func.sdc --sdc constraints/shift.sdc || status=1; \
	$(PYTHON) $(CHECKS)/decap.py --odb $(R)/final.odb || status=1; \
	$(PYTHON) $(CHECKS)/spares.py --odb $(R)/final.odb || status=1; \
	$(PYTHON_EXE) $(CHECKS)/tm2_spacing.py --gds $(R)/final.gds || status=1; \
	$(PYTHON) $(CHECKS)/signal_layers.py --def $(R)/final.def || status=1; \
	$(PYTHON_EXE) $(CHECKS)/min_area.py --gds $(R)/final.gds || status=1; \
	$(PYTHON) $(CHECKS)/scan_shift.py --netlist $(R)/final.v --chains $(R)/scan_chains.txt || status=1; \
	$(PYTHON) $(CHECKS)/bist_netlist.py --netlist $(R)/final.v || status=1; \
	$(PYTHON) $(CHECKS)/scan_enable.py --odb $(R)/final.odb \
	  --sdc constraints/func.sdc --sdc constraints/func_scan.sdc || status=1; \
	$(PYTHON) $(CHECKS)/eco_closure.py --third $(REPORTS_DIR)/5_2_eco_third_closure.txt \
	  --scan $(REPORTS_DIR)/5_2_eco_scan_closure.txt --pending signoff/pending || status=1; \
	exit $$status
