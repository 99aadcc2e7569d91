# -----------------------------------------------------------------------------
# synth_arrays.tcl  Lane register arrays mapped before synthesis
# -----------------------------------------------------------------------------
# slang reads tile_record, header_item and code_tag as memories. Mapped inside
# synth, their constant bit lanes are dropped and their words widened, which
# renumbers the flip-flops against the RTL. Mapped here, every flip-flop keeps
# its word and bit index.
memory_collect
memory_map
