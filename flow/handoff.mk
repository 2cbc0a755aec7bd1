HANDOFF := $(CURDIR)/build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_DATABASE := $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS := $(basename $(HANDOFF_DATABASE)).gds
HANDOFF_SPEF := $(basename $(HANDOFF_DATABASE)).spef
HANDOFF_DEF := $(basename $(HANDOFF_DATABASE)).def
HANDOFF_CORNERS := slow typical fast
HANDOFF_OPENROAD = PCA_DATABASE=$(HANDOFF_DATABASE) PCA_HANDOFF=$(HANDOFF) PCA_WORK=$(HANDOFF_WORK) openroad -no_splash -threads 4 -exit

# A database named on the command line is taken as it stands, so the flow is
# not run for it. make signoff always builds the final stage first.
HANDOFF_FLOW := $(if $(filter command line,$(origin HANDOFF_DATABASE)),,$(FLOW_STAMPS)/final)

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,pca.gds pca.lef pca.v pca_lvs.v pca_func.sdc pca_shift.sdc clock_insertion.csv scan_en_arrival.csv scan_chains.txt pca_spares.csv pca_spares_free.csv \
	$(foreach corner,$(HANDOFF_CORNERS),pca_$(corner).lib pca_$(corner).spef))

.PHONY: handoff handoff-inputs
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/ports_$(corner)_flat.txt)

handoff: $(HANDOFF_VIEWS)
	scripts/check_handoff.py $(HANDOFF) $(HANDOFF_DEF)

# content hashes, so that a view is written again only when its source changes
handoff-inputs: $(HANDOFF_FLOW)
	flow/hash_inputs.sh $(HANDOFF_WORK)/database.inputs $(HANDOFF_DATABASE) flow/handoff.tcl
	flow/hash_inputs.sh $(HANDOFF_WORK)/gds.inputs $(HANDOFF_GDS)
	flow/hash_inputs.sh $(HANDOFF_WORK)/spef.inputs $(HANDOFF_SPEF)
	flow/hash_inputs.sh $(HANDOFF_WORK)/constraints.inputs constraints/pca_func.sdc constraints/pca_shift.sdc
	flow/hash_inputs.sh $(HANDOFF_WORK)/timing.inputs scripts/read_views.tcl scripts/port_timing.tcl \
	  scripts/liberty_pg_pins.py scripts/liberty_compare.tcl
	flow/hash_inputs.sh $(HANDOFF_WORK)/clock.inputs scripts/read_views.tcl scripts/port_timing.tcl scripts/clock_table.tcl
	flow/hash_inputs.sh $(HANDOFF_WORK)/scan_en.inputs scripts/read_views.tcl scripts/scan_en_arrival.tcl

$(addprefix $(HANDOFF_WORK)/,$(addsuffix .inputs,database gds spef constraints timing clock scan_en)): handoff-inputs
	@true

$(HANDOFF)/pca.gds: $(HANDOFF_WORK)/gds.inputs
	cp $(HANDOFF_GDS) $@

$(HANDOFF)/pca_spares.csv $(HANDOFF)/pca_spares_free.csv &: $(HANDOFF_WORK)/database.inputs scripts/spare_list.py scripts/spare_distance.py flow/config.mk
	openroad -no_splash -threads 1 -python -exit scripts/spare_list.py $(HANDOFF_DATABASE) $(HANDOFF)/pca_spares.csv > $(HANDOFF_WORK)/spares.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/spares.log; exit 1; }
	grep '^spare_list:' $(HANDOFF_WORK)/spares.log

# the chains as the tree stage stitched them again by leaf
HANDOFF_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt

$(HANDOFF)/scan_chains.txt: $(HANDOFF_WORK)/database.inputs
	cp $(HANDOFF_CHAINS) $@

$(HANDOFF)/pca_%.sdc: $(HANDOFF_WORK)/constraints.inputs
	cp constraints/pca_$*.sdc $@

# The kit has one set of extraction rules, so the final extraction serves every corner.
$(HANDOFF)/pca_%.spef: $(HANDOFF_WORK)/spef.inputs
	cp $(HANDOFF_SPEF) $@

$(HANDOFF)/pca.lef: $(HANDOFF_WORK)/database.inputs
	PCA_VIEW=lef $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_WORK)/lef.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/lef.log; exit 1; }
	grep '^handoff:' $(HANDOFF_WORK)/lef.log

$(HANDOFF)/pca.v $(HANDOFF)/pca_lvs.v &: $(HANDOFF_WORK)/database.inputs
	PCA_VIEW=verilog $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_WORK)/verilog.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/verilog.log; exit 1; }
	grep '^handoff:' $(HANDOFF_WORK)/verilog.log

# write_timing_model counts the driving cell of a clock port and the load of an
# output port into every arc, so the timing views are written without either.
# The clock table and the flat figures that the views are compared against
# keep the loads. write_timing_model leaves the derates out of the arcs, and
# the model is timed without them, so the comparison shows what they add.
$(HANDOFF_WORK)/flat.sdc: $(HANDOFF_WORK)/constraints.inputs
	grep -q '^set_driving_cell' constraints/pca_func.sdc
	sed '/^set_driving_cell/d' constraints/pca_func.sdc > $@

$(HANDOFF_WORK)/views.sdc: $(HANDOFF_WORK)/flat.sdc
	grep -q '^set_load' $<
	sed '/^set_load/d' $< > $@

$(HANDOFF_WORK)/model.sdc: $(HANDOFF_WORK)/flat.sdc
	grep -q '^set_timing_derate' $<
	sed '/^set_timing_derate/d' $< > $@

# one session for each corner, since a view written with several corners loaded
# gets the slow clock-to-output
$(HANDOFF)/pca_%.lib: $(HANDOFF)/pca_%.spef $(HANDOFF_WORK)/ports_%_flat.txt $(HANDOFF_WORK)/database.inputs \
    $(HANDOFF_WORK)/timing.inputs $(HANDOFF_WORK)/views.sdc $(HANDOFF_WORK)/model.sdc
	PCA_VIEW=$* PCA_SDC=$(HANDOFF_WORK)/views.sdc PCA_SPEF=$< $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_WORK)/$*.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$*.log; exit 1; }
	python3 scripts/liberty_pg_pins.py $(HANDOFF_WORK)/pca_$*_raw.lib $@
	PCA_LIBERTY=$@ PCA_SDC=$(HANDOFF_WORK)/model.sdc PCA_FLAT=$(HANDOFF_WORK)/ports_$*_flat.txt PCA_COMPARE=$(HANDOFF_WORK)/ports_$*_compare.txt \
	  sta -no_splash -threads 4 -exit scripts/liberty_compare.tcl > $(HANDOFF_WORK)/compare_$*.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/compare_$*.log; exit 1; }
	grep '^liberty_compare:' $(HANDOFF_WORK)/compare_$*.log

$(HANDOFF_WORK)/clock_%.csv $(HANDOFF_WORK)/ports_%_flat.txt: $(HANDOFF)/pca_%.spef $(HANDOFF_WORK)/database.inputs \
    $(HANDOFF_WORK)/clock.inputs $(HANDOFF_WORK)/flat.sdc
	PCA_CORNER=$* PCA_DATABASE=$(HANDOFF_DATABASE) PCA_SDC=$(HANDOFF_WORK)/flat.sdc PCA_SPEF=$< \
	  PCA_TABLE=$(HANDOFF_WORK)/clock_$*.csv PCA_PORTS=$(HANDOFF_WORK)/ports_$*_flat.txt \
	  openroad -no_splash -threads 4 -exit scripts/clock_table.tcl > $(HANDOFF_WORK)/clock_$*.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/clock_$*.log; exit 1; }
	grep '^clock_table:' $(HANDOFF_WORK)/clock_$*.log

$(HANDOFF)/clock_insertion.csv: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clock_$(corner).csv)
	awk 'FNR > 1 || NR == 1' $^ > $@

# The scan enables are not timed in either mode, so the tester gets their
# arrival from the port. The constraints keep their driving cells here.
$(HANDOFF)/scan_en_arrival.csv: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/pca_$(corner).spef) $(HANDOFF)/pca_func.sdc \
    $(HANDOFF_WORK)/database.inputs $(HANDOFF_WORK)/scan_en.inputs
	rm -f $(HANDOFF_WORK)/scan_en_arrival.csv
	for corner in $(HANDOFF_CORNERS); do \
	  PCA_CORNER=$$corner PCA_DATABASE=$(HANDOFF_DATABASE) PCA_SDC=$(HANDOFF)/pca_func.sdc PCA_SPEF=$(HANDOFF)/pca_$$corner.spef \
	    PCA_ARRIVAL=$(HANDOFF_WORK)/scan_en_arrival.csv openroad -no_splash -threads 4 -exit scripts/scan_en_arrival.tcl \
	    > $(HANDOFF_WORK)/scan_en_$$corner.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/scan_en_$$corner.log; exit 1; }; \
	  grep '^scan_en_arrival:' $(HANDOFF_WORK)/scan_en_$$corner.log; \
	done
	mv $(HANDOFF_WORK)/scan_en_arrival.csv $@
