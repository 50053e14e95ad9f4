# Palette-EP sign-off settings shared by both revisions

include = "signoff/palette_ep.limits.toml"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/palette_ep_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/palette_ep_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains, their port gates and the clock-gate test enables are stitched after placement"

[[allow]]
what = "constant_output"
names = ["echo_data[43]", "echo_data[44]", "echo_data[45]", "echo_data[46]", "echo_data[47]", "echo_data[49]",
  "echo_data[50]", "echo_data[51]", "echo_data[52]", "echo_data[53]", "echo_data[55]", "echo_data[56]",
  "echo_data[57]", "echo_data[60]"]
reason = "bits that are zero in both the header word (TAPS = 4 and the 0xEC40 marker) and the tap word of the echo stream"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
  "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
  "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies above bit 15, and the slave treats SEQ like NONSEQ, so htrans[0] is not needed"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fabric_rst_n", "sample_rst_n"]
reason = "each reset pin is asserted and released by pe_reset_sync in its own domain, whose first stage is the only register it reaches there, and reaches the other domain only as data into the pilot FIFO's pe_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_pilot_fifo.write_gray", "u_front.u_pilot_fifo.read_gray", "u_front.u_pilot_fifo.read_binary[3]"]
reason = "Gray pointers of the pilot FIFO, each through a two-stage pe_sync; synthesis shares the top bit of the read pointer between its binary and Gray forms"

[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_pilot_fifo.u_write_reset_sync.data_out"]
reason = "the read side's clear, a register that follows the synchronized sample reset pin, taken back through a two-stage pe_sync so that the sample reset clears the write pointer only while nothing reads the words"

[[crossing]]
scheme = "qualified"
from = ["u_front.u_pilot_fifo.storage"]
reason = "FIFO words, read only at addresses that the synchronized write pointer has passed; they have no reset, and the sample reset moves the write pointer only once the read side is seen held clear through a pe_sync"

# Release 1.1 goals of the clock tree plan (specification, Clock tree plan, release 1.1): clock network power and
# total power on the workload, in both revisions
[[goal]]
figure = "clock_power_mw"
max = 6.0

[[goal]]
figure = "power_mw"
max = 17.0

# Feed points where the chip's TopMetal2 pairs, every 150 um, cross the block's TopMetal1 straps
