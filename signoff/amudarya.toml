# Amudarya-TBC sign-off configuration
include = "signoff/amudarya.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# pad views at each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the kit's SRAM views; the platform's copy states a max_capacitance on A_DOUT that stops the resizer
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis; the RTL ties scan_out low"

# output pads drive the 10 pF board load beyond their Liberty limit
[[timing.macro_pin]]
name = ["pad_out_*/pad", "pad_cfg_out/pad", "pad_scan_out_*/pad"]
reason = "no 16 mA output cell's Liberty capacitance limit reaches the 10 pF board load, so the outside pins are held to their tables' range"

# lockup latches between scan domains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each joins two clock domains on a scan chain, where the tree changes"

# The kit's extra rules (sg13g2_maximal.drc) run on the whole chip in every run but --release, which
# leaves them out over 10,000 cells. Only they hold the slit rules (Slt.c) among others; they take
# over an hour on this die.
[decks]
extra_rules = true

# Clock-domain crossings (plan, "Clocks and resets"; interface, "Ring")
# Synthesis shares the Gray pointer's top bit with write_count[2], so both names stand for it.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample_cdc.write_gray", "u_core.u_sample_cdc.write_count[2]", "u_core.u_sample_cdc.read_gray"]
reason = "sample FIFO Gray pointers, clk_adc to clk_core and back, two stages each"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.request", "u_core.u_regs.acknowledge"]
reason = "ring request and acknowledge toggles, cfg_clk to clk_core and back, two stages each"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clock_reset.u_capture_reset_sync.stage", "u_core.u_clock_reset.u_cfg_reset_sync.stage", "u_core.u_clock_reset.u_core_reset_sync.stage", "u_core.u_clock_reset.u_datapath_reset_sync.stage", "u_core.u_clock_reset.u_fifo_write_reset_sync.stage"]
modes = ["func"]
reason = "the pad reset is asserted asynchronously and released in each domain by its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_regs.adc_reset", "u_core.u_regs.core_reset"]
modes = ["func"]
reason = "CONTROL reset bits, written on clk_core, reach the other domains only through their reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sample_cdc.entry"]
to = ["u_core.u_pack.entry"]
reason = "FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.command"]
to = ["u_core.u_regs.held"]
reason = "ring command held in cfg_clk, taken on clk_core when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.held", "u_core.u_regs.response_data", "u_core.u_regs.response_read"]
to = ["u_core.u_ring.segment"]
reason = "ring response held on clk_core, loaded into the cfg_clk segment when the synchronized acknowledge toggle changes"
