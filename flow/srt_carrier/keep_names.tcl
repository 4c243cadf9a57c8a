# ============================================================================
# keep_names.tcl : RTL flops, names and constant operands before synthesis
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
# The Kalman units' trees, adders and normalizer, also free of registers,
# are flattened into their parents for the same reason.
setattr -mod -set keep_hierarchy 1 *
setattr -mod -unset keep_hierarchy srt_booth_mult*
setattr -mod -unset keep_hierarchy srt_kalman_cov_booth*
setattr -mod -unset keep_hierarchy srt_kalman_cov_add*
setattr -mod -unset keep_hierarchy srt_kalman_cov_norm*
setattr -mod -unset keep_hierarchy srt_kalman_gain_csa*
setattr -mod -unset keep_hierarchy srt_kalman_gain_tree*
flatten
setattr -mod -unset keep_hierarchy *

# ---------------------------------------------------------------- flops
# Synthesis merged flops whose inputs it found equal (operand_a[16] into
# operand_a[17]), dropped sign copies (s_r bit 22) and tied off flops that
# are only ever loaded with one value (vq_1[0], md_r[15]). Sign-off then
# found 448 registers whose next state read a missing flop (run 018, rtl
# check). The flops are therefore mapped to library cells here, which
# synthesis removes only when nothing reads them.

# Named before opt_clean, which would pick the Booth port (u_quadratic.a)
# over the register (p2q_1). Tcl's own rename hides the Yosys command.
simplemap {t:$dff}
yosys rename -wire {t:$_DFF_*}

# Flops with a constant next state are folded. keep stops opt_merge from
# joining equal flops, and without enables opt_dff cannot tie off vq_1[0].
# Only the fast loop is run. The full loop also runs opt_reduce -fine,
# which merges the operand selects of u_model_eval ahead of alumacc and
# cost 267 ps of slack on its valid_pipe paths (unit timing at SS).
setattr -set keep 1 {t:$_DFF_*}
opt -fast -full -nodffe -nosdff
setattr -unset keep {t:$_DFF_*}

dfflibmap {*}$::lib_args {*}$::lib_dont_use_args

hierarchy -top srt_carrier
