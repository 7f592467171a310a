include = "signoff/msc_slice.limits.toml"
design = "designs/msc_slice.json"
patience = 4

# A trial's results folder is judged with -D results=build/WORK/results/asap7/msc_slice/base.
[vars]
bank_views = "build/views/msc_bank"
sched_views = "build/views/msc_sched"
results = "build/flow_top/results/asap7/msc_slice/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/msc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/msc_slice_shift.sdc"]

# Ports that the specification's budgets leave out
# hresetn belongs to the AHB-Lite port and gets its budget.
[[timing.port]]
name = ["hresetn"]
input_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports take 40% of the core clock's period in either mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["clk", "hclk", "rst_n", "scan_en", "test_mode"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The functional ports keep their budgets during a shift.
[[timing.port]]
name = ["lk_*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["mc_*"]
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# hardened partitions
[[macro]]
name = "msc_bank"
lef = "$bank_views/msc_bank.lef"
gds = "$bank_views/msc_bank.gds"
lib = { slow = "$bank_views/msc_bank_slow.lib", typical = "$bank_views/msc_bank_typical.lib", fast = "$bank_views/msc_bank_fast.lib" }

[[macro]]
name = "msc_sched"
lef = "$sched_views/msc_sched.lef"
gds = "$sched_views/msc_sched.gds"
lib = { slow = "$sched_views/msc_sched_slow.lib", typical = "$sched_views/msc_sched_typical.lib", fast = "$sched_views/msc_sched_fast.lib" }

# SRAMs inside the partitions
[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# core reset pin
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, asynchronous to clk, sampled by the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode holds the synchronizer's output inactive for the whole shift"

# scan ports in the functional mode (first listed by the top's whole run of the eighth pass)
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en is held low in the functional mode, so no SI pin that scan_in reaches captures it; the setup check from scan_in is dropped in this mode, and scan_in is timed in the shift mode"

[[crossing]]
scheme = "other"
from = ["u_ahb_slave.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the last flop of chain 7 is one of the slave's hclk flops (which one follows the stitching by location: state[2] in run F, ahb_hrdata[26] in run G), and scan_out[7] is read only in a shift, where it is timed; in the functional mode its value is not used"

# register handshake (specification, "Register handshake"; first listed by the top's whole run of the fifth pass)
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request_toggle", "u_reg_file.ack_toggle"]
reason = "the request flag (hclk) and the acknowledge flag (clk) each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_wdata", "u_ahb_slave.request_write", "u_ahb_slave.request_index"]
reason = "the slave loads the write data at the edge before the request flag flips and the index and direction at the flip, each only once the previous flag has been acknowledged, so they hold while the flag is open; the core side takes them only on the synchronized request flag"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_data"]
reason = "the core side holds the read data from its acknowledge until the next request; the slave takes it only on the synchronized acknowledge flag"

# the core side's reset state seen by the slave (specification, "Core reset alone")
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.requests_open", "u_reg_file.flag_clear_open"]
reason = "the register file's open and clear-window flags cross into hclk each through a two-flop synchronizer of the slave, so that an access during a core reset and its settling gets ERROR and the request flag is cleared only while the register file follows it"

# constant output of the scheduler
[[crossing]]
scheme = "static"
from = ["u_sched.mc_req_id[5]"]
reason = "the scheduler builds each request id as a 0 bit, two address bits and a three-bit tag (writes take id 0), so synthesis ties the top bit to 0 and the partition's timing view has no arc for it"

# bump array: generated by scripts/bumps.py, do not edit by hand
# Die 531.846 x 379.89 um. Each rail has a bump every 60 um across, in 7 rows 50 um apart centred on the die,
# with VSS bumps 27 um east of VDD's. A bump is fed at three points along its M9 strap, 8 um apart,
# because one point alone overstates the drop under a 16 um pad.
[power]
mode = "func"
sources.VDD = [
  ["M9", 17.5, 31.94], ["M9", 17.5, 39.94], ["M9", 17.5, 47.94],
  ["M9", 77.5, 31.94], ["M9", 77.5, 39.94], ["M9", 77.5, 47.94],
  ["M9", 137.5, 31.94], ["M9", 137.5, 39.94], ["M9", 137.5, 47.94],
  ["M9", 197.5, 31.94], ["M9", 197.5, 39.94], ["M9", 197.5, 47.94],
  ["M9", 257.5, 31.94], ["M9", 257.5, 39.94], ["M9", 257.5, 47.94],
  ["M9", 317.5, 31.94], ["M9", 317.5, 39.94], ["M9", 317.5, 47.94],
  ["M9", 377.5, 31.94], ["M9", 377.5, 39.94], ["M9", 377.5, 47.94],
  ["M9", 437.5, 31.94], ["M9", 437.5, 39.94], ["M9", 437.5, 47.94],
  ["M9", 497.5, 31.94], ["M9", 497.5, 39.94], ["M9", 497.5, 47.94],
  ["M9", 17.5, 81.94], ["M9", 17.5, 89.94], ["M9", 17.5, 97.94],
  ["M9", 77.5, 81.94], ["M9", 77.5, 89.94], ["M9", 77.5, 97.94],
  ["M9", 137.5, 81.94], ["M9", 137.5, 89.94], ["M9", 137.5, 97.94],
  ["M9", 197.5, 81.94], ["M9", 197.5, 89.94], ["M9", 197.5, 97.94],
  ["M9", 257.5, 81.94], ["M9", 257.5, 89.94], ["M9", 257.5, 97.94],
  ["M9", 317.5, 81.94], ["M9", 317.5, 89.94], ["M9", 317.5, 97.94],
  ["M9", 377.5, 81.94], ["M9", 377.5, 89.94], ["M9", 377.5, 97.94],
  ["M9", 437.5, 81.94], ["M9", 437.5, 89.94], ["M9", 437.5, 97.94],
  ["M9", 497.5, 81.94], ["M9", 497.5, 89.94], ["M9", 497.5, 97.94],
  ["M9", 17.5, 131.94], ["M9", 17.5, 139.94], ["M9", 17.5, 147.94],
  ["M9", 77.5, 131.94], ["M9", 77.5, 139.94], ["M9", 77.5, 147.94],
  ["M9", 137.5, 131.94], ["M9", 137.5, 139.94], ["M9", 137.5, 147.94],
  ["M9", 197.5, 131.94], ["M9", 197.5, 139.94], ["M9", 197.5, 147.94],
  ["M9", 257.5, 131.94], ["M9", 257.5, 139.94], ["M9", 257.5, 147.94],
  ["M9", 317.5, 131.94], ["M9", 317.5, 139.94], ["M9", 317.5, 147.94],
  ["M9", 377.5, 131.94], ["M9", 377.5, 139.94], ["M9", 377.5, 147.94],
  ["M9", 437.5, 131.94], ["M9", 437.5, 139.94], ["M9", 437.5, 147.94],
  ["M9", 497.5, 131.94], ["M9", 497.5, 139.94], ["M9", 497.5, 147.94],
  ["M9", 17.5, 181.94], ["M9", 17.5, 189.94], ["M9", 17.5, 197.94],
  ["M9", 77.5, 181.94], ["M9", 77.5, 189.94], ["M9", 77.5, 197.94],
  ["M9", 137.5, 181.94], ["M9", 137.5, 189.94], ["M9", 137.5, 197.94],
  ["M9", 197.5, 181.94], ["M9", 197.5, 189.94], ["M9", 197.5, 197.94],
  ["M9", 257.5, 181.94], ["M9", 257.5, 189.94], ["M9", 257.5, 197.94],
  ["M9", 317.5, 181.94], ["M9", 317.5, 189.94], ["M9", 317.5, 197.94],
  ["M9", 377.5, 181.94], ["M9", 377.5, 189.94], ["M9", 377.5, 197.94],
  ["M9", 437.5, 181.94], ["M9", 437.5, 189.94], ["M9", 437.5, 197.94],
  ["M9", 497.5, 181.94], ["M9", 497.5, 189.94], ["M9", 497.5, 197.94],
  ["M9", 17.5, 231.94], ["M9", 17.5, 239.94], ["M9", 17.5, 247.94],
  ["M9", 77.5, 231.94], ["M9", 77.5, 239.94], ["M9", 77.5, 247.94],
  ["M9", 137.5, 231.94], ["M9", 137.5, 239.94], ["M9", 137.5, 247.94],
  ["M9", 197.5, 231.94], ["M9", 197.5, 239.94], ["M9", 197.5, 247.94],
  ["M9", 257.5, 231.94], ["M9", 257.5, 239.94], ["M9", 257.5, 247.94],
  ["M9", 317.5, 231.94], ["M9", 317.5, 239.94], ["M9", 317.5, 247.94],
  ["M9", 377.5, 231.94], ["M9", 377.5, 239.94], ["M9", 377.5, 247.94],
  ["M9", 437.5, 231.94], ["M9", 437.5, 239.94], ["M9", 437.5, 247.94],
  ["M9", 497.5, 231.94], ["M9", 497.5, 239.94], ["M9", 497.5, 247.94],
  ["M9", 17.5, 281.94], ["M9", 17.5, 289.94], ["M9", 17.5, 297.94],
  ["M9", 77.5, 281.94], ["M9", 77.5, 289.94], ["M9", 77.5, 297.94],
  ["M9", 137.5, 281.94], ["M9", 137.5, 289.94], ["M9", 137.5, 297.94],
  ["M9", 197.5, 281.94], ["M9", 197.5, 289.94], ["M9", 197.5, 297.94],
  ["M9", 257.5, 281.94], ["M9", 257.5, 289.94], ["M9", 257.5, 297.94],
  ["M9", 317.5, 281.94], ["M9", 317.5, 289.94], ["M9", 317.5, 297.94],
  ["M9", 377.5, 281.94], ["M9", 377.5, 289.94], ["M9", 377.5, 297.94],
  ["M9", 437.5, 281.94], ["M9", 437.5, 289.94], ["M9", 437.5, 297.94],
  ["M9", 497.5, 281.94], ["M9", 497.5, 289.94], ["M9", 497.5, 297.94],
  ["M9", 17.5, 331.94], ["M9", 17.5, 339.94], ["M9", 17.5, 347.94],
  ["M9", 77.5, 331.94], ["M9", 77.5, 339.94], ["M9", 77.5, 347.94],
  ["M9", 137.5, 331.94], ["M9", 137.5, 339.94], ["M9", 137.5, 347.94],
  ["M9", 197.5, 331.94], ["M9", 197.5, 339.94], ["M9", 197.5, 347.94],
  ["M9", 257.5, 331.94], ["M9", 257.5, 339.94], ["M9", 257.5, 347.94],
  ["M9", 317.5, 331.94], ["M9", 317.5, 339.94], ["M9", 317.5, 347.94],
  ["M9", 377.5, 331.94], ["M9", 377.5, 339.94], ["M9", 377.5, 347.94],
  ["M9", 437.5, 331.94], ["M9", 437.5, 339.94], ["M9", 437.5, 347.94],
  ["M9", 497.5, 331.94], ["M9", 497.5, 339.94], ["M9", 497.5, 347.94]]
sources.VSS = [
  ["M9", 44.5, 31.94], ["M9", 44.5, 39.94], ["M9", 44.5, 47.94],
  ["M9", 104.5, 31.94], ["M9", 104.5, 39.94], ["M9", 104.5, 47.94],
  ["M9", 164.5, 31.94], ["M9", 164.5, 39.94], ["M9", 164.5, 47.94],
  ["M9", 224.5, 31.94], ["M9", 224.5, 39.94], ["M9", 224.5, 47.94],
  ["M9", 284.5, 31.94], ["M9", 284.5, 39.94], ["M9", 284.5, 47.94],
  ["M9", 344.5, 31.94], ["M9", 344.5, 39.94], ["M9", 344.5, 47.94],
  ["M9", 404.5, 31.94], ["M9", 404.5, 39.94], ["M9", 404.5, 47.94],
  ["M9", 464.5, 31.94], ["M9", 464.5, 39.94], ["M9", 464.5, 47.94],
  ["M9", 524.5, 31.94], ["M9", 524.5, 39.94], ["M9", 524.5, 47.94],
  ["M9", 44.5, 81.94], ["M9", 44.5, 89.94], ["M9", 44.5, 97.94],
  ["M9", 104.5, 81.94], ["M9", 104.5, 89.94], ["M9", 104.5, 97.94],
  ["M9", 164.5, 81.94], ["M9", 164.5, 89.94], ["M9", 164.5, 97.94],
  ["M9", 224.5, 81.94], ["M9", 224.5, 89.94], ["M9", 224.5, 97.94],
  ["M9", 284.5, 81.94], ["M9", 284.5, 89.94], ["M9", 284.5, 97.94],
  ["M9", 344.5, 81.94], ["M9", 344.5, 89.94], ["M9", 344.5, 97.94],
  ["M9", 404.5, 81.94], ["M9", 404.5, 89.94], ["M9", 404.5, 97.94],
  ["M9", 464.5, 81.94], ["M9", 464.5, 89.94], ["M9", 464.5, 97.94],
  ["M9", 524.5, 81.94], ["M9", 524.5, 89.94], ["M9", 524.5, 97.94],
  ["M9", 44.5, 131.94], ["M9", 44.5, 139.94], ["M9", 44.5, 147.94],
  ["M9", 104.5, 131.94], ["M9", 104.5, 139.94], ["M9", 104.5, 147.94],
  ["M9", 164.5, 131.94], ["M9", 164.5, 139.94], ["M9", 164.5, 147.94],
  ["M9", 224.5, 131.94], ["M9", 224.5, 139.94], ["M9", 224.5, 147.94],
  ["M9", 284.5, 131.94], ["M9", 284.5, 139.94], ["M9", 284.5, 147.94],
  ["M9", 344.5, 131.94], ["M9", 344.5, 139.94], ["M9", 344.5, 147.94],
  ["M9", 404.5, 131.94], ["M9", 404.5, 139.94], ["M9", 404.5, 147.94],
  ["M9", 464.5, 131.94], ["M9", 464.5, 139.94], ["M9", 464.5, 147.94],
  ["M9", 524.5, 131.94], ["M9", 524.5, 139.94], ["M9", 524.5, 147.94],
  ["M9", 44.5, 181.94], ["M9", 44.5, 189.94], ["M9", 44.5, 197.94],
  ["M9", 104.5, 181.94], ["M9", 104.5, 189.94], ["M9", 104.5, 197.94],
  ["M9", 164.5, 181.94], ["M9", 164.5, 189.94], ["M9", 164.5, 197.94],
  ["M9", 224.5, 181.94], ["M9", 224.5, 189.94], ["M9", 224.5, 197.94],
  ["M9", 284.5, 181.94], ["M9", 284.5, 189.94], ["M9", 284.5, 197.94],
  ["M9", 344.5, 181.94], ["M9", 344.5, 189.94], ["M9", 344.5, 197.94],
  ["M9", 404.5, 181.94], ["M9", 404.5, 189.94], ["M9", 404.5, 197.94],
  ["M9", 464.5, 181.94], ["M9", 464.5, 189.94], ["M9", 464.5, 197.94],
  ["M9", 524.5, 181.94], ["M9", 524.5, 189.94], ["M9", 524.5, 197.94],
  ["M9", 44.5, 231.94], ["M9", 44.5, 239.94], ["M9", 44.5, 247.94],
  ["M9", 104.5, 231.94], ["M9", 104.5, 239.94], ["M9", 104.5, 247.94],
  ["M9", 164.5, 231.94], ["M9", 164.5, 239.94], ["M9", 164.5, 247.94],
  ["M9", 224.5, 231.94], ["M9", 224.5, 239.94], ["M9", 224.5, 247.94],
  ["M9", 284.5, 231.94], ["M9", 284.5, 239.94], ["M9", 284.5, 247.94],
  ["M9", 344.5, 231.94], ["M9", 344.5, 239.94], ["M9", 344.5, 247.94],
  ["M9", 404.5, 231.94], ["M9", 404.5, 239.94], ["M9", 404.5, 247.94],
  ["M9", 464.5, 231.94], ["M9", 464.5, 239.94], ["M9", 464.5, 247.94],
  ["M9", 524.5, 231.94], ["M9", 524.5, 239.94], ["M9", 524.5, 247.94],
  ["M9", 44.5, 281.94], ["M9", 44.5, 289.94], ["M9", 44.5, 297.94],
  ["M9", 104.5, 281.94], ["M9", 104.5, 289.94], ["M9", 104.5, 297.94],
  ["M9", 164.5, 281.94], ["M9", 164.5, 289.94], ["M9", 164.5, 297.94],
  ["M9", 224.5, 281.94], ["M9", 224.5, 289.94], ["M9", 224.5, 297.94],
  ["M9", 284.5, 281.94], ["M9", 284.5, 289.94], ["M9", 284.5, 297.94],
  ["M9", 344.5, 281.94], ["M9", 344.5, 289.94], ["M9", 344.5, 297.94],
  ["M9", 404.5, 281.94], ["M9", 404.5, 289.94], ["M9", 404.5, 297.94],
  ["M9", 464.5, 281.94], ["M9", 464.5, 289.94], ["M9", 464.5, 297.94],
  ["M9", 524.5, 281.94], ["M9", 524.5, 289.94], ["M9", 524.5, 297.94],
  ["M9", 44.5, 331.94], ["M9", 44.5, 339.94], ["M9", 44.5, 347.94],
  ["M9", 104.5, 331.94], ["M9", 104.5, 339.94], ["M9", 104.5, 347.94],
  ["M9", 164.5, 331.94], ["M9", 164.5, 339.94], ["M9", 164.5, 347.94],
  ["M9", 224.5, 331.94], ["M9", 224.5, 339.94], ["M9", 224.5, 347.94],
  ["M9", 284.5, 331.94], ["M9", 284.5, 339.94], ["M9", 284.5, 347.94],
  ["M9", 344.5, 331.94], ["M9", 344.5, 339.94], ["M9", 344.5, 347.94],
  ["M9", 404.5, 331.94], ["M9", 404.5, 339.94], ["M9", 404.5, 347.94],
  ["M9", 464.5, 331.94], ["M9", 464.5, 339.94], ["M9", 464.5, 347.94],
  ["M9", 524.5, 331.94], ["M9", 524.5, 339.94], ["M9", 524.5, 347.94]]
# end of bump array

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the top's flops by scan flops after the floorplan and stitches them behind the partitions' chains after global placement, so that only the scan_out pins are rewired"

# inputs that the specification ignores ("Ports", "Registers"); first listed by the top's whole run of the fifth pass
[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]",
  "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]",
  "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]",
  "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the registers fill a 4 KB window: address bits 11:0 are decoded and bits 31:12 ignored"

[[allow]]
what = "unread_input"
names = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]",
  "ahb_hprot[3]", "ahb_htrans[0]"]
reason = "each beat is a single access, so the burst type and the protection bits are ignored, and NONSEQ and SEQ are handled alike, which leaves only the transfer type's upper bit"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[22]", "ahb_hwdata[23]",
  "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
  "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies in these bits (the widest ends at bit 21), and fields not listed ignore writes"

[[allow]]
what = "unread_input"
names = ["lk_req_addr[0]", "lk_req_addr[1]", "lk_req_addr[2]", "lk_req_addr[3]", "lk_req_addr[4]", "lk_req_addr[5]"]
reason = "requests are for whole 64-byte lines: the byte address's bits 5:0 are ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_clk"]
reason = "lock-up latch where chain 7 passes from the top's clk flops to its hclk flops"

# Coverage exclusions
[[coverage.exclude]]
module = "msc_ahb_slave"
text = ["default: begin"]
reason = "the state register is only ever loaded with the six enumerated codes, so no input reaches codes 6 and 7"

[[coverage.exclude]]
module = "msc_reg_file"
text = ["default: selected = '0;"]
reason = "request_index is captured only for mapped offsets (the slave answers ERROR to every other one without a handshake), and every mapped offset has its own arm"
