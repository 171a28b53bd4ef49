# ============================================================================
# synth.mk : automotive set-up and synthesis targets
# ============================================================================

# Keeps the including Makefile's first target as the default goal
synth_default_goal := $(.DEFAULT_GOAL)

FLOW_HOME    ?= /opt/orfs/flow
TECH_PYTHON  ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
WINDOW       ?= 1024

export FLOW_HOME

.PHONY: tech tech-fault synth

# ----------------------------------------------------------------------------
# Automotive set-up
# ----------------------------------------------------------------------------
# The SDC sources the committed constraints/automotive.tcl, so a fresh copy
# must equal it.
tech:
	$(TECH_PYTHON) flow/tech_setup.py --grade flow/automotive_grade.toml --out build/tech
	@diff -u constraints/automotive.tcl build/tech/automotive.tcl || \
	  { echo "tech: constraints/automotive.tcl differs from build/tech/automotive.tcl; copy the fresh one over it and commit"; exit 1; }

# The loosened grade must be refused with exit status 1.
tech-fault:
	@$(TECH_PYTHON) flow/tech_setup.py --grade tests/cases/tech_loosened_grade.toml --out build/tech/fault; \
	  status=$$?; \
	  if [ $$status -eq 1 ]; then echo "tech-fault: the loosened grade was refused, as it must be"; \
	  else echo "tech-fault: tech_setup.py exited with $$status on the loosened grade, not 1"; exit 1; fi

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_SOURCES := $(shell $(TECH_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

synth: build/synth/replay_engine.v

build/synth/replay_engine.v: flow/synth.tcl flow/sync_reset_map.v design.json $(SYNTH_SOURCES) build/synth/window
	mkdir -p build/synth
	TMPDIR=/tmp WINDOW=$(WINDOW) yosys -q -c flow/synth.tcl -l build/synth/synth.log
	@cat build/synth/cells.txt

# Records WINDOW, so that a new value resynthesizes.
build/synth/window: synth-always
	@mkdir -p build/synth
	@echo $(WINDOW) | cmp -s - $@ || echo $(WINDOW) > $@

.PHONY: synth-always
synth-always:

.DEFAULT_GOAL := $(synth_default_goal)
