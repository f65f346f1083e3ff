# A measurement, not a sign-off, kept to repeat run g160-ten of release 1.4:
# then the locked bench's enable run failed at 6.25 ns, and coverage and
# mutants, which need every bench run to pass, could not be counted for the
# grade. This configuration is that of the grade with the other ten runs at
# 6.25 ns (designs/bbc_160mhz_ten.json). Leaving a run out can only lower
# both counts, so its figures are lower bounds. Since release 1.4.1 the
# enable case fits at 6.25 ns and the grade's own configuration,
# signoff/bbc_160mhz.toml, counts coverage and mutants over all eleven runs.
# Run with --only lock,design,bench,coverage,mutants.
include = "signoff/bbc_160mhz.limits.toml"
design = "designs/bbc_160mhz_ten.json"

[files]
synth = "build/g160/synth/bbc.v"
def = "build/g160/layout/final.def"
gds = "build/g160/layout/final.gds"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# The die goal of release 1.2's outline is in the limits. The grade's
# budgets: placed standard cells at most 5% above the 140 MHz grade's goal
# (1,063,060 um2), and workload power at most that grade's goal scaled with
# the clock (111.8 mW x 7.142 / 6.25).
[[goal]]
figure = "cell_area_um2"
max = 1116000

[[goal]]
figure = "power_mw"
max = 127.8

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/bbc_160mhz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bbc_160mhz_shift.sdc"]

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
