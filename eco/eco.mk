# Spare cell ECO

ECO_DIR ?= build/eco
ECO_CHANGE ?= eco/change.tcl
ECO_NAME = $(basename $(notdir $(ECO_CHANGE)))
ECO_FLOW ?= $(ECO_DIR)/$(ECO_NAME)
ECO_START ?= $(FLOW_DIR)/14_eco.odb

include tools/eco.mk

.PHONY: eco-layout eco-gds eco-handoff eco-equivalence eco-change-cases

# Apply the change on a copy of the routed database
# The start database is copied into the change's folder and never made
# here, so that no stage of the flow runs again. Its sha256 goes into the
# stamp instead.
ECO_SCRIPTS = eco/spares.tcl eco/timing.tcl $(ECO_CHANGE) flow/settings.tcl flow/stage.tcl flow/wire_rc.tcl
ECO_ENV = FLOW_DIR=$(ECO_FLOW) FLOW_THREADS=$(ECO_THREADS) ECO_START=$(ECO_FLOW)/start.odb ECO_CHANGE=$(ECO_CHANGE)

eco-layout: $(ECO_FLOW)/ppmrx.odb

$(ECO_FLOW)/inputs.sha256: $(ECO_SCRIPTS) $(FLOW_SDC_FILES) $(SHIFT_SDC) $(MACRO_VIEWS) FORCE
	@test -f $(ECO_CHANGE) || { echo "eco: no change file $(ECO_CHANGE); name one with ECO_CHANGE"; exit 1; }
	@test -f $(ECO_START) || { echo "eco: no start database $(ECO_START); run 'make route' first"; exit 1; }
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(ECO_PNR) eco/spares.tcl'; sha256sum $(filter-out FORCE,$^) $(ECO_START); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ renewed"; fi

$(ECO_FLOW)/ppmrx.odb: $(ECO_FLOW)/inputs.sha256
	@mkdir -p $(ECO_FLOW)/logs
	cp $(ECO_START) $(ECO_FLOW)/start.odb
	{ $(ECO_ENV) $(ECO_PNR) eco/spares.tcl 2>&1 || echo "flow: eco failed"; } | tee $(ECO_FLOW)/logs/eco.log
	! grep -q "^flow: eco failed" $(ECO_FLOW)/logs/eco.log
	@if grep -E "$(AUDIT_PATTERN)" $(ECO_FLOW)/logs/eco.log; then echo "flow: eco constraint audit failed"; exit 1; fi
	{ $(ECO_ENV) $(ECO_PNR) eco/timing.tcl 2>&1 || echo "flow: eco timing failed"; } | tee $(ECO_FLOW)/logs/eco_timing.log
	! grep -q "^flow: eco timing failed" $(ECO_FLOW)/logs/eco_timing.log
	rm $(ECO_FLOW)/start.odb

# Stream the ECO layout
eco-gds: $(ECO_FLOW)/ppmrx.gds

$(ECO_FLOW)/ppmrx.gds: flow/gds.py $(ECO_FLOW)/ppmrx.odb
	$(PYTHON_EXE) flow/gds.py --def $(ECO_FLOW)/ppmrx.def --tech $(PLATFORM_DIR)/sky130hd.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LIBRARIES)) --out $@ \
		2>&1 | tee $(ECO_FLOW)/logs/gds.log

# Hand-off files of the ECO
# eco/spares.tcl writes the DEF and netlist beside the database, and the
# list marks each spare that the change used. The abstract and the timing
# models are left to the flow's hand-off.
eco-handoff: $(ECO_FLOW)/ppmrx_spare_cells.txt $(ECO_FLOW)/ppmrx.gds

$(ECO_FLOW)/ppmrx_spare_cells.txt: scripts/spare_list.tcl flow/settings.tcl $(ECO_FLOW)/ppmrx.odb
	FLOW_DIR=$(ECO_FLOW) SPARE_DEF=$(ECO_FLOW)/ppmrx.def SPARE_LIST=$@ SPARE_USED=$(ECO_FLOW)/used_spares.txt \
		$(ECO_OPENROAD) scripts/spare_list.tcl 2>&1 | tee $(ECO_FLOW)/logs/spare_list.log
	test -s $@

# Equivalence of the ECO netlist with the RTL
# The change's RTL is the one in rtl/, synthesized by 'make synth', and the
# register pairs of the ECO name the spare flop that stands for each new
# register.
eco-equivalence: $(ECO_FLOW)/ppmrx.odb $(SYNTH_NETLIST)
	$(ECO_EQUIV)

# Show that the ECO stops on each bad change
# A case is a change file that must stop the ECO script with the message
# on its expect line. It runs on the start database in a folder of its own.
ECO_CHANGE_CASES = $(sort $(wildcard tests/cases/eco_change_*.tcl))

eco-change-cases:
	@test -f $(ECO_START) || { echo "eco-change-cases: no start database $(ECO_START); run 'make route' first"; exit 1; }
	@failed=0; for case in $(ECO_CHANGE_CASES); do \
	  name=$$(basename $$case .tcl); folder=$(ECO_DIR)/cases/$$name; log=$$folder.log; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  rm -rf $$folder; mkdir -p $$folder; \
	  echo "eco-change-cases: $$case"; \
	  if FLOW_DIR=$$folder FLOW_THREADS=$(ECO_THREADS) ECO_START=$(ECO_START) ECO_CHANGE=$$case \
	    $(ECO_PNR) eco/spares.tcl > $$log 2>&1; then \
	    echo "eco-change-cases: $$case: bad change passed"; failed=$$((failed + 1)); \
	  elif grep -qF -- "$$expect" $$log; then \
	    echo "eco-change-cases: $$case: failed as expected ($$expect)"; \
	  else \
	    echo "eco-change-cases: $$case: failed without '$$expect', see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "eco-change-cases: $$(( $(words $(ECO_CHANGE_CASES)) - failed )) passed, $$failed failed"; test $$failed -eq 0
