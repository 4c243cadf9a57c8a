# ============================================================================
# keep_names.tcl : keep RTL register names through synthesis
# ============================================================================

# ---------------------------------------------------------------- arrays to flops
# Small arrays are inferred as memories, whose words synthesis widens and
# merges, naming the flops array[0][flat bit]. Sign-off then pairs them with
# the wrong RTL bits (runs 014 and 115, rtl check). Mapped here, each flop
# keeps its array[element][bit] name.
memory_collect
memory_map
opt_clean

# ---------------------------------------------------------------- no state recoding
# A state register recoded one-hot and without a reset cannot be paired
# with the RTL's binary register.
setattr -set fsm_encoding "\"none\"" w:*

# ---------------------------------------------------------------- select copies
# Synthesis would merge the model fit's nine equal copies of round_open
# back into one flop. Mapped to single-bit flops and kept, they stay apart.
simplemap w:round_select %ci1 c:* %i
setattr -set keep 1 w:round_select %ci1 c:* %i
