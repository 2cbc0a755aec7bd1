METAL_BUILD ?= $(CURDIR)/build/metal
METAL_BASE ?= $(FLOW_RESULTS)
METAL_PATCH ?=
METAL_RESULTS := $(METAL_BUILD)/results/asap7/pca/metal
METAL_REPORTS := $(METAL_BUILD)/reports/asap7/pca/metal
METAL_LOGS := $(METAL_BUILD)/logs/asap7/pca/metal
METAL_STAMPS := $(METAL_BUILD)/stamps

# The revision is a flow variant of its own, so that ORFS's final steps
# write its views beside the patched database.
METAL_ORFS = $(FLOW_ORFS) WORK_HOME=$(METAL_BUILD) FLOW_VARIANT=metal \
	PCA_METAL_BASE=$(METAL_BASE) PCA_METAL_PATCH=$(abspath $(METAL_PATCH))
METAL_COMPARE = openroad -python -exit flow/metal_compare.py $(METAL_BASE)/6_final.odb
METAL_CHECK = openroad -python -exit flow/metal_check.py

.PHONY: metal metal-apply metal-route metal-splice metal-final metal-pads metal-bad-input metal-check-bad-input metal-clean FORCE

metal: $(METAL_STAMPS)/final
metal-apply: $(METAL_STAMPS)/apply
metal-route: $(METAL_STAMPS)/route
metal-splice: $(METAL_STAMPS)/splice
metal-final: $(METAL_STAMPS)/final

# a copy of the patch, renewed only when its text changes
$(METAL_STAMPS)/patch: FORCE
	@test -n "$(METAL_PATCH)" || { echo "METAL_PATCH names no patch file"; exit 1; }
	mkdir -p $(METAL_STAMPS)
	cmp -s $(METAL_PATCH) $@ || cp $(METAL_PATCH) $@

$(METAL_STAMPS)/apply: $(METAL_STAMPS)/patch $(METAL_BASE)/6_final.odb flow/metal_apply.tcl
	rm -rf $(METAL_RESULTS) $(METAL_REPORTS) $(addprefix $(METAL_STAMPS)/,route splice final)
	mkdir -p $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS)
	$(FLOW_TIME) $(METAL_LOGS)/6_metal_apply.log $(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/metal_apply.tcl RUN_LOG_NAME_STEM=6_metal_apply
	touch $@

# Held nets are routed around, never moved. Each round of routing is spliced
# and checked, and a patch net with a marker is routed again. The router's
# session takes about 4 GB, and a round that is killed fails the stage.
$(METAL_STAMPS)/route: $(METAL_STAMPS)/apply flow/metal_rounds.py flow/metal_route.py flow/metal_session.py flow/metal_wires.py flow/metal_splice.py flow/metal_check.py
	$(FLOW_TIME) $(METAL_LOGS)/6_metal_route.log $(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/metal_rounds.py RUN_LOG_NAME_STEM=6_metal_route
	touch $@

# The spliced database is the revision's 6_1_fill.odb, with the base's
# constraints, and it must differ from the base only on the patch nets.
$(METAL_STAMPS)/splice: $(METAL_STAMPS)/route flow/metal_splice.py flow/metal_session.py flow/metal_compare.py
	$(FLOW_TIME) $(METAL_LOGS)/6_metal_splice.log $(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/metal_splice.py RUN_LOG_NAME_STEM=6_metal_splice
	cp $(METAL_BASE)/6_1_fill.sdc $(METAL_BASE)/6_final.sdc $(METAL_RESULTS)
	$(METAL_COMPARE) $(METAL_RESULTS)/6_1_fill.odb $(METAL_RESULTS)/6_metal_nets.txt --report $(METAL_REPORTS)/6_metal_compare.txt
	touch $@

# 6_report writes 6_final.odb, .def, .v (the patched netlist) and .spef.
# ORFS would copy 6_final.sdc from 5_route.sdc, which the revision lacks.
# The final check fails on any marker on a patch net, and on any marker
# among held nets that the base lacks.
$(METAL_STAMPS)/final: $(METAL_STAMPS)/splice flow/metal_antennas.tcl flow/metal_check.py
	rm -f $(METAL_RESULTS)/6_final.odb $(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.v \
	  $(METAL_RESULTS)/6_final.spef $(METAL_RESULTS)/6_final.gds $(METAL_RESULTS)/6_1_merged.*
	$(METAL_ORFS) do-6_report
	$(METAL_ORFS) do-gds
	$(METAL_COMPARE) $(METAL_RESULTS)/6_final.odb $(METAL_RESULTS)/6_metal_nets.txt --report $(METAL_REPORTS)/6_metal_compare_final.txt
	$(FLOW_TIME) $(METAL_LOGS)/6_metal_check.log $(METAL_CHECK) $(METAL_RESULTS)/6_final.odb $(METAL_RESULTS)/6_metal_nets.txt \
	  --base $(METAL_BASE)/6_final.odb --report $(METAL_REPORTS)/6_metal_check_final.txt
	$(FLOW_TIME) $(METAL_LOGS)/6_metal_antennas.log $(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/metal_antennas.tcl RUN_LOG_NAME_STEM=6_metal_antennas
	touch $@

# the patch's new M1 landing pads, each against its pin's shape and the pin's
# stored access points
metal-pads: $(METAL_REPORTS)/6_metal_pads.txt

$(METAL_REPORTS)/6_metal_pads.txt: $(METAL_STAMPS)/final scripts/m1_pads.py flow/metal_wires.py
	openroad -python -exit scripts/m1_pads.py $(METAL_RESULTS)/6_final.odb $(METAL_BASE)/6_final.odb \
	  $(METAL_RESULTS)/6_metal_nets.txt $@

# the compare fails on a revision with one held net moved by a track
metal-bad-input: $(METAL_STAMPS)/splice
	openroad -python -exit flow/metal_shift.py $(METAL_RESULTS)/6_1_fill.odb $(METAL_RESULTS)/6_metal_nets.txt $(METAL_BUILD)/6_1_fill_shifted.odb
	$(METAL_COMPARE) $(METAL_BUILD)/6_1_fill_shifted.odb $(METAL_RESULTS)/6_metal_nets.txt; test $$? -eq 1

# the router's check fails on a revision with a patch wire 18.7 nm from a held
# wire's corner
metal-check-bad-input: $(METAL_STAMPS)/final
	openroad -python -exit flow/metal_stub.py $(METAL_RESULTS)/6_final.odb $(METAL_RESULTS)/6_metal_nets.txt $(METAL_BUILD)/6_final_stub.odb
	$(METAL_CHECK) $(METAL_BUILD)/6_final_stub.odb $(METAL_RESULTS)/6_metal_nets.txt --report $(METAL_BUILD)/6_metal_check_stub.txt; test $$? -eq 1
	grep -q "^  Corner Spacing M3 " $(METAL_BUILD)/6_metal_check_stub.txt

metal-clean:
	rm -rf $(METAL_BUILD)/results $(METAL_BUILD)/logs $(METAL_BUILD)/reports $(METAL_BUILD)/objects $(METAL_STAMPS)
