include = "signoff/rufiji_dpa.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/rufiji_dpa/results/asap7/rufiji_dpa/base/1_2_yosys.v"
odb = "build/flow/rufiji_dpa/results/asap7/rufiji_dpa/eco/6_final.odb"
gds = "build/flow/rufiji_dpa/results/asap7/rufiji_dpa/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rufiji_dpa.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rufiji_dpa.shift.sdc"]

[[macro]]
name = "dpa_tile"
lef = "build/flow/dpa_tile/views/dpa_tile.lef"
gds = "build/flow/dpa_tile/results/asap7/dpa_tile/eco/6_final.gds"
lib = { slow = "build/flow/dpa_tile/views/dpa_tile_slow.lib", typical = "build/flow/dpa_tile/views/dpa_tile_typical.lib", fast = "build/flow/dpa_tile/views/dpa_tile_fast.lib" }
model = ["rtl/dpa_tile.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asynchronous at its pin and released through a synchronizer of its own domain; rst_n also enters reg_clk through a synchronizer of its own (u_core_rst_reg_sync), whose output falls with the pin and tells the register front end of a core reset before it can acknowledge an access that the reset undid"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.core_req", "u_reg_file.core_ack"]
reason = "level handshake of the register port, each level through a two-stage synchronizer; core_ack is high in the core's reset and until core_req is seen low, and the core performs only on a core_req that rises after that"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.held_*", "u_reg_file.core_rdata"]
reason = "address, write data and read data are held stable by the handshake while the other side samples them; the core writes core_rdata only when it performs, and cannot perform again until core_req has fallen and risen, so core_rdata is stable whenever the front end sees core_ack high while it holds core_req"

[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = """SDFH scan flops replace the plain flops after synthesis, and flow/scan_stitch.tcl strings them \
after global placement into 20 chains through the tiles' own, with DLLx1 lockup latches at the tiles' \
chain ports and a BUFx2 at every scan_out. The RTL ties the scan outputs and the tiles' scan inputs low, \
and a tile reads its scan inputs only while scan_en is high."""

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1_ASAP7_75t_R lockup latches where a scan chain enters or leaves a tile, whose clock tree is skewed against the top's"

[[allow]]
what = "unread_input"
names = ["reg_wdata[11]"]
reason = "bit 11 is unused in every register of the map (doc/interface.rst, Registers: JOB takes bits 10:0 and 31:16, INJECT bits 15:12, 9:8 and 6:4), and writes to unused bits are ignored, so synthesis removes its holding register"

[power]
mode = "func"
workload = "test=workload"
# VDD and VSS bumps alternate on a 50 um checkerboard, columns centred on every other M9 pair
# (x = 12.68 + 50 i) and rows at y = 25.7 + 50 j. Each bump feeds its rail's M9 strap under its
# 16 um pad at four points, 4 um apart.
sources.VDD = [
  ["M9", 14.28, 19.7], ["M9", 14.28, 23.7], ["M9", 14.28, 27.7], ["M9", 14.28, 31.7],
  ["M9", 14.28, 119.7], ["M9", 14.28, 123.7], ["M9", 14.28, 127.7], ["M9", 14.28, 131.7],
  ["M9", 14.28, 219.7], ["M9", 14.28, 223.7], ["M9", 14.28, 227.7], ["M9", 14.28, 231.7],
  ["M9", 14.28, 319.7], ["M9", 14.28, 323.7], ["M9", 14.28, 327.7], ["M9", 14.28, 331.7],
  ["M9", 14.28, 419.7], ["M9", 14.28, 423.7], ["M9", 14.28, 427.7], ["M9", 14.28, 431.7],
  ["M9", 64.28, 69.7], ["M9", 64.28, 73.7], ["M9", 64.28, 77.7], ["M9", 64.28, 81.7],
  ["M9", 64.28, 169.7], ["M9", 64.28, 173.7], ["M9", 64.28, 177.7], ["M9", 64.28, 181.7],
  ["M9", 64.28, 269.7], ["M9", 64.28, 273.7], ["M9", 64.28, 277.7], ["M9", 64.28, 281.7],
  ["M9", 64.28, 369.7], ["M9", 64.28, 373.7], ["M9", 64.28, 377.7], ["M9", 64.28, 381.7],
  ["M9", 64.28, 469.7], ["M9", 64.28, 473.7], ["M9", 64.28, 477.7], ["M9", 64.28, 481.7],
  ["M9", 114.28, 19.7], ["M9", 114.28, 23.7], ["M9", 114.28, 27.7], ["M9", 114.28, 31.7],
  ["M9", 114.28, 119.7], ["M9", 114.28, 123.7], ["M9", 114.28, 127.7], ["M9", 114.28, 131.7],
  ["M9", 114.28, 219.7], ["M9", 114.28, 223.7], ["M9", 114.28, 227.7], ["M9", 114.28, 231.7],
  ["M9", 114.28, 319.7], ["M9", 114.28, 323.7], ["M9", 114.28, 327.7], ["M9", 114.28, 331.7],
  ["M9", 114.28, 419.7], ["M9", 114.28, 423.7], ["M9", 114.28, 427.7], ["M9", 114.28, 431.7],
  ["M9", 164.28, 69.7], ["M9", 164.28, 73.7], ["M9", 164.28, 77.7], ["M9", 164.28, 81.7],
  ["M9", 164.28, 169.7], ["M9", 164.28, 173.7], ["M9", 164.28, 177.7], ["M9", 164.28, 181.7],
  ["M9", 164.28, 269.7], ["M9", 164.28, 273.7], ["M9", 164.28, 277.7], ["M9", 164.28, 281.7],
  ["M9", 164.28, 369.7], ["M9", 164.28, 373.7], ["M9", 164.28, 377.7], ["M9", 164.28, 381.7],
  ["M9", 164.28, 469.7], ["M9", 164.28, 473.7], ["M9", 164.28, 477.7], ["M9", 164.28, 481.7],
  ["M9", 214.28, 19.7], ["M9", 214.28, 23.7], ["M9", 214.28, 27.7], ["M9", 214.28, 31.7],
  ["M9", 214.28, 119.7], ["M9", 214.28, 123.7], ["M9", 214.28, 127.7], ["M9", 214.28, 131.7],
  ["M9", 214.28, 219.7], ["M9", 214.28, 223.7], ["M9", 214.28, 227.7], ["M9", 214.28, 231.7],
  ["M9", 214.28, 319.7], ["M9", 214.28, 323.7], ["M9", 214.28, 327.7], ["M9", 214.28, 331.7],
  ["M9", 214.28, 419.7], ["M9", 214.28, 423.7], ["M9", 214.28, 427.7], ["M9", 214.28, 431.7],
]
sources.VSS = [
  ["M9", 11.08, 69.7], ["M9", 11.08, 73.7], ["M9", 11.08, 77.7], ["M9", 11.08, 81.7],
  ["M9", 11.08, 169.7], ["M9", 11.08, 173.7], ["M9", 11.08, 177.7], ["M9", 11.08, 181.7],
  ["M9", 11.08, 269.7], ["M9", 11.08, 273.7], ["M9", 11.08, 277.7], ["M9", 11.08, 281.7],
  ["M9", 11.08, 369.7], ["M9", 11.08, 373.7], ["M9", 11.08, 377.7], ["M9", 11.08, 381.7],
  ["M9", 11.08, 469.7], ["M9", 11.08, 473.7], ["M9", 11.08, 477.7], ["M9", 11.08, 481.7],
  ["M9", 61.08, 19.7], ["M9", 61.08, 23.7], ["M9", 61.08, 27.7], ["M9", 61.08, 31.7],
  ["M9", 61.08, 119.7], ["M9", 61.08, 123.7], ["M9", 61.08, 127.7], ["M9", 61.08, 131.7],
  ["M9", 61.08, 219.7], ["M9", 61.08, 223.7], ["M9", 61.08, 227.7], ["M9", 61.08, 231.7],
  ["M9", 61.08, 319.7], ["M9", 61.08, 323.7], ["M9", 61.08, 327.7], ["M9", 61.08, 331.7],
  ["M9", 61.08, 419.7], ["M9", 61.08, 423.7], ["M9", 61.08, 427.7], ["M9", 61.08, 431.7],
  ["M9", 111.08, 69.7], ["M9", 111.08, 73.7], ["M9", 111.08, 77.7], ["M9", 111.08, 81.7],
  ["M9", 111.08, 169.7], ["M9", 111.08, 173.7], ["M9", 111.08, 177.7], ["M9", 111.08, 181.7],
  ["M9", 111.08, 269.7], ["M9", 111.08, 273.7], ["M9", 111.08, 277.7], ["M9", 111.08, 281.7],
  ["M9", 111.08, 369.7], ["M9", 111.08, 373.7], ["M9", 111.08, 377.7], ["M9", 111.08, 381.7],
  ["M9", 111.08, 469.7], ["M9", 111.08, 473.7], ["M9", 111.08, 477.7], ["M9", 111.08, 481.7],
  ["M9", 161.08, 19.7], ["M9", 161.08, 23.7], ["M9", 161.08, 27.7], ["M9", 161.08, 31.7],
  ["M9", 161.08, 119.7], ["M9", 161.08, 123.7], ["M9", 161.08, 127.7], ["M9", 161.08, 131.7],
  ["M9", 161.08, 219.7], ["M9", 161.08, 223.7], ["M9", 161.08, 227.7], ["M9", 161.08, 231.7],
  ["M9", 161.08, 319.7], ["M9", 161.08, 323.7], ["M9", 161.08, 327.7], ["M9", 161.08, 331.7],
  ["M9", 161.08, 419.7], ["M9", 161.08, 423.7], ["M9", 161.08, 427.7], ["M9", 161.08, 431.7],
  ["M9", 211.08, 69.7], ["M9", 211.08, 73.7], ["M9", 211.08, 77.7], ["M9", 211.08, 81.7],
  ["M9", 211.08, 169.7], ["M9", 211.08, 173.7], ["M9", 211.08, 177.7], ["M9", 211.08, 181.7],
  ["M9", 211.08, 269.7], ["M9", 211.08, 273.7], ["M9", 211.08, 277.7], ["M9", 211.08, 281.7],
  ["M9", 211.08, 369.7], ["M9", 211.08, 373.7], ["M9", 211.08, 377.7], ["M9", 211.08, 381.7],
  ["M9", 211.08, 469.7], ["M9", 211.08, 473.7], ["M9", 211.08, 477.7], ["M9", 211.08, 481.7],
]
