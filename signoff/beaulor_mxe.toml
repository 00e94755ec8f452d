include = ["signoff/beaulor_mxe.limits.toml", "flow/beaulor_mxe/bumps.toml"]
design = "design.json"

# the top with 16 tiles runs several times longer than a block
patience = 3

# the synthesized netlist with the spare cells that the layout places
[files]
synth = "build/beaulor_mxe/synth/beaulor_mxe_spares.v"
def = "build/beaulor_mxe/layout/results/asap7/beaulor_mxe/base/6_final.def"
gds = "build/beaulor_mxe/layout/results/asap7/beaulor_mxe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/beaulor_mxe_func.sdc", "constraints/beaulor_mxe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beaulor_mxe_shift.sdc", "constraints/beaulor_mxe.sdc"]

# routed tile: abstract and timing views from its own build
[[macro]]
name = "mxe_tile"
lef = "build/mxe_tile/views/mxe_tile.lef"
gds = "build/mxe_tile/layout/results/asap7/mxe_tile/base/6_final.gds"
lib = { slow = "build/mxe_tile/views/mxe_tile_SS.lib", typical = "build/mxe_tile/views/mxe_tile_TT.lib", fast = "build/mxe_tile/views/mxe_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode belongs to the SoC's test interface; every register has a synchronous reset or none and the reset synchronizer lies on a scan chain, so no logic inside the macro needs it"

[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "the register block answers every transfer with OKAY, so hresp is tied low"

[[allow]]
what = "unread_input"
names = ["cmd_data[8]", "cmd_data[9]", "cmd_data[10]"]
reason = "bits 10 to 8 of a command word are ignored by every command"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]"]
reason = "registers are 32 bits wide and addressed by haddr[11:2], every access is a word access, and a transfer is taken on htrans[1] alone"

[[allow]]
what = "unread_input"
names = ["hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the only writable fields are CTRL bit 0 and FLAGS bits 4 to 0, so a write reads hwdata[4:0] alone"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.enable", "u_ahb_regs.req", "u_core_regs.ack"]
reason = "the engine enable and the request and acknowledge of the register handshake each enter the other clock through a two-register synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.req_index", "u_ahb_regs.req_wdata", "u_ahb_regs.req_write"]
to = ["u_core_regs.flags", "u_core_regs.rdata"]
reason = "the handshake's index, write data and write flag are held on hclk from before the request rises until the acknowledge is seen, and are read on clk only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.rdata"]
to = ["u_ahb_regs.hrdata"]
reason = "the read data is held on clk from before the acknowledge rises until the request falls, and is loaded on hclk only behind the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_row[*].g_tile[*].u_tile.scan_in"]
modes = ["func"]
reason = "the tester holds scan_in still outside scan shift, and the tiles' scan inputs are read only while scan_en shifts them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the clk reset synchronizer, and seen on hclk through the status synchronizer"
