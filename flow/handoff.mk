HANDOFF := $(CURDIR)/build/handoff$(if $(VARIANT),-$(VARIANT))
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

HANDOFF_MODES := func shift
HANDOFF_LIBRARIES := $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(foreach side,late early,pca_$(corner)_$(mode)_$(side).lib)))
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,pca.gds pca.lef pca.v pca_lvs.v pca_func.sdc pca_shift.sdc pca_instance.sdc clock_insertion.csv \
	scan_en_arrival.csv scan_chains.txt pca_spares.csv pca_spares_free.csv $(HANDOFF_LIBRARIES) $(foreach corner,$(HANDOFF_CORNERS),pca_$(corner).spef))
HANDOFF_COMPARISONS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/compare_$(corner)_$(mode).txt))

# The timing views hold at these slews (ps) at the clock and data inputs, and
# their checks are tabled over the slew at the data input.
VIEW_SLEW_CLOCK := 20
VIEW_SLEW_DATA := 20
VIEW_SLEW_RESET := 80
VIEW_LOADS := 0.5 1 2 3 5 10 20 40 80
VIEW_SLEWS := 5 10 20 40 80 160

.PHONY: handoff handoff-inputs handoff-timing
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/ports_$(corner)_flat.txt)

handoff: handoff-timing $(HANDOFF_VIEWS) $(HANDOFF_COMPARISONS) $(HANDOFF_WORK)/top/two_instance_top.txt
	scripts/check_handoff.py $(HANDOFF) $(HANDOFF_DEF)

# the flat timing sessions, two at a time on four threads each
HANDOFF_TIMING := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clock_$(corner).csv \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/figures_$(corner)_$(mode).txt))

handoff-timing: handoff-inputs
	$(MAKE) -j2 $(HANDOFF_TIMING)

# content hashes, so that a view is written again only when its source changes
handoff-inputs: $(HANDOFF_FLOW)
	flow/hash_inputs.sh $(HANDOFF_WORK)/database.inputs $(HANDOFF_DATABASE) flow/handoff.tcl
	flow/hash_inputs.sh $(HANDOFF_WORK)/gds.inputs $(HANDOFF_GDS)
	flow/hash_inputs.sh $(HANDOFF_WORK)/spef.inputs $(HANDOFF_SPEF)
	flow/hash_inputs.sh $(HANDOFF_WORK)/constraints.inputs constraints/pca_func.sdc constraints/pca_shift.sdc flow/views_shift.sdc flow/handoff.mk
	flow/hash_inputs.sh $(HANDOFF_WORK)/timing.inputs scripts/read_views.tcl scripts/port_timing.tcl scripts/view_figures.tcl
	flow/hash_inputs.sh $(HANDOFF_WORK)/clock.inputs scripts/read_views.tcl scripts/port_timing.tcl scripts/clock_table.tcl
	flow/hash_inputs.sh $(HANDOFF_WORK)/scan_en.inputs scripts/read_views.tcl scripts/scan_en_arrival.tcl

$(addprefix $(HANDOFF_WORK)/,$(addsuffix .inputs,database gds spef constraints timing clock scan_en)): handoff-inputs
	@true

$(HANDOFF)/pca.gds: $(HANDOFF_WORK)/gds.inputs
	cp $(HANDOFF_GDS) $@

$(HANDOFF)/pca_spares.csv $(HANDOFF)/pca_spares_free.csv &: $(HANDOFF_WORK)/database.inputs scripts/spare_list.py scripts/spare_distance.py flow/config.mk $(FLOW_VARIANT_SETTINGS)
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

# The views are written from flat timing of the routed block at the stated
# slews, with plain port budgets against the clock port, and without the
# block's uncertainty, which the top replaces by its own. In shift mode the
# scan enables of the flops are left free, so that scan_en gets its checks into
# the scan flops and the clock gates of both clocks.
$(HANDOFF_WORK)/views_%.sdc: $(HANDOFF_WORK)/constraints.inputs
	grep -q '^set_driving_cell' constraints/pca_$*.sdc
	grep -q 'at_mean_arrival' constraints/pca_$*.sdc
	sed -e '/^set_driving_cell/d' -e '/^source \/opt\/signoff\/sdc.tcl/d' -e 's/\[at_mean_arrival \([a-z]*\)\]/[list -clock \1]/' \
	  -e '/^set_case_analysis 1 \[get_pins/d' constraints/pca_$*.sdc > $@
	! grep -q 'at_mean_arrival\|get_pins' $@
	printf 'set_input_transition $(VIEW_SLEW_DATA) [all_inputs]\nset_input_transition $(VIEW_SLEW_CLOCK) [get_ports {clk hclk}]\n' >> $@
	if [ $* = shift ]; then cat flow/views_shift.sdc >> $@; fi

# The sign-off constraints at the stated slews, for the clock table and the
# reset bounds. The bounds are taken at a slower slew, since a reset is often
# driven from far away.
$(HANDOFF_WORK)/flat.sdc: $(HANDOFF_WORK)/constraints.inputs
	grep -q '^set_driving_cell' constraints/pca_func.sdc
	sed '/^set_driving_cell/d' constraints/pca_func.sdc > $@
	printf 'set_input_transition $(VIEW_SLEW_DATA) [all_inputs]\nset_input_transition $(VIEW_SLEW_CLOCK) [get_ports {clk hclk}]\n' >> $@
	printf 'set_input_transition $(VIEW_SLEW_RESET) [get_ports {rst_n hresetn}]\n' >> $@

# one session for each corner and mode, since a view written with several corners loaded gets the slow delays
define view_figures
$(HANDOFF_WORK)/figures_$(1)_$(2).txt $(HANDOFF_WORK)/flat_$(1)_$(2).txt $(if $(filter func,$(2)),$(HANDOFF_WORK)/model_$(1).lib) &: \
    $(HANDOFF)/pca.v $(HANDOFF)/pca_$(1).spef $(HANDOFF_WORK)/views_$(2).sdc $(HANDOFF_WORK)/timing.inputs
	PCA_CORNER=$(1) PCA_MODE=$(2) PCA_NETLIST=$(HANDOFF)/pca.v PCA_SPEF=$(HANDOFF)/pca_$(1).spef PCA_SDC=$(HANDOFF_WORK)/views_$(2).sdc \
	  PCA_LOADS="$(VIEW_LOADS)" PCA_SLEWS="$(VIEW_SLEWS)" PCA_SLEW_DATA=$(VIEW_SLEW_DATA) PCA_RESETS="rst_n hresetn" PCA_FIGURES=$(HANDOFF_WORK)/figures_$(1)_$(2).txt \
	  PCA_FLAT=$(HANDOFF_WORK)/flat_$(1)_$(2).txt $(if $(filter func,$(2)),PCA_MODEL=$(HANDOFF_WORK)/model_$(1).lib) \
	  sta -no_splash -threads 4 -exit scripts/view_figures.tcl > $(HANDOFF_WORK)/figures_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/figures_$(1)_$(2).log; exit 1; }
	grep '^view_figures:' $(HANDOFF_WORK)/figures_$(1)_$(2).log

$(HANDOFF_WORK)/compare_$(1)_$(2).txt: $(HANDOFF)/pca_$(1)_$(2)_late.lib $(HANDOFF)/pca_$(1)_$(2)_early.lib $(HANDOFF)/pca_instance.sdc \
    $(HANDOFF_WORK)/flat_$(1)_$(2).txt $(HANDOFF_WORK)/ports_$(1)_flat.txt scripts/compare_views.tcl
	PCA_CORNER=$(1) PCA_MODE=$(2) PCA_LATE=$(HANDOFF)/pca_$(1)_$(2)_late.lib PCA_EARLY=$(HANDOFF)/pca_$(1)_$(2)_early.lib \
	  PCA_INSTANCE=$(HANDOFF)/pca_instance.sdc PCA_SDC=$(HANDOFF_WORK)/views_$(2).sdc PCA_FLAT=$(HANDOFF_WORK)/flat_$(1)_$(2).txt \
	  PCA_SIGNOFF=$(HANDOFF_WORK)/ports_$(1)_flat.txt PCA_COMPARE=$(HANDOFF_WORK)/compare_$(1)_$(2).new \
	  sta -no_splash -exit scripts/compare_views.tcl > $(HANDOFF_WORK)/compare_$(1)_$(2).log 2>&1; \
	  status=$$$$?; grep '^compare_views:' $(HANDOFF_WORK)/compare_$(1)_$(2).log | grep -v 'largest safe'; \
	  [ $$$$status -eq 0 ] || { tail -n 5 $(HANDOFF_WORK)/compare_$(1)_$(2).log; exit 1; }
	mv $(HANDOFF_WORK)/compare_$(1)_$(2).new $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call view_figures,$(corner),$(mode)))))

$(addprefix $(HANDOFF)/,$(HANDOFF_LIBRARIES) pca_instance.sdc) &: scripts/write_views.py \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/model_$(corner).lib $(HANDOFF_WORK)/ports_$(corner)_flat.txt \
      $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/figures_$(corner)_$(mode).txt))
	python3 scripts/write_views.py $(HANDOFF_WORK) $(HANDOFF) $(VIEW_SLEW_CLOCK) $(VIEW_SLEW_DATA) $(VIEW_SLEW_RESET)

# two instances in a small top, timed with the views and flat
$(HANDOFF_WORK)/top/two_instance_top.txt: scripts/two_instance_top.py scripts/two_instance_top.tcl $(addprefix $(HANDOFF)/,$(HANDOFF_LIBRARIES) pca_instance.sdc pca.v clock_insertion.csv) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/pca_$(corner).spef)
	mkdir -p $(dir $@)
	scripts/two_instance_top.py $(HANDOFF) $(dir $@)

$(HANDOFF_WORK)/clock_%.csv $(HANDOFF_WORK)/ports_%_flat.txt &: $(HANDOFF)/pca_%.spef $(HANDOFF_WORK)/database.inputs \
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
