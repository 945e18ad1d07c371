# Layout stages

FLOW_DIR ?= build/flow
FLOW_NETLIST ?= build/syn/ppmrx.v
FUNC_SDC ?= constraints/ppmrx_func.sdc
SHIFT_SDC ?= constraints/ppmrx_shift.sdc
FLOW_SDC_FILES = $(FUNC_SDC) $(wildcard constraints/*.tcl)
MACRO_DIR ?= build/macros
# A trial may name a Tcl file of changed settings, which every stage reads
# last and which its stamp counts.
FLOW_OVERRIDES ?=
FLOW_SCRIPTS = flow/settings.tcl flow/stage.tcl tools/timer.tcl $(FLOW_OVERRIDES)
export FLOW_DIR FLOW_NETLIST FUNC_SDC SHIFT_SDC MACRO_DIR FLOW_OVERRIDES

STAGES = 1_floorplan 2_macros 3_grid 4_taps 5_scan_swap 6_global_place 6_spare_cells 7_scan_stitch 8_detail_place \
	9_cts 10_repair 10_spare_gates 11_global_route 12_detail_route 13_fill 14_eco
MACRO_VIEWS = $(foreach sram,$(SRAMS),$(MACRO_DIR)/$(sram).lef $(MACRO_DIR)/$(sram)_TT_1p8V_25C.lib)

.PHONY: floorplan place cts route gds handoff pictures check-layout check-layout-cases flow-clean

floorplan: $(FLOW_DIR)/4_taps.odb
place: $(FLOW_DIR)/8_detail_place.odb
cts: $(FLOW_DIR)/9_cts.odb
route: $(FLOW_DIR)/14_eco.odb

# Run the stages
# A stage is redone when the content of its script or inputs changes: its
# stamp holds their sha256 and is rewritten only when that differs. A stage
# whose run fails leaves the word "failed" in its log, since the pipe into
# tee hides its exit status. A constraint command that matched nothing also
# fails the stage.
AUDIT_PATTERN = \[WARNING STA-[0-9]+\] .*(not found|does nothing)

define stage
$(FLOW_DIR)/$(1).inputs.sha256: flow/$(2).tcl $(3) $(FLOW_SCRIPTS) FORCE
	$$(call stamp,$$(PNR) flow/$(2).tcl)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).inputs.sha256
	@mkdir -p $(FLOW_DIR)/logs
	{ $$(PNR) flow/$(2).tcl 2>&1 || echo "flow: $(1) failed"; } | tee $(FLOW_DIR)/logs/$(1).log
	! grep -q "^flow: $(1) failed" $(FLOW_DIR)/logs/$(1).log
	@if grep -E "$$(AUDIT_PATTERN)" $(FLOW_DIR)/logs/$(1).log; then echo "flow: $(1) constraint audit failed"; exit 1; fi
endef

$(eval $(call stage,1_floorplan,floorplan,$(MACRO_VIEWS) $(FLOW_NETLIST)))
$(eval $(call stage,2_macros,macros,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call stage,3_grid,grid,$(FLOW_DIR)/2_macros.odb))
$(eval $(call stage,4_taps,taps,$(FLOW_DIR)/3_grid.odb))
$(eval $(call stage,5_scan_swap,scan_swap,$(FLOW_DIR)/4_taps.odb))
$(eval $(call stage,6_global_place,global_place,$(FLOW_DIR)/5_scan_swap.odb $(FLOW_SDC_FILES)))
$(eval $(call stage,6_spare_cells,spare_cells,$(FLOW_DIR)/6_global_place.odb flow/spare_sites.py))
$(eval $(call stage,7_scan_stitch,scan_stitch,$(FLOW_DIR)/6_spare_cells.odb))
$(eval $(call stage,8_detail_place,detail_place,$(FLOW_DIR)/7_scan_stitch.odb $(FLOW_SDC_FILES)))
$(eval $(call stage,9_cts,cts,$(FLOW_DIR)/8_detail_place.odb $(FLOW_SDC_FILES)))
$(eval $(call stage,10_repair,repair,$(FLOW_DIR)/9_cts.odb $(FLOW_SDC_FILES) $(SHIFT_SDC)))
$(eval $(call stage,10_spare_gates,spare_gates,$(FLOW_DIR)/10_repair.odb flow/spare_sites.py))
$(eval $(call stage,11_global_route,global_route,$(FLOW_DIR)/10_spare_gates.odb $(FLOW_SDC_FILES) $(SHIFT_SDC)))
$(eval $(call stage,12_detail_route,detail_route,$(FLOW_DIR)/11_global_route.odb $(FLOW_SDC_FILES) $(SHIFT_SDC)))
$(eval $(call stage,13_fill,fill,$(FLOW_DIR)/12_detail_route.odb $(FLOW_SDC_FILES) $(SHIFT_SDC)))
$(eval $(call stage,14_eco,eco,$(FLOW_DIR)/13_fill.odb flow/top_layer_nets.txt $(FLOW_SDC_FILES) $(SHIFT_SDC)))

# Stream the routed layout
# The LEF files are the ones that the layout was made with, and the cell and
# memory layouts come from the kit.
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
PYTHON_EXE ?= python3
GDS_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach sram,$(SRAMS),$(MACRO_DIR)/$(sram).lef)
GDS_LIBRARIES = $(KIT_SC)/gds/sky130_fd_sc_hd.gds $(foreach sram,$(SRAMS),$(KIT_SRAM)/gds/$(sram).gds)

gds: $(FLOW_DIR)/ppmrx.gds

$(FLOW_DIR)/ppmrx.gds: flow/gds.py $(FLOW_DIR)/14_eco.odb
	$(PYTHON_EXE) flow/gds.py --def $(FLOW_DIR)/ppmrx.def --tech $(PLATFORM_DIR)/sky130hd.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LIBRARIES)) --out $@ \
		2>&1 | tee $(FLOW_DIR)/logs/gds.log

# Write the hand-off views
# Each timing model is written in a session of its own, one a mode and
# corner, from a copy of the constraints without input drivers. The abstract,
# the models and the scan order, which integration reads without running the
# flow, are copied to views/ by 'make update-views' and committed there, and
# sign-off holds those copies to the ones built here.
VIEW_DIR = $(FLOW_DIR)/views
VIEW_SDC_DIR = $(VIEW_DIR)/model_constraints
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
VIEW_THREADS ?= 4
COMMITTED_VIEW_DIR = views
CONSTRAINTS = $(wildcard constraints/*.sdc constraints/*.tcl)
VIEW_MODELS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),ppmrx_$(mode)_$(corner).lib))
COMMITTED_VIEWS = ppmrx.lef $(VIEW_MODELS) ppmrx_scan_chains.txt ppmrx_spare_cells.txt
VIEWS = ppmrx.gds ppmrx.def ppmrx.v $(COMMITTED_VIEWS) $(foreach corner,$(VIEW_CORNERS),ppmrx_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),ppmrx_$(mode).sdc)
VIEW_RUN = VIEW_DIR=$(VIEW_DIR) VIEW_THREADS=$(VIEW_THREADS) $(PNR) flow/views.tcl

.PHONY: update-views view-check view-check-cases

handoff: $(VIEW_DIR)/manifest.txt
	@cat $<

$(VIEW_DIR)/manifest.txt: scripts/view_manifest.sh $(addprefix $(VIEW_DIR)/,$(VIEWS))
	scripts/view_manifest.sh $(VIEW_DIR) $(VIEWS) > $@

update-views: handoff
	@mkdir -p $(COMMITTED_VIEW_DIR)
	cp $(addprefix $(VIEW_DIR)/,$(COMMITTED_VIEWS)) $(COMMITTED_VIEW_DIR)/

# Copy the layout's own files
$(VIEW_DIR)/ppmrx.gds: $(FLOW_DIR)/ppmrx.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/ppmrx.def: $(FLOW_DIR)/14_eco.odb
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/ppmrx.def $@

# Abstract and netlist
$(VIEW_DIR)/ppmrx.lef $(VIEW_DIR)/ppmrx.v &: flow/views.tcl $(FLOW_DIR)/14_eco.odb
	@mkdir -p $(@D)/logs
	VIEW_STEP=abstract $(VIEW_RUN) 2>&1 | tee $(VIEW_DIR)/logs/views_abstract.log
	test -s $(VIEW_DIR)/ppmrx.lef && test -s $(VIEW_DIR)/ppmrx.v

# Scan chain order
# Stitching by location orders the chains anew on every placement, and
# neither the abstract nor the models carry the order, so it is read from
# the hand-off netlist.
$(VIEW_DIR)/ppmrx_scan_chains.txt: scripts/scan_order.py $(VIEW_DIR)/ppmrx.v
	@mkdir -p $(@D)/logs
	python3 scripts/scan_order.py $(VIEW_DIR)/ppmrx.v $@ 2>&1 | tee $(VIEW_DIR)/logs/views_scan_chains.log
	test -s $@

# Spare cells
# Their names, cells, regions, places and clocks, read from the hand-off DEF
$(VIEW_DIR)/ppmrx_spare_cells.txt: scripts/spare_list.tcl flow/settings.tcl $(VIEW_DIR)/ppmrx.def
	@mkdir -p $(@D)/logs
	SPARE_DEF=$(VIEW_DIR)/ppmrx.def SPARE_LIST=$@ $(OPENROAD) scripts/spare_list.tcl 2>&1 \
		| tee $(VIEW_DIR)/logs/views_spare_cells.log
	test -s $@

# Parasitics, one corner a session
$(VIEW_DIR)/ppmrx_%.spef: flow/views.tcl $(FLOW_DIR)/14_eco.odb
	@mkdir -p $(@D)/logs
	VIEW_STEP=parasitics VIEW_CORNER=$* $(VIEW_RUN) 2>&1 | tee $(VIEW_DIR)/logs/views_parasitics_$*.log
	test -s $@

# Constraints without input drivers
$(VIEW_SDC_DIR)/constraints.sha256: $(CONSTRAINTS)
	@mkdir -p $(@D)
	cp $(CONSTRAINTS) $(@D)/
	sed -i '/^set_driving_cell /d' $(@D)/*.tcl
	sha256sum $(CONSTRAINTS) > $@

# Timing models and constraints of each mode
define view_mode
$(VIEW_DIR)/ppmrx_$(1)_%.lib: flow/views.tcl $(VIEW_DIR)/ppmrx_%.spef $(VIEW_SDC_DIR)/constraints.sha256
	@mkdir -p $$(@D)/logs
	VIEW_STEP=model VIEW_MODE=$(1) VIEW_CORNER=$$* VIEW_SDC=$(VIEW_SDC_DIR)/ppmrx_$(1).sdc $(VIEW_RUN) 2>&1 \
		| tee $(VIEW_DIR)/logs/views_$(1)_$$*.log
	test -s $$@

$(VIEW_DIR)/ppmrx_$(1).sdc: flow/views.tcl $(VIEW_DIR)/ppmrx_ss.spef $(CONSTRAINTS)
	@mkdir -p $$(@D)/logs
	VIEW_STEP=constraints VIEW_MODE=$(1) VIEW_SDC=constraints/ppmrx_$(1).sdc $(VIEW_RUN) 2>&1 \
		| tee $(VIEW_DIR)/logs/views_$(1)_constraints.log
	test -s $$@
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call view_mode,$(mode))))

# Check the timing models against the flat layout
# A flat session reads the routed DEF with the views' parasitics and the
# models' constraints, and hands a top and its port constraints to a session
# of the timer that reads the model alone. A flat session that fails counts
# as a failure of its mode and corner, and so does a missing count line.
VIEW_CHECK_DIR ?= build/checks/views
VIEW_CHECK_MODES ?= $(VIEW_MODES)
VIEW_CHECK_CORNERS ?= ss ff
STA = sta -no_init -threads $(VIEW_THREADS) -exit
VIEW_CHECK_INPUTS = $(addprefix $(VIEW_DIR)/,ppmrx.def $(foreach corner,$(VIEW_CHECK_CORNERS),ppmrx_$(corner).spef) \
	$(foreach mode,$(VIEW_CHECK_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),ppmrx_$(mode)_$(corner).lib))) \
	$(VIEW_SDC_DIR)/constraints.sha256
VIEW_CHECK_ENV = FLOW_DIR=$(FLOW_DIR) MACRO_DIR=$(MACRO_DIR) VIEW_DIR=$(VIEW_DIR) VIEW_THREADS=$(VIEW_THREADS) \
	VIEW_CHECK_DEF=$(VIEW_DIR)/ppmrx.def

# One mode and corner
# The shell variables mode, corner, folder and case name the run.
define view_check_run
stem=$${mode}_$$corner; log=$$folder/$$stem.log; \
mkdir -p $$folder; rm -f $$folder/*_$$stem.* $$log; \
echo "view_check: $$mode at $$corner"; \
run="$(VIEW_CHECK_ENV) VIEW_CHECK_DIR=$$folder VIEW_CHECK_CASE=$$case VIEW_CHECK_MODE=$$mode VIEW_CHECK_CORNER=$$corner"; \
if ! env $$run VIEW_CHECK_SIDE=flat VIEW_CHECK_SDC=$(VIEW_SDC_DIR)/ppmrx_$$mode.sdc \
  $(OPENROAD) scripts/view_check.tcl > $$folder/flat_$$stem.log 2>&1; then \
  printf '%s\n' "view_check: FAIL flat timing of $$mode at $$corner, see $$folder/flat_$$stem.log" \
    "view_check: 0 passed, 1 failed" | tee $$log; \
else \
  grep "^view_check: " $$folder/flat_$$stem.log; \
  env $$run VIEW_CHECK_SIDE=model $(STA) scripts/view_check.tcl 2>&1 | tee $$log | grep --line-buffered "^view_check: " || true; \
fi
endef

view-check: $(VIEW_CHECK_INPUTS)
	@folder=$(VIEW_CHECK_DIR); case=; \
	for mode in $(VIEW_CHECK_MODES); do for corner in $(VIEW_CHECK_CORNERS); do \
	  $(view_check_run); \
	done; done
	$(call count_results,view_check,$(foreach mode,$(VIEW_CHECK_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEW_CHECK_DIR)/$(mode)_$(corner).log)))

# Show that the check fails on each bad case
# A case changes a copy of the functional model at the slow corner, and must
# make the check fail with the message on its expect line.
VIEW_CHECK_CASES = $(sort $(wildcard tests/cases/view_check_*.tcl))

view-check-cases: $(VIEW_CHECK_INPUTS)
	@misses=0; for case in $(VIEW_CHECK_CASES); do \
	  folder=$(VIEW_CHECK_DIR)/cases/$$(basename $$case .tcl); mode=func; corner=ss; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  echo "view-check-cases: $$case"; mkdir -p $$folder; \
	  { $(view_check_run); } > $$folder.log 2>&1; \
	  if grep -qE "^view_check: [0-9]+ passed, 0 failed$$" $$folder/$${mode}_$$corner.log; then \
	    echo "view-check-cases: $$case: bad model passed"; misses=$$((misses + 1)); \
	  elif grep -qF -- "$$expect" $$folder.log; then \
	    echo "view-check-cases: $$case: failed as expected ($$expect)"; \
	  else \
	    echo "view-check-cases: $$case: failed without '$$expect', see $$folder.log"; misses=$$((misses + 1)); \
	  fi; \
	done; \
	echo "view-check-cases: $$(( $(words $(VIEW_CHECK_CASES)) - misses )) passed, $$misses failed"; test $$misses -eq 0

# Draw the floorplan and the placed design
pictures: $(FLOW_DIR)/floorplan.png $(FLOW_DIR)/grid.png $(FLOW_DIR)/placed.png $(FLOW_DIR)/routed.png

$(FLOW_DIR)/floorplan.png: flow/picture.tcl $(FLOW_DIR)/4_taps.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/4_taps.def PICTURE=$@ $(OPENROAD) flow/picture.tcl

$(FLOW_DIR)/grid.png: flow/picture.tcl $(FLOW_DIR)/4_taps.odb
	QT_QPA_PLATFORM=offscreen PICTURE_SUPPLY=true PICTURE_DEF=$(FLOW_DIR)/4_taps.def PICTURE=$@ $(OPENROAD) flow/picture.tcl

$(FLOW_DIR)/placed.png: flow/picture.tcl $(FLOW_DIR)/8_detail_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/8_detail_place.def PICTURE=$@ $(OPENROAD) flow/picture.tcl

$(FLOW_DIR)/routed.png: flow/picture.tcl $(FLOW_DIR)/14_eco.odb
	QT_QPA_PLATFORM=offscreen PICTURE_SIGNAL=true PICTURE_DEF=$(FLOW_DIR)/ppmrx.def PICTURE=$@ $(OPENROAD) flow/picture.tcl

# List the synchronizer first stages of the RTL
# The layout check reads them from here, so that the stitcher's own rule for
# finding them is held to the RTL and not to itself.
SYNC_LIST = build/sync-list/first_stages.txt
YOSYS ?= yosys

$(SYNC_LIST): scripts/sync_list.tcl design.json $(RTL_FILES)
	@mkdir -p $(@D)
	SYNC_LIST=$@ SYNC_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" $(YOSYS) -q -l $(@D)/sync_list.log -c scripts/sync_list.tcl

# Hold the placed design to the floorplan and scan targets
check-layout: $(FLOW_DIR)/8_detail_place.odb $(SYNC_LIST)
	CHECK_DEF=$(FLOW_DIR)/8_detail_place.def CHECK_SYNC_LIST=$(SYNC_LIST) $(OPENROAD) scripts/check_layout.tcl

# Show that the check fails on each bad case with the expected message
LAYOUT_CASES = $(sort $(wildcard tests/cases/check_layout_*.tcl))

check-layout-cases: $(FLOW_DIR)/8_detail_place.odb $(SYNC_LIST)
	@mkdir -p $(FLOW_DIR)/cases
	@failed=0; for case in $(LAYOUT_CASES); do \
	  log=$(FLOW_DIR)/cases/$$(basename $$case .tcl).log; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if CHECK_CASE=$$case CHECK_DEF=$(FLOW_DIR)/8_detail_place.def CHECK_SYNC_LIST=$(SYNC_LIST) \
	    $(OPENROAD) scripts/check_layout.tcl > $$log 2>&1; then \
	    echo "$$case: bad layout passed"; failed=$$((failed + 1)); \
	  elif grep -q -- "$$expect" $$log; then \
	    echo "$$case: failed as expected ($$expect)"; \
	  else \
	    echo "$$case: failed without '$$expect', see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$(( $(words $(LAYOUT_CASES)) - failed )) passed, $$failed failed"; test $$failed -eq 0

flow-clean:
	rm -rf $(addprefix $(FLOW_DIR)/,$(addsuffix .*,$(STAGES))) $(FLOW_DIR)/reports $(FLOW_DIR)/logs
