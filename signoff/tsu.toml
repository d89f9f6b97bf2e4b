# ----------------------------------------------------------------------------
# tsu.toml                 Sign-off configuration of the TSU block
# ----------------------------------------------------------------------------

include = "signoff/tsu.limits.toml"
design  = "design.json"
patience = 3

# The layout folder is the flow's own; a frozen copy can be named with
# -D layout=FOLDER.
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth/tsu.v"
def   = "$layout/tsu_final.def"
gds   = "$layout/tsu_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tsu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tsu_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The layout reads run-time copies of the SRAM LEFs with a gate area on
# every input pin, because the kit's LEFs give none and antenna repair
# would otherwise leave the macro inputs unprotected.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$layout/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "$layout/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Activity of the workload run's first acquisition (lines on opposite
# gradients), which ends where the run prints activity_end_ns. The later
# acquisitions only time the sustained rate.
[power]
workload = "test=workload"
to_ns    = "activity_end_ns"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "static"
from   = ["core_rst_n", "rx_rst*_n"]
modes  = ["shift"]
reason = "the tester holds every reset pin inactive while it shifts, and with test_mode high the pins reach the flops through the bypass of tsu_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rx_rst*_n"]
modes  = ["func"]
reason = "reset pins are asserted asynchronously and released through a two-flop tsu_reset_sync in each domain"

[[crossing]]
scheme = "reset"
from   = ["gen_lane[*].u_lane_rx.core_up"]
modes  = ["func"]
reason = "core_up, a core-side register that the core's synchronized reset clears, joins the lane pin into the rx side's reset, which the two-flop tsu_reset_sync of that lane releases on rx_clk (specification 7.2)"

# Scan outputs in the functional mode
[[crossing]]
scheme = "other"
from   = ["gen_lane[*].u_lane_rx.*"]
to     = ["scan_out*"]
reason = "a chain that ends in a lane's domain drives scan_out, which the tester reads only in mode shift, where every root runs on scan_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["gen_lane[*].u_lane_rx.*"]
to     = ["gen_lane[*].u_lane_rx.*sync_meta*"]
reason = "Gray write and read pointers of each lane buffer, which change one bit a step, enter tsu_sync in the other domain"

[[crossing]]
scheme = "synchroniser"
from   = ["cfg_req"]
to     = ["u_cfg_port.*sync_meta*"]
reason = "the register port acts on the level of cfg_req after tsu_sync"

[[crossing]]
scheme = "qualified"
from   = ["gen_lane[*].u_lane_rx.*"]
reason = "core_clk reads a buffer word only once the synchronized write pointer shows it, two core edges after it was written"

[[crossing]]
scheme = "qualified"
from   = ["cfg_write", "cfg_addr", "cfg_wdata"]
reason = "the host holds the register port fields stable while cfg_req is high, and they are taken only after its synchronized level rises"

# ----------------------------------------------------------------------------
# Allowed structures
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches hold the scan bit for half a cycle where a chain passes from one clock root to another"

# ----------------------------------------------------------------------------
# Macro pins
# ----------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["gen_bank[*].u_bank.u_sram.u_macro/addr0*",
          "gen_bank[*].u_bank.u_sram.u_macro/addr1*",
          "gen_bank[*].u_bank.u_sram.u_macro/wmask0*",
          "gen_line[*].u_coef_table.u_sram.u_macro/addr0*",
          "gen_line[*].u_coef_table.u_sram.u_macro/addr1*",
          "gen_line[*].u_coef_table.u_sram.u_macro/wmask0*"]
reason = "the SRAM Liberty asks for a 0.04 ns slew at address and mask pins, which no cell meets, and its tables are flat above it, so these pins are held to the 0.75 ns limit of the SDC"

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the 16 chains are added in the layout, where the RTL leaves scan_in unread and scan_out tied low"
