include = "signoff/bbc_tall.limits.toml"
design = "designs/bbc_tall.json"

[files]
synth = "build/tall/synth/bbc_tall.v"
def = "build/tall/layout/final.def"
gds = "build/tall/layout/final.gds"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# LIBERTY
# The kit's own tree (release 0.1.4) for every corner, as synthesis and the
# layout flow read it; the names follow flow/libraries.txt. The fast SRAM
# model is characterized at -55 C, the standard cells at -40 C.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/bbc_tall_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bbc_tall_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "ring_scan_in", "ring_scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a reset synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the resets follow their pins during scan"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request"]
reason = "ring request of a register write or read, two flops in clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "u_regs.core_running"]
reason = "core acknowledge and core-running flag, two flops each in clk_ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_address", "u_ring.request_write", "u_ring.request_data"]
reason = "held in clk_ring while the request is high, taken in clk_core on the accept that follows the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "held in clk_core from the acknowledge on, taken in clk_ring only after the acknowledge synchronizer"

# The release bar leaves the kit's extra rules out above 10,000 cells; the
# main deck runs in tiles on every core, the extra decks on one core each,
# which took over 45 minutes a deck on this die.
[decks]
extra_rules = false
