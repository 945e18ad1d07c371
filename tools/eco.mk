# Tool commands of the ECO

# Layout sessions of the ECO
ECO_THREADS ?= 6
ECO_PNR = laypnr -threads $(ECO_THREADS) -no_splash -exit
ECO_OPENROAD = openroad -threads $(ECO_THREADS) -no_splash -exit

# Equivalence of the ECO netlist with the RTL
# The rule of tools.mk runs in a make of its own, with the ECO's netlist
# and register pairs, against the stages of build/syn.
ECO_EQUIV = $(MAKE) --no-print-directory equivalence NETLIST=$(ECO_FLOW)/$(TOP).v EQ_ROOT=$(ECO_DIR)/eq \
	EQ_PAIRS=$(ECO_FLOW)/register_pairs.txt
