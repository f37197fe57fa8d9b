# Crawfish-WGR engine slice: limits from the specification
kind = "block"
kit = "asap7"
cells = 36000                  # twice the planned 18,000

[limits]
ir_drop_pct = 0.5              # the slice's share of the 3% rail budget

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power: the kit's models give about 3 mW for each 256x128 and each
# 256x32 at 1.06 GHz, which meets the specification's 3 mW and exceeds its
# 1 mW, so nothing is added to them ([power] macro_mw adds to the model's)

# outline at 54% and 2:1 (203.04 x 101.52 um), fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 20620
