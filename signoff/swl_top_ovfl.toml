# ============================================================================
# swl_top_ovfl.toml : sign-off of the top with the OVFL register ECO
# ============================================================================

include = "signoff/swl_top.limits.toml"
design  = "$build/eco/src/design.json"

related_clocks = [["core_clk", "axi_clk"]]

[vars]
build      = "build"
part_views = "build/part/views"

[files]
synth = "$build/eco/synth/results/1_2_yosys.v"
odb   = "$build/top_ovfl/results/6_final.odb"
gds   = "$build/top_ovfl/results/6_final.gds"

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------

# The ECO adds cells and wires to the released top and moves no cell. The
# four flags are new sinks of the nearest core_clk leaves, the only change
# to the clock tree, and the fillers under the new cells give way to
# narrower ones. Only the changed nets are routed again, on the signal
# layers M1 to M7 (run R30), so the supply layers above them must be
# unchanged.
[frozen]
start  = "$build/top/eco/results/6_final.odb"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["u_control.overflow_flags*"]
reason = "the OVFL flags are new core_clk sinks on the nearest existing leaf buffers, with no new tree cell"

[[goal]]
figure = "cells_moved"
max    = 0

# The specification's estimate: 47 cells of the function and at most 14
# hold or delay cells
[[goal]]
figure = "cells_added"
min    = 47
max    = 61

# ----------------------------------------------------------------------------
# Benches beside the locked one
# ----------------------------------------------------------------------------

[[extra_bench]]
top      = "swl_control_tb"
files    = ["tb/control_tb.sv"]
plusargs = ["+test=clear_access", "+test=epoch_restart"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/top/sdc/func.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/top/sdc/capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/top/sdc/shift.sdc"]

# ----------------------------------------------------------------------------
# Boundary budgets beyond the specification's table
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["core_rst_n"]
input_ns = [0.0, 0.65]

[[timing.port]]
name     = ["axi_rst_n"]
input_ns = [0.0, 0.9]

# Scan ports keep the tester's share of the period at speed too
[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "capture"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name      = ["req_*", "res_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name      = ["s_axi_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 0.9]

# ----------------------------------------------------------------------------
# Macros and the hardened partition
# ----------------------------------------------------------------------------

# Run-time copies without internal power, so the macro power is counted once
[[macro]]
name = "fakeram7_256x32"
lib  = "$build/lib/fakeram7_256x32.lib"

[[macro]]
name = "fakeram_256x64"
lib  = "$build/lib/fakeram_256x64.lib"

[[macro]]
name = "swl_part"
lef  = "$part_views/swl_part.lef"
gds  = "$part_views/swl_part.gds"
lib  = { slow = "$part_views/swl_part_slow.lib", typical = "$part_views/swl_part_typical.lib", fast = "$part_views/swl_part_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_in = 0, "swl_part/scan_in[0]" = 0, "swl_part/scan_in[1]" = 0, "swl_part/scan_in[2]" = 0, "swl_part/scan_in[3]" = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and the top segments stitched after global placement, which rewires the partitions' chain inputs"

# A scan chain passes from the axi_clk segment into a core_clk partition
# chain through a latch that is open while axi_clk is low.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latch between the axi_clk top segment and a core_clk partition chain"

# Registers are 32-bit words, so the byte offset of an address is unused
[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are whole 32-bit words, so the byte offset within a word is not decoded"

# The partition ties the upper evt_age bits to zero, and its timing view
# gives a constant output no clock.
[[crossing]]
scheme = "static"
from   = ["u_part*.evt_age[1]", "u_part*.evt_age[2]", "u_part*.evt_age[3]"]
reason = "a sweep removes at most one entry a cycle, so the partition holds evt_age[3:1] at zero"

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

# Bumps at 50 um pitch in an array centred on the die (x = 39 + 50 i,
# y = 32 + 50 j), VDD where i + j is even. Each is taken as a 20 um square
# pad over the M9 straps of its net (VDD at x = 7 + 6 n, VSS at x = 10 + 6 n)
# and fed at five points along every such strap under the pad. The table
# below is written by scripts/bump_sources.py from the die size.
[power]
sources.VDD = [
  ["M9",   31.0,   24.0], ["M9",   31.0,   28.0], ["M9",   31.0,   32.0], ["M9",   31.0,   36.0], ["M9",   31.0,   40.0],
  ["M9",   31.0,  124.0], ["M9",   31.0,  128.0], ["M9",   31.0,  132.0], ["M9",   31.0,  136.0], ["M9",   31.0,  140.0],
  ["M9",   37.0,   24.0], ["M9",   37.0,   28.0], ["M9",   37.0,   32.0], ["M9",   37.0,   36.0], ["M9",   37.0,   40.0],
  ["M9",   37.0,  124.0], ["M9",   37.0,  128.0], ["M9",   37.0,  132.0], ["M9",   37.0,  136.0], ["M9",   37.0,  140.0],
  ["M9",   43.0,   24.0], ["M9",   43.0,   28.0], ["M9",   43.0,   32.0], ["M9",   43.0,   36.0], ["M9",   43.0,   40.0],
  ["M9",   43.0,  124.0], ["M9",   43.0,  128.0], ["M9",   43.0,  132.0], ["M9",   43.0,  136.0], ["M9",   43.0,  140.0],
  ["M9",   85.0,   74.0], ["M9",   85.0,   78.0], ["M9",   85.0,   82.0], ["M9",   85.0,   86.0], ["M9",   85.0,   90.0],
  ["M9",   85.0,  174.0], ["M9",   85.0,  178.0], ["M9",   85.0,  182.0], ["M9",   85.0,  186.0], ["M9",   85.0,  190.0],
  ["M9",   91.0,   74.0], ["M9",   91.0,   78.0], ["M9",   91.0,   82.0], ["M9",   91.0,   86.0], ["M9",   91.0,   90.0],
  ["M9",   91.0,  174.0], ["M9",   91.0,  178.0], ["M9",   91.0,  182.0], ["M9",   91.0,  186.0], ["M9",   91.0,  190.0],
  ["M9",   97.0,   74.0], ["M9",   97.0,   78.0], ["M9",   97.0,   82.0], ["M9",   97.0,   86.0], ["M9",   97.0,   90.0],
  ["M9",   97.0,  174.0], ["M9",   97.0,  178.0], ["M9",   97.0,  182.0], ["M9",   97.0,  186.0], ["M9",   97.0,  190.0],
  ["M9",  133.0,   24.0], ["M9",  133.0,   28.0], ["M9",  133.0,   32.0], ["M9",  133.0,   36.0], ["M9",  133.0,   40.0],
  ["M9",  133.0,  124.0], ["M9",  133.0,  128.0], ["M9",  133.0,  132.0], ["M9",  133.0,  136.0], ["M9",  133.0,  140.0],
  ["M9",  139.0,   24.0], ["M9",  139.0,   28.0], ["M9",  139.0,   32.0], ["M9",  139.0,   36.0], ["M9",  139.0,   40.0],
  ["M9",  139.0,  124.0], ["M9",  139.0,  128.0], ["M9",  139.0,  132.0], ["M9",  139.0,  136.0], ["M9",  139.0,  140.0],
  ["M9",  145.0,   24.0], ["M9",  145.0,   28.0], ["M9",  145.0,   32.0], ["M9",  145.0,   36.0], ["M9",  145.0,   40.0],
  ["M9",  145.0,  124.0], ["M9",  145.0,  128.0], ["M9",  145.0,  132.0], ["M9",  145.0,  136.0], ["M9",  145.0,  140.0],
  ["M9",  181.0,   74.0], ["M9",  181.0,   78.0], ["M9",  181.0,   82.0], ["M9",  181.0,   86.0], ["M9",  181.0,   90.0],
  ["M9",  181.0,  174.0], ["M9",  181.0,  178.0], ["M9",  181.0,  182.0], ["M9",  181.0,  186.0], ["M9",  181.0,  190.0],
  ["M9",  187.0,   74.0], ["M9",  187.0,   78.0], ["M9",  187.0,   82.0], ["M9",  187.0,   86.0], ["M9",  187.0,   90.0],
  ["M9",  187.0,  174.0], ["M9",  187.0,  178.0], ["M9",  187.0,  182.0], ["M9",  187.0,  186.0], ["M9",  187.0,  190.0],
  ["M9",  193.0,   74.0], ["M9",  193.0,   78.0], ["M9",  193.0,   82.0], ["M9",  193.0,   86.0], ["M9",  193.0,   90.0],
  ["M9",  193.0,  174.0], ["M9",  193.0,  178.0], ["M9",  193.0,  182.0], ["M9",  193.0,  186.0], ["M9",  193.0,  190.0],
  ["M9",  235.0,   24.0], ["M9",  235.0,   28.0], ["M9",  235.0,   32.0], ["M9",  235.0,   36.0], ["M9",  235.0,   40.0],
  ["M9",  235.0,  124.0], ["M9",  235.0,  128.0], ["M9",  235.0,  132.0], ["M9",  235.0,  136.0], ["M9",  235.0,  140.0],
  ["M9",  241.0,   24.0], ["M9",  241.0,   28.0], ["M9",  241.0,   32.0], ["M9",  241.0,   36.0], ["M9",  241.0,   40.0],
  ["M9",  241.0,  124.0], ["M9",  241.0,  128.0], ["M9",  241.0,  132.0], ["M9",  241.0,  136.0], ["M9",  241.0,  140.0],
  ["M9",  247.0,   24.0], ["M9",  247.0,   28.0], ["M9",  247.0,   32.0], ["M9",  247.0,   36.0], ["M9",  247.0,   40.0],
  ["M9",  247.0,  124.0], ["M9",  247.0,  128.0], ["M9",  247.0,  132.0], ["M9",  247.0,  136.0], ["M9",  247.0,  140.0],
  ["M9",  283.0,   74.0], ["M9",  283.0,   78.0], ["M9",  283.0,   82.0], ["M9",  283.0,   86.0], ["M9",  283.0,   90.0],
  ["M9",  283.0,  174.0], ["M9",  283.0,  178.0], ["M9",  283.0,  182.0], ["M9",  283.0,  186.0], ["M9",  283.0,  190.0],
  ["M9",  289.0,   74.0], ["M9",  289.0,   78.0], ["M9",  289.0,   82.0], ["M9",  289.0,   86.0], ["M9",  289.0,   90.0],
  ["M9",  289.0,  174.0], ["M9",  289.0,  178.0], ["M9",  289.0,  182.0], ["M9",  289.0,  186.0], ["M9",  289.0,  190.0],
  ["M9",  295.0,   74.0], ["M9",  295.0,   78.0], ["M9",  295.0,   82.0], ["M9",  295.0,   86.0], ["M9",  295.0,   90.0],
  ["M9",  295.0,  174.0], ["M9",  295.0,  178.0], ["M9",  295.0,  182.0], ["M9",  295.0,  186.0], ["M9",  295.0,  190.0],
  ["M9",  331.0,   24.0], ["M9",  331.0,   28.0], ["M9",  331.0,   32.0], ["M9",  331.0,   36.0], ["M9",  331.0,   40.0],
  ["M9",  331.0,  124.0], ["M9",  331.0,  128.0], ["M9",  331.0,  132.0], ["M9",  331.0,  136.0], ["M9",  331.0,  140.0],
  ["M9",  337.0,   24.0], ["M9",  337.0,   28.0], ["M9",  337.0,   32.0], ["M9",  337.0,   36.0], ["M9",  337.0,   40.0],
  ["M9",  337.0,  124.0], ["M9",  337.0,  128.0], ["M9",  337.0,  132.0], ["M9",  337.0,  136.0], ["M9",  337.0,  140.0],
  ["M9",  343.0,   24.0], ["M9",  343.0,   28.0], ["M9",  343.0,   32.0], ["M9",  343.0,   36.0], ["M9",  343.0,   40.0],
  ["M9",  343.0,  124.0], ["M9",  343.0,  128.0], ["M9",  343.0,  132.0], ["M9",  343.0,  136.0], ["M9",  343.0,  140.0],
  ["M9",  385.0,   74.0], ["M9",  385.0,   78.0], ["M9",  385.0,   82.0], ["M9",  385.0,   86.0], ["M9",  385.0,   90.0],
  ["M9",  385.0,  174.0], ["M9",  385.0,  178.0], ["M9",  385.0,  182.0], ["M9",  385.0,  186.0], ["M9",  385.0,  190.0],
  ["M9",  391.0,   74.0], ["M9",  391.0,   78.0], ["M9",  391.0,   82.0], ["M9",  391.0,   86.0], ["M9",  391.0,   90.0],
  ["M9",  391.0,  174.0], ["M9",  391.0,  178.0], ["M9",  391.0,  182.0], ["M9",  391.0,  186.0], ["M9",  391.0,  190.0],
  ["M9",  397.0,   74.0], ["M9",  397.0,   78.0], ["M9",  397.0,   82.0], ["M9",  397.0,   86.0], ["M9",  397.0,   90.0],
  ["M9",  397.0,  174.0], ["M9",  397.0,  178.0], ["M9",  397.0,  182.0], ["M9",  397.0,  186.0], ["M9",  397.0,  190.0],
]
sources.VSS = [
  ["M9",   34.0,   74.0], ["M9",   34.0,   78.0], ["M9",   34.0,   82.0], ["M9",   34.0,   86.0], ["M9",   34.0,   90.0],
  ["M9",   34.0,  174.0], ["M9",   34.0,  178.0], ["M9",   34.0,  182.0], ["M9",   34.0,  186.0], ["M9",   34.0,  190.0],
  ["M9",   40.0,   74.0], ["M9",   40.0,   78.0], ["M9",   40.0,   82.0], ["M9",   40.0,   86.0], ["M9",   40.0,   90.0],
  ["M9",   40.0,  174.0], ["M9",   40.0,  178.0], ["M9",   40.0,  182.0], ["M9",   40.0,  186.0], ["M9",   40.0,  190.0],
  ["M9",   46.0,   74.0], ["M9",   46.0,   78.0], ["M9",   46.0,   82.0], ["M9",   46.0,   86.0], ["M9",   46.0,   90.0],
  ["M9",   46.0,  174.0], ["M9",   46.0,  178.0], ["M9",   46.0,  182.0], ["M9",   46.0,  186.0], ["M9",   46.0,  190.0],
  ["M9",   82.0,   24.0], ["M9",   82.0,   28.0], ["M9",   82.0,   32.0], ["M9",   82.0,   36.0], ["M9",   82.0,   40.0],
  ["M9",   82.0,  124.0], ["M9",   82.0,  128.0], ["M9",   82.0,  132.0], ["M9",   82.0,  136.0], ["M9",   82.0,  140.0],
  ["M9",   88.0,   24.0], ["M9",   88.0,   28.0], ["M9",   88.0,   32.0], ["M9",   88.0,   36.0], ["M9",   88.0,   40.0],
  ["M9",   88.0,  124.0], ["M9",   88.0,  128.0], ["M9",   88.0,  132.0], ["M9",   88.0,  136.0], ["M9",   88.0,  140.0],
  ["M9",   94.0,   24.0], ["M9",   94.0,   28.0], ["M9",   94.0,   32.0], ["M9",   94.0,   36.0], ["M9",   94.0,   40.0],
  ["M9",   94.0,  124.0], ["M9",   94.0,  128.0], ["M9",   94.0,  132.0], ["M9",   94.0,  136.0], ["M9",   94.0,  140.0],
  ["M9",  130.0,   74.0], ["M9",  130.0,   78.0], ["M9",  130.0,   82.0], ["M9",  130.0,   86.0], ["M9",  130.0,   90.0],
  ["M9",  130.0,  174.0], ["M9",  130.0,  178.0], ["M9",  130.0,  182.0], ["M9",  130.0,  186.0], ["M9",  130.0,  190.0],
  ["M9",  136.0,   74.0], ["M9",  136.0,   78.0], ["M9",  136.0,   82.0], ["M9",  136.0,   86.0], ["M9",  136.0,   90.0],
  ["M9",  136.0,  174.0], ["M9",  136.0,  178.0], ["M9",  136.0,  182.0], ["M9",  136.0,  186.0], ["M9",  136.0,  190.0],
  ["M9",  142.0,   74.0], ["M9",  142.0,   78.0], ["M9",  142.0,   82.0], ["M9",  142.0,   86.0], ["M9",  142.0,   90.0],
  ["M9",  142.0,  174.0], ["M9",  142.0,  178.0], ["M9",  142.0,  182.0], ["M9",  142.0,  186.0], ["M9",  142.0,  190.0],
  ["M9",  148.0,   74.0], ["M9",  148.0,   78.0], ["M9",  148.0,   82.0], ["M9",  148.0,   86.0], ["M9",  148.0,   90.0],
  ["M9",  148.0,  174.0], ["M9",  148.0,  178.0], ["M9",  148.0,  182.0], ["M9",  148.0,  186.0], ["M9",  148.0,  190.0],
  ["M9",  184.0,   24.0], ["M9",  184.0,   28.0], ["M9",  184.0,   32.0], ["M9",  184.0,   36.0], ["M9",  184.0,   40.0],
  ["M9",  184.0,  124.0], ["M9",  184.0,  128.0], ["M9",  184.0,  132.0], ["M9",  184.0,  136.0], ["M9",  184.0,  140.0],
  ["M9",  190.0,   24.0], ["M9",  190.0,   28.0], ["M9",  190.0,   32.0], ["M9",  190.0,   36.0], ["M9",  190.0,   40.0],
  ["M9",  190.0,  124.0], ["M9",  190.0,  128.0], ["M9",  190.0,  132.0], ["M9",  190.0,  136.0], ["M9",  190.0,  140.0],
  ["M9",  196.0,   24.0], ["M9",  196.0,   28.0], ["M9",  196.0,   32.0], ["M9",  196.0,   36.0], ["M9",  196.0,   40.0],
  ["M9",  196.0,  124.0], ["M9",  196.0,  128.0], ["M9",  196.0,  132.0], ["M9",  196.0,  136.0], ["M9",  196.0,  140.0],
  ["M9",  232.0,   74.0], ["M9",  232.0,   78.0], ["M9",  232.0,   82.0], ["M9",  232.0,   86.0], ["M9",  232.0,   90.0],
  ["M9",  232.0,  174.0], ["M9",  232.0,  178.0], ["M9",  232.0,  182.0], ["M9",  232.0,  186.0], ["M9",  232.0,  190.0],
  ["M9",  238.0,   74.0], ["M9",  238.0,   78.0], ["M9",  238.0,   82.0], ["M9",  238.0,   86.0], ["M9",  238.0,   90.0],
  ["M9",  238.0,  174.0], ["M9",  238.0,  178.0], ["M9",  238.0,  182.0], ["M9",  238.0,  186.0], ["M9",  238.0,  190.0],
  ["M9",  244.0,   74.0], ["M9",  244.0,   78.0], ["M9",  244.0,   82.0], ["M9",  244.0,   86.0], ["M9",  244.0,   90.0],
  ["M9",  244.0,  174.0], ["M9",  244.0,  178.0], ["M9",  244.0,  182.0], ["M9",  244.0,  186.0], ["M9",  244.0,  190.0],
  ["M9",  280.0,   24.0], ["M9",  280.0,   28.0], ["M9",  280.0,   32.0], ["M9",  280.0,   36.0], ["M9",  280.0,   40.0],
  ["M9",  280.0,  124.0], ["M9",  280.0,  128.0], ["M9",  280.0,  132.0], ["M9",  280.0,  136.0], ["M9",  280.0,  140.0],
  ["M9",  286.0,   24.0], ["M9",  286.0,   28.0], ["M9",  286.0,   32.0], ["M9",  286.0,   36.0], ["M9",  286.0,   40.0],
  ["M9",  286.0,  124.0], ["M9",  286.0,  128.0], ["M9",  286.0,  132.0], ["M9",  286.0,  136.0], ["M9",  286.0,  140.0],
  ["M9",  292.0,   24.0], ["M9",  292.0,   28.0], ["M9",  292.0,   32.0], ["M9",  292.0,   36.0], ["M9",  292.0,   40.0],
  ["M9",  292.0,  124.0], ["M9",  292.0,  128.0], ["M9",  292.0,  132.0], ["M9",  292.0,  136.0], ["M9",  292.0,  140.0],
  ["M9",  298.0,   24.0], ["M9",  298.0,   28.0], ["M9",  298.0,   32.0], ["M9",  298.0,   36.0], ["M9",  298.0,   40.0],
  ["M9",  298.0,  124.0], ["M9",  298.0,  128.0], ["M9",  298.0,  132.0], ["M9",  298.0,  136.0], ["M9",  298.0,  140.0],
  ["M9",  334.0,   74.0], ["M9",  334.0,   78.0], ["M9",  334.0,   82.0], ["M9",  334.0,   86.0], ["M9",  334.0,   90.0],
  ["M9",  334.0,  174.0], ["M9",  334.0,  178.0], ["M9",  334.0,  182.0], ["M9",  334.0,  186.0], ["M9",  334.0,  190.0],
  ["M9",  340.0,   74.0], ["M9",  340.0,   78.0], ["M9",  340.0,   82.0], ["M9",  340.0,   86.0], ["M9",  340.0,   90.0],
  ["M9",  340.0,  174.0], ["M9",  340.0,  178.0], ["M9",  340.0,  182.0], ["M9",  340.0,  186.0], ["M9",  340.0,  190.0],
  ["M9",  346.0,   74.0], ["M9",  346.0,   78.0], ["M9",  346.0,   82.0], ["M9",  346.0,   86.0], ["M9",  346.0,   90.0],
  ["M9",  346.0,  174.0], ["M9",  346.0,  178.0], ["M9",  346.0,  182.0], ["M9",  346.0,  186.0], ["M9",  346.0,  190.0],
  ["M9",  382.0,   24.0], ["M9",  382.0,   28.0], ["M9",  382.0,   32.0], ["M9",  382.0,   36.0], ["M9",  382.0,   40.0],
  ["M9",  382.0,  124.0], ["M9",  382.0,  128.0], ["M9",  382.0,  132.0], ["M9",  382.0,  136.0], ["M9",  382.0,  140.0],
  ["M9",  388.0,   24.0], ["M9",  388.0,   28.0], ["M9",  388.0,   32.0], ["M9",  388.0,   36.0], ["M9",  388.0,   40.0],
  ["M9",  388.0,  124.0], ["M9",  388.0,  128.0], ["M9",  388.0,  132.0], ["M9",  388.0,  136.0], ["M9",  388.0,  140.0],
  ["M9",  394.0,   24.0], ["M9",  394.0,   28.0], ["M9",  394.0,   32.0], ["M9",  394.0,   36.0], ["M9",  394.0,   40.0],
  ["M9",  394.0,  124.0], ["M9",  394.0,  128.0], ["M9",  394.0,  132.0], ["M9",  394.0,  136.0], ["M9",  394.0,  140.0],
]
