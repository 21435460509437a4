# ============================================================================
# rae_top.toml -- top-level sign-off configuration
# ============================================================================

include = "signoff/rae_top.limits.toml"
design  = "designs/rae_top.json"

[files]
synth = "build/rae_top/results/sky130hd/rae_top/base/1_2_yosys.v"
odb   = "build/rae_top/results/sky130hd/rae_top/base/6_final.odb"
gds   = "build/rae_top/results/sky130hd/rae_top/base/6_final.gds"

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

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/rae_top/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib  = { typical = "build/rae_top/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/rae_top/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib  = { typical = "build/rae_top/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[macro]]
name = "rae_corr"
lef  = "build/rae_top/kit/rae_corr.lef"
gds  = "build/rae_corr/views/rae_corr.gds"
lib  = { slow = "build/rae_corr/views/rae_corr_slow.lib", typical = "build/rae_corr/views/rae_corr_typical.lib", fast = "build/rae_corr/views/rae_corr_fast.lib" }

# The run-time SRAM views drop the kit's 0.04 ns input slew limit, which no
# driver meets; the pins are held to the SDC's 1.5 ns instead.
[[timing.macro_pin]]
name   = ["u_wmap*/u_macro/*", "u_bank*/u_macro/*"]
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
# east to west in this kit, so the feed points are the west and east ends
# of every full-width strap (VDD from y = 27.2 um, VSS from 13.6 um, both
# on a 27.2 um pitch).
[power]
mode = "func"
sources.VDD = [
    ["met5", 1.0, 27.2], ["met5", 2469.2, 27.2], ["met5", 1.0, 54.4], ["met5", 2469.2, 54.4],
    ["met5", 1.0, 81.6], ["met5", 2469.2, 81.6], ["met5", 1.0, 108.8], ["met5", 2469.2, 108.8],
    ["met5", 1.0, 136.0], ["met5", 2469.2, 136.0], ["met5", 1.0, 163.2], ["met5", 2469.2, 163.2],
    ["met5", 1.0, 190.4], ["met5", 2469.2, 190.4], ["met5", 1.0, 217.6], ["met5", 2469.2, 217.6],
    ["met5", 1.0, 244.8], ["met5", 2469.2, 244.8], ["met5", 1.0, 272.0], ["met5", 2469.2, 272.0],
    ["met5", 1.0, 299.2], ["met5", 2469.2, 299.2], ["met5", 1.0, 326.4], ["met5", 2469.2, 326.4],
    ["met5", 1.0, 353.6], ["met5", 2469.2, 353.6], ["met5", 1.0, 380.8], ["met5", 2469.2, 380.8],
    ["met5", 1.0, 408.0], ["met5", 2469.2, 408.0], ["met5", 1.0, 435.2], ["met5", 2469.2, 435.2],
    ["met5", 1.0, 462.4], ["met5", 2469.2, 462.4], ["met5", 1.0, 489.6], ["met5", 2469.2, 489.6],
    ["met5", 1.0, 516.8], ["met5", 2469.2, 516.8], ["met5", 1.0, 544.0], ["met5", 2469.2, 544.0],
    ["met5", 1.0, 571.2], ["met5", 2469.2, 571.2], ["met5", 1.0, 598.4], ["met5", 2469.2, 598.4],
    ["met5", 1.0, 625.6], ["met5", 2469.2, 625.6], ["met5", 1.0, 652.8], ["met5", 2469.2, 652.8],
    ["met5", 1.0, 680.0], ["met5", 2469.2, 680.0], ["met5", 1.0, 707.2], ["met5", 2469.2, 707.2],
    ["met5", 1.0, 734.4], ["met5", 2469.2, 734.4], ["met5", 1.0, 761.6], ["met5", 2469.2, 761.6],
    ["met5", 1.0, 788.8], ["met5", 2469.2, 788.8], ["met5", 1.0, 816.0], ["met5", 2469.2, 816.0],
    ["met5", 1.0, 843.2], ["met5", 2469.2, 843.2], ["met5", 1.0, 870.4], ["met5", 2469.2, 870.4],
    ["met5", 1.0, 897.6], ["met5", 2469.2, 897.6], ["met5", 1.0, 924.8], ["met5", 2469.2, 924.8],
    ["met5", 1.0, 952.0], ["met5", 2469.2, 952.0], ["met5", 1.0, 979.2], ["met5", 2469.2, 979.2],
    ["met5", 1.0, 1006.4], ["met5", 2469.2, 1006.4], ["met5", 1.0, 1033.6], ["met5", 2469.2, 1033.6],
    ["met5", 1.0, 1060.8], ["met5", 2469.2, 1060.8], ["met5", 1.0, 1088.0], ["met5", 2469.2, 1088.0],
    ["met5", 1.0, 1115.2], ["met5", 2469.2, 1115.2], ["met5", 1.0, 1142.4], ["met5", 2469.2, 1142.4],
    ["met5", 1.0, 1169.6], ["met5", 2469.2, 1169.6], ["met5", 1.0, 1196.8], ["met5", 2469.2, 1196.8],
    ["met5", 1.0, 1224.0], ["met5", 2469.2, 1224.0], ["met5", 1.0, 1251.2], ["met5", 2469.2, 1251.2],
    ["met5", 1.0, 1278.4], ["met5", 2469.2, 1278.4], ["met5", 1.0, 1305.6], ["met5", 2469.2, 1305.6],
    ["met5", 1.0, 1332.8], ["met5", 2469.2, 1332.8], ["met5", 1.0, 1360.0], ["met5", 2469.2, 1360.0],
    ["met5", 1.0, 1387.2], ["met5", 2469.2, 1387.2], ["met5", 1.0, 1414.4], ["met5", 2469.2, 1414.4],
    ["met5", 1.0, 1441.6], ["met5", 2469.2, 1441.6], ["met5", 1.0, 1468.8], ["met5", 2469.2, 1468.8],
    ["met5", 1.0, 1496.0], ["met5", 2469.2, 1496.0], ["met5", 1.0, 1523.2], ["met5", 2469.2, 1523.2],
    ["met5", 1.0, 1550.4], ["met5", 2469.2, 1550.4], ["met5", 1.0, 1577.6], ["met5", 2469.2, 1577.6],
    ["met5", 1.0, 1604.8], ["met5", 2469.2, 1604.8], ["met5", 1.0, 1632.0], ["met5", 2469.2, 1632.0],
    ["met5", 1.0, 1659.2], ["met5", 2469.2, 1659.2], ["met5", 1.0, 1686.4], ["met5", 2469.2, 1686.4],
    ["met5", 1.0, 1713.6], ["met5", 2469.2, 1713.6], ["met5", 1.0, 1740.8], ["met5", 2469.2, 1740.8],
    ["met5", 1.0, 1768.0], ["met5", 2469.2, 1768.0], ["met5", 1.0, 1795.2], ["met5", 2469.2, 1795.2],
    ["met5", 1.0, 1822.4], ["met5", 2469.2, 1822.4], ["met5", 1.0, 1849.6], ["met5", 2469.2, 1849.6],
    ["met5", 1.0, 1876.8], ["met5", 2469.2, 1876.8],
]
sources.VSS = [
    ["met5", 1.0, 13.6], ["met5", 2469.2, 13.6], ["met5", 1.0, 40.8], ["met5", 2469.2, 40.8],
    ["met5", 1.0, 68.0], ["met5", 2469.2, 68.0], ["met5", 1.0, 95.2], ["met5", 2469.2, 95.2],
    ["met5", 1.0, 122.4], ["met5", 2469.2, 122.4], ["met5", 1.0, 149.6], ["met5", 2469.2, 149.6],
    ["met5", 1.0, 176.8], ["met5", 2469.2, 176.8], ["met5", 1.0, 204.0], ["met5", 2469.2, 204.0],
    ["met5", 1.0, 231.2], ["met5", 2469.2, 231.2], ["met5", 1.0, 258.4], ["met5", 2469.2, 258.4],
    ["met5", 1.0, 285.6], ["met5", 2469.2, 285.6], ["met5", 1.0, 312.8], ["met5", 2469.2, 312.8],
    ["met5", 1.0, 340.0], ["met5", 2469.2, 340.0], ["met5", 1.0, 367.2], ["met5", 2469.2, 367.2],
    ["met5", 1.0, 394.4], ["met5", 2469.2, 394.4], ["met5", 1.0, 421.6], ["met5", 2469.2, 421.6],
    ["met5", 1.0, 448.8], ["met5", 2469.2, 448.8], ["met5", 1.0, 476.0], ["met5", 2469.2, 476.0],
    ["met5", 1.0, 503.2], ["met5", 2469.2, 503.2], ["met5", 1.0, 530.4], ["met5", 2469.2, 530.4],
    ["met5", 1.0, 557.6], ["met5", 2469.2, 557.6], ["met5", 1.0, 584.8], ["met5", 2469.2, 584.8],
    ["met5", 1.0, 612.0], ["met5", 2469.2, 612.0], ["met5", 1.0, 639.2], ["met5", 2469.2, 639.2],
    ["met5", 1.0, 666.4], ["met5", 2469.2, 666.4], ["met5", 1.0, 693.6], ["met5", 2469.2, 693.6],
    ["met5", 1.0, 720.8], ["met5", 2469.2, 720.8], ["met5", 1.0, 748.0], ["met5", 2469.2, 748.0],
    ["met5", 1.0, 775.2], ["met5", 2469.2, 775.2], ["met5", 1.0, 802.4], ["met5", 2469.2, 802.4],
    ["met5", 1.0, 829.6], ["met5", 2469.2, 829.6], ["met5", 1.0, 856.8], ["met5", 2469.2, 856.8],
    ["met5", 1.0, 884.0], ["met5", 2469.2, 884.0], ["met5", 1.0, 911.2], ["met5", 2469.2, 911.2],
    ["met5", 1.0, 938.4], ["met5", 2469.2, 938.4], ["met5", 1.0, 965.6], ["met5", 2469.2, 965.6],
    ["met5", 1.0, 992.8], ["met5", 2469.2, 992.8], ["met5", 1.0, 1020.0], ["met5", 2469.2, 1020.0],
    ["met5", 1.0, 1047.2], ["met5", 2469.2, 1047.2], ["met5", 1.0, 1074.4], ["met5", 2469.2, 1074.4],
    ["met5", 1.0, 1101.6], ["met5", 2469.2, 1101.6], ["met5", 1.0, 1128.8], ["met5", 2469.2, 1128.8],
    ["met5", 1.0, 1156.0], ["met5", 2469.2, 1156.0], ["met5", 1.0, 1183.2], ["met5", 2469.2, 1183.2],
    ["met5", 1.0, 1210.4], ["met5", 2469.2, 1210.4], ["met5", 1.0, 1237.6], ["met5", 2469.2, 1237.6],
    ["met5", 1.0, 1264.8], ["met5", 2469.2, 1264.8], ["met5", 1.0, 1292.0], ["met5", 2469.2, 1292.0],
    ["met5", 1.0, 1319.2], ["met5", 2469.2, 1319.2], ["met5", 1.0, 1346.4], ["met5", 2469.2, 1346.4],
    ["met5", 1.0, 1373.6], ["met5", 2469.2, 1373.6], ["met5", 1.0, 1400.8], ["met5", 2469.2, 1400.8],
    ["met5", 1.0, 1428.0], ["met5", 2469.2, 1428.0], ["met5", 1.0, 1455.2], ["met5", 2469.2, 1455.2],
    ["met5", 1.0, 1482.4], ["met5", 2469.2, 1482.4], ["met5", 1.0, 1509.6], ["met5", 2469.2, 1509.6],
    ["met5", 1.0, 1536.8], ["met5", 2469.2, 1536.8], ["met5", 1.0, 1564.0], ["met5", 2469.2, 1564.0],
    ["met5", 1.0, 1591.2], ["met5", 2469.2, 1591.2], ["met5", 1.0, 1618.4], ["met5", 2469.2, 1618.4],
    ["met5", 1.0, 1645.6], ["met5", 2469.2, 1645.6], ["met5", 1.0, 1672.8], ["met5", 2469.2, 1672.8],
    ["met5", 1.0, 1700.0], ["met5", 2469.2, 1700.0], ["met5", 1.0, 1727.2], ["met5", 2469.2, 1727.2],
    ["met5", 1.0, 1754.4], ["met5", 2469.2, 1754.4], ["met5", 1.0, 1781.6], ["met5", 2469.2, 1781.6],
    ["met5", 1.0, 1808.8], ["met5", 2469.2, 1808.8], ["met5", 1.0, 1836.0], ["met5", 2469.2, 1836.0],
    ["met5", 1.0, 1863.2], ["met5", 2469.2, 1863.2], ["met5", 1.0, 1890.4], ["met5", 2469.2, 1890.4],
]

# ----------------------------------------------------------------------------
# Scan and resets
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_sync.fe_toggle", "u_sample_sync.fe_running"]
modes  = ["func"]
reason = "sample toggle and front-end running flag, each into a two-stage synchronizer on clk"

[[crossing]]
scheme = "qualified"
from   = ["u_sample_sync.fe_hold_i", "u_sample_sync.fe_hold_q"]
modes  = ["func"]
reason = "the held sample is read only after its toggle has passed the synchronizer, and stays stable for four fe_clk cycles"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "fe_rst_n"]
modes  = ["func"]
reason = "each reset is released through a two-stage synchronizer in its own domain"
