# Tool commands and options for the Makefiles

FLOW_THREADS ?= 8

# Synthesis: $(call synthesize,OUT_DIR)
# The script reads SYNTH_TOP, SYNTH_FILES, SYNTH_BLACKBOXES, SYNTH_MACROS, SYNTH_KEEP,
# SYNTH_SDC, SYNTH_OUT_DIR and SYNTH_NETLIST from the environment.
SYNTHESIS_VERSION = gatesyn --version
synthesize        = gatesyn --run-record $(1)/run.json tools/synth.tcl

# Place and route, OpenROAD commands on the command line of a script
LAYOUT_VERSION = laypnr --version
LAYOUT         = laypnr -threads $(FLOW_THREADS) -no_splash -exit

# The tree builder spends skew on data paths unless told not to, and repair then reshapes the
# tree; with a bound of 0 it builds the tree balanced and repair keeps it
LAYOUT_CTS_OPTIONS = -max_skew 0

# Lines of a layout log that show a constraint matching nothing, or an endpoint without one
LAYOUT_UNMATCHED      = \[WARNING STA-0[0-9]+\] .*(not found\.|does nothing)
LAYOUT_UNCONSTRAINED  = unconstrained endpoint

# Simulation
SIMULATOR_VERSION = poppy --version
SIMULATE          = poppy sim

# Equivalence of a placed netlist with the RTL, arguments as tools/equiv.sh says
EQUIVALENCE_VERSION = eqcheck --version
EQUIVALENCE         = FLOW_THREADS=$(FLOW_THREADS) bash tools/equiv.sh
