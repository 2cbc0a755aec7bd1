# a variant is signed off under its own name and configuration
SIGNOFF_NAME = pca$(if $(VARIANT),_$(VARIANT))
SIGNOFF_CONFIG = signoff/$(SIGNOFF_NAME).toml
SIGNOFF_EARLY = build/signoff/early$(if $(VARIANT),-$(VARIANT))

.PHONY: all ci ci-checks ci-layouts ci-layout ci-variant ci-sram32 ci-function-sram32 model-check bench bench-local bench-lanes lint early signoff xcheck ci-function ci-floorplan ci-early bad-inputs mutants-changed mutants-survivors

all: place

include flow/flow.mk
include flow/trial.mk
include flow/base.mk

# A metal revision on a released base: BASE_COMMIT names the release and
# METAL_PATCH its patch, and neither is set on a full-mask release.
METAL_BASE = $(BASE_RESULTS)
METAL_PATCH ?=
include flow/metal.mk

include flow/handoff.mk
include flow/picture.mk

# reference model and its committed cases
model-check:
	python3 model/test_pca_model.py
	python3 model/gen_cases.py --check

# both lane counts that are built
lint:
	for lanes in 4 2; do verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module pca_top -GLANES=$$lanes tb/kit_models.vlt \
	  $(shell PCA_DESIGN=$(PCA_DESIGN) flow/design_files.py $(CURDIR)) \
	  $(patsubst %,$(FLOW_HOME)/platforms/asap7/verilog/%.v,$(shell PCA_DESIGN=$(PCA_DESIGN) flow/design_files.py $(CURDIR) --macros)) \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v || exit 1; done

bench-local:
	tb/run.sh

# the lane-count bench at four and two lanes
bench-lanes:
	tb/lanes.sh

# the sign-off command's function checks on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out $(SIGNOFF_EARLY)

xcheck:
	scripts/xcheck.sh

# mutants of the lines that release 1.4 changed, against the register block's own bench
mutants-changed:
	scripts/mutants_changed.py

# the survivors of sign-off's mutant run, against the unit benches of their modules
mutants-survivors:
	scripts/mutants_changed.py --list tests/mutants/survivors.txt --build build/mutants-survivors

# each own check fails on its bad input
bad-inputs: final handoff
	! sh -c 'mkdir -p build/scan && awk -f tests/cases/scan_shift_bad/shorten.awk $(FLOW_RESULTS)/scan_chains.txt > build/scan/short_chains.txt && scripts/scan_shift.sh --chains build/scan/short_chains.txt $(FLOW_RESULTS)/6_final.odb'
	! scripts/check_handoff.py tests/cases/handoff_bad tests/cases/handoff_bad/pca.def
	! tests/cases/views_bad/run.sh
	! tests/cases/floorplan_bad/run.sh
	! tests/cases/spares_bad/run.sh
	! scripts/xcheck.sh --reset-cycles 0
	! scripts/check_slvt.py tests/cases/check_slvt_bad/netlist.v
	! tests/cases/scan_en_bad/run.sh
	! scripts/mutants_changed.py --list tests/cases/mutants_bad/core_regs.txt --build build/mutants-bad
	! scripts/mutants_changed.py --list tests/cases/mutants_bad/tracking_filter.txt --build build/mutants-survivors/bad
	! tests/cases/power_bad/run.sh
	! openroad -python -exit scripts/check_outline.py tests/cases/check_outline_bad/square.def tests/cases/check_outline_bad/settings.mk tests/cases/check_outline_bad/synth_stat.txt
	! PCA_DATABASE=tests/cases/check_insertion_bad/long_tree.def PCA_SDC=tests/cases/check_insertion_bad/clocks.sdc openroad -exit scripts/check_insertion.tcl
	! flow/variant_synth.sh check tests/cases/variant_bad/synth.mk
	! flow/variant_synth.sh check flow/compact.mk design_sram32.json
	! tests/cases/sram32_bad/run.sh

# The patch is made again from the two netlists and the base on every run and
# must equal the committed file, which is what the revision applies.
METAL_PATCH_BUILT := $(METAL_BUILD)/patch/$(notdir $(METAL_PATCH))

$(METAL_PATCH_BUILT): $(BASE_RESULTS)/1_2_yosys.v $(BASE_DATABASE) $(FLOW_STAMPS)/synth scripts/metal_patch.py
	mkdir -p $(dir $@)
	openroad -python -exit scripts/metal_patch.py $(BASE_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.v $(BASE_DATABASE) \
	  $@.new $(basename $@).txt > $(METAL_BUILD)/patch/metal_patch.log 2>&1 || { tail -n 20 $(METAL_BUILD)/patch/metal_patch.log; exit 1; }
	cmp $@.new $(METAL_PATCH) || { echo "metal_patch: the patch made from the netlists differs from $(METAL_PATCH)"; exit 1; }
	mv $@.new $@

$(METAL_STAMPS)/apply: $(METAL_PATCH_BUILT)

# the whole sign-off from a clean checkout, then the own checks
signoff: final handoff picture
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/$(SIGNOFF_NAME) -j 8 $(if $(BASE_COMMIT),-D base_view=$(BASE_VIEW_COMMITTED)); status=$$?; scripts/own_checks.sh && exit $$status

# the checks of every landing
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 6

# the 32-bit memory set's wrappers under the same bench
ci-function-sram32:
	signoff run signoff/pca_sram32.toml --only lock,design,bench --out build/signoff/ci-sram32 -j 4

ci-floorplan: check-global-place
	! PCA_PLACED=$(FLOW_RESULTS)/3_3_place_gp.odb tests/cases/floorplan_bad/run.sh
	! PCA_PLACED=$(FLOW_RESULTS)/3_3_place_gp.odb tests/cases/spares_bad/run.sh

ci-early: global-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_EARLY)

# The function checks and the layouts run side by side, and so do the
# default's layout and the compact variant's once the synthesis that both
# take is made. The 32-bit memory set synthesizes on its own beside them. ORFS's
# make is not safe in parallel, so each flow runs in a serial make of its own.
ci:
	$(MAKE) --no-print-directory -j3 ci-checks ci-layouts ci-sram32

ci-checks:
	$(MAKE) --no-print-directory -j1 model-check xcheck bench-lanes mutants-changed mutants-survivors ci-function ci-function-sram32

ci-layouts:
	$(MAKE) --no-print-directory -j1 synth
	$(MAKE) --no-print-directory -j2 ci-layout ci-variant

ci-layout:
	$(MAKE) --no-print-directory -j1 ci-floorplan ci-early

ci-variant:
	$(MAKE) --no-print-directory -j1 VARIANT=compact ci-floorplan ci-early

ci-sram32:
	$(MAKE) --no-print-directory -j1 VARIANT=sram32 ci-floorplan ci-early
