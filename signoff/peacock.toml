include = ["signoff/peacock.limits.toml", "signoff/peacock_power.toml"]
design = "$build/bench/design.json"
patience = 3

# the build folder, which make passes on
[vars]
build = "build/peacock"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/peacock.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/peacock.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/tech/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/tech/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# the tester's share of the 40 ns shift period, with 1 ns of hold on scan_in
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [0.0, 10.0]

# not sampled in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [1.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the SRAM views limit the address and mask pins to 0.04 ns, which no cell meets; the layout repairs them against that limit from a register or buffer beside each pin, they are held here to the SDC's transition limit, and the miss is listed with the worst slew of each bus"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are word aligned, and bits 1:0 are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched into eight chains after the first placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_eth_n", "rst_reg_n"]
modes = ["func"]
reason = "each port reset is released through a two-stage synchronizer in its own domain and sampled by the two-stage peer views of the other domains"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_eth_n", "rst_reg_n"]
modes = ["shift"]
reason = "in scan mode each reset synchronizer passes its port straight through, so that the tester holds reset"

[[crossing]]
scheme = "synchroniser"
from = ["g_link[*].u_release.slot_freed_toggle", "g_link[*].u_release.data_freed_toggle", "u_demapper.g_link[*].u_link.data_filled_toggle", "u_demapper.g_link[*].u_link.reacquire_toggle", "u_demapper.g_link[*].u_link.slot_filled_toggle", "u_demapper.g_link[*].u_link.u_position.acknowledge", "u_demapper.g_link[*].u_link.u_position.request", "u_mapper.filled", "u_mapper.u_stream.slot_freed_toggle", "u_reg_port.u_core_request.acknowledge", "u_reg_port.u_core_request.request", "u_reg_port.u_core_response.acknowledge", "u_reg_port.u_core_response.request", "u_reg_port.u_eth_request.acknowledge", "u_reg_port.u_eth_request.request", "u_reg_port.u_eth_response.acknowledge", "u_reg_port.u_eth_response.request", "u_time_base.request_toggle", "u_time_base.u_snapshot.acknowledge", "u_time_base.u_snapshot.request"]
reason = "queue entry and data slot ownership toggles, the reacquire toggle, the snapshot request and the handshake requests and acknowledges each enter a two-stage synchronizer of the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_time_base.u_snapshot.held", "u_reg_port.u_eth_response.held", "u_reg_port.u_eth_request.held", "u_reg_port.u_core_response.held", "u_reg_port.u_core_request.held", "u_demapper.g_link[*].u_link.u_position.held"]
reason = "handshake data is held from the request until the acknowledge returns and is loaded in the receiving domain only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_mapper.g_slot[*].held"]
reason = "egress slot metadata is written before the slot's filled toggle and held until the freed toggle returns, and the egress stream reads it only after the synchronized filled flag"

[[crossing]]
scheme = "qualified"
from = ["u_demapper.g_link[*].u_link.g_slot[*].g_used.meta_bank"]
reason = "jitter slot metadata is held stable while the release owns the slot, and the release reads it only after the slot's synchronized filled flag"

# power in the workload, 10 % below release 1.1's 162.3 mW
[[goal]]
figure = "power_mw"
max = 146.0

# cell area, 10 % below release 1.1's 802,654 um2
[[goal]]
figure = "cell_area_um2"
max = 722000
