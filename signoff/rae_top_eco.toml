# ============================================================================
# rae_top_eco.toml -- sign-off of the truncated-test ECO
# ============================================================================

# The ECO keeps the frozen top's limits, modes, macros and port budgets. The
# sections below the frozen table follow signoff/rae_top.toml.

include = "signoff/rae_top.limits.toml"
design  = "designs/rae_top_eco.json"

[files]
synth = "build/eco/synth/results/sky130hd/rae_top/eco/1_2_yosys.v"
odb   = "build/eco/flow/results/sky130hd/rae_top/eco/6_final.odb"
gds   = "build/eco/flow/results/sky130hd/rae_top/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------

# Only the new cells are placed, so no cell of the frozen top moves. The
# dead gates that the ECO removes are written by eco/eco.tcl to
# build/eco/reports/removed.txt, and belong in the exceptions below.
[frozen]
start  = "build/rae_top/results/sky130hd/rae_top/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["spare_*", "FILLER_*"]
reason = "spare flip-flops beside the SPRT updaters become new registers under the registers' names, fill is removed and placed again around the new cells, and the gates of the replaced cones are removed"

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
# east to west in this kit, so the feed points are on the west and east
# edges.
[power]
mode = "func"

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
