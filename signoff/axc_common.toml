[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/axc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/axc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after global placement"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# The specification's IR-drop target takes 1.5 mW for each active SRAM. All sixteen are counted as
# active, which is more than the workload gives (the capture writes one pair at a time).
macro_mw.fakeram_256x64 = 1.5

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin enters reset synchronizers with asynchronous assertion in both clock domains"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode both reset pins still enter their reset synchronizers with asynchronous assertion, and with scan_en free in shift the synchronizers' functional inputs are timed there as well"

[[crossing]]
scheme = "synchroniser"
from = ["ring_slave.cross_request", "csr.cross_acknowledge"]
reason = "request and acknowledge levels of the ring handshake, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["ring_slave.cross_write", "ring_slave.cross_address", "ring_slave.cross_wdata", "csr.cross_error", "csr.cross_rdata"]
reason = "held request and response words, read only after the synchronized request or acknowledge level"


[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "two lockup latches where chain 7 enters and leaves the ring-side flops, so that shift holds across the two clock trees"
