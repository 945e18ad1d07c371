# Layout stages

FLOW_DIR ?= build/flow
FLOW_NETLIST ?= build/syn/ppmrx.v
FUNC_SDC ?= constraints/ppmrx_func.sdc
FLOW_SDC_FILES = $(FUNC_SDC) $(wildcard constraints/*.tcl)
MACRO_DIR ?= build/macros
FLOW_SCRIPTS = flow/settings.tcl flow/stage.tcl
export FLOW_DIR FLOW_NETLIST FUNC_SDC MACRO_DIR

STAGES = 1_floorplan 2_macros 3_grid 4_taps 5_scan_swap 6_global_place 7_scan_stitch 8_detail_place
MACRO_VIEWS = $(foreach sram,$(SRAMS),$(MACRO_DIR)/$(sram).lef $(MACRO_DIR)/$(sram)_TT_1p8V_25C.lib)

.PHONY: floorplan place pictures check-layout check-layout-cases flow-clean

floorplan: $(FLOW_DIR)/4_taps.odb
place: $(FLOW_DIR)/8_detail_place.odb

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
$(eval $(call stage,7_scan_stitch,scan_stitch,$(FLOW_DIR)/6_global_place.odb))
$(eval $(call stage,8_detail_place,detail_place,$(FLOW_DIR)/7_scan_stitch.odb $(FLOW_SDC_FILES)))

# Draw the floorplan and the placed design
pictures: $(FLOW_DIR)/floorplan.png $(FLOW_DIR)/grid.png $(FLOW_DIR)/placed.png

$(FLOW_DIR)/floorplan.png: flow/picture.tcl $(FLOW_DIR)/4_taps.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/4_taps.def PICTURE=$@ $(OPENROAD) flow/picture.tcl

$(FLOW_DIR)/grid.png: flow/picture.tcl $(FLOW_DIR)/4_taps.odb
	QT_QPA_PLATFORM=offscreen PICTURE_SUPPLY=true PICTURE_DEF=$(FLOW_DIR)/4_taps.def PICTURE=$@ $(OPENROAD) flow/picture.tcl

$(FLOW_DIR)/placed.png: flow/picture.tcl $(FLOW_DIR)/8_detail_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/8_detail_place.def PICTURE=$@ $(OPENROAD) flow/picture.tcl

# Hold the placed design to the floorplan and scan targets
check-layout: $(FLOW_DIR)/8_detail_place.odb
	CHECK_DEF=$(FLOW_DIR)/8_detail_place.def $(OPENROAD) scripts/check_layout.tcl

# Show that the check fails on each bad case with the expected message
LAYOUT_CASES = $(sort $(wildcard tests/cases/check_layout_*.tcl))

check-layout-cases: $(FLOW_DIR)/8_detail_place.odb
	@mkdir -p $(FLOW_DIR)/cases
	@failed=0; for case in $(LAYOUT_CASES); do \
	  log=$(FLOW_DIR)/cases/$$(basename $$case .tcl).log; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if CHECK_CASE=$$case CHECK_DEF=$(FLOW_DIR)/8_detail_place.def $(OPENROAD) scripts/check_layout.tcl > $$log 2>&1; then \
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
