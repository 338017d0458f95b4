# ===========================================================================
# synth_keep_macros.tcl
# Keeps the SRAM instances through synthesis
# ===========================================================================

# Yosys removes a macro whose outputs are unused (the first top ties all
# memory ports off). Keep the SRAMs, so that every netlist has its eight.
setattr -set keep 1 t:fakeram_256x128 t:fakeram_256x64
