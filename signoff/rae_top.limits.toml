# Balmhorn-RAE top level: the specification's limits
kind = "block"
kit = "sky130hd"
cells = 30000                       # ceiling: twice the planned 15,000 of the top's own logic

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 2.0                   # top share of the 3% budget

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333                  # 75 MHz core clock
uncertainty_ns = [0.05, 0.4]
[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 61.094                  # 16.368 MHz front-end clock
uncertainty_ns = [0.05, 0.4]
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0                    # 20 MHz scan shift on clk and fe_clk
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 24.0]              # against fe_clk
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20
[[timing.port]]
name = "seed_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[goal]]
figure = "bench_decisions_per_epoch"  # cell decisions per 1 ms epoch, four partitions, six lanes each
min = 192
[[goal]]
figure = "bench_reload_cycles"        # longest dump-to-reassignment path, six lanes
max = 60
