# Tool commands of the ECO

# Layout sessions of the ECO
ECO_THREADS ?= 6
ECO_PNR = laypnr -threads $(ECO_THREADS) -no_splash -exit
ECO_OPENROAD = openroad -threads $(ECO_THREADS) -no_splash -exit

# Synthesis of the patched RTL
# The rule of tools.mk runs in a make of its own on the patched copy's
# files, so that the script, settings and stamp are those of build/syn.
ECO_SYNTH = $(MAKE) --no-print-directory synth SYN_DIR=$(ECO_SYN_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
	THREADS=$(ECO_THREADS)

# Equivalence of the ECO netlist with the patched RTL
# The reference is the patched RTL, the stages are the ECO synthesis's, and
# the register pairs of the ECO name the spare flop that stands for each
# new register.
ECO_EQUIV = $(MAKE) --no-print-directory equivalence NETLIST=$(ECO_FLOW)/$(TOP).v SYN_DIR=$(ECO_SYN_DIR) \
	RTL_FILES="$(ECO_RTL_FILES)" EQ_ROOT=$(ECO_DIR)/eq EQ_PAIRS=$(ECO_FLOW)/register_pairs.txt THREADS=$(ECO_THREADS)
