# gemm_tile: the specification's limits for the hardened array tile
kind = "block"
kit = "asap7"
cells = 54000                      # twice the planned 27,000 cells of one tile

[limits]
ir_drop_pct = 1.0                  # the tile's share of 3% per rail; the engine has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333                 # 1.2 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                    # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.025]
