# Own sign-off checks

CHECKS_DIR = build/checks
CHECK_CORNERS = ss ff
FINAL_DEF = $(FLOW_DIR)/ppmrx.def
FINAL_NETLIST = $(FLOW_DIR)/ppmrx.v

# Inputs
# The routed database where it exists, else the placed one. Every check
# names the file that it read.
CHECKS_DEF ?= $(if $(wildcard $(FINAL_DEF)),$(FINAL_DEF),$(FLOW_DIR)/8_detail_place.def)
CHECKS_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(FLOW_DIR)/8_detail_place.v)
OUTLINE_START_DEF ?= $(FLOW_DIR)/1_floorplan.def
OUTLINE_FINAL_DEF ?= $(FINAL_DEF)
CHECK_ENV = FLOW_DIR=$(FLOW_DIR) MACRO_DIR=$(MACRO_DIR) CHECK_CASE=$(CHECK_CASE) CHECK_SPEF_DIR=$(CHECKS_DIR)/parasitics

.PHONY: checks clock-targets gray-report outline xreset scan-shift loop-latency engine-gate checks-cases

CHECK_TARGETS = clock-targets gray-report outline xreset scan-shift loop-latency engine-gate view-check

# Add up count lines
# A log without its count line, as after a crash, counts as one failure, and
# so does a nonzero exit status beside a count without failures.
define count_results
	@passed=0; failed=0; \
	for log in $(2); do \
	  line=$$(grep -E "^$(1): [0-9]+ passed, [0-9]+ failed$$" $$log 2>/dev/null | tail -1); \
	  if [ -z "$$line" ]; then echo "$(1): FAIL $$log has no count line"; failed=$$((failed + 1)); continue; fi; \
	  set -- $$line; passed=$$((passed + $$2)); failed=$$((failed + $$4)); \
	  status=$${log%.log}.status; \
	  if [ -f $$status ] && [ "$$(cat $$status)" != 0 ] && [ $$4 -eq 0 ]; then \
	    echo "$(1): FAIL $$log exited $$(cat $$status)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; test $$failed -eq 0
endef

# Run all checks
checks:
	@passed=0; failed=0; \
	for check in $(CHECK_TARGETS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "checks: $$check failed"; fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; test $$failed -eq 0

# Clock insertion and skew
# One timing session for each corner.
clock-targets:
	@mkdir -p $(CHECKS_DIR)
	@for corner in $(CHECK_CORNERS); do \
	  echo "clock_targets: $(CHECKS_DEF) at $$corner"; \
	  $(CHECK_ENV) CHECK_DEF=$(CHECKS_DEF) CHECK_CORNER=$$corner $(OPENROAD) scripts/clock_targets.tcl 2>&1 \
	    | tee $(CHECKS_DIR)/clock_targets_$$corner.log | grep --line-buffered "^clock_targets: " || true; \
	done
	$(call count_results,clock_targets,$(foreach corner,$(CHECK_CORNERS),$(CHECKS_DIR)/clock_targets_$(corner).log))

# Gray pointer buses
gray-report:
	@mkdir -p $(CHECKS_DIR)
	@for corner in $(CHECK_CORNERS); do \
	  echo "gray_report: $(CHECKS_DEF) at $$corner"; \
	  $(CHECK_ENV) CHECK_DEF=$(CHECKS_DEF) CHECK_CORNER=$$corner $(OPENROAD) scripts/gray_report.tcl 2>&1 \
	    | tee $(CHECKS_DIR)/gray_report_$$corner.log | grep --line-buffered "^gray_report: " || true; \
	done
	$(call count_results,gray_report,$(foreach corner,$(CHECK_CORNERS),$(CHECKS_DIR)/gray_report_$(corner).log))

# Outline and utilization
outline:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_ENV) OUTLINE_START_DEF=$(OUTLINE_START_DEF) OUTLINE_FINAL_DEF=$(OUTLINE_FINAL_DEF) \
	  $(OPENROAD) scripts/outline.tcl 2>&1 | tee $(CHECKS_DIR)/outline.log | grep "^outline: " || true
	$(call count_results,outline,$(CHECKS_DIR)/outline.log)

# Reset from unknown state
XRESET_NETLIST ?= $(CHECKS_NETLIST)

xreset: $(CHECKS_DIR)/xreset/run.sim.log
	@grep "^xreset: " $< || true
	$(call count_results,xreset,$<)

$(CHECKS_DIR)/xreset/%.sim.log: SIM_TOP = xreset_tb
$(CHECKS_DIR)/xreset/%.sim.log: SIM_OPTIONS = $(GATE_SIM_OPTIONS)

$(CHECKS_DIR)/xreset/run.sim.f: FORCE
	@mkdir -p $(@D)
	@echo "xreset: $(XRESET_NETLIST) from an unknown state"
	@printf '%s\n' $(GATE_MODELS) $(XRESET_NETLIST) tests/xreset/xreset_tb.sv > $@

# Scan shift through every chain
# The chains are traced in the netlist first, and the simulation then shifts
# each for exactly its traced length.
SCAN_NETLIST ?= $(CHECKS_NETLIST)

scan-shift: $(CHECKS_DIR)/scan/run.sim.log
	@grep "^scan_shift: " $< || true
	$(call count_results,scan_chains,$(CHECKS_DIR)/scan/run.trace.log)
	$(call count_results,scan_shift,$<)

$(CHECKS_DIR)/scan/%.sim.log: SIM_TOP = scan_shift_tb
$(CHECKS_DIR)/scan/%.sim.log: SIM_OPTIONS = $(GATE_SIM_OPTIONS)

$(CHECKS_DIR)/scan/run.sim.f: FORCE
	@mkdir -p $(@D)
	@tclsh scripts/scan_chains.tcl $(SCAN_NETLIST) $(@D)/run.chains.f > $(@D)/run.trace.log 2>&1 || true
	@cat $(@D)/run.trace.log
	@printf '%s\n' $(GATE_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv > $@
	@cat $(@D)/run.chains.f >> $@

# Timing loop latency
# Every testbench run of the sign-off settings, on the RTL, with a probe
# bound into the loop that counts the assertion's evaluations.
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null)
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)
BENCH_FILES = $(filter-out $(LOOP_PACKAGE_SOURCE),$(RTL_FILES)) $(LOOP_PACKAGE) $(wildcard tb/models/*.v) tb/ppmrx_model.sv tb/ppmrx_tb.sv \
	tests/loop/loop_latency_probe.sv
LOOP_PACKAGE_SOURCE = rtl/ppmrx_pkg.sv
LOOP_PACKAGE ?= $(LOOP_PACKAGE_SOURCE)
LOOP_DIR ?= $(CHECKS_DIR)/loop
LOOP_RUNS ?= $(BENCH_RUNS)

loop-latency:
	@mkdir -p $(LOOP_DIR)
	@test -n "$(LOOP_RUNS)" || { echo "loop_latency: FAIL no testbench runs in design.json"; exit 1; }
	@logs=""; for run in $(LOOP_RUNS); do \
	  name=$$(echo $$run | sed 's/+test=//; s/[^a-z0-9]\+/_/g'); \
	  echo "loop_latency: run $$run" | tr ',' ' '; \
	  { printf '%s\n' $(BENCH_FILES); echo $$run | tr ',' '\n'; echo "+period_ns=$(BENCH_PERIOD)"; } > $(LOOP_DIR)/$$name.sim.f; \
	  $(MAKE) --no-print-directory $(LOOP_DIR)/$$name.sim.log SIM_TOP=ppmrx_tb SIM_OPTIONS=; \
	  logs="$$logs $(LOOP_DIR)/$$name.sim.log"; \
	done; \
	tclsh scripts/loop_latency.tcl $$logs 2>&1 | tee $(LOOP_DIR)/judge.log
	$(call count_results,loop_latency,$(LOOP_DIR)/judge.log)

# Engine clock gating
# Every testbench run of the sign-off settings, on the RTL, with a probe
# bound into each lane's slot_sync that counts the gated clock edges of
# engines that the specification calls idle.
GATE_SLOT_SYNC_SOURCE = rtl/slot_sync.sv
GATE_SLOT_SYNC ?= $(GATE_SLOT_SYNC_SOURCE)
GATE_FILES = $(subst $(GATE_SLOT_SYNC_SOURCE),$(GATE_SLOT_SYNC),$(RTL_FILES)) $(wildcard tb/models/*.v) tb/ppmrx_model.sv \
	tb/ppmrx_tb.sv tests/gate/engine_gate_probe.sv
GATE_DIR ?= $(CHECKS_DIR)/gate
GATE_RUNS ?= $(BENCH_RUNS)

engine-gate:
	@mkdir -p $(GATE_DIR)
	@test -n "$(GATE_RUNS)" || { echo "engine_gate: FAIL no testbench runs in design.json"; exit 1; }
	@logs=""; for run in $(GATE_RUNS); do \
	  name=$$(echo $$run | sed 's/+test=//; s/[^a-z0-9]\+/_/g'); \
	  echo "engine_gate: run $$run" | tr ',' ' '; \
	  { printf '%s\n' $(GATE_FILES); echo $$run | tr ',' '\n'; echo "+period_ns=$(BENCH_PERIOD)"; } > $(GATE_DIR)/$$name.sim.f; \
	  $(MAKE) --no-print-directory $(GATE_DIR)/$$name.sim.log SIM_TOP=ppmrx_tb SIM_OPTIONS=; \
	  logs="$$logs $(GATE_DIR)/$$name.sim.log"; \
	done; \
	tclsh scripts/engine_gate.tcl $$logs 2>&1 | tee $(GATE_DIR)/judge.log
	$(call count_results,engine_gate,$(GATE_DIR)/judge.log)

# Bad inputs
# Each case must make its check fail with the message on its expect line.
# The timing cases run at the slow corner alone.
CASES_DIR = $(CHECKS_DIR)/cases
CHECK_CASE ?=
CHECK_CASES = $(sort $(wildcard tests/cases/clock_targets_*.tcl tests/cases/gray_report_*.tcl tests/cases/outline_*.def \
	tests/cases/xreset_*.tcl tests/cases/scan_*.tcl tests/cases/loop_*.tcl tests/cases/engine_gate_*.tcl))

checks-cases:
	@rm -rf $(CASES_DIR); mkdir -p $(CASES_DIR)
	@misses=0; for case in $(CHECK_CASES); do \
	  name=$$(basename $$case); out=$(CASES_DIR)/$$name; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  case $$name in \
	    clock_targets_*) command="$(MAKE) --no-print-directory clock-targets CHECK_CORNERS=ss CHECKS_DIR=$$out CHECK_CASE=$$case";; \
	    gray_report_*) command="$(MAKE) --no-print-directory gray-report CHECK_CORNERS=ss CHECKS_DIR=$$out CHECK_CASE=$$case";; \
	    outline_start_*) command="$(MAKE) --no-print-directory outline CHECKS_DIR=$$out OUTLINE_START_DEF=$$case";; \
	    outline_*) command="$(MAKE) --no-print-directory outline CHECKS_DIR=$$out OUTLINE_FINAL_DEF=$$case";; \
	    xreset_*) command="tclsh scripts/patch_copy.tcl $$case $(CHECKS_NETLIST) $$out.v && \
	      $(MAKE) --no-print-directory xreset CHECKS_DIR=$$out XRESET_NETLIST=$$out.v";; \
	    scan_*) command="tclsh scripts/patch_copy.tcl $$case $(CHECKS_NETLIST) $$out.v && \
	      $(MAKE) --no-print-directory scan-shift CHECKS_DIR=$$out SCAN_NETLIST=$$out.v";; \
	    engine_gate_*) command="tclsh scripts/patch_copy.tcl $$case $(GATE_SLOT_SYNC_SOURCE) $$out.sv && \
	      $(MAKE) --no-print-directory engine-gate GATE_DIR=$$out GATE_RUNS=+test=workload GATE_SLOT_SYNC=$$out.sv";; \
	    loop_*) command="tclsh scripts/patch_copy.tcl $$case $(LOOP_PACKAGE_SOURCE) $$out.sv && \
	      $(MAKE) --no-print-directory loop-latency LOOP_DIR=$$out LOOP_RUNS=+test=acceptance LOOP_PACKAGE=$$out.sv";; \
	  esac; \
	  echo "checks-cases: $$case"; \
	  if eval "$$command" > $$out.log 2>&1; then \
	    echo "checks-cases: $$case: bad input passed"; misses=$$((misses + 1)); \
	  elif grep -qF -- "$$expect" $$out.log; then \
	    echo "checks-cases: $$case: failed as expected ($$expect)"; \
	  else \
	    echo "checks-cases: $$case: failed without '$$expect', see $$out.log"; misses=$$((misses + 1)); \
	  fi; \
	done; \
	echo "checks-cases: $$(( $(words $(CHECK_CASES)) - misses )) passed, $$misses failed"; test $$misses -eq 0
