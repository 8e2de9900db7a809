# The derivative's layout takes the base's settings and hooks, with the changes below.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# FLOORPLAN
# Fixed at the derivative's first floorplan that placed legally, with its RTL.
export OUTLINE_UM = 246.240 164.160
# 32 staging, 6 sub-command and 2 counter register files, and the address RAM, for the floorplan check.
export MACRO_COUNTS = fakeregfile_128x64:40 fakeram_256x64:1

# PLACEMENT
# Spare clusters over the middle band besides those at the connection state and the register block, each
# with two clocked flops.
export SPARE_GRID = 4 3
export SPARE_FLOPS = 2
export SPARE_FLOP_MASTER = SDFHx1_ASAP7_75t_L

# CLOCK TREE AND ROUTE
# Hold repair works to 10 ps more at the SRAM clock pins, so that sign-off keeps 5 ps at FF there. Each SRAM
# clock buffer stands a third of the way from its tap to its gate.
export MACRO_HOLD_MARGIN = 10
export SRAM_BUFFER_REACH = 0.33

# Taps that drive SRAM clock buffers are at least BUFx12f, as in the base's tree, since the tree builder
# sized two of them for their earlier loads (BUFx4f and BUFx6f in run R32).
export SRAM_TAP_CELL = BUFx12f_ASAP7_75t_SL

# THRESHOLD VOLTAGES
# The drain joins the SLVT units. hw_ready enables the clock gate of the drain's output stage, which sits
# high in the tree, so its path from the port meets a clock about 136 ps early (run R28).
export SLVT_INSTANCES = u_conn_state.* u_pdu_ingress.u_crc32c_header.* u_pdu_ingress.u_crc32c_data.* u_aligner.* u_lookup.* u_drain.*
