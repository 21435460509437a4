# Balmhorn-RAE correlator partition: the specification's limits
kind = "block"
kit = "sky130hd"
cells = 32000                       # ceiling: twice the planned 16,000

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
ir_drop_pct = 1.0                   # partition share of the 3% budget

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333                  # 75 MHz
uncertainty_ns = [0.05, 0.4]
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0                    # 20 MHz scan shift
uncertainty_ns = [0.05, 0.4]
