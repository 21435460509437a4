# ============================================================================
# rae_top_eco.toml -- sign-off of the truncated-test ECO
# ============================================================================

# The ECO keeps the frozen top's limits, modes, macros and port budgets. The
# sections below the frozen table follow signoff/rae_top.toml.

include = "signoff/rae_top.limits.toml"
design  = "designs/rae_top_eco.json"

# The top is read flat with four partitions and six SRAMs, about three
# times the partition's layout; every tool's time-out is stretched to match.
patience = 3

[files]
synth = "build/eco/synth/results/sky130hd/rae_top/eco/1_2_yosys.v"
odb   = "build/eco/flow/results/sky130hd/rae_top/eco/6_final.odb"
gds   = "build/eco/flow/results/sky130hd/rae_top/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------

# Only the new cells are placed, so no cell of the frozen top moves. The
# gates of the replaced cones that drive nothing after the change are
# removed, and each is listed here by name, as eco/eco.tcl writes them to
# build/eco/reports/removed.txt; the list is generated from that report by
# scripts/eco_frozen_except.py (make eco-frozen-list). Fill is removed and placed again, which the
# placement item does not count, and no spare flip-flop is used.
[frozen]
start  = "build/rae_top/results/sky130hd/rae_top/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "_47861_",  "_47862_",  "_53005_",  "_53006_",  "_53007_",  "_53008_",
    "_53009_",  "_53010_",  "_53011_",  "_53012_",  "_53013_",  "_53014_",
    "_53015_",  "_53016_",  "_53017_",  "_53018_",  "_53019_",  "_53020_",
    "_53021_",  "_53022_",  "_53023_",  "_53185_",  "_53186_",  "_53187_",
    "_53188_",  "_53189_",  "_53190_",  "_53191_",  "_53192_",  "_53193_",
    "_53194_",  "_53195_",  "_53196_",  "_53197_",  "_53198_",  "_53199_",
    "_53200_",  "_53201_",  "_53202_",  "_53203_",  "_53204_",  "_53205_",
    "_53206_",  "_53207_",  "_53208_",  "_53209_",  "_53210_",  "_53211_",
    "_53212_",  "_53213_",  "_53856_",  "_53857_",  "_53858_",  "_53859_",
    "_53860_",  "_53861_",  "_53862_",  "_53863_",  "_53864_",  "_53865_",
    "_53866_",  "_53867_",  "_53868_",  "_53869_",  "_53870_",  "_53871_",
    "_53872_",  "_53873_",  "_53874_",  "_55308_",  "_55309_",  "_55310_",
    "_55311_",  "_55312_",  "_55313_",  "_55314_",  "_55315_",  "_55316_",
    "_55317_",  "_55318_",  "_55319_",  "_55320_",  "_55321_",  "_55322_",
    "_55323_",  "_55324_",  "_55325_",  "_55326_",  "_56831_",  "_56832_",
    "_56833_",  "_56834_",  "_56835_",  "_56836_",  "_56837_",  "_56838_",
    "_56839_",  "_56840_",  "_56841_",  "_56842_",  "_56843_",  "_56844_",
    "_56845_",  "_56846_",  "_56847_",  "_56848_",  "_56849_",  "_57567_",
    "_57568_",  "_57569_",  "_57570_",  "_57571_",  "_57607_",  "_57608_",
    "_57609_",  "_57610_",  "_57611_",  "_57645_",  "_57657_",  "_57739_",
    "_57740_",  "_57741_",  "_57742_",  "_57743_",  "_57764_",  "_57765_",
    "_57819_",  "_57820_",  "_57821_",  "_57823_",  "_57872_",  "wire1604",
    "wire1854", "wire1855", "wire1856", "wire2177", "wire2178", "wire2179",
    "wire2180", "wire2182", "wire2183", "wire2210", "wire2498", "wire5071",
    "wire5072",
]
reason = "the gates of the replaced cones drive nothing once the change is made and are removed, so that no dead logic stays on the frozen nets"

# ----------------------------------------------------------------------------
# ECO figures
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
[[goal]]
figure = "cells_removed"
[[goal]]
figure = "nets_rerouted"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rae_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rae_top.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The layout is made with the routing copies of the macro views, whose met4
# obstruction the floorplan draws as the top's own routing obstruction
# (flow/common/route_obstructions.py); the copies are otherwise the kit's
# views with antenna gate areas, and the GDS carries every macro's met4.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/rae_top/kit/route/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib  = { typical = "build/rae_top/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/rae_top/kit/route/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib  = { typical = "build/rae_top/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[macro]]
name = "rae_corr"
lef  = "build/rae_top/kit/route/rae_corr.lef"
gds  = "build/rae_corr/views/rae_corr.gds"
lib  = { slow = "build/rae_corr/views/rae_corr_slow.lib", typical = "build/rae_corr/views/rae_corr_typical.lib", fast = "build/rae_corr/views/rae_corr_fast.lib" }

# The run-time SRAM views drop the kit's 0.04 ns input slew limit, which no
# driver meets; the pins are held to the SDC's 1.5 ns instead.
[[timing.macro_pin]]
name   = ["u_wmap*.u_macro/*", "u_bank*.u_macro/*"]
reason = "the SRAM Liberty's 0.04 ns pin slew limit is below any driver's output slew; the pins are held to the SDC's max transition"

# ----------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ----------------------------------------------------------------------------

# Clocks and resets are driven like every other input.
[[timing.port]]
name    = "clk"
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name    = "fe_clk"
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name    = "rst_n"
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name    = "fe_rst_n"
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Scan ports are held to the register port's budget in both modes.
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

# In shift the functional ports keep their func budgets.
[[timing.port]]
name     = "smp_*"
modes    = ["shift"]
input_ns = [0.0, 24.0]
driver   = "sky130_fd_sc_hd__buf_2"
load_ff  = 20

[[timing.port]]
name      = "seed_*"
modes     = ["shift"]
input_ns  = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The chip grid meets the block at the ends of the met5 straps, which run
# east to west in this kit, so the feed points are on the west and east
# edges.
[power]
mode = "func"
sources.VDD = [
    ["met5", 1.0, 54.4], ["met5", 2898.4, 54.4],
    ["met5", 1.0, 108.8], ["met5", 2898.4, 108.8],
    ["met5", 1.0, 163.2], ["met5", 2898.4, 163.2],
    ["met5", 1.0, 217.6], ["met5", 2898.4, 217.6],
    ["met5", 1.0, 272.0], ["met5", 2898.4, 272.0],
    ["met5", 1.0, 326.4], ["met5", 2898.4, 326.4],
    ["met5", 1.0, 380.8], ["met5", 2898.4, 380.8],
    ["met5", 1.0, 435.2], ["met5", 2898.4, 435.2],
    ["met5", 1.0, 489.6], ["met5", 2898.4, 489.6],
    ["met5", 1.0, 544.0], ["met5", 2898.4, 544.0],
    ["met5", 1.0, 598.4], ["met5", 2898.4, 598.4],
    ["met5", 1.0, 652.8], ["met5", 2898.4, 652.8],
    ["met5", 1.0, 707.2], ["met5", 2898.4, 707.2],
    ["met5", 1.0, 761.6], ["met5", 2898.4, 761.6],
    ["met5", 1.0, 816.0], ["met5", 2898.4, 816.0],
    ["met5", 1.0, 870.4], ["met5", 2898.4, 870.4],
    ["met5", 1.0, 924.8], ["met5", 2898.4, 924.8],
    ["met5", 1.0, 979.2], ["met5", 2898.4, 979.2],
    ["met5", 1.0, 1033.6], ["met5", 2898.4, 1033.6],
    ["met5", 1.0, 1088.0], ["met5", 2898.4, 1088.0],
    ["met5", 1.0, 1142.4], ["met5", 2898.4, 1142.4],
    ["met5", 1.0, 1196.8], ["met5", 2898.4, 1196.8],
    ["met5", 1.0, 1251.2], ["met5", 2898.4, 1251.2],
    ["met5", 1.0, 1305.6], ["met5", 2898.4, 1305.6],
    ["met5", 1.0, 1360.0], ["met5", 2898.4, 1360.0],
    ["met5", 1.0, 1414.4], ["met5", 2898.4, 1414.4],
    ["met5", 1.0, 1468.8], ["met5", 2898.4, 1468.8],
    ["met5", 1.0, 1523.2], ["met5", 2898.4, 1523.2],
    ["met5", 1.0, 1577.6], ["met5", 2898.4, 1577.6],
    ["met5", 1.0, 1632.0], ["met5", 2898.4, 1632.0],
    ["met5", 1.0, 1686.4], ["met5", 2898.4, 1686.4],
    ["met5", 1.0, 1740.8], ["met5", 2898.4, 1740.8],
    ["met5", 1.0, 1795.2], ["met5", 2898.4, 1795.2],
    ["met5", 1.0, 1849.6], ["met5", 2898.4, 1849.6],
    ["met5", 1.0, 1904.0], ["met5", 2898.4, 1904.0],
    ["met5", 1.0, 1958.4], ["met5", 2898.4, 1958.4],
    ["met5", 1.0, 2012.8], ["met5", 2898.4, 2012.8],
    ["met5", 1.0, 2067.2], ["met5", 2898.4, 2067.2],
    ["met5", 1.0, 2121.6], ["met5", 2898.4, 2121.6],
    ["met5", 1.0, 2176.0], ["met5", 2898.4, 2176.0],
]
sources.VSS = [
    ["met5", 1.0, 27.2], ["met5", 2898.4, 27.2],
    ["met5", 1.0, 81.6], ["met5", 2898.4, 81.6],
    ["met5", 1.0, 136.0], ["met5", 2898.4, 136.0],
    ["met5", 1.0, 190.4], ["met5", 2898.4, 190.4],
    ["met5", 1.0, 244.8], ["met5", 2898.4, 244.8],
    ["met5", 1.0, 299.2], ["met5", 2898.4, 299.2],
    ["met5", 1.0, 353.6], ["met5", 2898.4, 353.6],
    ["met5", 1.0, 408.0], ["met5", 2898.4, 408.0],
    ["met5", 1.0, 462.4], ["met5", 2898.4, 462.4],
    ["met5", 1.0, 516.8], ["met5", 2898.4, 516.8],
    ["met5", 1.0, 571.2], ["met5", 2898.4, 571.2],
    ["met5", 1.0, 625.6], ["met5", 2898.4, 625.6],
    ["met5", 1.0, 680.0], ["met5", 2898.4, 680.0],
    ["met5", 1.0, 734.4], ["met5", 2898.4, 734.4],
    ["met5", 1.0, 788.8], ["met5", 2898.4, 788.8],
    ["met5", 1.0, 843.2], ["met5", 2898.4, 843.2],
    ["met5", 1.0, 897.6], ["met5", 2898.4, 897.6],
    ["met5", 1.0, 952.0], ["met5", 2898.4, 952.0],
    ["met5", 1.0, 1006.4], ["met5", 2898.4, 1006.4],
    ["met5", 1.0, 1060.8], ["met5", 2898.4, 1060.8],
    ["met5", 1.0, 1115.2], ["met5", 2898.4, 1115.2],
    ["met5", 1.0, 1169.6], ["met5", 2898.4, 1169.6],
    ["met5", 1.0, 1224.0], ["met5", 2898.4, 1224.0],
    ["met5", 1.0, 1278.4], ["met5", 2898.4, 1278.4],
    ["met5", 1.0, 1332.8], ["met5", 2898.4, 1332.8],
    ["met5", 1.0, 1387.2], ["met5", 2898.4, 1387.2],
    ["met5", 1.0, 1441.6], ["met5", 2898.4, 1441.6],
    ["met5", 1.0, 1496.0], ["met5", 2898.4, 1496.0],
    ["met5", 1.0, 1550.4], ["met5", 2898.4, 1550.4],
    ["met5", 1.0, 1604.8], ["met5", 2898.4, 1604.8],
    ["met5", 1.0, 1659.2], ["met5", 2898.4, 1659.2],
    ["met5", 1.0, 1713.6], ["met5", 2898.4, 1713.6],
    ["met5", 1.0, 1768.0], ["met5", 2898.4, 1768.0],
    ["met5", 1.0, 1822.4], ["met5", 2898.4, 1822.4],
    ["met5", 1.0, 1876.8], ["met5", 2898.4, 1876.8],
    ["met5", 1.0, 1931.2], ["met5", 2898.4, 1931.2],
    ["met5", 1.0, 1985.6], ["met5", 2898.4, 1985.6],
    ["met5", 1.0, 2040.0], ["met5", 2898.4, 2040.0],
    ["met5", 1.0, 2094.4], ["met5", 2898.4, 2094.4],
    ["met5", 1.0, 2148.8], ["met5", 2898.4, 2148.8],
    ["met5", 1.0, 2203.2], ["met5", 2898.4, 2203.2],
]

# ----------------------------------------------------------------------------
# Scan and resets
# ----------------------------------------------------------------------------

# Each chain that passes from the top's clock tree into a partition's
# goes through a negative-level lockup latch (sky130_fd_sc_hd__dlxtn_1),
# so that the partition's later clock can't take the top's last bit in the
# same shift cycle (flow/rae_top/scan.tcl).
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches between the top's clock tree and each partition's, one for each chain that enters a partition"

[[inserted]]
hold   = { scan_en = 0, "u_corr*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched by location after global placement; each partition's scan inputs, wired to the top's scan ports in the RTL, are fed by the top's chains through a lockup latch, and with scan_en at 0 a partition reads them nowhere, so they are held at 0 on both sides"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_sync.fe_toggle", "u_sample_sync.fe_running"]
modes  = ["func"]
reason = "sample toggle and front-end running flag, each into a two-stage synchronizer on clk"

[[crossing]]
scheme = "qualified"
from   = ["u_sample_sync.fe_hold_i", "u_sample_sync.fe_hold_q", "u_sample_sync.fe_hold_mark"]
modes  = ["func"]
reason = "the held sample and its epoch mark are read only after their toggle has passed the synchronizer, and stay stable for four fe_clk cycles"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "fe_rst_n"]
modes  = ["func"]
reason = "each reset is released through a two-stage synchronizer in its own domain"
