# Tool executables and commands, included by the top-level Makefile

# Place and route: the flow's Makefile runs every stage with this executable
OPENROAD_EXE := $(shell command -v laypnr)
export OPENROAD_EXE

# Synthesis: SYNTHESIZE FILE_LIST OUT_DIR SDC
SYNTHESIZE = gatesyn tools/synth.tcl

# Pictures and DEF conversions use the open OpenROAD, which reads DEF but not the router's databases.
OPENROAD_VIEWER := $(shell command -v openroad)

# Tool versions, for the run records
TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version

# Equivalence of a netlist with the RTL that synthesis read: EQUIVALENCE NETLIST SYNTH_DIR OUT_DIR
EQUIVALENCE = bash tools/equivalence.sh

# Lines of the clock-tree log shown after the stage: the hooks' own lines and the builder's skew budget
CTS_SUMMARY = ^cts_p\|CTS-0911
