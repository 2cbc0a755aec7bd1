# The ZC SRAM planned in R0 would face its pins into the west core edge. Laid
# over flow/config.mk, this must make scripts/check_floorplan.py fail on the
# placed database, which has the ZC SRAM in MY.
export PCA_MACRO_PLAN = zc:R0:west+north tracking:R0:east+north \
                        e0:MY:north e1:R0:north e2:MY:south e3:R0:south
