include = "signoff/ormer_vmu.limits.toml"
design = "designs/ormer_vmu.json"

# Timing views of the hardened partitions. An early run before the partitions
# are laid out sets these empty with -D, and their paths are then not judged.
[vars]
bank_slow = "build/vmu_bank/vmu_bank_SS.lib"
bank_typical = "build/vmu_bank/vmu_bank_TT.lib"
bank_fast = "build/vmu_bank/vmu_bank_FF.lib"
access_slow = "build/vmu_access/vmu_access_SS.lib"
access_typical = "build/vmu_access/vmu_access_TT.lib"
access_fast = "build/vmu_access/vmu_access_FF.lib"

[files]
synth = "build/syn/ormer_vmu/synth.v"
def = "build/ormer_vmu/final.def"
gds = "build/ormer_vmu/final.gds"

# Supply enters at the bump sites, which the power grid stage lists
[power]
sources.VDD = [
  ["M9", 6.540, 16.500],
  ["M9", 6.540, 66.500],
  ["M9", 6.540, 116.500],
  ["M9", 6.540, 166.500],
  ["M9", 56.540, 16.500],
  ["M9", 56.540, 66.500],
  ["M9", 56.540, 116.500],
  ["M9", 56.540, 166.500],
  ["M9", 106.540, 16.500],
  ["M9", 106.540, 66.500],
  ["M9", 106.540, 116.500],
  ["M9", 106.540, 166.500],
  ["M9", 156.540, 16.500],
  ["M9", 156.540, 66.500],
  ["M9", 156.540, 116.500],
  ["M9", 156.540, 166.500],
  ["M9", 206.540, 16.500],
  ["M9", 206.540, 66.500],
  ["M9", 206.540, 116.500],
  ["M9", 206.540, 166.500],
  ["M9", 256.540, 16.500],
  ["M9", 256.540, 66.500],
  ["M9", 256.540, 116.500],
  ["M9", 256.540, 166.500],
  ["M9", 306.540, 16.500],
  ["M9", 306.540, 66.500],
  ["M9", 306.540, 116.500],
  ["M9", 306.540, 166.500],
  ["M9", 356.540, 16.500],
  ["M9", 356.540, 66.500],
  ["M9", 356.540, 116.500],
  ["M9", 356.540, 166.500],
  ["M9", 406.540, 16.500],
  ["M9", 406.540, 66.500],
  ["M9", 406.540, 116.500],
  ["M9", 406.540, 166.500],
]
sources.VSS = [
  ["M9", 9.740, 41.500],
  ["M9", 9.740, 91.500],
  ["M9", 9.740, 141.500],
  ["M9", 9.740, 191.500],
  ["M9", 59.740, 41.500],
  ["M9", 59.740, 91.500],
  ["M9", 59.740, 141.500],
  ["M9", 59.740, 191.500],
  ["M9", 109.740, 41.500],
  ["M9", 109.740, 91.500],
  ["M9", 109.740, 141.500],
  ["M9", 109.740, 191.500],
  ["M9", 159.740, 41.500],
  ["M9", 159.740, 91.500],
  ["M9", 159.740, 141.500],
  ["M9", 159.740, 191.500],
  ["M9", 209.740, 41.500],
  ["M9", 209.740, 91.500],
  ["M9", 209.740, 141.500],
  ["M9", 209.740, 191.500],
  ["M9", 259.740, 41.500],
  ["M9", 259.740, 91.500],
  ["M9", 259.740, 141.500],
  ["M9", 259.740, 191.500],
  ["M9", 309.740, 41.500],
  ["M9", 309.740, 91.500],
  ["M9", 309.740, 141.500],
  ["M9", 309.740, 191.500],
  ["M9", 359.740, 41.500],
  ["M9", 359.740, 91.500],
  ["M9", 359.740, 141.500],
  ["M9", 359.740, 191.500],
  ["M9", 409.740, 41.500],
  ["M9", 409.740, 91.500],
  ["M9", 409.740, 141.500],
  ["M9", 409.740, 191.500],
]

[[mode]]
name = "func"
sdc = ["constraints/ormer_vmu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ormer_vmu.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 15]
output_pct = [0, 40]

# Hardened partitions
[[macro]]
name = "vmu_bank"
lef = "build/vmu_bank/vmu_bank.lef"
gds = "build/vmu_bank/final.gds"
lib = { slow = "$bank_slow", typical = "$bank_typical", fast = "$bank_fast" }

[[macro]]
name = "vmu_access"
lef = "build/vmu_access/vmu_access.lef"
gds = "build/vmu_access/final.gds"
lib = { slow = "$access_slow", typical = "$access_typical", fast = "$access_fast" }

# Memories inside the banks
[[macro]]
name = "fakeram7_64x21"
model = ["sim/fakeram7_64x21.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken in by its own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in shift every flop takes its scan input, so the reset synchronizers only pass the chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_port.access_request", "u_registers.access_acknowledge"]
reason = "four-phase request and acknowledge of the APB register access, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_port.access_write", "u_apb_port.access_address", "u_apb_port.access_write_data"]
reason = "held by the APB side while the request is high, and taken in the clk domain only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.access_read_data", "u_registers.access_error"]
reason = "held by the clk side while the acknowledge is high, and taken by the APB side only after the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top chains join the partition chains with the top's own flops after global placement"
