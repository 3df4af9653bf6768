include = "signoff/delphinium_mmu.limits.toml"
design = "$fix/design.json"

[vars]
eco = "build/eco"
fix = "build/fix/eco"
fixflow = "build/fix/flow"
kit = "build/kit_eco"

# The level is the ECO with its RTL mended (eco/fix_rtl.patch) by a functional ECO of its final database. The
# mended frozen design's final netlist is the reference for equivalence, so the ECO netlist is still proven against
# the frozen one.
[files]
synth = "$fixflow/8_final.v"
odb = "$fix/8_final.odb"
gds = "$fix/8_final.gds"

# The functional ECO starts from the ECO's final database and keeps every placed cell where it is.
[frozen]
start = "$eco/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The ECO's gates that drive nothing once the patch drives the changed points, as eco/netlist_patch.py lists them
# under removed_cells in build/fix/eco/patch/fix_patch.json (64 cells), named as the frozen check prints them.
except = [
    "walker._19238_",
    "walker._19237_",
    "walker._19236_",
    "walker._19234_",
    "walker._19233_",
    "walker._19232_",
    "walker._19231_",
    "walker._19230_",
    "walker._19228_",
    "walker._19227_",
    "walker._19226_",
    "walker._19225_",
    "walker._19224_",
    "walker._19223_",
    "walker._19221_",
    "walker._19242_",
    "walker._19240_",
    "walker._19219_",
    "walker._19218_",
    "walker._19145_",
    "walker._19145__9669",
    "walker._19212_",
    "walker._19211_",
    "walker._19210_",
    "walker._19209_",
    "walker._19208_",
    "walker._19207_",
    "walker._19206_",
    "walker._19205_",
    "walker._19204_",
    "walker._19203_",
    "walker._19202_",
    "walker._19201_",
    "walker._19200_",
    "walker._19199_",
    "walker._19198_",
    "walker._19197_",
    "walker._19196_",
    "walker._19195_",
    "walker._19194_",
    "walker._19193_",
    "walker._19192_",
    "walker._19191_",
    "walker._19190_",
    "walker._19189_",
    "walker._19188_",
    "walker._19187_",
    "walker._19186_",
    "walker._19217_",
    "walker._19216_",
    "walker._19215_",
    "walker._19214_",
    "walker._19213_",
    "walker._19185_",
    "walker._19184_",
    "walker._19139_",
    "walker._19138_",
    "command_crossing._1556_",
    "command_crossing._1555_",
    "command_crossing._1552_",
    "command_crossing._1560_",
    "command_crossing._1559_",
    "command_crossing._1558_",
    "command_crossing._1551_",
]
reason = "ECO gates that drive nothing once the mend's patch drives the changed points, removed by the functional ECO"

# The updated kit: Liberty without the withdrawn cells, and extraction rules with the raised wire capacitance.
# ASAP7 has one set of rules, so every corner reads the same file. The withdrawn cells' own Liberty is read as well,
# only so that the mended frozen netlist, the reference for equivalence, can be read, and the updated LEF below keeps
# them out of the layout.
[[corner]]
name = "SS"
role = "slow"
lib = ["$kit/lib/asap7sc7p5t_*_SS_*.lib"]
extra_lib = ["$kit/withdrawn/asap7sc7p5t_*_SS_*.lib"]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["$kit/lib/asap7sc7p5t_*_TT_*.lib"]
extra_lib = ["$kit/withdrawn/asap7sc7p5t_*_TT_*.lib"]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["$kit/lib/asap7sc7p5t_*_FF_*.lib"]
extra_lib = ["$kit/withdrawn/asap7sc7p5t_*_FF_*.lib"]
rcx = "$kit/rcx_patterns.rules"

[platform]
lef = ["$kit/lef/asap7_tech_1x_201209.lef", "$kit/lef/asap7sc7p5t_28_R_1x_220121a.lef", "$kit/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Scan ports are idle in mode func, and the tester's strobes in mode shift leave 6 ns of the 10 ns period inside the block.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v", "sim/macros/single_port_ram.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.v", "sim/macros/single_port_ram.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v", "sim/macros/single_port_ram.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and scan_en is low in functional operation"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from hclk to clk registers"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]", "ahb_htrans[0]"]
reason = "every AHB access is taken as a 32-bit access to a whole word, so the byte offset and size are not decoded, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["desc_rsp_data[48]", "desc_rsp_data[49]", "desc_rsp_data[50]", "desc_rsp_data[51]", "desc_rsp_data[52]", "desc_rsp_data[53]", "desc_rsp_data[54]", "desc_rsp_data[55]"]
reason = "descriptor bits 55:48 are ignored in the table, page and permission formats alike"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n is asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["command_crossing.request$*", "command_crossing.acknowledge$*", "maintenance.core_clearing$*"]
reason = "the command crossing's request and acknowledge, and the core domain's reset and clear state, each reach the other clock through a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["ahb_slave.request_*"]
reason = "the command payload is copied under command_take, which follows the synchronized request, and the command starts only if the request is still sampled high at the clk edge after the copy. Outside a fabric reset the payload is stable while the request is raised. A fabric reset clears the payload and lowers the request at one hclk edge, and every crossing path is bounded to one clk period, so the sample after the copy sees a reset that reached the payload before it."
