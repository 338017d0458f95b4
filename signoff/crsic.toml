# ============================================================================
# crsic.toml
# Sign-off configuration of the CRS interference canceller
# ============================================================================

include = "signoff/crsic.limits.toml"
design  = "design.json"

# about 195,000 cells: the tools' time-outs are stretched
patience = 3

# the flow's variant; make's own is base
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/crsic/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/crsic/$variant/6_final.odb"
gds   = "build/flow/results/asap7/crsic/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/crsic.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/crsic_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after placement"

# ----------------------------------------------------------------------------
# Registers that synthesis changed
# ----------------------------------------------------------------------------
# The rtl check on run r7's first routed database found 402 RTL registers
# without a partner in the netlist, all in the families below. Flat
# synthesis removes register bits that it proves constant, equal to
# another bit or unread. What they feed (540 registers whose next states
# then differ, and 18 undecided) rests on the check's random runs.
# Patterns name whole registers; the bits that lack a partner are given
# in each reason.
[[retimed]]
registers = [
    "u_solver.lane*.u_lane.p21_re_1[*", "u_solver.lane*.u_lane.p21_im_1[*",
    "u_solver.lane*.u_lane.p31_re_1[*", "u_solver.lane*.u_lane.p31_im_1[*",
    "u_solver.lane*.u_lane.p32_re_4[*", "u_solver.lane*.u_lane.p32_im_4[*",
    "u_solver.lane*.u_lane.q21_re_13[*", "u_solver.lane*.u_lane.q21_im_13[*",
    "u_solver.lane*.u_lane.q31_re_10[*", "u_solver.lane*.u_lane.q31_im_10[*",
    "u_solver.lane*.u_lane.q32_re_10[*", "u_solver.lane*.u_lane.q32_im_10[*",
    "u_solver.lane*.u_lane.w1_re_1[*", "u_solver.lane*.u_lane.w1_im_1[*",
    "u_solver.lane*.u_lane.w2_re_4[*", "u_solver.lane*.u_lane.w2_im_4[*",
    "u_solver.lane*.u_lane.w3_re_7[*", "u_solver.lane*.u_lane.w3_im_7[*",
]
reason = "sum and carry rows of the substitution lanes' compressor trees: the top bit of the sum half (35, or 36 and 37) is a copy of the bit below and bits 0 and 1 of the w rows are constant, so synthesis drops them"

[[retimed]]
registers = [
    "u_solver.lane*.u_lane.w1_re_2[*", "u_solver.lane*.u_lane.w1_im_2[*",
    "u_solver.lane*.u_lane.w2_re_5[*", "u_solver.lane*.u_lane.w2_im_5[*",
    "u_solver.lane*.u_lane.w3_re_8[*", "u_solver.lane*.u_lane.w3_im_8[*",
    "u_solver.u_pivot_chain.l32_re_21[*", "u_solver.u_pivot_chain.l32_im_21[*",
    "u_solver.u_pivot_chain.l32_re_20[*", "u_solver.u_pivot_chain.l32_im_20[*",
]
reason = "carry-propagate sums ahead of a rounding or scaling step and the carry-save rows of l32: bits 0 to 11 (and 35) of the sums, bits 0 to 2, 35 and 71 of the rows, which synthesis proves constant or merges into the rounding"

[[retimed]]
registers = [
    "u_solver.u_pivot_chain.d3_sum_23[*", "u_solver.u_pivot_chain.diagonal_3[*",
    "u_solver.u_pivot_chain.u_recip*.newton_sum_5[*",
    "u_solver.u_pivot_chain.u_recip*.newton_carry_5[*",
    "u_solver.u_pivot_chain.u_recip*.newton_rows[*",
    "u_solver.u_pivot_chain.u_recip*.product_sum_3[*",
    "u_solver.u_pivot_chain.u_recip*.seed_2[*", "u_solver.u_pivot_chain.u_recip*.seed_3[*",
]
reason = "pivot chain and reciprocals: sign-extension bits 36 to 41 of d3_sum_23, bit 0 of diagonal_3, bits 0 to 3 and 27 of the Newton step's sum row, bit 27 of its carry row, bit 206 of its row set, bits 0 and 1 of the product sum and bit 10 of the seed, which synthesis proves constant or equal to another bit"

[[retimed]]
registers = [
    "u_solver.rhs_sum[*", "u_solver.gram_diagonal[*", "u_solver.u_correlator.used_1[*",
    "u_filter.g_square*.part_a[*", "u_filter.g_square*.part_b[*",
    "u_canceller.serving_6[*", "token_active[*",
]
reason = "correlator, filter and canceller: the top bit of each 20-bit right-hand-side field (18, 38 ... 158), bits 0 and 2 of gram_diagonal, bits 0, 3 and 6 of used_1, bits 0 to 5 and 77 of the squares' part_a and 0 to 8 of part_b, bits 1 and 2 of each 64-bit serving row, and bit 0 of the window's token_active, which synthesis proves constant or equal to another bit"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["out_tag[1]", "out_tag[14]", "out_tag[15]"]
reason = "out_tag bits 15:14 are zero, and the beat type is 0 or 1, so bit 1 is zero (interface 4.1)"

[[allow]]
what   = "unread_input"
names  = ["in_tag[3]", "in_tag[4]", "in_tag[5]", "in_tag[6]", "in_tag[7]"]
reason = "reserved in_tag bits, ignored by the block (interface 3.1)"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# A burst offered at the FFT engine's pace closes within the source's own
# spacing plus the ingress stalls of interface section 5 (top-level
# testbench, section 4.2).
[[goal]]
figure = "bench_min_burst_slack_cycles"
min    = 0
