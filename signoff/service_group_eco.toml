include = "signoff/service_group.limits.toml"
design = "build/eco/src/designs/service_group.json"

[files]
synth = "build/eco/service_group/1_synth.v"
def = "build/eco/build/service_group/6_final.def"
gds = "build/eco/build/service_group/6_final.gds"

# Release 1.2 is an ECO on release 1.1's routed partition: no cell of the release moves, the
# pins, their order and the outline stay, and the clock tree changes only by the new registers,
# their clock gate and its buffer.
[frozen]
start = "build/service_group/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Excepted: the new registers of the offset, its pipeline and the ring stop's decode, with
# their clock gate and its buffer, which join the clock tree; and the 242 cells of release 1.1
# that the ECO stage removed because nothing read them once the registers took their new logic
# (the stage lists each in reports/eco_removed.tsv): the ring stop's read select for its read
# data and its legality decode, the repeaters of the count into the residence,
# and the hold buffers of the scan links that the new registers cut.
except = [
    "u_ring.offset_*", "u_ring.u_gate_offset*", "u_egress.u_pcr.time_ahead*", "u_egress.u_pcr.low_*",
    "u_egress.u_pcr.middle_*", "u_egress.u_pcr.high_count*",
    "_23023_", "_23083_", "_23086_", "_23094_", "_23144_", "_23148_", "_23676_", "_24030_",
    "_24054_", "_24056_", "_24058_", "_24059_", "_24066_", "_24073_", "_24074_", "_24078_",
    "_24079_", "_24080_", "_24093_", "_24104_", "_24110_", "_24111_", "_24114_", "_24126_",
    "_24127_", "_24132_", "_24133_", "_24134_", "_24135_", "_24202_", "_24203_", "_24204_",
    "_24214_", "_24215_", "_24236_", "_24237_", "_24238_", "_24239_", "_24240_", "_24273_",
    "_24274_", "_24276_", "_24277_", "_24278_", "_24281_", "_24282_", "_24288_", "_24319_",
    "_24320_", "_24321_", "_24322_", "_24323_", "_24324_", "_24346_", "_24347_", "_24348_",
    "_24420_", "_24489_", "_24491_", "_24563_", "_24565_", "_24615_", "_24616_", "_24650_",
    "_24651_", "_24662_", "_24666_", "_24667_", "_24668_", "_24699_", "_24714_", "_24715_",
    "_24716_", "_24762_", "_24763_", "_24764_", "_24765_", "_24811_", "_24812_", "_24813_",
    "_24814_", "_24850_", "_24853_", "_24854_", "_24860_", "_24862_", "_24863_", "_24864_",
    "_24910_", "_24912_", "_24913_", "_24914_", "_24925_", "_24926_", "_24938_", "_24959_",
    "_24961_", "_24962_", "_24963_", "_24964_", "_25014_", "_25015_", "_25026_", "_25029_",
    "_25030_", "_25036_", "_25052_", "_25053_", "_25054_", "_25090_", "_25091_", "_25094_",
    "_25134_", "_25144_", "_25169_", "_25171_", "_25172_", "_25173_", "_25211_", "_25213_",
    "_25230_", "_25232_", "_25234_", "_25235_", "_25236_", "_25239_", "_25240_", "_25246_",
    "_25251_", "_25252_", "_25253_", "_25289_", "_25290_", "_25291_", "_25292_", "_25329_",
    "_25331_", "_25333_", "_25334_", "_25336_", "_25348_", "_25349_", "_25351_", "_25366_",
    "_25367_", "_25368_", "_25369_", "_25370_", "_25371_", "_25383_", "_25384_", "_25386_",
    "_25400_", "_25403_", "_25405_", "_25420_", "_25421_", "_25437_", "_25438_", "_25440_",
    "_25451_", "_25456_", "_25457_", "_25472_", "_25473_", "_27746_", "_27748_", "_27756_",
    "_27757_", "_27759_", "_27761_", "_27763_", "_27765_", "_27766_", "_27773_", "_27774_",
    "hold4027", "hold4046", "load_slew2043", "rebuffer1115", "rebuffer1120", "rebuffer1122",
    "rebuffer1123", "rebuffer1830", "rebuffer1831", "rebuffer1836", "rebuffer1991",
    "rebuffer1992", "rebuffer2035", "rebuffer2075", "rebuffer2076", "rebuffer2077",
    "rebuffer2078", "rebuffer2079", "rebuffer2081", "rebuffer2082", "rebuffer2083",
    "rebuffer2084", "rebuffer2085", "rebuffer2086", "rebuffer2140", "rebuffer2162",
    "rebuffer2613", "rebuffer2812", "rebuffer2818", "rebuffer2819", "rebuffer2852",
    "rebuffer381", "rebuffer385", "rebuffer441", "rebuffer489", "rebuffer494", "rebuffer495",
    "rebuffer498", "rebuffer499", "rebuffer509", "rebuffer510", "rebuffer511", "rebuffer513",
    "rebuffer514", "rebuffer515", "rebuffer518", "rebuffer519", "rebuffer522", "rebuffer523",
    "rebuffer524", "rebuffer525", "rebuffer527", "rebuffer528", "rebuffer529", "rebuffer530",
    "remap2951", "remap2952", "remap3001", "remap3009", "remap3028", "remap3029", "remap3030",
    "remap3031", "remap3032", "remap3108", "remap3109"
]
reason = "release 1.2 adds PCR_OFFSET by an ECO on release 1.1's routed partition"

# The ECO's own targets: no base cell moves or changes size, and the cells added stay within
# the estimate from the cone analysis before layout (485), with room for hold and slew buffers.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/service_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/service_group.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/models/fakeram_256x128.sv"]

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
