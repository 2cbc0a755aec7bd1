HANDOFF := $(CURDIR)/build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_DATABASE := $(FLOW_RESULTS)/6_final.odb
HANDOFF_CORNERS := slow fast typical
HANDOFF_OPENROAD = PCA_DATABASE=$(HANDOFF_DATABASE) PCA_HANDOFF=$(HANDOFF) openroad -no_splash -threads 4 -exit

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,pca.gds pca.lef pca.v pca_func.sdc pca_shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),pca_$(corner).lib pca_$(corner).spef) \
	insertion_slow.txt insertion_fast.txt)

.PHONY: handoff handoff-inputs

handoff: $(HANDOFF_VIEWS)
	scripts/check_handoff.py $(HANDOFF)/pca.lef $(HANDOFF)/pca.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/pca_$(corner).lib)

# content hashes, so that a view is written again only when its source changes
handoff-inputs: $(FLOW_STAMPS)/final
	flow/hash_inputs.sh $(HANDOFF_WORK)/database.inputs $(HANDOFF_DATABASE) flow/handoff.tcl
	flow/hash_inputs.sh $(HANDOFF_WORK)/gds.inputs $(FLOW_RESULTS)/6_final.gds
	flow/hash_inputs.sh $(HANDOFF_WORK)/constraints.inputs constraints/pca_func.sdc constraints/pca_shift.sdc
	flow/hash_inputs.sh $(HANDOFF_WORK)/insertion.inputs scripts/check_insertion.tcl

$(addprefix $(HANDOFF_WORK)/,$(addsuffix .inputs,database gds constraints insertion)): handoff-inputs
	@true

$(HANDOFF)/pca.gds: $(HANDOFF_WORK)/gds.inputs
	cp $(FLOW_RESULTS)/6_final.gds $@

$(HANDOFF)/pca_%.sdc: $(HANDOFF_WORK)/constraints.inputs
	cp constraints/pca_$*.sdc $@

$(HANDOFF)/pca.lef: $(HANDOFF_WORK)/database.inputs
	PCA_VIEW=lef $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_WORK)/lef.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/lef.log; exit 1; }
	grep '^handoff:' $(HANDOFF_WORK)/lef.log

$(HANDOFF)/pca.v: $(HANDOFF_WORK)/database.inputs
	PCA_VIEW=verilog $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_WORK)/verilog.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/verilog.log; exit 1; }

# write_timing_model counts the driving cell of a clock port into every arc,
# so the timing views and their insertion tables are taken without drivers.
$(HANDOFF_WORK)/views.sdc: $(HANDOFF_WORK)/constraints.inputs
	grep -q '^set_driving_cell' constraints/pca_func.sdc
	sed '/^set_driving_cell/d' constraints/pca_func.sdc > $@

# one session for each corner, since a view written with several corners loaded
# gets the slow clock-to-output
$(HANDOFF)/pca_%.lib $(HANDOFF)/pca_%.spef: $(HANDOFF_WORK)/database.inputs $(HANDOFF_WORK)/views.sdc
	PCA_VIEW=$* PCA_SDC=$(HANDOFF_WORK)/views.sdc $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_WORK)/$*.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$*.log; exit 1; }

# check_insertion.tcl writes its table under build/checks of the folder that it
# runs in. The table is handed over even when a pin is over the limit.
$(HANDOFF)/insertion_%.txt: $(HANDOFF)/pca_%.spef $(HANDOFF_WORK)/views.sdc $(HANDOFF_WORK)/insertion.inputs
	rm -f $(HANDOFF_WORK)/build/checks/insertion_$*.txt
	-cd $(HANDOFF_WORK) && PCA_CORNER=$* PCA_DATABASE=$(HANDOFF_DATABASE) PCA_SDC=$(HANDOFF_WORK)/views.sdc PCA_SPEF=$< \
	  openroad -no_splash -threads 4 -exit $(CURDIR)/scripts/check_insertion.tcl > $(HANDOFF_WORK)/insertion_$*.log 2>&1
	grep '^check_insertion:' $(HANDOFF_WORK)/insertion_$*.log
	cp $(HANDOFF_WORK)/build/checks/insertion_$*.txt $@
