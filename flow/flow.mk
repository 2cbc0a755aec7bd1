FLOW_BUILD := $(CURDIR)/build/flow

# A variant's settings go over flow/config.mk from flow/VARIANT.mk, and its
# results, stamps, hand-off and pictures have folders of their own.
VARIANT ?=
export PCA_VARIANT := $(VARIANT)
FLOW_VARIANT_NAME := $(if $(VARIANT),$(VARIANT),base)
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/pca/$(FLOW_VARIANT_NAME)
FLOW_STAMPS := $(FLOW_BUILD)/stamps$(if $(VARIANT),-$(VARIANT))
FLOW_PICTURES := $(FLOW_BUILD)$(if $(VARIANT),/$(VARIANT))
FLOW_VARIANT_SETTINGS := $(if $(VARIANT),flow/$(VARIANT).mk)
# A variant with SRAM wrappers of its own names them in design_VARIANT.json.
export PCA_DESIGN := $(if $(and $(VARIANT),$(wildcard design_$(VARIANT).json)),design_$(VARIANT).json,design.json)

# The platform overwrites DONT_USE_CELLS, so DFFHQx4 (no scan twin) is barred here.
FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_BUILD) \
	$(if $(VARIANT),FLOW_VARIANT=$(VARIANT)) \
	NUM_CORES=8 \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

FLOW_RTL := $(shell PCA_DESIGN=$(PCA_DESIGN) flow/design_files.py $(CURDIR))
FLOW_SETTINGS := flow/hash_inputs.sh flow/config.mk flow/flow.mk flow/design_files.py $(PCA_DESIGN) constraints/pca_func.sdc constraints/pca_shift.sdc \
  $(FLOW_VARIANT_SETTINGS)
FLOW_FLOORPLAN_SCRIPTS := flow/io_pins.tcl flow/macro_plan.tcl flow/macros.tcl flow/scan_swap.tcl flow/pdn.tcl flow/layer_rc.tcl
FLOW_PLACE_SCRIPTS := flow/spares.tcl flow/report_placed.tcl flow/summary.py flow/snapshot.py flow/check_placed.tcl flow/resize_prepare.tcl flow/port_buffers.tcl flow/repair_placed.tcl flow/supply_check.tcl
FLOW_SCAN_SCRIPTS := flow/scan_stitch.tcl
FLOW_CTS_SCRIPTS := flow/cts_prepare.tcl flow/cts_repair.tcl flow/scan_reorder.tcl flow/report_stage.tcl scripts/check_insertion.tcl
FLOW_GRT_SCRIPTS := flow/route_layers.tcl flow/congestion_map.py flow/pictures.py flow/sram_roles.py
FLOW_ECO_SCRIPTS := flow/eco_extract.tcl flow/eco_setup.tcl flow/eco.tcl flow/eco_check.tcl flow/route_layers.tcl
FLOW_FINAL_SCRIPTS := flow/layout_picture.py flow/pictures.py flow/sram_roles.py
FLOW_LOGS := $(FLOW_BUILD)/logs/asap7/pca/$(FLOW_VARIANT_NAME)

# ORFS's metrics reports after the tree only repeat what flow/report_stage.tcl
# gives, and each costs minutes.
FLOW_ORFS_LATE = $(FLOW_ORFS) SKIP_REPORT_METRICS=1

# ORFS's run target logs no elapsed time, so each of the project's own steps
# appends one to its log in ORFS's form, for flow/summary.py.
FLOW_TIME = /usr/bin/time -a -f 'Elapsed time: %E[h:]min:sec.' -o

.PHONY: synth floorplan global-place place scan cts grt route eco final check-floorplan check-global-place flow-clean flow-inputs

# content hashes of each stage's inputs
flow-inputs:
	flow/hash_inputs.sh $(FLOW_STAMPS)/synth.inputs $(FLOW_RTL) $(FLOW_SETTINGS)
	flow/hash_inputs.sh $(FLOW_STAMPS)/floorplan.inputs $(FLOW_FLOORPLAN_SCRIPTS)
	flow/hash_inputs.sh $(FLOW_STAMPS)/place.inputs $(FLOW_PLACE_SCRIPTS)
	flow/hash_inputs.sh $(FLOW_STAMPS)/scan.inputs $(FLOW_SCAN_SCRIPTS)
	flow/hash_inputs.sh $(FLOW_STAMPS)/cts.inputs $(FLOW_CTS_SCRIPTS)
	flow/hash_inputs.sh $(FLOW_STAMPS)/grt.inputs $(FLOW_GRT_SCRIPTS)
	flow/hash_inputs.sh $(FLOW_STAMPS)/eco.inputs $(FLOW_ECO_SCRIPTS)
	flow/hash_inputs.sh $(FLOW_STAMPS)/final.inputs $(FLOW_FINAL_SCRIPTS)

$(addprefix $(FLOW_STAMPS)/,$(addsuffix .inputs,synth floorplan place scan cts grt eco final)): flow-inputs
	@true

synth: $(FLOW_STAMPS)/synth
floorplan: $(FLOW_STAMPS)/floorplan
place: $(FLOW_STAMPS)/place
scan: $(FLOW_STAMPS)/scan
cts: $(FLOW_STAMPS)/cts
grt: $(FLOW_STAMPS)/grt
route: $(FLOW_STAMPS)/route
eco: $(FLOW_STAMPS)/eco
final: $(FLOW_STAMPS)/final

# A variant that keeps the default's design file and sets none of synthesis's
# settings takes the default's synthesized netlist, made or brought up to date
# first by the default's make.
$(FLOW_STAMPS)/synth: $(FLOW_STAMPS)/synth.inputs
	mkdir -p $(FLOW_STAMPS)
ifneq ($(VARIANT),)
	if flow/variant_synth.sh check $(FLOW_VARIANT_SETTINGS) $(PCA_DESIGN); then \
	  $(MAKE) --no-print-directory VARIANT= synth && flow/variant_synth.sh copy $(FLOW_BUILD) $(VARIANT); \
	else \
	  $(FLOW_ORFS) clean_synth && $(FLOW_ORFS) synth; \
	fi
else
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) synth
endif
	python3 flow/summary.py synth $(FLOW_BUILD) $(FLOW_VARIANT_NAME)
	touch $@

$(FLOW_STAMPS)/floorplan: $(FLOW_STAMPS)/synth $(FLOW_STAMPS)/floorplan.inputs
	$(FLOW_ORFS) clean_floorplan
	$(FLOW_ORFS) floorplan
	python3 flow/summary.py floorplan $(FLOW_BUILD) $(FLOW_VARIANT_NAME)
	touch $@

# CI stops after global placement, which is enough for the constraint,
# macro and supply checks.
global-place: $(FLOW_STAMPS)/global-place

$(FLOW_STAMPS)/global-place: $(FLOW_STAMPS)/floorplan $(FLOW_STAMPS)/place.inputs
	$(FLOW_ORFS) clean_place
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(FLOW_STAMPS)/place: $(FLOW_STAMPS)/floorplan $(FLOW_STAMPS)/place.inputs
	$(FLOW_ORFS) clean_place
	$(FLOW_ORFS) place
	$(FLOW_TIME) $(FLOW_LOGS)/3_report.log $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_report
	python3 flow/summary.py place $(FLOW_BUILD) $(FLOW_VARIANT_NAME)
	mkdir -p $(FLOW_PICTURES)
	python3 flow/snapshot.py $(FLOW_BUILD)/reports/asap7/pca/$(FLOW_VARIANT_NAME)/3_place_boxes.txt $(FLOW_PICTURES)/3_place.png
	touch $@

# The stitched database replaces 3_place.odb, which the tree stage reads.
# 3_5_place_dp.odb keeps the placement before stitching.
$(FLOW_STAMPS)/scan: $(FLOW_STAMPS)/place $(FLOW_STAMPS)/scan.inputs
	$(FLOW_TIME) $(FLOW_LOGS)/3_6_scan.log $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_stitch.tcl RUN_LOG_NAME_STEM=3_6_scan
	cp $(FLOW_RESULTS)/3_6_scan.odb $(FLOW_RESULTS)/3_place.odb
	python3 flow/summary.py scan $(FLOW_BUILD) $(FLOW_VARIANT_NAME)
	touch $@

# An insertion delay over the limit is recorded in the summary and does not
# stop the flow. The estimated parasitics are the same at both corners.
$(FLOW_STAMPS)/cts: $(FLOW_STAMPS)/scan $(FLOW_STAMPS)/cts.inputs
	$(FLOW_ORFS) clean_cts
	$(FLOW_ORFS_LATE) do-cts
	PCA_STAGE=4_cts $(FLOW_TIME) $(FLOW_LOGS)/4_report.log $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=4_report
	-PCA_DATABASE=$(FLOW_RESULTS)/4_cts.odb PCA_SPEF=$(FLOW_RESULTS)/4_cts_slow.spef \
	  $(FLOW_TIME) $(FLOW_LOGS)/4_insertion.log openroad -exit scripts/check_insertion.tcl > $(FLOW_LOGS)/4_insertion.log 2>&1
	cat $(FLOW_LOGS)/4_insertion.log
	python3 flow/summary.py cts $(FLOW_BUILD) $(FLOW_VARIANT_NAME)
	touch $@

# Global routing stops on any overflow that it cannot resolve, so detailed
# routing starts only from a clean global route.
$(FLOW_STAMPS)/grt: $(FLOW_STAMPS)/cts $(FLOW_STAMPS)/grt.inputs
	$(FLOW_ORFS) clean_route
	$(FLOW_ORFS_LATE) do-5_1_grt
	PCA_STAGE=5_1_grt $(FLOW_TIME) $(FLOW_LOGS)/5_report.log $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=5_report
	mkdir -p $(FLOW_PICTURES)
	openroad -python -exit flow/congestion_map.py $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_PICTURES)/5_1_grt_congestion.png
	python3 flow/summary.py grt $(FLOW_BUILD) $(FLOW_VARIANT_NAME)
	touch $@

# 5_2_detail.odb keeps the detailed route as routed, which the ECO stage reads.
$(FLOW_STAMPS)/route: $(FLOW_STAMPS)/grt
	rm -f $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_detail.odb
	$(FLOW_ORFS_LATE) do-5_2_route
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_detail.odb
	python3 flow/summary.py route $(FLOW_BUILD) $(FLOW_VARIANT_NAME)
	touch $@

# Hold and clock slew are repaired on the extracted routed database, and only
# the changed nets are routed again. Extraction drops the router's patches
# from the wires, so it runs in sessions that write no database. The result
# replaces 5_2_route.odb, which the fill step reads.
$(FLOW_STAMPS)/eco: $(FLOW_STAMPS)/route $(FLOW_STAMPS)/eco.inputs
	rm -f $(FLOW_RESULTS)/5_2_eco.odb $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.*
	PCA_ECO_DATABASE=5_2_detail.odb $(FLOW_TIME) $(FLOW_LOGS)/5_2_eco_extract.log $(FLOW_ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract
	PCA_ECO_DATABASE=5_2_detail.odb $(FLOW_TIME) $(FLOW_LOGS)/5_2_eco.log $(FLOW_ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	PCA_ECO_DATABASE=5_2_eco.odb $(FLOW_TIME) $(FLOW_LOGS)/5_2_eco_check.log $(FLOW_ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl RUN_LOG_NAME_STEM=5_2_eco_check
	cp $(FLOW_RESULTS)/5_2_eco.odb $(FLOW_RESULTS)/5_2_route.odb
	$(FLOW_ORFS_LATE) do-5_3_fillcell do-5_route do-5_route.sdc
	python3 flow/summary.py eco $(FLOW_BUILD) $(FLOW_VARIANT_NAME)
	touch $@

$(FLOW_STAMPS)/final: $(FLOW_STAMPS)/eco $(FLOW_STAMPS)/final.inputs
	rm -f $(FLOW_RESULTS)/6_*
	$(FLOW_ORFS) do-final
	$(FLOW_ORFS) do-gds
	PCA_STAGE=6_final $(FLOW_TIME) $(FLOW_LOGS)/6_figures.log $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=6_figures
	-PCA_DATABASE=$(FLOW_RESULTS)/6_final.odb PCA_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  $(FLOW_TIME) $(FLOW_LOGS)/6_insertion.log openroad -exit scripts/check_insertion.tcl > $(FLOW_LOGS)/6_insertion.log 2>&1
	cat $(FLOW_LOGS)/6_insertion.log
	mkdir -p $(FLOW_PICTURES)
	openroad -python -exit flow/layout_picture.py $(FLOW_RESULTS)/6_final.odb $(FLOW_PICTURES)/6_final.png
	python3 flow/summary.py final $(FLOW_BUILD) $(FLOW_VARIANT_NAME)
	touch $@

check-floorplan: $(FLOW_STAMPS)/place
	openroad -python -exit scripts/check_floorplan.py flow/config.mk $(FLOW_VARIANT_SETTINGS) $(FLOW_RESULTS)/3_place.odb

check-global-place: $(FLOW_STAMPS)/global-place
	openroad -python -exit scripts/check_floorplan.py flow/config.mk $(FLOW_VARIANT_SETTINGS) $(FLOW_RESULTS)/3_3_place_gp.odb

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(FLOW_STAMPS)
