# Second revision of the collision resolver, with the east strip given to the demodulator bank.
include = ["signoff/collision_resolver.limits.toml", "signoff/supply_feeds_narrow.toml"]
name = "collision_resolver_narrow"
design = "design.json"
# Tool time-outs doubled for a 3.3 mm2 die with eight macros
patience = 2

[files]
synth = "build/flow/synth/collision_resolver.v"
def = "build/flow/narrow/6_eco.def"
gds = "build/flow/narrow/collision_resolver.gds"

[frozen]
start = "build/flow/synth/collision_resolver.v"
keep = ["logic"]
except = ["*$_DFF*", "scan_out*"]
reason = "the narrow revision is built from the first revision's synthesized netlist, which stays frozen. As in the first revision, every flop becomes its scan flop at the floorplan and the chains, which drive scan_out, are stitched after placement; equiv proves the netlist equal to the synthesized one with scan_en held at 0"

# Narrow outline: 48.0% of the netlist at freeze, 2,224.10 by 1,444.32 um (3,212,312 um2)
[[goal]]
figure = "die_area_um2"
max = 3212400

# Goals of release 2.0, written before its first layout run: power at most 90.0 mW with the
# macros at most 35.0 mW, and clock power and skew no higher than release 1.2's in this outline
# (run S26). Setup at ss must keep 0.15 ns after power recovery.
[[goal]]
figure = "power_mw"
max = 90.0

[[goal]]
figure = "macro_power_mw"
max = 35.0

[[goal]]
figure = "clock_power_mw"
max = 13.38

[[goal]]
figure = "clock_skew_ns"
max = 0.340

[[goal]]
figure = "setup_slack_ns"
min = 0.15

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Our own behavioural models: the kit's models print every access and carry arbitrary delays.
# The LEFs are the layout's copies, whose inputs have a gate area, so that the antenna rules judge
# the nets into the macros.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# SRAM address and mask pins
[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAM views ask for 0.04 ns at the address and mask pins, which no standard cell drives (a buf_8 beside a pin gives about 0.06 ns at ss); no timer takes a limit on one pin, so sign-off holds them to the constraints' 0.75 ns, and make sram-slew holds every SRAM input but the clocks to 0.1 ns at every corner and mode"


# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL holds scan_out low"

# Reserved descriptor bits
[[allow]]
what = "unread_input"
names = ["demod_desc_tdata[29]", "demod_desc_tdata[30]", "demod_desc_tdata[31]"]
reason = "descriptor bits 31 to 29 are reserved, sent as 0 and ignored (the interface specification, section Descriptor)"

# Resets
# In scan shift, test_mode takes both resets past their synchronizers, so that mode has an entry
# of its own.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "cap_rst_n"]
modes = ["shift"]
reason = "test_mode takes both resets past their synchronizers in scan shift"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["cap_rst_n"]
modes = ["func"]
reason = "asynchronous capture reset into its synchronizer"
