# Guaviare-TNR sign-off settings shared by the release and its ECOs

[[mode]]
name = "func"
sdc = ["constraints/tnr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tnr_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Port budgets of the project's own ports
[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.27]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.27]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

# Keep the functional budgets of the data ports in shift mode
[[timing.port]]
name = ["cam_*", "crd_*"]
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["pix_*"]
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = ["axr_*", "axw_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis and the chains are stitched after placement; scan_en holds them in function"

[[allow]]
what = "constant_output"
names = ["axr_arlen", "axr_arsize", "axr_arburst", "axw_awlen", "axw_awsize", "axw_awburst"]
reason = "every burst is four beats of 16 bytes, INCR"

[[allow]]
what = "constant_output"
names = ["axr_araddr[0]", "axr_araddr[1]", "axr_araddr[2]", "axr_araddr[3]", "axr_araddr[4]", "axr_araddr[5]",
         "axw_awaddr[0]", "axw_awaddr[1]", "axw_awaddr[2]", "axw_awaddr[3]", "axw_awaddr[4]", "axw_awaddr[5]"]
reason = "every burst starts on a 64-byte boundary, since bases and pitches are multiples of 64 bytes"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "axr_rlast", "axr_rresp[0]", "axw_bresp[0]"]
reason = "accesses are word aligned; read beats are counted; only bit 1 of a response marks an error, EXOKAY counting as OKAY"

# Clock-domain crossings between clk_apb and clk_core
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["core_reset.sync_stage"]
modes = ["func"]
reason = "assertion and release each pass two flops on the domain's clock (tnr_reset_sync); test_mode bypasses it in the shift mode"

[[crossing]]
scheme = "reset"
from = ["rst_apb_n"]
to = ["apb_reset.sync_stage"]
modes = ["func"]
reason = "assertion and release each pass two flops on the domain's clock (tnr_reset_sync); test_mode bypasses it in the shift mode"

[[crossing]]
scheme = "synchroniser"
from = ["apb_slave.request", "apb_core.acknowledge", "apb_core.alive"]
reason = "four-phase request and acknowledge levels of the APB access, and the core's out-of-reset flag, each into two flops"

[[crossing]]
scheme = "qualified"
from = ["apb_slave.request_address", "apb_slave.request_wdata", "apb_slave.request_write"]
reason = "held stable by the APB side while the request is high; the core uses them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["apb_core.response_rdata", "apb_core.response_error"]
reason = "written on the edge that raises the acknowledge and held until the next access; the APB side takes them once the synchronized acknowledge is high"
