# A variant's settings with one synthesis setting: flow/variant_synth.sh check
# must fail on it, so that the variant synthesizes on its own.
export DIE_AREA = 0 0 200.880 133.920
export ABC_CLOCK_PERIOD_IN_PS = 700
