export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/common/synth.tcl
export SYNTH_HDL_FRONTEND = slang

# The stock adder map (FAx1, HAxp5) and the second ABC pass of Yosys's own synth script give
# slow logic at the slow corner, so adders stay as gates and one ABC pass maps everything.
# State machines keep the RTL's encoding, and no register moves into a constant table's lookup,
# so that every register keeps its RTL name and pairs with the RTL's in the equivalence checks.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc -nofsm -nordff

# CLOCK GATING
# Registers that share an enable get an integrated clock gate. Its test enable is tied low
# here and joined to scan_en when scan is inserted.
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_REGISTERS = 8
