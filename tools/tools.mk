# Tool commands

THREADS = 8
PDK_ROOT ?= /opt/pdk

# Kit views
KIT_SC = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
KIT_SRAM = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SLOW_LIB = $(KIT_SC)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF = $(KIT_SC)/techlef/sky130_fd_sc_hd__nom.tlef
SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS = $(foreach sram,$(SRAMS),$(KIT_SRAM)/lib/$(sram)_TT_1p8V_25C.lib)

# Synthesis
# The SRAM views go last, because the first Liberty file sets the units.
GATESYN = gatesyn
SYNTH = SYNTH_TOP=$(TOP) \
	SYNTH_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" \
	SYNTH_LEF="$(TECH_LEF)" \
	SYNTH_THREADS=$(THREADS) \
	$(GATESYN) tools/synth.tcl

# Equivalence reference
# Scan outputs are taken off both sides, since the layout stitches them.
EQ_REF = $(GATESYN) ref --top $(TOP) $(foreach lib,$(SLOW_LIB) $(SRAM_LIBS),--lib $(lib)) \
	--remove-port scan_out --threads $(THREADS)

# Equivalence check
EQUIV = eqcheck
EQ_BUDGET_S = 3600
EQ_JOB = tools/eqcheck.yaml.in

# Layout
PNR = laypnr -threads $(THREADS) -no_splash -exit
OPENROAD = openroad -threads $(THREADS) -no_splash -exit

# Simulation
POPPY = poppy

# Synthesis run
$(SYN_DIR)/$(TOP).v: $(SYN_DIR)/inputs.sha256
	rm -rf $(SYN_DIR)/stages
	@echo "synth: $(TOP) with $(THREADS) threads"
	@start=$$(date +%s); \
	$(SYNTH) $(SYN_DIR) $(FUNC_SDC) $(RTL_FILES) 2>&1 | tee $(SYN_DIR)/synth.log; \
	echo "seconds $$(( $$(date +%s) - start ))" > $(SYN_DIR)/time.txt
	@$(GATESYN) --version > $(SYN_DIR)/version.txt 2>&1
	@cat $(SYN_DIR)/time.txt

# Cells by module
$(SYN_DIR)/modules/cell_usage.txt: $(SYN_DIR)/inputs.sha256
	rm -rf $(SYN_DIR)/modules
	mkdir -p $(SYN_DIR)/modules
	SYNTH_KEEP_HIERARCHY=1 $(SYNTH) $(SYN_DIR)/modules $(FUNC_SDC) $(RTL_FILES) > $(SYN_DIR)/modules/synth.log 2>&1
	@grep "^synth:" $(SYN_DIR)/modules/synth.log | tail -1

# Register pairs of an ECO
# EQ_PAIRS may name a file of spare flops and the RTL registers that they
# stand for, one pair a line. Each spare takes its register's name in the
# netlist copy, so that eqcheck pairs them.
EQ_PAIRS ?=
ifneq ($(EQ_PAIRS),)
$(EQ_DIR)/inputs.sha256: $(EQ_PAIRS) tools/pair_registers.tcl
endif

# Equivalence run
# eqcheck refuses links and inputs in its working folder, so it runs in the real
# folder with its inputs one folder below. Only exit 0 is a pass.
$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sha256
	rm -rf $(EQ_DIR)/in $@
	mkdir -p $(EQ_DIR)/in
	@echo "eqcheck: reference from $(words $(RTL_FILES)) sources"
	$(EQ_REF) -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/findings.txt $(RTL_FILES)
	tclsh tools/strip_ports.tcl $(NETLIST) $(EQ_DIR)/in/netlist.v scan_out
	$(if $(EQ_PAIRS),tclsh tools/pair_registers.tcl $(EQ_DIR)/in/netlist.v $(EQ_PAIRS) $(SYNTH_NETLIST))
	cp -r $(SYN_DIR)/stages $(EQ_DIR)/in/stages
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/findings.txt; then \
		golden_x=dont_care; echo "eqcheck: the reference's findings name x, so an x of it may take any value"; \
	fi; \
	sed -e "s|@LIBS@|$(foreach lib,$(SLOW_LIB) $(SRAM_LIBS),'$(lib)',)|; s|,\]|]|" \
		-e "s|@THREADS@|$(THREADS)|; s|@BUDGET@|$(EQ_BUDGET_S)|; s|@GOLDEN_X@|$$golden_x|" \
		$(EQ_JOB) > $(EQ_DIR)/job.yaml
	@echo "eqcheck: $(NETLIST) against the RTL in $(EQ_DIR)"
	@status=0; \
	cd $$(realpath $(EQ_DIR)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	grep -h "Verdict" eqcheck.out; echo "eqcheck: exit $$status"; exit $$status
	touch $@

# Simulation of the own checks
# A check writes NAME.sim.f with its files and plusargs and sets SIM_TOP.
# Netlists run four-state from X with the kit's functional cell and SRAM
# models and no timing. The run's output goes to NAME.sim.log and its exit
# status to NAME.sim.status, which the check judges with its count line.
SIM_TOP ?= tb
SIM_SEED ?= 1
GATE_MODELS = $(KIT_SC)/verilog/primitives.v $(KIT_SC)/verilog/sky130_fd_sc_hd.v \
	$(foreach sram,$(SRAMS),$(KIT_SRAM)/verilog/$(sram).v)
GATE_SIM_OPTIONS = -nospecify +define+FUNCTIONAL +define+UNIT_DELAY=
SIM = $(POPPY) sim --timescale 1ns/1ps --threads $(THREADS)

%.sim.log: %.sim.f FORCE
	@echo "simulator: $(SIM_TOP) from $<"
	@$(SIM) -f $< --top $(SIM_TOP) --seed $(SIM_SEED) $(SIM_OPTIONS) > $@ 2>&1 && echo 0 > $*.sim.status || echo $$? > $*.sim.status
