# sav.toml  --  Benitoite-SAV sign-off configuration

include = ["signoff/sav.limits.toml", "signoff/sav_power.toml"]
design  = "design.json"

# The flow's build folder; make signoff passes its own with -D build=DIR
[vars]
build = "build/sav"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ---------------------------------------------------------------- macros

[[macro]]
name = "fakeram7_256x256"               # session table

[[macro]]
name = "fakeram_256x128"                # prefix and policer tables

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/sav_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sav_shift.sdc"]

# ---------------------------------------------------------------- crossings

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode takes both resets straight from their ports, bypassing the synchronizers"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, asserted asynchronously and released through u_core_reset"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "ring reset pin, asserted asynchronously and released through u_ring_reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_xfer.request_q"]
reason = "register access request from the ring clock into the core clock (u_request_sync)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_xfer.ack_q"]
reason = "register access acknowledge from the core clock into the ring clock (u_ack_sync)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.hold_q"]
reason = "core reset state into the ring clock, so that accesses during a core reset answer error (u_core_running_sync)"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.frame_q"]
reason = "request write flag, address and data, loaded only while the request is low and copied into core registers only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_xfer.response_status_q", "u_reg_xfer.response_data_q"]
reason = "response loaded one edge before the acknowledge rises and held while it is high; captured behind the synchronized acknowledge"

# ---------------------------------------------------------------- inserted logic

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at floorplan and the 32 chains are stitched after global placement"

# ---------------------------------------------------------------- ports in shift mode and test ports

# The locked port budgets name the functional mode. Shift mode runs the
# functional ports at the same budgets against the 100 MHz clock.

[[timing.port]]
name      = "desc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "vrd_*"
modes     = ["shift"]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "upd_*"
modes     = ["shift"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "pt_*"
modes     = ["shift"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Scan data: unused in func mode, 40% of the 10 ns shift period in shift mode
[[timing.port]]
name      = "scan_in"
modes     = ["func"]
input_ns  = [0.0, 0.555]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_out"
modes     = ["func"]
output_ns = [0.0, 0.555]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_en"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_in"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_out"
modes     = ["shift"]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Resets: asynchronous in func mode, timed inputs in shift mode where
# test_mode takes them straight from the ports
[[timing.port]]
name      = "*rst_n"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*rst_n"
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*clk"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "test_mode"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---------------------------------------------------------------- goals of the bench

# The workload run's figures; scripts/bench_latency.py takes the worst over
# every run
[[goal]]
figure = "bench_verdict_latency"
max    = 12

[[goal]]
figure = "bench_passthru_latency"
min    = 2
max    = 2
