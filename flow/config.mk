FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# DESIGN
export DESIGN_NAME = rds
export DESIGN_NICKNAME = rds
export PLATFORM = asap7
export VERILOG_FILES = $(PROJECT_DIR)/build/synth/rds.v
export SDC_FILE = $(PROJECT_DIR)/constraints/rds.sdc
export SIGNOFF_MODE = func
export NUM_CORES = 8

# LIBRARIES
# LVT is the default threshold voltage, SLVT serves the cones that the policy names.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Instances whose cells may be SLVT: the window loops, the CRC cones, the aligner and the address
# and range checks. Clock buffers and clock gates are allowed wherever they stand.
export SLVT_INSTANCES = u_conn_state.* u_pdu_ingress.u_crc32c_header.* u_pdu_ingress.u_crc32c_data.* u_aligner.* u_lookup.*
# Cells of the allowed units on paths with less than 80 ps go to SLVT, so that both window loops keep the
# 70 ps that the ECO's clamp needs, not only the 0 ps at which repair stops.
export VT_PROMOTE_SLACK = 80

# FLOORPLAN
# OUTLINE_UM (die width and height in um) freezes the outline; empty, it follows from the netlist.
export OUTLINE_UM ?=
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pre_floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/sizing.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/sizing.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/sizing.tcl
export SKIP_VT_SWAP = 1
export SKIP_CRIT_VT_SWAP = 1

# CLOCK TREE
# SLVT buffers on the tree, with skew bounded so that the tree builder does not spend it on timing.
# The tree's nets get no non-default rule, since such rules can stop repair_timing behind the tree
# (ODB-0445). Clock trunks are routed on M5 to M7, as flow/layer_rc.tcl estimates them.
export CTS_ARGS = -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -max_skew 30 -apply_ndr none
export MIN_CLK_ROUTING_LAYER = M5
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl

# Timing repair behind the tree runs in POST_CTS_TCL, once the SDC is read again. SDC_FILE is unset
# by then, so the SDC is passed as RDS_SDC_FILE. Hold is repaired to 10 ps at SS and FF.
export SKIP_CTS_REPAIR_TIMING = 1
export RDS_SDC_FILE = $(PROJECT_DIR)/constraints/rds.sdc
export HOLD_SLACK_MARGIN = 10

# Hold repair works to 10 ps more at the SRAM clock pins, so that sign-off keeps the 5 ps at FF there that every
# base after release 1.3 must keep (flow/macro_hold.tcl). Run R35's first base kept 3.68 ps at a staging
# macro's write data pin without it.
export MACRO_HOLD_MARGIN = 10

# GLOBAL ROUTE
# Repair on global-route parasitics changes cells, so a full route of the repaired netlist and the
# threshold-voltage policy follow it.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl
