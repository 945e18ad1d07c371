# Crinoid-PPMRX build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL = synth

TOP = ppmrx
SIGNOFF_CONFIG = signoff/ppmrx.toml

# Sources
# The file list of design.json is the one that sign-off reads.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/ppmrx_pkg.sv $(filter-out rtl/ppmrx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# Constraints
FUNC_SDC = constraints/ppmrx_func.sdc
SHIFT_SDC = constraints/ppmrx_shift.sdc
SDC_FILES = $(FUNC_SDC) $(SHIFT_SDC) $(wildcard constraints/*.tcl)
SIGNOFF_SDC_HELPER = /opt/signoff/sdc.tcl

# Build folders
SYN_DIR = build/syn
EQ_ROOT = build/eq
MACRO_DIR = build/macros
SYNTH_NETLIST = $(SYN_DIR)/$(TOP).v

# Content stamps
# A stamp is rewritten only when the sha256 of its inputs or its command changes,
# so a stage is redone on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(subst ','\'',$(1))'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ renewed"; fi
endef

# Netlist to prove
# NETLIST names the netlist to prove, the synthesized one by default.
NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME = $(subst /,_,$(patsubst build/%.v,%,$(NETLIST)))
EQ_DIR = $(EQ_ROOT)/$(EQ_NAME)

include tools/tools.mk
-include flow/flow.mk
-include scripts/scripts.mk
-include eco/eco.mk

.PHONY: synth synth-modules equivalence equivalence-placed early bench macros ci signoff readme-picture FORCE

# Synthesis
synth: $(SYNTH_NETLIST)

synth-modules: $(SYN_DIR)/modules/cell_usage.txt

$(SYN_DIR)/inputs.sha256: $(RTL_FILES) $(SDC_FILES) $(SIGNOFF_SDC_HELPER) tools/synth.tcl $(SLOW_LIB) $(SRAM_LIBS) $(TECH_LEF) FORCE
	$(call stamp,$(SYNTH) $(SYN_DIR) $(FUNC_SDC) $(RTL_FILES))

# Equivalence
equivalence: $(EQ_DIR)/pass

$(EQ_DIR)/inputs.sha256: $(NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) $(EQ_JOB) tools/strip_ports.tcl FORCE
	$(call stamp,$(EQ_REF) $(EQUIV) $(EQ_BUDGET_S))

# Macro views
# Run-time copies of the kit's SRAM views: LEFs with an antenna gate area on every input pin,
# and Liberty files without the 0.04 ns slew limit for the layout's repair.
macros: $(foreach sram,$(SRAMS),$(MACRO_DIR)/$(sram).lef $(MACRO_DIR)/$(sram)_TT_1p8V_25C.lib)

$(MACRO_DIR)/%.lef: $(KIT_SRAM)/lef/%.lef
	@mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

$(MACRO_DIR)/%.lib: $(KIT_SRAM)/lib/%.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# Early sign-off
# The placed DEF of the layout flow where it has one, else the synthesized netlist.
ifneq ($(FLOW_DIR),)
PLACED_DB ?= $(FLOW_DIR)/8_detail_place.odb
PLACED_DEF ?= $(FLOW_DIR)/8_detail_place.def
endif
EARLY_INPUT ?= $(if $(PLACED_DEF),$(PLACED_DEF),$(SYNTH_NETLIST))
EARLY_OUT ?= build/early

early: $(if $(PLACED_DEF),$(PLACED_DB),$(SYNTH_NETLIST)) macros
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(EARLY_OUT)

# Testbench on the RTL, with its coverage and mutants
bench: macros
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/bench

# Continuous integration
# The testbench and the two acquisition benches, the layout through detailed
# placement with its own checks and the spare reach check's bad cases, the
# equivalence of the placed netlist with the RTL, the early sign-off and the
# proofs of the SRAM wrappers, the decoder port and the vote. The ECO
# level's steps join only while a change stands in eco/. Every step runs,
# and the last line counts them.
CI_STEPS = bench acquisition-unit random-acquisition place equivalence-placed early check-layout \
	check-layout-cases spare-reach-cases sram-gate-proof decoder-port-proof vote-proof

equivalence-placed: place
	$(MAKE) --no-print-directory equivalence NETLIST=$(FLOW_DIR)/8_detail_place.v

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Whole sign-off
# Rebuilds the block to GDS and the hand-off views, then runs the sign-off
# command and the project's own checks side by side, since both only read
# the layout and the views. The command's output goes to
# build/signoff/command.log and is shown when it ends. The last line counts
# both.
# SIGNOFF_FLAGS passes --release or --record to the sign-off command.
SIGNOFF_FLAGS ?=

signoff: gds handoff macros
	@mkdir -p build/signoff
	@passed=0; failed=0; \
	{ signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) > build/signoff/command.log 2>&1; echo $$? > build/signoff/command.status; } & \
	command=$$!; \
	if $(MAKE) --no-print-directory checks; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: the project's checks failed"; fi; \
	wait $$command; cat build/signoff/command.log; \
	if [ "$$(cat build/signoff/command.status)" = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: the sign-off command failed"; fi; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# README picture
# The renderer drops cells narrower than a pixel, so the picture is drawn at
# full scale and then reduced by ImageMagick (Debian package imagemagick).
# 'make pictures' draws the layout by stage.
readme-picture: $(FLOW_DIR)/routed.png
	magick $< -resize 800x -colors 64 doc/images/ppmrx_routed.png
