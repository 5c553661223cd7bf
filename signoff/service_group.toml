include = "signoff/service_group.limits.toml"
design = "designs/service_group.json"

[files]
synth = "build/service_group/1_synth.v"
def = "build/service_group/6_final.def"
gds = "build/service_group/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/service_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/service_group.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The bus register, its time step and the ring's input register are clocked 30 ps ahead of the
# registers' mean at FF (up to 65 ps at SS), so that their inputs' hold needs fewer buffers
# (Froghopper-TSR plan, Clock schedule). The master time registers capture the bus too, but
# they sit behind clock gates that keep them at the mean, so the rule still holds them.
[[timing.offset]]
name = ["u_bus.beat_*", "u_bus.time_step*", "u_ring.in_q*"]
reason = "bus and ring capture registers clocked ahead of the mean by plan, for input hold"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["bus_valid", "bus_sop", "bus_eop", "bus_abort", "bus_data*", "bus_hash*", "bus_time*"]
input_ns = [0.0, 0.240]

[[timing.port]]
name = ["bus_ready"]
output_ns = [0.015, 0.520]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.010, 0.210]

[[timing.port]]
name = ["ring_in_flit*"]
input_ns = [0.010, 0.600]

[[timing.port]]
name = ["ring_out_flit*"]
output_ns = [0.015, 0.420]

[[timing.port]]
name = ["eg_valid", "eg_sop", "eg_eop", "eg_channel*", "eg_data*"]
output_ns = [0.015, 0.780]

[[timing.port]]
name = ["eg_ready"]
input_ns = [-0.035, 0.560]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.070, 0.400]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [-0.015, 0.680]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.700]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.500]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.500]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# PLANTED FAULTS
[[fault]]
patch = "tests/cases/pcr_offset_not_added.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/cases/pcr_offset_high_byte_dropped.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/cases/pcr_offset_no_core_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/cases/pcr_offset_axi_reset.patch"
fails = "bench:run/test=axi_reset"

[[fault]]
patch = "tests/cases/pcr_offset_read_zero.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/cases/pcr_offset_one_packet_late.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/cases/bench_offset_release_late.patch"
fails = "bench:run/test=pcr"

[[fault]]
patch = "tests/cases/null_compare_without_bit_12.patch"
fails = "bench:run/test=table,null_packets"

[[fault]]
patch = "tests/cases/null_counted_in_drop_miss.patch"
fails = "bench:run/test=table,null_packets"

[[fault]]
patch = "tests/cases/null_updates_entry.patch"
fails = "bench:run/test=table,null_packets"
