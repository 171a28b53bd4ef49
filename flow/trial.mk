# ============================================================================
# trial.mk : trials of the held clock trunk
# ============================================================================
#   make trial_check           the router's checker, the marker classes, the
#                              trunk nets' parasitics and the clock report's
#                              trunk-layer item on this build's detailed
#                              route ($(ROUTE)/9_route.odb), made first if
#                              need be: the whole flow up to the signal route
#   make trial_hold_obstruct   signal route with the trunk held as grown
#                              obstructions (TRUNK_HOLD=obstruct)
#   make trial_hold_special    signal route with the trunk held as one
#                              pin-less special net (TRUNK_HOLD=special)
#   make trial_gate            the trial gate on this build's route after the
#                              ECO, written as the final stage writes it
#                              ($(FINAL)/$(DESIGN_NAME).odb, made first if need
#                              be): sign-off's own routing check on this build
#                              (signoff run -D build=$(BUILD_DIR) --only
#                              routing, and --only slack, each with its own
#                              --out), the clock report, and the trial check
#                              (checker markers as a figure, unrouted nets,
#                              trunk nets with R and C in a SPEF) on it
#
# A hold trial has a build folder of its own under $(TRIALS) and starts from
# the trunk route's database of $(TRIAL_SOURCE) (by default this build). It
# runs the detailed route stage (flow/detail_route.tcl) there, then the same
# checks as trial_check. The checker reads the database in a session of its
# own (flow/trial_check.tcl).

# Keeps the including Makefile's first target as the default goal
trial_default_goal := $(.DEFAULT_GOAL)

TRIALS       ?= $(BUILD_DIR)/trials
TRIAL_SOURCE ?= $(BUILD_DIR)
TRIAL_HOLDS   = obstruct special

# $(1): build folder whose route/9_route.odb is checked
define trial_check_recipe
	BUILD_DIR=$(1) $(OPENROAD) -log $(1)/route/trial_check.log flow/trial_check.tcl
	-CLOCK_REPORT_DB=$(1)/route/9_route.odb CLOCK_REPORT_SPEF=$(1)/route/trial.spef \
	  CLOCK_REPORT_ROUTED=1 $(CLOCK_REPORT) > $(1)/route/clock_report.log 2>&1
	grep -E '^(PASS|FAIL) trunk layers' $(1)/route/clock_report.log
endef

.PHONY: trial_check trial_gate trial_markers_fault $(foreach hold,$(TRIAL_HOLDS),trial_hold_$(hold))

TRIAL_GATE = $(BUILD_DIR)/trial_gate

# Each part runs even when an earlier one fails; the gate's lines are
# gathered in $(TRIAL_GATE)/gate.txt, and the target fails if any part fails.
# No part calls make again: a sub-make gets no -o from the command line and
# remade the earlier stages of a trial folder whose databases had been
# copied in (trial T23's first gate).
trial_gate: $(FINAL)/$(DESIGN_NAME).odb
	@mkdir -p $(TRIAL_GATE)
	@failed=""; \
	CLOCK_REPORT_DB=$(FINAL)/$(DESIGN_NAME).odb CLOCK_REPORT_SPEF=$(FINAL)/$(DESIGN_NAME).spef \
	  CLOCK_REPORT_ROUTED=1 $(CLOCK_REPORT) > $(TRIAL_GATE)/clock_report.log 2>&1 || failed="$$failed clock_report"; \
	signoff run signoff/replay_engine.toml -D build=$(BUILD_DIR) --only routing --out $(TRIAL_GATE)/routing \
	  > $(TRIAL_GATE)/routing.log 2>&1 || failed="$$failed routing"; \
	signoff run signoff/replay_engine.toml -D build=$(BUILD_DIR) --only slack --out $(TRIAL_GATE)/slack \
	  > $(TRIAL_GATE)/slack.log 2>&1 || failed="$$failed slack"; \
	TRIAL_DB=$(FINAL)/$(DESIGN_NAME).odb TRIAL_OUT=$(TRIAL_GATE) \
	  $(OPENROAD) -log $(TRIAL_GATE)/trial_check.log flow/trial_check.tcl > /dev/null 2>&1 || failed="$$failed trial_check"; \
	{ grep -E '^(PASS|FAIL) ' $(TRIAL_GATE)/clock_report.log; \
	  grep -E '^ *(PASS|FAIL) |SIGNOFF|fail |figures' $(TRIAL_GATE)/routing.log $(TRIAL_GATE)/slack.log; \
	  grep -E '^(checker_markers|trunk_nets|trunk_nets_with_rc_in_spef|unrouted_nets) ' \
	    $(TRIAL_GATE)/reports/trial_check_summary.rpt; \
	  grep -E '^trunk-other ' $(TRIAL_GATE)/reports/trial_check_summary.rpt; } > $(TRIAL_GATE)/gate.txt; \
	cat $(TRIAL_GATE)/gate.txt; \
	if [ -n "$$failed" ]; then echo "trial_gate: failed:$$failed"; exit 1; fi; \
	echo "trial_gate: every part passed"

# The marker count must refuse a report with a marker that it reads in part.
trial_markers_fault:
	TRIAL_MARKERS_FAULT=1 tclsh flow/trial_markers.tcl

trial_check: $(ROUTE)/reports/trial_check_summary.rpt

$(ROUTE)/reports/trial_check_summary.rpt: $(ROUTE)/9_route.odb flow/trial_check.tcl flow/trial_markers.tcl
	$(call trial_check_recipe,$(BUILD_DIR))

$(foreach hold,$(TRIAL_HOLDS),trial_hold_$(hold)): trial_hold_%: $(TRIALS)/hold_%/route/reports/trial_check_summary.rpt

$(TRIALS)/hold_%/route/9_route.odb: $(TRIAL_SOURCE)/route/8_2_trunk.odb flow/detail_route.tcl flow/common.tcl
	@mkdir -p $(TRIALS)/hold_$*/route/reports
	ln -sfn $(abspath $<) $(TRIALS)/hold_$*/route/8_2_trunk.odb
	BUILD_DIR=$(TRIALS)/hold_$* TRUNK_HOLD=$* \
	  $(OPENROAD) -log $(TRIALS)/hold_$*/route/9_route.log flow/detail_route.tcl

$(TRIALS)/hold_%/route/reports/trial_check_summary.rpt: $(TRIALS)/hold_%/route/9_route.odb flow/trial_check.tcl flow/trial_markers.tcl
	$(call trial_check_recipe,$(TRIALS)/hold_$*)

.PRECIOUS: $(TRIALS)/hold_%/route/9_route.odb

.DEFAULT_GOAL := $(trial_default_goal)
