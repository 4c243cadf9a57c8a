# ============================================================================
# keep_names.tcl : keep RTL register names through synthesis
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
