include = ["signoff/pcd_slice.limits.toml", "signoff/pcd_slice.feeds.toml"]
related_clocks = [["tck", "tck_core"]]
design = "designs/pcd_slice.json"

[files]
synth = "build/pcd_slice/synth.v"
def = "build/pcd_slice/6_final.def"
gds = "build/pcd_slice/pcd_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcd_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcd_slice/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pcd_slice/mbist.sdc"]

# Every port is driven by a BUFx4 and loads 4 fF, as the SDC says.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Port budgets of the slice. The top registers each of its own ports next to its pin, and the slice
# registers every decoder input and output at its port edge, so what lies outside the slice is the top's
# spine: the clock-to-output of a top register and a buffered wire to the farthest slice. The longest run
# is about 700 um (the spine's west end to the port edge of the east slice, and the east edge to the west
# slice for the lanes). Buffered on M4 and M6 at the slow corner such a wire takes about 63 ps per 100 um,
# so 440 ps, and with about 55 ps of clock-to-output and the 5% late derate the outside part is 520 ps, or
# 63% of the 833 ps period. The budget is 65% both ways, which leaves 290 ps inside the slice, less 25 ps of
# uncertainty, for the wire from the pin to its boundary register and that register's setup. Outside shift
# the scan ports carry the chains' end registers and get the same budget.
[[timing.port]]
name = ["in_*", "rst_n", "sym_credit", "ret_*", "credit*", "sym_valid", "sym_data*", "scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_pct = [0, 65]
output_pct = [0, 65]

# The test ports come from the TAP's registers and the next slice's wrapper port over at most the die's
# width, about 0.5 ns or 5% of tck. Their budget is 25% each way, so that the path from selectwir through the
# wrapper's output mux to wso keeps half the tck period. In shift every port is on tck with that budget.
[[timing.port]]
name = ["wrstn", "selectwir", "shiftwr", "capturewr", "updatewr", "wsi", "wso", "serial_scan"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = ["in_*", "rst_n", "sym_credit", "ret_*", "credit*", "sym_valid", "sym_data*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "wso"]
stage = "layout"
reason = "muxed-D flops are swapped in after the floorplan and stitched into two chains after global placement; wso carries the second chain under the serial scan instruction"

[[crossing]]
scheme = "synchroniser"
from = ["u_wsp.request_q"]
reason = "the memory BIST start request from the wrck domain, held until the core has seen it"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done_q"]
reason = "memory BIST done, a level that falls only when a run starts or when rst_n and the wrapper reset are asserted together, so it stays high over either reset alone"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.active_q"]
reason = "the controller's run state since the last core reset, with which the wrapper port ignores an update that cannot start a run and finds a run in progress again after its own reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_wsp.live_q"]
reason = "the wrapper port out of reset, which the controller needs to clear its result only when both resets are asserted together, as at power-up"

[[crossing]]
scheme = "synchroniser"
from = ["rst_q"]
reason = "the slice's core reset, seen by the wrapper port to set the aborted bit"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_q"]
reason = "the fail bits are taken into the wrapper's copy only on a rising edge of the synchronized done; the controller writes them only in the cycle in which done rises and clears them only together with done, when rst_n and the wrapper reset are asserted together, so they have been settled for a tck cycle or more whenever they are taken, whatever the moment of a core reset"

# the specification's tck as the top's clock mux passes it to the core clock pin in shift, held to the
# limits of tck
[[timing.clock]]
name = "tck_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]
