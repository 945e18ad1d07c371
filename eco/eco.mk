# Spare cell ECO

ECO_DIR ?= build/eco
ECO_CHANGE ?= eco/change.tcl
ECO_NAME = $(basename $(notdir $(ECO_CHANGE)))
ECO_FLOW ?= $(ECO_DIR)/$(ECO_NAME)
ECO_START ?= $(FLOW_DIR)/14_eco.odb
ECO_SRC = $(ECO_DIR)/src
ECO_SYN_DIR = $(ECO_DIR)/syn
ECO_CONFIG = signoff/ppmrx_eco.toml
ECO_SIGNOFF_OUT = build/signoff/ppmrx_eco
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

include tools/eco.mk

.PHONY: eco-start eco-source eco-synth eco-layout eco-gds eco-handoff eco-equivalence eco-change-cases \
	eco-checks eco-signoff eco-bench eco-early

# Check the start layout
# The change names cells and nets of release 2.0's routed layout, so the
# layout that the flow rebuilt must be that one, byte for byte.
eco-start: $(FLOW_DIR)/ppmrx.gds
	@cd $(FLOW_DIR) && sha256sum --check $(CURDIR)/eco/start.sha256
	@echo "eco: the start layout is release 2.0's"

# Patched copy of the sources
# The RTL patch goes first, then the testbench's, and the copy is made
# again when a source or a patch changes. With no patch in eco/ the copy is
# the sources as they are, the reference of a change that keeps the
# function, such as the spare trial.
ECO_PATCHES = $(wildcard eco/rtl.patch eco/testbench.patch)
ECO_SOURCES := $(shell find rtl tb -type f | sort)

eco-source: $(ECO_SRC)/READY

$(ECO_DIR)/src.inputs.sha256: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	$(call stamp,patch -p1 $(ECO_PATCHES))

$(ECO_SRC)/READY: $(ECO_DIR)/src.inputs.sha256
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch; \
	done
	mv $(ECO_SRC).new $(ECO_SRC)
	sha256sum $(ECO_PATCHES) /dev/null > $@

# Synthesis of the patched RTL
# The equivalence reference of the ECO level.
eco-synth: $(ECO_SYN_DIR)/$(TOP).v

ifneq ($(SYN_DIR),$(ECO_SYN_DIR))
$(ECO_SYN_DIR)/$(TOP).v: $(ECO_SRC)/READY FORCE
	$(ECO_SYNTH)
endif

# Apply the change on a copy of the routed database
# The start database is copied into the change's folder and never made
# here, so that no stage of the flow runs again. Its sha256 goes into the
# stamp instead.
ECO_SCRIPTS = eco/spares.tcl eco/timing.tcl $(ECO_CHANGE) flow/settings.tcl flow/stage.tcl flow/wire_rc.tcl
ECO_ENV = FLOW_DIR=$(ECO_FLOW) FLOW_THREADS=$(ECO_THREADS) ECO_START=$(ECO_FLOW)/start.odb ECO_CHANGE=$(ECO_CHANGE)

eco-layout: $(ECO_FLOW)/ppmrx.odb

# A trial on another start names no check (ECO_START_CHECK=).
ECO_START_CHECK ?= eco-start

$(ECO_FLOW)/inputs.sha256: $(ECO_SCRIPTS) $(FLOW_SDC_FILES) $(SHIFT_SDC) $(MACRO_VIEWS) FORCE | $(ECO_START_CHECK)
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

# Hand-off views of the ECO
# The rules of flow.mk, on the ECO folder. Each calls the view scripts
# directly, since those rules would build the ECO folder's stages anew.
ECO_VIEW_DIR = $(ECO_FLOW)/views
ECO_VIEW_SDC_DIR = $(ECO_VIEW_DIR)/model_constraints
ECO_VIEW_RUN = FLOW_DIR=$(ECO_FLOW) FLOW_THREADS=$(ECO_THREADS) VIEW_DIR=$(ECO_VIEW_DIR) VIEW_THREADS=$(VIEW_THREADS) \
	$(ECO_PNR) flow/views.tcl

eco-handoff: $(ECO_VIEW_DIR)/manifest.txt
	@cat $<

ifneq ($(VIEW_DIR),$(ECO_VIEW_DIR))
$(ECO_VIEW_DIR)/manifest.txt: scripts/view_manifest.sh $(addprefix $(ECO_VIEW_DIR)/,$(VIEWS))
	scripts/view_manifest.sh $(ECO_VIEW_DIR) $(VIEWS) > $@

$(ECO_VIEW_DIR)/ppmrx.gds: $(ECO_FLOW)/ppmrx.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEW_DIR)/ppmrx.def: $(ECO_FLOW)/ppmrx.odb
	@mkdir -p $(@D)
	cp $(ECO_FLOW)/ppmrx.def $@

$(ECO_VIEW_DIR)/ppmrx.lef $(ECO_VIEW_DIR)/ppmrx.v &: flow/views.tcl $(ECO_FLOW)/ppmrx.odb
	@mkdir -p $(@D)/logs
	VIEW_STEP=abstract $(ECO_VIEW_RUN) 2>&1 | tee $(ECO_VIEW_DIR)/logs/views_abstract.log
	test -s $(ECO_VIEW_DIR)/ppmrx.lef && test -s $(ECO_VIEW_DIR)/ppmrx.v

$(ECO_VIEW_DIR)/ppmrx_scan_chains.txt: scripts/scan_order.py $(ECO_VIEW_DIR)/ppmrx.v
	@mkdir -p $(@D)/logs
	python3 scripts/scan_order.py $(ECO_VIEW_DIR)/ppmrx.v $@ 2>&1 | tee $(ECO_VIEW_DIR)/logs/views_scan_chains.log
	test -s $@

# Spare cells, each used one marked
$(ECO_VIEW_DIR)/ppmrx_spare_cells.txt: scripts/spare_list.tcl flow/settings.tcl $(ECO_VIEW_DIR)/ppmrx.def
	@mkdir -p $(@D)/logs
	FLOW_DIR=$(ECO_FLOW) SPARE_DEF=$(ECO_VIEW_DIR)/ppmrx.def SPARE_LIST=$@ SPARE_USED=$(ECO_FLOW)/used_spares.txt \
		$(ECO_OPENROAD) scripts/spare_list.tcl 2>&1 | tee $(ECO_VIEW_DIR)/logs/views_spare_cells.log
	test -s $@

$(ECO_VIEW_DIR)/ppmrx_%.spef: flow/views.tcl $(ECO_FLOW)/ppmrx.odb
	@mkdir -p $(@D)/logs
	VIEW_STEP=parasitics VIEW_CORNER=$* $(ECO_VIEW_RUN) 2>&1 | tee $(ECO_VIEW_DIR)/logs/views_parasitics_$*.log
	test -s $@

$(ECO_VIEW_SDC_DIR)/constraints.sha256: $(CONSTRAINTS)
	@mkdir -p $(@D)
	cp $(CONSTRAINTS) $(@D)/
	sed -i '/^set_driving_cell /d' $(@D)/*.tcl
	sha256sum $(CONSTRAINTS) > $@

define eco_view_mode
$(ECO_VIEW_DIR)/ppmrx_$(1)_%.lib: flow/views.tcl $(ECO_VIEW_DIR)/ppmrx_%.spef $(ECO_VIEW_SDC_DIR)/constraints.sha256
	@mkdir -p $$(@D)/logs
	VIEW_STEP=model VIEW_MODE=$(1) VIEW_CORNER=$$* VIEW_SDC=$(ECO_VIEW_SDC_DIR)/ppmrx_$(1).sdc $(ECO_VIEW_RUN) 2>&1 \
		| tee $(ECO_VIEW_DIR)/logs/views_$(1)_$$*.log
	test -s $$@

$(ECO_VIEW_DIR)/ppmrx_$(1).sdc: flow/views.tcl $(ECO_VIEW_DIR)/ppmrx_ss.spef $(CONSTRAINTS)
	@mkdir -p $$(@D)/logs
	VIEW_STEP=constraints VIEW_MODE=$(1) VIEW_SDC=constraints/ppmrx_$(1).sdc $(ECO_VIEW_RUN) 2>&1 \
		| tee $(ECO_VIEW_DIR)/logs/views_$(1)_constraints.log
	test -s $$@
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call eco_view_mode,$(mode))))
endif

# Equivalence of the ECO netlist with the patched RTL
# The register pairs of the ECO name the spare flop that stands for each
# new register.
eco-equivalence: $(ECO_FLOW)/ppmrx.odb $(ECO_SYN_DIR)/$(TOP).v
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

# Plan a change on the spares
# The step proves the functions that the change description expects on the
# start layout's netlist with the change made, places the change's gates on
# free spares under the net rule and writes the change file for eco-layout
# (ECO_CHANGE=$(ECO_PLAN_DIR)/NAME.tcl) with its placement report. It reads
# the start as DEF, from beside the database or written from it.
ECO_PLAN ?=
ECO_PLAN_NAME = $(basename $(notdir $(ECO_PLAN)))
ECO_PLAN_DIR = $(ECO_DIR)/plan
ECO_PLAN_SPARES ?= views/ppmrx_spare_cells.txt
ECO_PLAN_DEF ?= $(if $(filter %.def,$(ECO_START)),$(ECO_START),$(if $(wildcard $(basename $(ECO_START)).def),$(basename \
	$(ECO_START)).def,$(ECO_PLAN_DIR)/start.def))
ECO_PLAN_WRITTEN = $(filter $(ECO_PLAN_DIR)/start.def,$(ECO_PLAN_DEF))
ECO_PLAN_LIBRARY = --liberty $(SLOW_LIB) --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
ECO_PLAN_RUN = python3 eco/plan/plan.py $(ECO_PLAN_LIBRARY) --threads $(ECO_THREADS)

.PHONY: eco-plan eco-plan-cases eco-trial-plan

# Write the start as DEF
# The database is never made here, so that no stage of the flow runs again,
# and the DEF is written again when the database's sha256 changes.
$(ECO_PLAN_DIR)/start.def: FORCE
	@test -f $(ECO_START) || { echo "eco-plan: no start database $(ECO_START)"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(ECO_START) > $@.source.new
	@if test -f $@ && cmp -s $@.source.new $@.source; then rm $@.source.new; else \
	  ECO_START=$(ECO_START) ECO_PLAN_DEF=$@ $(ECO_PNR) eco/plan/start_def.tcl 2>&1 | tee $(ECO_PLAN_DIR)/start_def.log; \
	  mv $@.source.new $@.source; fi

eco-plan: $(ECO_PLAN_WRITTEN) | $(ECO_PLAN_DEF)
	@test -n "$(ECO_PLAN)" || { echo "eco-plan: name a change description with ECO_PLAN"; exit 1; }
	@mkdir -p $(ECO_PLAN_DIR)
	$(ECO_PLAN_RUN) $(ECO_PLAN) --def $(ECO_PLAN_DEF) --spares $(ECO_PLAN_SPARES) \
		--tcl $(ECO_PLAN_DIR)/$(ECO_PLAN_NAME).tcl --report $(ECO_PLAN_DIR)/$(ECO_PLAN_NAME).txt \
		2>&1 | tee $(ECO_PLAN_DIR)/$(ECO_PLAN_NAME).log

# Show that the planning step stops on each bad change
# The cases name cells and nets of release 2.0's routed layout, so they run
# on that DEF (ECO_PLAN_CASES_DEF), checked against its sha256, with its spare
# view. A case's status line says whether the step must pass or fail, and
# its expect line what it must print.
ECO_PLAN_CASES = $(sort $(wildcard tests/cases/eco_plan_*.py))
ECO_PLAN_CASES_DEF ?= $(ECO_PLAN_DEF)
ECO_PLAN_CASES_SHA256 = 388661578b3c7bc38375237839b7950c92bb507b6d6d1edd75a7b72ca6d5c5c0
ECO_PLAN_CASES_SPARES = views/release-2.0/ppmrx_spare_cells.txt

eco-plan-cases:
	@test -f $(ECO_PLAN_CASES_DEF) || { echo "eco-plan-cases: no DEF $(ECO_PLAN_CASES_DEF); name release 2.0's with ECO_PLAN_CASES_DEF"; exit 1; }
	@echo "$(ECO_PLAN_CASES_SHA256)  $(ECO_PLAN_CASES_DEF)" | sha256sum --check --quiet \
	  || { echo "eco-plan-cases: $(ECO_PLAN_CASES_DEF) is not release 2.0's routed DEF"; exit 1; }
	@mkdir -p $(ECO_PLAN_DIR)/cases
	@failed=0; for case in $(ECO_PLAN_CASES); do \
	  name=$$(basename $$case .py); out=$(ECO_PLAN_DIR)/cases/$$name; \
	  status=$$(sed -n 's/^# status: //p' $$case); expect=$$(sed -n 's/^# expect: //p' $$case); \
	  echo "eco-plan-cases: $$case"; \
	  if [ -z "$$status" ] || [ -z "$$expect" ]; then \
	    echo "eco-plan-cases: $$case has no status or expect line"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if $(ECO_PLAN_RUN) $$case --def $(ECO_PLAN_CASES_DEF) --spares $(ECO_PLAN_CASES_SPARES) \
	    --tcl $$out.tcl --report $$out.txt > $$out.log 2>&1; then result=pass; else result=fail; fi; \
	  if [ $$result != $$status ]; then \
	    echo "eco-plan-cases: $$case: the step ended $$result where it must $$status, see $$out.log"; failed=$$((failed + 1)); \
	  elif grep -qF -- "$$expect" $$out.log; then \
	    echo "eco-plan-cases: $$case: $$result as expected ($$expect)"; \
	  else \
	    echo "eco-plan-cases: $$case: $$result without '$$expect', see $$out.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "eco-plan-cases: $$(( $(words $(ECO_PLAN_CASES)) - failed )) passed, $$failed failed"; test $$failed -eq 0

# Plan the spare-only trial of the change tier
# The generator builds the change tier's shape in every lane and at the
# loop from spares alone, leaving the netlist's function as it is, and the
# planning step proves and places it. Copy the change file to eco/trial.tcl
# for the trial on the release candidate. ECO_TRIAL_FLAGS takes the
# generator's options (--shape pieces, --regions, --skip-short) for a try on
# another layout.
ECO_TRIAL_FLAGS ?=

eco-trial-plan: $(ECO_PLAN_WRITTEN) | $(ECO_PLAN_DEF)
	@mkdir -p $(ECO_PLAN_DIR)
	python3 eco/plan/trial.py $(ECO_PLAN_LIBRARY) --def $(ECO_PLAN_DEF) --spares $(ECO_PLAN_SPARES) \
		$(ECO_TRIAL_FLAGS) --out $(ECO_PLAN_DIR)/trial.py 2>&1 | tee $(ECO_PLAN_DIR)/trial_description.log
	$(MAKE) --no-print-directory eco-plan ECO_PLAN=$(ECO_PLAN_DIR)/trial.py

# Own checks on the ECO layout
# The checks that read the routed layout run on the ECO's DEF, netlist and
# views, and write to a folder of their own. FLOW_DIR stays release 2.0's,
# because its stage rules would otherwise build the ECO folder from the
# floorplan, and the ECO views are held as old files, so that flow.mk's
# rules never remake them from release 2.0's layout. The abstract is
# compared with release 2.0's, and so are its antenna figures.
ECO_CHECKS_DIR = $(ECO_DIR)/checks
ECO_CHECK_TARGETS = check-layout clock-targets gray-report outline xreset scan-shift view-check lef-compare spare-reach
ECO_CHECK_SETTINGS = CHECKS_DIR=$(ECO_CHECKS_DIR) CHECKS_DEF=$(ECO_FLOW)/ppmrx.def CHECKS_NETLIST=$(ECO_FLOW)/ppmrx.v \
	OUTLINE_FINAL_DEF=$(ECO_FLOW)/ppmrx.def LEF_CANDIDATE=$(ECO_VIEW_DIR)/ppmrx.lef VIEW_DIR=$(ECO_VIEW_DIR) \
	VIEW_CHECK_DIR=$(ECO_CHECKS_DIR)/views VIEW_THREADS=$(ECO_THREADS) THREADS=$(ECO_THREADS) \
	LEF_RELEASE_PREVIOUS=views/release-2.0/ppmrx.lef ANTENNA_REFERENCE=views/release-2.0/ppmrx.lef \
	ANTENNA_REFERENCE_NAME="release 2.0" \
	$(addprefix -o ,$(addprefix $(ECO_VIEW_DIR)/,$(VIEWS)) $(ECO_VIEW_SDC_DIR)/constraints.sha256)

eco-checks: $(ECO_VIEW_DIR)/manifest.txt
	@passed=0; failed=0; \
	for check in $(ECO_CHECK_TARGETS); do \
	  if $(MAKE) --no-print-directory $$check $(ECO_CHECK_SETTINGS); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "eco-checks: $$check failed"; fi; \
	done; \
	echo "eco-checks: $$passed passed, $$failed failed"; test $$failed -eq 0

# Antenna figures against release 2.0
# Recorded with the release, as for release 2.0 against release 1.3.
.PHONY: eco-antenna-compare

eco-antenna-compare: $(ECO_VIEW_DIR)/ppmrx.lef
	$(MAKE) --no-print-directory antenna-compare $(ECO_CHECK_SETTINGS)

# Sign-off of the ECO level
eco-signoff: $(ECO_VIEW_DIR)/manifest.txt $(ECO_SYN_DIR)/$(TOP).v macros
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)

# Continuous integration of the ECO level
# The bench of the patched sources, with its coverage and mutants, and the
# early sign-off on the synthesized patched RTL.
eco-bench: $(ECO_SRC)/READY macros
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO_DIR)/bench

eco-early: $(ECO_SYN_DIR)/$(TOP).v macros
	signoff run $(ECO_CONFIG) --early $(ECO_SYN_DIR)/$(TOP).v --out $(ECO_DIR)/early
