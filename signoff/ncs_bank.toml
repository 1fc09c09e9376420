include = ["signoff/ncs_bank.limits.toml", "signoff/ncs_bank_budgets.toml"]
design = "designs/ncs_bank.json"

[files]
synth = "build/ncs_bank/1_synth.v"
odb = "build/ncs_bank/6_final.odb"
gds = "build/ncs_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ncs_bank_func.sdc", "constraints/bank_budgets_by_bit.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ncs_bank_shift.sdc", "constraints/bank_budgets_by_bit.sdc"]

# Power over the sustained workload only, as the bench marks it
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[extra_bench]]
top = "ncs_bank_tb"
files = ["tb/ncs_bank_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=traffic +seed=1", "+test=stall +seed=2", "+test=reset +seed=3"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
