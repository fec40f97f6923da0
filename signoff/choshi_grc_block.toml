# seven-layer technology derived at build time, then the cells
[platform]
lef = [
  "build/tech/asap7_tech_7layer.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# typical view only
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop reset synchronizer of its domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets steady while it shifts"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request"]
reason = "four-phase request from the fabric domain into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.acknowledge"]
reason = "four-phase acknowledge from the core into the fabric domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage_last"]
reason = "the core's internal reset state, read by the fabric side to answer with ERROR"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_address", "u_ahb_slave.request_write", "u_ahb_slave.request_data"]
reason = "held while the request stands, and read by the core only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.response_data"]
reason = "held while the acknowledge stands, and loaded by the fabric side only behind the synchronized acknowledge"

# register port fields that this slave does not decode
[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[31]", "ahb_haddr[30]", "ahb_haddr[29]", "ahb_haddr[28]", "ahb_haddr[27]", "ahb_haddr[26]", "ahb_haddr[25]", "ahb_haddr[24]",
  "ahb_haddr[23]", "ahb_haddr[22]", "ahb_haddr[21]", "ahb_haddr[20]", "ahb_haddr[19]", "ahb_haddr[18]", "ahb_haddr[17]", "ahb_haddr[16]",
  "ahb_haddr[15]", "ahb_haddr[14]", "ahb_haddr[13]", "ahb_haddr[12]", "ahb_haddr[11]", "ahb_haddr[10]", "ahb_haddr[9]", "ahb_haddr[8]",
  "ahb_haddr[1]", "ahb_haddr[0]", "ahb_htrans[0]", "ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_hwdata[31]", "ahb_hwdata[30]",
  "ahb_hwdata[29]", "ahb_hwdata[28]", "ahb_hwdata[27]", "ahb_hwdata[26]", "ahb_hwdata[25]", "ahb_hwdata[24]", "ahb_hwdata[23]", "ahb_hwdata[22]",
  "ahb_hwdata[21]", "ahb_hwdata[20]", "ahb_hwdata[19]", "ahb_hwdata[18]", "ahb_hwdata[17]", "ahb_hwdata[16]", "ahb_hwdata[15]", "ahb_hwdata[14]",
  "ahb_hwdata[13]", "ahb_hwdata[12]", "ahb_hwdata[11]", "ahb_hwdata[10]", "ahb_hwdata[9]", "ahb_hwdata[8]", "ahb_hwdata[7]", "ahb_hwdata[6]",
]
reason = "the slave decodes only HADDR[7:2] and HTRANS[1], writes the low six bits of HWDATA that the registers hold, and takes every size, burst and protection alike"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after the floorplan"
