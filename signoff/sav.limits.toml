# sav.limits.toml  --  Benitoite-SAV block limits from the specification

kind  = "block"
kit   = "asap7"
cells = 100000                          # planned size 50,000; ceiling at twice that

[limits]
ir_drop_pct = 2.5                       # static drop on each rail

[routing]
top_layer        = "M7"                 # seven-metal stack: no M8 or M9
top_supply_layer = "M7"

[power]
corner = "SS"                           # targets hold at SS, 0.63 V, 100 C
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram_256x128  = 2.5

[timing]
max_delay_ns = 1.111                    # crossings and asynchronous inputs: one core period

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.111                  # 900 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0                   # scan shift 100 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "shift"]
period_ns      = 10.0                   # 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.033]

# ---------------------------------------------------------------- ports

[[timing.port]]
name      = "desc_*"
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "vrd_*"
modes     = ["func"]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "upd_*"
modes     = ["func"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "pt_*"
modes     = ["func"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ring_in_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ring_node_id"
modes     = ["func", "shift"]
input_ns  = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ring_out_*"
modes     = ["func", "shift"]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---------------------------------------------------------------- goals

[[goal]]
figure = "bench_check_mpps"             # saturated workload with updates waiting: 450 x 15/16
min    = 421.8

[[goal]]
figure = "die_area_um2"                 # outline at 48% starting utilization and 1.6:1 from the frozen RTL's synthesized area (37,506.7 um2)
min    = 37100
max    = 37900
