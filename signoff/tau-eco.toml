include = ["signoff/tau-eco.limits.toml", "signoff/tau.limits.toml", "signoff/ir_feed.toml"]
name = "tau-eco"
design = "design.json"
patience = 2

[files]
synth = "build/flow/synth/tau_top.v"
def = "build/eco/tau_top.def"
gds = "build/eco/tau_top.gds"

# LATE CHANGE
# The tau bus moves to the north edge on the routed base layout. Its output buffers move with it, and
# repair may add and resize cells on the moved nets, within 3% of the standard cells.
[frozen]
start = "build/flow/final/tau_top.def"
keep = ["logic", "clock_tree", "placement", "pins", "outline"]
# The base layout's buffers output4974 to output5104 drive the 131 tau pins and no other port.
except = [
  "tau_*",
  "output4974", "output4975", "output4976", "output4977", "output4978", "output4979", "output4980",
  "output4981", "output4982", "output4983", "output4984", "output4985", "output4986", "output4987",
  "output4988", "output4989", "output4990", "output4991", "output4992", "output4993", "output4994",
  "output4995", "output4996", "output4997", "output4998", "output4999", "output5000", "output5001",
  "output5002", "output5003", "output5004", "output5005", "output5006", "output5007", "output5008",
  "output5009", "output5010", "output5011", "output5012", "output5013", "output5014", "output5015",
  "output5016", "output5017", "output5018", "output5019", "output5020", "output5021", "output5022",
  "output5023", "output5024", "output5025", "output5026", "output5027", "output5028", "output5029",
  "output5030", "output5031", "output5032", "output5033", "output5034", "output5035", "output5036",
  "output5037", "output5038", "output5039", "output5040", "output5041", "output5042", "output5043",
  "output5044", "output5045", "output5046", "output5047", "output5048", "output5049", "output5050",
  "output5051", "output5052", "output5053", "output5054", "output5055", "output5056", "output5057",
  "output5058", "output5059", "output5060", "output5061", "output5062", "output5063", "output5064",
  "output5065", "output5066", "output5067", "output5068", "output5069", "output5070", "output5071",
  "output5072", "output5073", "output5074", "output5075", "output5076", "output5077", "output5078",
  "output5079", "output5080", "output5081", "output5082", "output5083", "output5084", "output5085",
  "output5086", "output5087", "output5088", "output5089", "output5090", "output5091", "output5092",
  "output5093", "output5094", "output5095", "output5096", "output5097", "output5098", "output5099",
  "output5100", "output5101", "output5102", "output5103", "output5104",
]
reason = "the tau bus pins and the output buffer under each of them move to the north edge"

[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_resized + cells_moved) / placed_cells"
max = 0.03

# MODES
[[mode]]
name = "func"
sdc = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "the lockup latch between the register-domain flops and the core flops of chain 0"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_port.req_level_q*"]
reason = "request level of the register port into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.busy_q*", "u_config.done_q*"]
reason = "busy and done levels of the core back to the register port"

[[crossing]]
scheme = "qualified"
from = ["u_port.held_*", "u_config.read_data_q*"]
reason = "address, data and direction held while the request is up, read data held while done is up"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through the reset synchronisers"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset pins bypass the synchronisers and drive the flops directly"
