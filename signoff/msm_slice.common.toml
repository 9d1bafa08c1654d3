[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# FUNCTIONAL CLOCKS, CORE RESET AND SCAN PORTS
# The test modes time these ports under the specification's own entry. In the functional mode the clocks and the
# asynchronous core reset need only their drivers, and the scan ports keep their test budgets behind false paths.
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "hclk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters through the two-flop synchroniser u_sync_reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode takes the core reset straight from the pin so that the tester controls it, and the pin is then timed as a 2.0 ns input"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.start_req_reg"]
reason = "the start request level of the four-phase handshake, synchronised by u_job_ctrl.u_sync_start"

[[crossing]]
scheme = "synchroniser"
from = ["u_job_ctrl.start_ack_reg", "u_job_ctrl.core_active_reg", "u_job_ctrl.core_in_reset_reg"]
reason = "acknowledge, active and reset levels of the core, each synchronised into hclk by its own u_sync_* instance in u_ahb_regs; in a core reset the acknowledge and active levels fall a core cycle after the reset level rises, and the three paths are bounded to half a core period, so for every resolution of the first stages the fabric side sees CORE_RESET no later than BUSY falls"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.num_scalars*"]
reason = "SCALARS is held while BUSY is set, and the core copies it only when the synchronised start request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_job_ctrl.update_count*", "u_job_ctrl.run_cycles*", "u_job_ctrl.err_adder_reg", "u_ingest.err_point_tlast_reg", "u_ingest.err_scalar_tlast_reg"]
reason = "the core changes the counters and error bits only when it takes a start and while the job runs, both while the fabric side holds BUSY, and keeps them through a core reset; the read data takes them only while BUSY, formed from the start request and the synchronised acknowledge and active levels, is clear and no core reset has been seen since the last accepted START"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis maps every flop but the synchronisers to SDFHx1 with SE on scan_en, and the chains are stitched to scan_in and scan_out after placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hsize", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave decodes word addresses, treats NONSEQ and SEQ alike, acts on whole words whatever the size, and SCALARS holds 24 bits"
