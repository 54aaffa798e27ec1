# Top level bod_top, with four copies of the hardened partition bod_chan

include = "signoff/bod_top.limits.toml"
design = "design.json"

# The partition's views as the flow writes them; -D chan_views=... points
# an early run at others.
[vars]
chan_views = "build/bod_chan/results/asap7/bod_chan/base"

[files]
synth = "build/bod_top/out/synth.v"
odb = "build/bod_top/out/final.odb"
gds = "build/bod_top/out/final.gds"

# Modes, F first as the main one
[[mode]]
name = "func_f"
sdc = ["constraints/bod_top_func_f.sdc"]

[[mode]]
name = "func_s"
sdc = ["constraints/bod_top_func_s.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bod_top_shift.sdc"]

# The DFI registers' clocks, generated on each partition's lane_clk_io from
# the lane set point or scan_clk in use
[[timing.clock]]
name = ["lane*_clk_io"]
modes = ["func_f"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["lane*_clk_io"]
modes = ["func_s"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["lane*_clk_io"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan_clk is defined in F and S too, though stopped, because each
# partition's abstract has it as a clock pin.
[[timing.clock]]
name = ["scan_clk"]
modes = ["func_f", "func_s"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# freq_ack leaves on the north edge with the host outputs.
[[timing.port]]
name = ["freq_ack"]
modes = ["func_f", "func_s"]
output_pct = [0.0, 50.0]

# Macros
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "bod_chan"
lef = "$chan_views/bod_chan.lef"
gds = "build/bod_chan/out/final.gds"
lib = { slow = "$chan_views/bod_chan_slow.lib", typical = "$chan_views/bod_chan_typ.lib", fast = "$chan_views/bod_chan_fast.lib" }

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["freq_req", "freq_sel"]
reason = "frequency-change request and target from the host, held until freq_ack, each through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_freq.sel"]
to = ["u_clk_mux.u_mux.enable_f[0]", "u_clk_mux.u_mux.enable_s[0]"]
gated_by = ["u_clk_mux.u_mux.enable_f[1]", "u_clk_mux.u_mux.enable_s[1]"]
reason = "select of the core mux, behind the mux itself, into both enable synchronizers, each gated by the other branch's synchronized enable"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_mux.u_mux.enable_f[1]", "u_clk_mux.u_mux.enable_s[1]"]
to = ["u_clk_mux.u_mux.enable_f[0]", "u_clk_mux.u_mux.enable_s[0]"]
gated_by = ["u_freq.sel"]
reason = "cross-coupled enables of the core mux, each branch waiting for the other's synchronized enable to read off; the select gates both"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_mux.u_mux.enable_s[1]"]
to = ["u_clk_mux.u_sel_sync.meta"]
reason = "set point that the core mux passes, a level reported to the core domain"

# The partitions' lane pins take every clock of their lane mux in the views,
# which holds all branches, so the search sees their paths to the DFI
# registers as crossings. The scan outputs reach their ports through
# repeaters, and are not seen.
[[crossing]]
scheme = "other"
from = ["u_chan*.lane_cmd_valid", "u_chan*.lane_cmd", "u_chan*.lane_wrdata_en", "u_chan*.lane_wrdata",
        "u_dfi*.lane_rddata_valid", "u_dfi*.lane_rddata"]
reason = "no crossing: the DFI registers run on the partition's own lane tree through lane_clk_io, and each mode times these paths against one lane clock"

[[crossing]]
scheme = "other"
from = ["lane*_rst_n"]
to = ["u_chan*.lane_rst_n"]
reason = "asynchronous lane reset, synchronized inside its partition, whose own crossing check holds the reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asynchronous core reset, asserted at once and released through a two-flop synchronizer; it also holds the core mux on core_clk_f"

# Scan is inserted after floorplanning and stitched after global placement.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplanning and stitched by location after global placement"

# Readback flags that the configuration holds low
[[allow]]
what = "constant_output"
names = ["host_a_rd_tag[17]", "host_b_rd_tag[17]", "host_b_rd_tag[8]"]
reason = "bit 8 of a rank's tag flags a readback; readbacks use only rank 0's slot of subchannel A, so rank 1's flag (bit 17) of both subchannels and subchannel B's rank 0 flag are zero by design"
