# Release 3.0: release 2.0's RTL and constraints in a smaller outline, for a
# chip that places two instances. Only the layout's settings differ, so the
# variant takes the default's synthesis (flow/variant_synth.sh).

# floorplan
# Frozen by flow/size_core.tcl at PCA_SIZE_UTILIZATION = 0.618 on release
# 2.0's synthesis: 9,933.4 um2 of cells and 5,617.9 um2 of SRAMs give a core
# of 480 rows (129.60 um) by 3,600 sites (194.40 um), 61.73% full, and a die
# of 200.88 x 133.92 um (26,902 um2) with release 2.0's margins. The first
# synthesis's 10,032.4 um2, which the floorplan check takes, fills 62.12%.
export DIE_AREA = 0 0 200.880 133.920
export CORE_AREA = 3.240 2.160 197.640 131.760
export PCA_TARGET_UTILIZATION = 62.1
# The clk registers' centroid, release 2.0's scaled by the core width, lies
# under E2, so flow/io_pins.tcl moves the pin west of E2's halo.
export PCA_CLOCK_PIN_X = 110.7
# The SRAMs draw the same current in a core a quarter smaller. Each net's M7
# and M8 straps at half release 2.0's pitch halve the current and the length
# of the M6 and M7 runs that feed them.
export PCA_PDN_UPPER_PITCH = 10.0

# placement
# At placement 10,650 um2 of cells and taps fill 56% of the 18,925 um2 of
# rows. With the pin channels and the centre at their limits, the rest holds
# 64%, above release 2.0's density of 0.60.
export PLACE_DENSITY = 0.70
# In trial-4's first attempt the one endpoint under 0 ps after the tree and at
# global route (-22.5 and -14.7 ps at SS) was s_axis_tvalid into the ZC store's
# clock gate. Its port buffer stood 102 um from the pin, and that wire took
# 70.3 ps from the outside driver. The ingress inputs get their buffers at the
# pins, and the repairs keep 5 ps of setup, since the twenty next endpoints
# at global route had 0.1 to 3.5 ps.
export PCA_PIN_BUFFER_PORTS = s_axis_*
export SETUP_SLACK_MARGIN = 5

# spare cells
# 13 by 9 islands, about 15 um apart as in release 2.0
export PCA_SPARE_GRID = 13 9
