SIGNOFF_CONFIG := signoff/pca.toml

.PHONY: all ci model-check bench bench-local lint early signoff

all: place

include flow/flow.mk

# reference model and its committed cases
model-check:
	python3 model/test_pca_model.py
	python3 model/gen_cases.py --check

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module pca_top \
	  $(shell flow/design_files.py $(CURDIR)) \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

bench-local:
	tb/run.sh

# the sign-off command's function checks on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb

ci:
	.ci/checks
