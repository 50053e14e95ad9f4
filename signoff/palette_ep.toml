include = "signoff/palette_ep.limits.toml"
design = "design.json"

# The routed database to judge: 6_final after the timing ECO, or 6_5_fill before it (-D layout=6_5_fill)
[vars]
layout = "6_final"

[files]
synth = "build/flow/palette_ep/1_synth.v"
odb = "build/flow/palette_ep/$layout.odb"
gds = "build/flow/palette_ep/$layout.gds"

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
reason = "each reset pin is released by pe_reset_sync in its own domain and reaches the other domain only as data into the pilot FIFO's pe_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_pilot_fifo.write_gray", "u_front.u_pilot_fifo.read_gray", "u_front.u_pilot_fifo.read_binary[3]"]
reason = "Gray pointers of the pilot FIFO, each through a two-stage pe_sync; synthesis shares the top bit of the read pointer between its binary and Gray forms"

[[crossing]]
scheme = "qualified"
from = ["u_front.u_pilot_fifo.storage"]
reason = "FIFO words, read only at addresses that the synchronized write pointer has passed"

# Feed points where the chip's TopMetal2 pairs, every 150 um, cross the block's TopMetal1 straps
[power]
sources.VDD = [
  ["TopMetal1", 1937.00, 75.00], ["TopMetal1", 1937.00, 225.00], ["TopMetal1", 1937.00, 375.00], ["TopMetal1", 1937.00, 525.00],
  ["TopMetal1", 1937.00, 675.00], ["TopMetal1", 1937.00, 825.00], ["TopMetal1", 1937.00, 975.00], ["TopMetal1", 1937.00, 1125.00],
  ["TopMetal1", 1937.00, 1275.00], ["TopMetal1", 1861.40, 75.00], ["TopMetal1", 1861.40, 225.00], ["TopMetal1", 1861.40, 375.00],
  ["TopMetal1", 1861.40, 525.00], ["TopMetal1", 1861.40, 675.00], ["TopMetal1", 1861.40, 825.00], ["TopMetal1", 1861.40, 975.00],
  ["TopMetal1", 1861.40, 1125.00], ["TopMetal1", 1861.40, 1275.00], ["TopMetal1", 1785.80, 75.00], ["TopMetal1", 1785.80, 225.00],
  ["TopMetal1", 1785.80, 375.00], ["TopMetal1", 1785.80, 525.00], ["TopMetal1", 1785.80, 675.00], ["TopMetal1", 1785.80, 825.00],
  ["TopMetal1", 1785.80, 975.00], ["TopMetal1", 1785.80, 1125.00], ["TopMetal1", 1785.80, 1275.00], ["TopMetal1", 1710.20, 75.00],
  ["TopMetal1", 1710.20, 225.00], ["TopMetal1", 1710.20, 375.00], ["TopMetal1", 1710.20, 525.00], ["TopMetal1", 1710.20, 675.00],
  ["TopMetal1", 1710.20, 825.00], ["TopMetal1", 1710.20, 975.00], ["TopMetal1", 1710.20, 1125.00], ["TopMetal1", 1710.20, 1275.00],
  ["TopMetal1", 1634.60, 75.00], ["TopMetal1", 1634.60, 225.00], ["TopMetal1", 1634.60, 375.00], ["TopMetal1", 1634.60, 525.00],
  ["TopMetal1", 1634.60, 675.00], ["TopMetal1", 1634.60, 825.00], ["TopMetal1", 1634.60, 975.00], ["TopMetal1", 1634.60, 1125.00],
  ["TopMetal1", 1634.60, 1275.00], ["TopMetal1", 1559.00, 75.00], ["TopMetal1", 1559.00, 225.00], ["TopMetal1", 1559.00, 375.00],
  ["TopMetal1", 1559.00, 525.00], ["TopMetal1", 1559.00, 675.00], ["TopMetal1", 1559.00, 825.00], ["TopMetal1", 1559.00, 975.00],
  ["TopMetal1", 1559.00, 1125.00], ["TopMetal1", 1559.00, 1275.00], ["TopMetal1", 1483.40, 75.00], ["TopMetal1", 1483.40, 225.00],
  ["TopMetal1", 1483.40, 375.00], ["TopMetal1", 1483.40, 525.00], ["TopMetal1", 1483.40, 675.00], ["TopMetal1", 1483.40, 825.00],
  ["TopMetal1", 1483.40, 975.00], ["TopMetal1", 1483.40, 1125.00], ["TopMetal1", 1483.40, 1275.00], ["TopMetal1", 1407.80, 75.00],
  ["TopMetal1", 1407.80, 225.00], ["TopMetal1", 1407.80, 375.00], ["TopMetal1", 1407.80, 525.00], ["TopMetal1", 1407.80, 675.00],
  ["TopMetal1", 1407.80, 825.00], ["TopMetal1", 1407.80, 975.00], ["TopMetal1", 1407.80, 1125.00], ["TopMetal1", 1407.80, 1275.00],
  ["TopMetal1", 1332.20, 75.00], ["TopMetal1", 1332.20, 225.00], ["TopMetal1", 1332.20, 375.00], ["TopMetal1", 1332.20, 525.00],
  ["TopMetal1", 1332.20, 675.00], ["TopMetal1", 1332.20, 825.00], ["TopMetal1", 1332.20, 975.00], ["TopMetal1", 1332.20, 1125.00],
  ["TopMetal1", 1332.20, 1275.00], ["TopMetal1", 1256.60, 75.00], ["TopMetal1", 1256.60, 225.00], ["TopMetal1", 1256.60, 375.00],
  ["TopMetal1", 1256.60, 525.00], ["TopMetal1", 1256.60, 675.00], ["TopMetal1", 1256.60, 825.00], ["TopMetal1", 1256.60, 975.00],
  ["TopMetal1", 1256.60, 1125.00], ["TopMetal1", 1256.60, 1275.00], ["TopMetal1", 1181.00, 75.00], ["TopMetal1", 1181.00, 225.00],
  ["TopMetal1", 1181.00, 375.00], ["TopMetal1", 1181.00, 525.00], ["TopMetal1", 1181.00, 675.00], ["TopMetal1", 1181.00, 825.00],
  ["TopMetal1", 1181.00, 975.00], ["TopMetal1", 1181.00, 1125.00], ["TopMetal1", 1181.00, 1275.00], ["TopMetal1", 1105.40, 75.00],
  ["TopMetal1", 1105.40, 225.00], ["TopMetal1", 1105.40, 375.00], ["TopMetal1", 1105.40, 525.00], ["TopMetal1", 1105.40, 675.00],
  ["TopMetal1", 1105.40, 825.00], ["TopMetal1", 1105.40, 975.00], ["TopMetal1", 1105.40, 1125.00], ["TopMetal1", 1105.40, 1275.00],
  ["TopMetal1", 1029.80, 75.00], ["TopMetal1", 1029.80, 225.00], ["TopMetal1", 1029.80, 375.00], ["TopMetal1", 1029.80, 525.00],
  ["TopMetal1", 1029.80, 675.00], ["TopMetal1", 1029.80, 825.00], ["TopMetal1", 1029.80, 975.00], ["TopMetal1", 1029.80, 1125.00],
  ["TopMetal1", 1029.80, 1275.00], ["TopMetal1", 954.20, 75.00], ["TopMetal1", 954.20, 225.00], ["TopMetal1", 954.20, 375.00],
  ["TopMetal1", 954.20, 525.00], ["TopMetal1", 954.20, 675.00], ["TopMetal1", 954.20, 825.00], ["TopMetal1", 954.20, 975.00],
  ["TopMetal1", 954.20, 1125.00], ["TopMetal1", 954.20, 1275.00], ["TopMetal1", 878.60, 75.00], ["TopMetal1", 878.60, 375.00],
  ["TopMetal1", 878.60, 525.00], ["TopMetal1", 878.60, 675.00], ["TopMetal1", 878.60, 825.00], ["TopMetal1", 878.60, 975.00],
  ["TopMetal1", 878.60, 1125.00], ["TopMetal1", 878.60, 1275.00], ["TopMetal1", 803.00, 75.00], ["TopMetal1", 803.00, 225.00],
  ["TopMetal1", 803.00, 375.00], ["TopMetal1", 803.00, 525.00], ["TopMetal1", 803.00, 675.00], ["TopMetal1", 803.00, 825.00],
  ["TopMetal1", 803.00, 975.00], ["TopMetal1", 803.00, 1125.00], ["TopMetal1", 803.00, 1275.00], ["TopMetal1", 727.40, 75.00],
  ["TopMetal1", 727.40, 225.00], ["TopMetal1", 727.40, 375.00], ["TopMetal1", 727.40, 525.00], ["TopMetal1", 727.40, 675.00],
  ["TopMetal1", 727.40, 825.00], ["TopMetal1", 727.40, 975.00], ["TopMetal1", 727.40, 1125.00], ["TopMetal1", 727.40, 1275.00],
  ["TopMetal1", 651.80, 75.00], ["TopMetal1", 651.80, 225.00], ["TopMetal1", 651.80, 375.00], ["TopMetal1", 651.80, 525.00],
  ["TopMetal1", 651.80, 675.00], ["TopMetal1", 651.80, 825.00], ["TopMetal1", 651.80, 975.00], ["TopMetal1", 651.80, 1125.00],
  ["TopMetal1", 651.80, 1275.00], ["TopMetal1", 576.20, 75.00], ["TopMetal1", 576.20, 225.00], ["TopMetal1", 576.20, 375.00],
  ["TopMetal1", 576.20, 525.00], ["TopMetal1", 576.20, 675.00], ["TopMetal1", 576.20, 825.00], ["TopMetal1", 576.20, 975.00],
  ["TopMetal1", 576.20, 1125.00], ["TopMetal1", 576.20, 1275.00], ["TopMetal1", 500.60, 75.00], ["TopMetal1", 500.60, 225.00],
  ["TopMetal1", 500.60, 375.00], ["TopMetal1", 500.60, 525.00], ["TopMetal1", 500.60, 675.00], ["TopMetal1", 500.60, 825.00],
  ["TopMetal1", 500.60, 975.00], ["TopMetal1", 500.60, 1125.00], ["TopMetal1", 500.60, 1275.00], ["TopMetal1", 425.00, 75.00],
  ["TopMetal1", 425.00, 225.00], ["TopMetal1", 425.00, 375.00], ["TopMetal1", 425.00, 525.00], ["TopMetal1", 425.00, 675.00],
  ["TopMetal1", 425.00, 825.00], ["TopMetal1", 425.00, 975.00], ["TopMetal1", 425.00, 1125.00], ["TopMetal1", 425.00, 1275.00],
  ["TopMetal1", 349.40, 75.00], ["TopMetal1", 349.40, 225.00], ["TopMetal1", 349.40, 375.00], ["TopMetal1", 349.40, 525.00],
  ["TopMetal1", 349.40, 675.00], ["TopMetal1", 349.40, 825.00], ["TopMetal1", 349.40, 975.00], ["TopMetal1", 349.40, 1125.00],
  ["TopMetal1", 349.40, 1275.00], ["TopMetal1", 273.80, 75.00], ["TopMetal1", 273.80, 225.00], ["TopMetal1", 273.80, 375.00],
  ["TopMetal1", 273.80, 525.00], ["TopMetal1", 273.80, 675.00], ["TopMetal1", 273.80, 825.00], ["TopMetal1", 273.80, 975.00],
  ["TopMetal1", 273.80, 1125.00], ["TopMetal1", 273.80, 1275.00], ["TopMetal1", 198.20, 75.00], ["TopMetal1", 198.20, 225.00],
  ["TopMetal1", 198.20, 375.00], ["TopMetal1", 198.20, 525.00], ["TopMetal1", 198.20, 675.00], ["TopMetal1", 198.20, 825.00],
  ["TopMetal1", 198.20, 975.00], ["TopMetal1", 198.20, 1125.00], ["TopMetal1", 198.20, 1275.00], ["TopMetal1", 122.60, 225.00],
  ["TopMetal1", 122.60, 375.00], ["TopMetal1", 122.60, 525.00], ["TopMetal1", 122.60, 675.00], ["TopMetal1", 122.60, 825.00],
  ["TopMetal1", 122.60, 975.00], ["TopMetal1", 122.60, 1125.00], ["TopMetal1", 122.60, 1275.00], ["TopMetal1", 47.00, 225.00],
  ["TopMetal1", 47.00, 375.00], ["TopMetal1", 47.00, 525.00], ["TopMetal1", 47.00, 675.00], ["TopMetal1", 47.00, 825.00],
  ["TopMetal1", 47.00, 975.00], ["TopMetal1", 47.00, 1125.00], ["TopMetal1", 47.00, 1275.00],
]
sources.VSS = [
  ["TopMetal1", 1932.60, 85.00], ["TopMetal1", 1932.60, 235.00], ["TopMetal1", 1932.60, 385.00], ["TopMetal1", 1932.60, 535.00],
  ["TopMetal1", 1932.60, 685.00], ["TopMetal1", 1932.60, 835.00], ["TopMetal1", 1932.60, 985.00], ["TopMetal1", 1932.60, 1135.00],
  ["TopMetal1", 1932.60, 1285.00], ["TopMetal1", 1857.00, 85.00], ["TopMetal1", 1857.00, 235.00], ["TopMetal1", 1857.00, 385.00],
  ["TopMetal1", 1857.00, 535.00], ["TopMetal1", 1857.00, 685.00], ["TopMetal1", 1857.00, 835.00], ["TopMetal1", 1857.00, 985.00],
  ["TopMetal1", 1857.00, 1135.00], ["TopMetal1", 1857.00, 1285.00], ["TopMetal1", 1781.40, 85.00], ["TopMetal1", 1781.40, 235.00],
  ["TopMetal1", 1781.40, 385.00], ["TopMetal1", 1781.40, 535.00], ["TopMetal1", 1781.40, 685.00], ["TopMetal1", 1781.40, 835.00],
  ["TopMetal1", 1781.40, 985.00], ["TopMetal1", 1781.40, 1135.00], ["TopMetal1", 1781.40, 1285.00], ["TopMetal1", 1705.80, 85.00],
  ["TopMetal1", 1705.80, 235.00], ["TopMetal1", 1705.80, 385.00], ["TopMetal1", 1705.80, 535.00], ["TopMetal1", 1705.80, 685.00],
  ["TopMetal1", 1705.80, 835.00], ["TopMetal1", 1705.80, 985.00], ["TopMetal1", 1705.80, 1135.00], ["TopMetal1", 1705.80, 1285.00],
  ["TopMetal1", 1630.20, 85.00], ["TopMetal1", 1630.20, 235.00], ["TopMetal1", 1630.20, 385.00], ["TopMetal1", 1630.20, 535.00],
  ["TopMetal1", 1630.20, 685.00], ["TopMetal1", 1630.20, 835.00], ["TopMetal1", 1630.20, 985.00], ["TopMetal1", 1630.20, 1135.00],
  ["TopMetal1", 1630.20, 1285.00], ["TopMetal1", 1554.60, 85.00], ["TopMetal1", 1554.60, 235.00], ["TopMetal1", 1554.60, 385.00],
  ["TopMetal1", 1554.60, 535.00], ["TopMetal1", 1554.60, 685.00], ["TopMetal1", 1554.60, 835.00], ["TopMetal1", 1554.60, 985.00],
  ["TopMetal1", 1554.60, 1135.00], ["TopMetal1", 1554.60, 1285.00], ["TopMetal1", 1479.00, 85.00], ["TopMetal1", 1479.00, 235.00],
  ["TopMetal1", 1479.00, 385.00], ["TopMetal1", 1479.00, 535.00], ["TopMetal1", 1479.00, 685.00], ["TopMetal1", 1479.00, 835.00],
  ["TopMetal1", 1479.00, 985.00], ["TopMetal1", 1479.00, 1135.00], ["TopMetal1", 1479.00, 1285.00], ["TopMetal1", 1403.40, 85.00],
  ["TopMetal1", 1403.40, 235.00], ["TopMetal1", 1403.40, 385.00], ["TopMetal1", 1403.40, 535.00], ["TopMetal1", 1403.40, 685.00],
  ["TopMetal1", 1403.40, 835.00], ["TopMetal1", 1403.40, 985.00], ["TopMetal1", 1403.40, 1135.00], ["TopMetal1", 1403.40, 1285.00],
  ["TopMetal1", 1327.80, 85.00], ["TopMetal1", 1327.80, 235.00], ["TopMetal1", 1327.80, 385.00], ["TopMetal1", 1327.80, 535.00],
  ["TopMetal1", 1327.80, 685.00], ["TopMetal1", 1327.80, 835.00], ["TopMetal1", 1327.80, 985.00], ["TopMetal1", 1327.80, 1135.00],
  ["TopMetal1", 1327.80, 1285.00], ["TopMetal1", 1252.20, 85.00], ["TopMetal1", 1252.20, 235.00], ["TopMetal1", 1252.20, 385.00],
  ["TopMetal1", 1252.20, 535.00], ["TopMetal1", 1252.20, 685.00], ["TopMetal1", 1252.20, 835.00], ["TopMetal1", 1252.20, 985.00],
  ["TopMetal1", 1252.20, 1135.00], ["TopMetal1", 1252.20, 1285.00], ["TopMetal1", 1176.60, 85.00], ["TopMetal1", 1176.60, 235.00],
  ["TopMetal1", 1176.60, 385.00], ["TopMetal1", 1176.60, 535.00], ["TopMetal1", 1176.60, 685.00], ["TopMetal1", 1176.60, 835.00],
  ["TopMetal1", 1176.60, 985.00], ["TopMetal1", 1176.60, 1135.00], ["TopMetal1", 1176.60, 1285.00], ["TopMetal1", 1101.00, 85.00],
  ["TopMetal1", 1101.00, 235.00], ["TopMetal1", 1101.00, 385.00], ["TopMetal1", 1101.00, 535.00], ["TopMetal1", 1101.00, 685.00],
  ["TopMetal1", 1101.00, 835.00], ["TopMetal1", 1101.00, 985.00], ["TopMetal1", 1101.00, 1135.00], ["TopMetal1", 1101.00, 1285.00],
  ["TopMetal1", 1025.40, 85.00], ["TopMetal1", 1025.40, 235.00], ["TopMetal1", 1025.40, 385.00], ["TopMetal1", 1025.40, 535.00],
  ["TopMetal1", 1025.40, 685.00], ["TopMetal1", 1025.40, 835.00], ["TopMetal1", 1025.40, 985.00], ["TopMetal1", 1025.40, 1135.00],
  ["TopMetal1", 1025.40, 1285.00], ["TopMetal1", 949.80, 85.00], ["TopMetal1", 949.80, 235.00], ["TopMetal1", 949.80, 385.00],
  ["TopMetal1", 949.80, 535.00], ["TopMetal1", 949.80, 685.00], ["TopMetal1", 949.80, 835.00], ["TopMetal1", 949.80, 985.00],
  ["TopMetal1", 949.80, 1135.00], ["TopMetal1", 949.80, 1285.00], ["TopMetal1", 874.20, 85.00], ["TopMetal1", 874.20, 235.00],
  ["TopMetal1", 874.20, 385.00], ["TopMetal1", 874.20, 535.00], ["TopMetal1", 874.20, 685.00], ["TopMetal1", 874.20, 835.00],
  ["TopMetal1", 874.20, 985.00], ["TopMetal1", 874.20, 1135.00], ["TopMetal1", 874.20, 1285.00], ["TopMetal1", 798.60, 85.00],
  ["TopMetal1", 798.60, 235.00], ["TopMetal1", 798.60, 385.00], ["TopMetal1", 798.60, 535.00], ["TopMetal1", 798.60, 685.00],
  ["TopMetal1", 798.60, 835.00], ["TopMetal1", 798.60, 985.00], ["TopMetal1", 798.60, 1135.00], ["TopMetal1", 798.60, 1285.00],
  ["TopMetal1", 723.00, 85.00], ["TopMetal1", 723.00, 235.00], ["TopMetal1", 723.00, 385.00], ["TopMetal1", 723.00, 535.00],
  ["TopMetal1", 723.00, 685.00], ["TopMetal1", 723.00, 835.00], ["TopMetal1", 723.00, 985.00], ["TopMetal1", 723.00, 1135.00],
  ["TopMetal1", 723.00, 1285.00], ["TopMetal1", 647.40, 85.00], ["TopMetal1", 647.40, 235.00], ["TopMetal1", 647.40, 385.00],
  ["TopMetal1", 647.40, 535.00], ["TopMetal1", 647.40, 685.00], ["TopMetal1", 647.40, 835.00], ["TopMetal1", 647.40, 985.00],
  ["TopMetal1", 647.40, 1135.00], ["TopMetal1", 647.40, 1285.00], ["TopMetal1", 571.80, 85.00], ["TopMetal1", 571.80, 235.00],
  ["TopMetal1", 571.80, 385.00], ["TopMetal1", 571.80, 535.00], ["TopMetal1", 571.80, 685.00], ["TopMetal1", 571.80, 835.00],
  ["TopMetal1", 571.80, 985.00], ["TopMetal1", 571.80, 1135.00], ["TopMetal1", 571.80, 1285.00], ["TopMetal1", 496.20, 85.00],
  ["TopMetal1", 496.20, 235.00], ["TopMetal1", 496.20, 385.00], ["TopMetal1", 496.20, 535.00], ["TopMetal1", 496.20, 685.00],
  ["TopMetal1", 496.20, 835.00], ["TopMetal1", 496.20, 985.00], ["TopMetal1", 496.20, 1135.00], ["TopMetal1", 496.20, 1285.00],
  ["TopMetal1", 420.60, 85.00], ["TopMetal1", 420.60, 235.00], ["TopMetal1", 420.60, 385.00], ["TopMetal1", 420.60, 535.00],
  ["TopMetal1", 420.60, 685.00], ["TopMetal1", 420.60, 835.00], ["TopMetal1", 420.60, 985.00], ["TopMetal1", 420.60, 1135.00],
  ["TopMetal1", 420.60, 1285.00], ["TopMetal1", 345.00, 85.00], ["TopMetal1", 345.00, 235.00], ["TopMetal1", 345.00, 385.00],
  ["TopMetal1", 345.00, 535.00], ["TopMetal1", 345.00, 685.00], ["TopMetal1", 345.00, 835.00], ["TopMetal1", 345.00, 985.00],
  ["TopMetal1", 345.00, 1135.00], ["TopMetal1", 345.00, 1285.00], ["TopMetal1", 269.40, 85.00], ["TopMetal1", 269.40, 235.00],
  ["TopMetal1", 269.40, 385.00], ["TopMetal1", 269.40, 535.00], ["TopMetal1", 269.40, 685.00], ["TopMetal1", 269.40, 835.00],
  ["TopMetal1", 269.40, 985.00], ["TopMetal1", 269.40, 1135.00], ["TopMetal1", 269.40, 1285.00], ["TopMetal1", 193.80, 85.00],
  ["TopMetal1", 193.80, 235.00], ["TopMetal1", 193.80, 385.00], ["TopMetal1", 193.80, 535.00], ["TopMetal1", 193.80, 685.00],
  ["TopMetal1", 193.80, 835.00], ["TopMetal1", 193.80, 985.00], ["TopMetal1", 193.80, 1135.00], ["TopMetal1", 193.80, 1285.00],
  ["TopMetal1", 118.20, 235.00], ["TopMetal1", 118.20, 385.00], ["TopMetal1", 118.20, 535.00], ["TopMetal1", 118.20, 685.00],
  ["TopMetal1", 118.20, 835.00], ["TopMetal1", 118.20, 985.00], ["TopMetal1", 118.20, 1135.00], ["TopMetal1", 118.20, 1285.00],
  ["TopMetal1", 42.60, 235.00], ["TopMetal1", 42.60, 385.00], ["TopMetal1", 42.60, 535.00], ["TopMetal1", 42.60, 685.00],
  ["TopMetal1", 42.60, 835.00], ["TopMetal1", 42.60, 985.00], ["TopMetal1", 42.60, 1135.00], ["TopMetal1", 42.60, 1285.00],
]
