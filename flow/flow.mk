FLOW_BUILD := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/pca/base
FLOW_STAMPS := $(FLOW_BUILD)/stamps

# The platform overwrites DONT_USE_CELLS, so DFFHQx4 (no scan twin) is barred here.
FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_BUILD) \
	NUM_CORES=8 \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

FLOW_RTL := $(shell flow/design_files.py $(CURDIR))
FLOW_SETTINGS := flow/hash_inputs.sh flow/config.mk flow/flow.mk flow/design_files.py constraints/pca_func.sdc constraints/pca_shift.sdc
FLOW_FLOORPLAN_SCRIPTS := flow/io_pins.tcl flow/macros.tcl flow/scan_swap.tcl flow/pdn.tcl flow/layer_rc.tcl
FLOW_PLACE_SCRIPTS := flow/report_placed.tcl flow/summary.py flow/snapshot.py flow/check_placed.tcl flow/release_density.tcl flow/repair_placed.tcl flow/supply_check.tcl

.PHONY: synth floorplan place check-floorplan flow-clean flow-inputs

# content hashes of each stage's inputs
flow-inputs:
	flow/hash_inputs.sh $(FLOW_STAMPS)/synth.inputs $(FLOW_RTL) $(FLOW_SETTINGS)
	flow/hash_inputs.sh $(FLOW_STAMPS)/floorplan.inputs $(FLOW_FLOORPLAN_SCRIPTS)
	flow/hash_inputs.sh $(FLOW_STAMPS)/place.inputs $(FLOW_PLACE_SCRIPTS)

$(FLOW_STAMPS)/synth.inputs $(FLOW_STAMPS)/floorplan.inputs $(FLOW_STAMPS)/place.inputs: flow-inputs
	@true

synth: $(FLOW_STAMPS)/synth
floorplan: $(FLOW_STAMPS)/floorplan
place: $(FLOW_STAMPS)/place

$(FLOW_STAMPS)/synth: $(FLOW_STAMPS)/synth.inputs
	mkdir -p $(FLOW_STAMPS)
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) synth
	python3 flow/summary.py synth $(FLOW_BUILD)
	touch $@

$(FLOW_STAMPS)/floorplan: $(FLOW_STAMPS)/synth $(FLOW_STAMPS)/floorplan.inputs
	$(FLOW_ORFS) clean_floorplan
	$(FLOW_ORFS) floorplan
	touch $@

$(FLOW_STAMPS)/place: $(FLOW_STAMPS)/floorplan $(FLOW_STAMPS)/place.inputs
	$(FLOW_ORFS) clean_place
	$(FLOW_ORFS) place
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_report
	python3 flow/summary.py place $(FLOW_BUILD)
	python3 flow/snapshot.py $(FLOW_BUILD)/reports/asap7/pca/base/3_place_boxes.txt $(FLOW_BUILD)/3_place.png
	touch $@

check-floorplan: $(FLOW_STAMPS)/place
	openroad -python -exit scripts/check_floorplan.py flow/config.mk $(FLOW_RESULTS)/3_place.odb

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(FLOW_STAMPS)
