#!/bin/sh
# expected to exit 1 with "zc: orientation MY, planned R0"
openroad -python -exit scripts/check_floorplan.py flow/config.mk ${PCA_VARIANT:+flow/$PCA_VARIANT.mk} \
  tests/cases/floorplan_bad/wrong_orientation.mk ${PCA_PLACED:-build/flow/results/asap7/pca/${PCA_VARIANT:-base}/3_place.odb}
