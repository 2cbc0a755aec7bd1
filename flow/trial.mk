# setup at SS by unit, by path class and along the worst paths, at placement,
# after the tree, at global route and on the routed database before the ECO
.PHONY: trial-paths trial-paths-routed

FLOW_REPORTS := $(FLOW_BUILD)/reports/asap7/pca/$(FLOW_VARIANT_NAME)

trial-paths: $(FLOW_STAMPS)/grt
	for stage in 3_place 4_cts 5_1_grt; do \
	  PCA_STAGE=$$stage PCA_REPORT=$(FLOW_REPORTS)/$${stage}_paths.txt \
	    $(FLOW_ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/scripts/trial_paths.tcl RUN_LOG_NAME_STEM=$${stage}_paths || exit 1; \
	done

trial-paths-routed: $(FLOW_STAMPS)/eco
	PCA_STAGE=5_2_detail PCA_SPEF=$(FLOW_RESULTS)/5_2_eco_before.spef PCA_REPORT=$(FLOW_REPORTS)/5_2_detail_paths.txt \
	  $(FLOW_ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/scripts/trial_paths.tcl RUN_LOG_NAME_STEM=5_2_detail_paths
