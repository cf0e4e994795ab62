include = "signoff/boaster_atc.limits.toml"
name = "boaster_atc_wide"
design = "eco/revc/design.json"

[vars]
wide_results = "build/flow_wide/results/asap7/boaster_atc/base"
kit_update = "build/eco/kit"

# the wide derivative: revision C's RTL, synthesized and laid out anew on the updated kit in a 2:1 outline
[files]
synth = "$wide_results/1_2_yosys.v"
def = "$wide_results/6_final.def"
gds = "$wide_results/6_final.gds"

# the kit update raises the capacitance of M2 to M5 by 10%
[[corner]]
name = "SS"
rcx = "$kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "$kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "$kit_update/rcx_patterns.rules"

# modes
[[mode]]
name = "func"
sdc = ["constraints/boaster_atc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/boaster_atc_shift.sdc"]

# the kit's macro models OR a write into the old word
[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains are stitched after global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous resets, each through its own two-flop reset synchronizer, whose clk output resets the slices' ready flops one edge before the rest of the domain"

# apb handshake between apb_pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_apb_slave.acknowledge", "u_apb_slave.reset_state_delay[1]"]
reason = "request, acknowledge and the clk reset state each cross through a two-flop atc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_addr", "u_apb_slave.request_write", "u_apb_slave.request_wdata"]
reason = "held from the start of a request until its acknowledge is seen; clk reads them only while the synchronized request is up"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.response_rdata", "u_apb_slave.response_error"]
reason = "loaded with the access before the acknowledge rises; apb_pclk reads them only once the synchronized acknowledge is seen"

# inputs that the block does not read
[[allow]]
what = "unread_input"
names = [
  "apb_penable", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]",
  "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
  "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
  "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"
]
reason = "every APB transfer gets wait states, so PSEL alone marks it, and no register has a writable bit above bit 8"

[[allow]]
what = "unread_input"
names = [
  "ep_tcpl_data[11]", "ep_tcpl_data[18]", "ep_tcpl_data[19]", "ep_tcpl_data[20]", "ep_tcpl_data[21]",
  "ep_tcpl_data[22]", "ep_tcpl_data[23]", "ep_tcpl_data[24]", "ep_tcpl_data[25]", "ep_tcpl_data[26]",
  "ep_tcpl_data[27]", "ep_tcpl_data[28]", "ep_tcpl_data[29]", "ep_tcpl_data[30]", "ep_tcpl_data[31]",
  "ep_tcpl_data[76]", "ep_tcpl_data[77]", "ep_tcpl_data[78]", "ep_tcpl_data[79]", "ep_tcpl_data[80]",
  "ep_tcpl_data[81]", "ep_tcpl_data[82]", "ep_tcpl_data[83]", "ep_tcpl_data[84]", "ep_tcpl_data[85]",
  "ep_tcpl_data[86]", "ep_tcpl_data[87]", "ep_tcpl_data[88]", "ep_tcpl_data[89]", "ep_tcpl_data[90]",
  "ep_tcpl_data[91]", "ep_tcpl_data[92]", "ep_tcpl_data[93]", "ep_tcpl_data[94]", "ep_tcpl_data[95]",
  "ep_tcpl_data[96]", "ep_tcpl_data[97]", "ep_tcpl_data[98]", "ep_tcpl_data[99]", "ep_tcpl_data[100]",
  "ep_tcpl_data[101]", "ep_tcpl_data[102]", "ep_tcpl_data[103]", "ep_tcpl_data[104]", "ep_tcpl_data[105]",
  "ep_tcpl_data[106]", "ep_tcpl_data[107]", "ep_tcpl_data[108]", "ep_tcpl_data[109]", "ep_tcpl_data[110]",
  "ep_tcpl_data[111]", "ep_tcpl_data[112]", "ep_tcpl_data[113]", "ep_tcpl_data[114]", "ep_tcpl_data[115]",
  "ep_tcpl_data[116]", "ep_tcpl_data[117]", "ep_tcpl_data[118]", "ep_tcpl_data[119]", "ep_tcpl_data[120]",
  "ep_tcpl_data[121]", "ep_tcpl_data[122]", "ep_tcpl_data[123]", "ep_tcpl_data[124]", "ep_tcpl_data[125]",
  "ep_tcpl_data[126]", "ep_tcpl_data[127]", "ep_inv_data[5]", "ep_inv_data[6]", "ep_inv_data[7]",
  "ep_inv_data[31]", "ep_inv_data[84]", "ep_inv_data[85]", "ep_inv_data[86]", "ep_inv_data[87]",
  "ep_inv_data[88]", "ep_inv_data[89]", "ep_inv_data[90]", "ep_inv_data[91]", "ep_inv_data[92]",
  "ep_inv_data[93]", "ep_inv_data[94]", "ep_inv_data[95]", "ep_inv_data[96]", "ep_inv_data[97]",
  "ep_inv_data[98]", "ep_inv_data[99]", "ep_inv_data[100]", "ep_inv_data[101]", "ep_inv_data[102]",
  "ep_inv_data[103]", "ep_inv_data[104]", "ep_inv_data[105]", "ep_inv_data[106]", "ep_inv_data[107]",
  "ep_inv_data[108]", "ep_inv_data[109]", "ep_inv_data[110]", "ep_inv_data[111]", "ep_inv_data[112]",
  "ep_inv_data[113]", "ep_inv_data[114]", "ep_inv_data[115]", "ep_inv_data[116]", "ep_inv_data[117]",
  "ep_inv_data[118]", "ep_inv_data[119]", "ep_inv_data[120]", "ep_inv_data[121]", "ep_inv_data[122]",
  "ep_inv_data[123]", "ep_inv_data[124]", "ep_inv_data[125]", "ep_inv_data[126]", "ep_inv_data[127]"
]
reason = "reserved fields of the Translation Completion and Invalidate Request records, which the block ignores"
