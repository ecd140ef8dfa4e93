# Keep the RTL's register names through synthesis
# Sourced by the flow's first synthesis step, after the sources are read.
# Arrays become registers here, one word each, before Yosys can merge their
# write ports into wider words (memory_share, opt_mem_widen): a register then
# keeps its RTL name and index, such as counter[5][31], and not a bit of a
# merged word, such as counter[1][63]. The flow's SYNTH_ARGS also carry
# -nofsm, so that state registers keep their RTL encoding.
# The commands go through 'yosys', since Tcl has a proc of its own.
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_clean

# Keep every register apart
# Yosys merges registers with equal inputs, also across modules (the west
# receiver's pending_load with the data buffer's record_valid), and the RTL
# check pairs registers by name, so a merged register leaves its partner's
# fan-out unproved.
yosys setattr -set keep 1 t:\$dff t:\$sdff t:\$dffe t:\$sdffe t:\$adff t:\$aldff
