# ============================================================================
# crsic.limits.toml
# Sign-off limits of the CRS interference canceller
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 400000                       # twice the corrected estimate of 200,000 cells

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
[limits]
ir_drop_pct = 3.0                    # static drop per rail

[routing]
top_layer = "M7"                     # signals on M1 to M7

[power]
macro_mw.fakeram_256x128 = 3.0       # 3 mW counted per SRAM
macro_mw.fakeram_256x64  = 3.0

# ----------------------------------------------------------------------------
# Clocks, by mode
# ----------------------------------------------------------------------------
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.904               # 1105.92 MHz, 36 times the LTE sample rate
uncertainty_ns = [0.008, 0.027]      # hold, setup

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# ----------------------------------------------------------------------------
# Port budgets, by mode
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "in_*"                   # west edge, pilot ingress from the FFT engine
modes     = ["func"]
input_ns  = [0.0, 0.588]             # 65% of the period
output_ns = [0.0, 0.588]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "out_*"                  # east edge, egress to the channel estimator
modes     = ["func"]
input_ns  = [0.0, 0.362]             # 40% of the period
output_ns = [0.0, 0.362]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"                      # reset and test ports in functional mode
modes     = ["func"]
input_ns  = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"                      # every port during scan shift
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
[[goal]]
figure = "bench_pilot_interval_cycles"   # FIGURE pilot_interval_cycles, workload run
max    = 3.0

[[goal]]
figure = "bench_latency_cycles"          # FIGURE latency_cycles, workload run
max    = 64

[[goal]]
figure = "die_aspect"                    # 1.4:1, wider than tall
value  = "die_width_um / die_height_um"
min    = 1.386
max    = 1.414

[[goal]]
figure = "die_area_um2"                  # 1.4:1 outline at 54% starting utilization
min    = 69770                           # of the frozen RTL: 314.118 x 224.370 um,
max    = 71180                           # 70,479 um2, within 1%
