# stages after placement: the placement's own settings stay in config.mk, so that a
# change here does not send the partition back to synthesis
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# CTS_ARGS replaces the flow's own flags, so the cluster size and buffer distance are
# given again here. Liberty's fanout limit of 8 holds on the tree too.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
	-distance_between_buffers 200 -branching_point_buffers_distance 20 \
	-buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
	-repair_clock_nets -apply_ndr none
export PRE_CTS_TCL = $(PMR_FLOW)/pmr_tap/clock_branches.tcl
export POST_CTS_TCL = $(PMR_FLOW)/pmr_tap/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# hold margin for the difference between estimated and extracted wires, which took
# 0.05 ns at the fast corner on an SRAM data input
export HOLD_SLACK_MARGIN = 0.08
export SETUP_SLACK_MARGIN = 0.1
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# global route: flow/pmr_tap/global_route_run.tcl stands in for the flow's own step
export PMR_PORT_DIODE = sg13g2_antennanp

# detailed route: plain fill goes in ahead of the router, and the antenna repair after
# it makes room for its diodes first
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL = $(PMR_FLOW)/pmr_tap/detail_route.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(PMR_FLOW)/pmr_tap/antenna.tcl
export PMR_ANTENNA_ROUNDS = 3
