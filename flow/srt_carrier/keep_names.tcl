# ============================================================================
# keep_names.tcl : RTL names and constant operands before synthesis
# ============================================================================

# ---------------------------------------------------------------- arrays to flops
# Small arrays are inferred as memories, whose words synthesis widens and
# merges, naming the flops array[0][flat bit]. Sign-off then pairs them with
# the wrong RTL bits (run 014, rtl check). Mapped here, each flop keeps its
# array[element][bit] name.
memory_collect
memory_map
opt_clean

# ---------------------------------------------------------------- no state recoding
# A state register recoded one-hot (the engine's n_r) and without a reset
# cannot be paired with the RTL's binary register.
setattr -set fsm_encoding "\"none\"" w:*

# ---------------------------------------------------------------- constant operands
# Each Booth product is flattened into the unit that uses it. Kept as a
# module, it could not see the constant negate, addend and sign bits that
# most units tie off, so synthesis kept their logic, and one inverter on a
# tie cell drove each constant select line to 60 to 74 pins at over 1 ns
# of slew (run 014, electrical check). The products hold no registers.
setattr -mod -set keep_hierarchy 1 *
setattr -mod -unset keep_hierarchy srt_booth_mult*
flatten
setattr -mod -unset keep_hierarchy *
hierarchy -top srt_carrier
