# A released base for a metal revision, rebuilt with its own tree, Makefile,
# flow and RTL from this repository's history. Its inner make keeps its own
# content stamps, so a finished base costs nothing on a second run.
BASE_COMMIT ?=

# Each grade keeps its own committed base view, made by scripts/base_view.py
# from the grade's released final database, and sign-off's rebuilt check
# compares the rebuilt base's view with the one of the commit that it rebuilds
# (make signoff passes it as the variable base_view). Release 1.5's view, from
# run release-9, serves the 1.0 GHz grade's releases 1.5 and 1.5.1, and
# release 2.0's, from run release-11, the 1.2 GHz grade built by 9294aec and
# released as 2517050. An entry is COMMIT:VIEW, or COMMIT:VIEW:VARIANT for a
# base that a flow variant built, whose make then gets the variant and whose
# results are read from the variant's folder. Release 3.0's view, from run
# release-12, is the compact derivative's, built by 4ebd791 and released as
# e24b7c3, and release 4.0's, from run release-13, the 32-bit memory set's,
# built by ad1ced7 and released as e3372d7.
BASE_VIEW := $(CURDIR)/build/base/base_view.txt
BASE_VIEWS := 2adf8fe:signoff/base_view_1_5.txt 1cc9391:signoff/base_view_1_5.txt \
              9294aec:signoff/base_view_2_0.txt 2517050:signoff/base_view_2_0.txt \
              4ebd791:signoff/base_view_3_0.txt:compact e24b7c3:signoff/base_view_3_0.txt:compact \
              ad1ced7:signoff/base_view_4_0.txt:sram32 e3372d7:signoff/base_view_4_0.txt:sram32
BASE_ENTRY = $(subst :, ,$(filter $(BASE_SHORT):%,$(BASE_VIEWS)))
BASE_VIEW_COMMITTED = $(word 2,$(BASE_ENTRY))
BASE_VARIANT = $(word 3,$(BASE_ENTRY))
BASE_SHORT = $(shell git rev-parse --short=7 $(BASE_COMMIT)^{commit} 2>/dev/null)
BASE_TREE := $(CURDIR)/build/base/src
BASE_RESULTS = $(BASE_TREE)/build/flow/results/asap7/pca/$(if $(BASE_VARIANT),$(BASE_VARIANT),base)
BASE_DATABASE = $(BASE_RESULTS)/6_final.odb

.PHONY: base base-tree

base-tree:
	@test -n "$(BASE_COMMIT)" || { echo "base: BASE_COMMIT names no released commit"; exit 1; }
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || { \
	  echo "base: commit $(BASE_COMMIT) is not in this checkout's history, so its base cannot be rebuilt; clone with full history"; exit 1; }
	@test -n "$(BASE_VIEW_COMMITTED)" || { echo "base: commit $(BASE_COMMIT) has no committed base view (BASE_VIEWS)"; exit 1; }
	@commit=$$(git rev-parse $(BASE_COMMIT)^{commit}); \
	if [ "$$(cat $(BASE_TREE)/.commit 2>/dev/null)" != "$$commit" ]; then \
	  rm -rf $(BASE_TREE) && mkdir -p $(BASE_TREE) && \
	  git archive $$commit | tar -x -C $(BASE_TREE) && echo $$commit > $(BASE_TREE)/.commit; \
	fi

# The base's make sees none of this tree's make variables or environment:
# only the machine's tool locations pass, and it starts in the physical path
# of its tree. Release 1.3's synth.inputs records its RTL paths relative to
# the shell's pwd, which is the logical path when the caller's PWD names the
# tree through a symbolic link, such as build/; the changed record then
# restarts the base's synthesis. Command-line variables of this make, which
# GNU make hands on in MAKEFLAGS and in the environment, would override release
# 1.3's own settings as well.
BASE_ENVIRONMENT := PATH HOME LANG TMPDIR TERM FLOW_HOME PDK_ROOT PYTHON_EXE

base: base-tree
	cd $$(realpath $(BASE_TREE)) && env -i $(foreach name,$(BASE_ENVIRONMENT),$(if $(value $(name)),$(name)='$(value $(name))')) \
	  make final $(if $(BASE_VARIANT),VARIANT=$(BASE_VARIANT))

$(BASE_DATABASE) $(BASE_RESULTS)/1_2_yosys.v: base
	@test -f $@

$(BASE_VIEW): $(BASE_DATABASE) scripts/base_view.py
	openroad -python -exit scripts/base_view.py $(BASE_DATABASE) $@ > build/base/base_view.log 2>&1 || { tail -n 20 build/base/base_view.log; exit 1; }
