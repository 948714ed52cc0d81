# emgc_chip sign-off settings that follow the implementation, shared by the main run and the
# run of the extra DRC rules
design = "design.json"
patience = 4

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# Folders of the flow and of make handoff, which -D flow=... and -D handoff=... can change
[vars]
flow = "build/flow"
handoff = "build/handoff"

# The committed LEF abstract and Liberty models equal those that make handoff builds
[[rebuilt]]
committed = "views/emgc_chip.lef"
built = "$handoff/emgc_chip.lef"

[[rebuilt]]
committed = "views/emgc_chip_*.lib"
built = "$handoff/emgc_chip_*.lib"

# Our own SRAM models follow the datasheet, check the port protocol and take a stuck or shorted
# bit in one named instance from a plusarg
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = "tb/sram_models.v"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
model = "tb/sram_models.v"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Pad cells have their own Liberty views beside the standard cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# fe_sync_o is sampled by the front ends on fe_clk_o; the interface gives it 10 ns before and 2 ns
# after the edge
[[timing.port]]
name = ["fe_sync_o"]
modes = ["func", "mbist"]
output_ns = [-2.0, 10.0]

# The board's 5 pF lies above the output pads' Liberty limit; their outer pins are held to the
# range of their tables
[[timing.macro_pin]]
name = ["u_pads/u_pad_fe_clk_o_*/pad", "u_pads/u_pad_fe_sync_o/pad", "u_pads/u_pad_ul_data_o_*/pad", "u_pads/u_pad_ul_valid_o/pad", "u_pads/u_pad_ul_clk_o/pad", "u_pads/u_pad_tdo_o/pad"]
reason = "5 pF board load on every output, above the pads' 0.7 to 2.6 pF Liberty limit but inside their timing tables"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_status_link.request_q"]
reason = "request for a STATUS copy into the core; a toggle on the TCK edge that enters Select-DR-Scan, with its own synchronizer"

[[crossing]]
scheme = "other"
from = ["u_status_link.hold_q"]
to = ["u_jtag_tap.dr_q"]
reason = "STATUS and the BIST result as one held word: the core copies it in one cycle on the synchronized request toggle and keeps it still until the next request, so it settles within 50 ns of the request edge and the TAP captures it two TCK periods (200 ns at 10 MHz) after that edge; the assertion tap_captures_settled_copy checks this at every capture of every bench run"

[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.request_q", "u_jtag_tap.checker_q"]
reason = "BIST request into the core; the request is a pulse of at least one TCK period, detected by its edge and ignored while a run is pending or running, and the background bit is set with it and held until the next update of the MBIST register"

[[crossing]]
scheme = "synchroniser"
from = ["u_downlink_rx.request_q", "u_downlink_rx.error_toggle_q", "u_downlink_rx.acknowledge_q"]
reason = "downlink word handshake; request, error and acknowledge are toggles, each with its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_downlink_rx.word_hold_q"]
to = ["u_downlink_rx.word_q"]
reason = "the downlink word is held from its request toggle until the acknowledge returns, and the core loads it only on a change of the synchronized request"

[[crossing]]
scheme = "other"
from = ["rst_ni"]
to = ["u_clock_reset.divider_q"]
reason = "the clock dividers leave reset straight from rst_ni; a release next to a core edge only moves the divided clocks by one core cycle, before any of their domains leaves reset through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ni", "u_clock_reset.u_core_reset_sync.stage2_q", "u_clock_reset.u_dl_reset_sync.stage2_q", "u_jtag_tap.domain_reset_q"]
modes = ["func", "mbist"]
reason = "domain resets assert at once and are released through a two-flop synchronizer on each domain's clock"

[[crossing]]
scheme = "other"
from = ["trst_ni"]
reason = "IEEE 1149.1 TAP reset; the interface keeps tms_i high while trst_ni rises, and the TAP stays in Test-Logic-Reset on any TCK edge with TMS high, so an edge next to the release cannot move it"

[[crossing]]
scheme = "other"
from = ["u_jtag_tap.domain_reset_q"]
modes = ["shift"]
reason = "in test mode every domain reset comes straight from rst_ni, so DOMAIN_RESET reaches only the bypassed synchronizers, whose outputs nothing reads"

# Scan
[[inserted]]
hold = { scan_en_i = 0, test_mode_i = 0 }
stage = "layout"
reason = "the eight chains are stitched after global placement, with every scan flop's SCE on scan_en_i; in test mode ul_data_o takes the chain ends in place of the RTL's scan-output ties, and in functional mode it takes the uplink registers"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches, transparent while the previous flop's clock is low, where a scan chain passes from one clock branch to another"

# Power and IR at the busiest phase of a steady-state block, which the workload run marks: the
# coding of block 1, from the first uplink byte to every lane's last (design review R6; the
# per-phase power check shows it is the peak)
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
