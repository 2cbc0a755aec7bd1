# Release 4.0: release 2.0's RTL, constraints and outline with every SRAM
# built from fakeram7_256x32 slices (design_sram32.json), for a chip that
# serves all its memories with one macro type.

# floorplan
# Each 256 x 128 role stands as two columns of two slices whose pins face
# across one channel, so the role with its channel keeps release 2.0's
# 36.72 um. Slice k holds bits 32k to 32k + 31, so the ZC store's bits i and
# i + 64, between which the lanes' half select chooses, face each other in
# one row. Each estimate bank is one facing pair.
export PCA_MACRO_PLAN = zc:MY,R0:west+north tracking:MY,R0:east+north \
                        e0:MY,R0:north e1:MY,R0:north e2:MY,R0:south e3:MY,R0:south
export PCA_MACRO_SLICES = zc:4 tracking:4 e0:2 e1:2 e2:2 e3:2
# A slice's first read-data pin lies 0.048 um above its lower edge. With the
# slices abutting, detailed routing of trial-5's third attempt left an M4
# spacing marker at that pin of each upper slice (four in all), against the
# lower slice's obstruction. Ten M4 tracks between them give the router room.
export PCA_MACRO_STACK_GAP = 0.48
# Sixteen slices draw about 93 mW against release 2.0's 36 mW, so each net's
# M7 and M8 straps are at release 3.0's 10 um (specification, 32-bit memory set).
export PCA_PDN_UPPER_PITCH = 10.0
# The clk registers' centroid lies at x = 123.87 um (global placement of run
# trial-5), on E2's west slice, so flow/io_pins.tcl moves the pin to that
# slice's back, west of its halo.
export PCA_CLOCK_PIN_X = 123.87

# placement
# In run trial-5's first attempt the one endpoint under 0 ps after the tree
# and at global route (-3.9 and -0.1 ps at SS) was s_axis_tvalid into the ZC
# store's clock gate, as in release 3.0's trial. Its port buffer stood far
# from the pin, so that wire took 75.1 ps from the outside driver at 151 ps of
# slew. The ingress inputs get their buffers at the pins, and the repairs keep
# 5 ps of setup, since the twenty next endpoints at global route had 0.6 to
# 4.4 ps (m_axis_tready into the egress and the ZC half select into lanes 2
# and 3).
export PCA_PIN_BUFFER_PORTS = s_axis_*
export SETUP_SLACK_MARGIN = 5
# In the second attempt the one endpoint under 0 ps at global route (-2.1 ps)
# was m_axis_tready into the egress's m_axis_tlast, through its port buffer,
# a BUFx2 with six loads (36.1 ps). The repair stopped there at +2.3 ps, and
# legalization took the rest. The same buffer as BUFx6f gave +14.1 ps on
# that database, so it is placed in that master before repair.
export PRE_RESIZE_TCL = $(PCA_FLOW)/port_buffers.tcl
export PCA_PORT_BUFFER_MASTERS = m_axis_tready:BUFx6f_ASAP7_75t_SL
# In sign-off of trial-5's third attempt 33 pins at SS went over the 320 ps
# slew limit, the worst at 335.3 ps on u_tracking_filter/net6862, a BUFx10
# with 85 loads that the repair after placement left below the limit on the
# estimated wires. The design repairs after placement and at global route
# work to 20% below the limit.
export SLEW_MARGIN = 20

# spare cells
# The slices cover fewer grid points than release 2.0's SRAMs, so release
# 2.0's 15 by 10 grid gave 148 islands, 2.07% of the cells at global
# placement. 14 by 10 left a cell in E3's channel 21.4 um from the nearest
# spare flop. 15 by 9 keeps release 2.0's 15 um across the channels.
export PCA_SPARE_GRID = 15 9
