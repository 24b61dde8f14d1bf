# sift_fe sign-off configuration
include = "signoff/sift_fe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/back/handoff/sift_fe.odb"
def = "build/back/handoff/sift_fe.def"
gds = "build/back/handoff/sift_fe.gds"

# Each rail is fed at its six TopMetal1 pins, three on the north edge and three on the south edge, where the
# chip's TopMetal2 straps land. The points are the pins' centres, as the power grid stage prints them; they move
# with the core's corners and the strap pattern, which set the TopMetal1 straps, and with the die height. Run 29's
# sign-off stopped its IR check on points left from an earlier grid.
[power]
sources.VDD = [["TopMetal1", 340.33, 5.0], ["TopMetal1", 1015.33, 5.0], ["TopMetal1", 1727.68, 5.0],
               ["TopMetal1", 340.33, 3109.72], ["TopMetal1", 1015.33, 3109.72], ["TopMetal1", 1727.68, 3109.72]]
sources.VSS = [["TopMetal1", 360.36, 5.0], ["TopMetal1", 1040.33, 5.0], ["TopMetal1", 1752.86, 5.0],
               ["TopMetal1", 360.36, 3109.72], ["TopMetal1", 1040.33, 3109.72], ["TopMetal1", 1752.86, 3109.72]]

# The kit's Liberty; the flow platform's copy states A_DOUT's load limit in the wrong unit
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/sram_model.sv"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; functional mode holds scan_en and test_mode low"

# Lockup latches where a scan chain passes from one clock domain to the next
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the scan stage puts a lockup latch wherever a chain changes clock domain"

# Bits that read as zero in every register and record
[[allow]]
what = "constant_output"
names = ["apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "these bits are zero in every register, the ID value 0x53464501 included"

[[allow]]
what = "constant_output"
names = ["kp_tdata[48]"]
reason = "bit 48 is the top bit of y in a keypoint record and zero in an end-of-frame record; y stays below 1024 because the frame height is at most 800"

# Address and data bits that no register uses
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are not decoded"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field lies on these bits"

# Resets
# In capture mode test_mode bypasses the reset synchronizers, so the tester drives every flop's reset from the pin
# and holds it inactive while the capture clock pulses.
[[crossing]]
scheme = "other"
from = ["rst_n", "preset_n"]
modes = ["capture"]
reason = "test_mode bypasses the reset synchronizers in capture; the tester holds both resets inactive during capture pulses"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_release.meta", "u_core_reset.u_release.q", "u_status_reset.u_release.meta", "u_status_reset.u_release.q"]
modes = ["func", "bist"]
reason = "asynchronous assertion, release through the clk reset synchronizers (the core reset, and the status reset that is asserted while rst_n and preset_n are both asserted)"

[[crossing]]
scheme = "reset"
from = ["preset_n"]
to = ["u_apb_regs.u_reset_sync.u_release.meta", "u_apb_regs.u_reset_sync.u_release.q", "u_status_reset.u_release.meta", "u_status_reset.u_release.q"]
modes = ["func", "bist"]
reason = "asynchronous assertion, release through the pclk reset synchronizer, and through the clk status reset synchronizer together with rst_n"

# Handshake bits
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.commit_req", "u_config.commit_ack", "u_config.status_toggle", "u_bist.done", "u_tap.bist_start_req"]
reason = "single-bit levels and toggles of the commit, status and BIST handshakes, each through a two-stage synchronizer"

# Words held still while a synchronized handshake bit loads them
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.shadow_width", "u_apb_regs.shadow_height", "u_apb_regs.shadow_contrast"]
to = ["u_config.active_width", "u_config.active_height", "u_config.active_contrast"]
reason = "the shadow registers hold still from the commit request until its acknowledge, and the clk side loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_frame_count", "u_config.status_kp_count", "u_config.status_drop_count", "u_config.status_error_count"]
to = ["u_apb_regs.frame_count", "u_apb_regs.kp_count", "u_apb_regs.drop_count", "u_apb_regs.error_count"]
reason = "the status words change only with the status toggle, and the pclk side copies them on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_bist.pass", "u_ring_mem_*.fail", "u_ring_mem_*.fail_record", "u_dog_mem_*.fail", "u_dog_mem_*.fail_record", "u_grad_mem_*.fail", "u_grad_mem_*.fail_record"]
to = ["u_tap.dr_low", "u_tap.dr_high"]
reason = "the results hold still once BIST is done, and the TAP captures them only behind the synchronized done; the data register's first bit captures the synchronized done itself and takes no clk signal"

# Registers without a partner of the same name in the netlist
# Flat synthesis merges registers that load the same value (test_q[0] and pick[0], for one), drops bits that
# never change (the low bits of write_base) and names some output registers after their ports. The check pairs
# what these registers feed over its random runs.
[[retimed]]
registers = ["u_datapath.dog_valid", "u_datapath.dog_first", "u_datapath.lead_first", "u_datapath.lead_valid",
             "u_datapath.u_hfilter.in_first", "u_datapath.u_hfilter.in_valid",
             "u_datapath.u_hfilter.first_delay", "u_datapath.u_hfilter.valid_delay",
             "u_datapath.u_dog.lead_phase", "u_datapath.u_dog.write_base",
             "u_datapath.u_extremum.pick", "u_datapath.u_extremum.test_q", "u_datapath.u_extremum.trace_q", "cand_octave",
             "u_keypoint.in_value0", "u_keypoint.u_kp_out.entry_last", "u_keypoint.u_grad_ring.split_row",
             "u_keypoint.u_grad_ring.split_word", "u_bist.addr_1", "apb_pready", "apb_prdata[30]", "kp_tlast"]
reason = "flat synthesis merges equal registers and drops constant bits, so these registers have no partner by name in the netlist"
