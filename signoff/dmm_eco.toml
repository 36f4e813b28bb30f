include = ["signoff/dmm.limits.toml", "signoff/dmm_common.toml"]
design = "eco/design.json"

# Release 1.2: the metal-only ECO on the base's routed database, with the patched RTL synthesized
# afresh for equivalence (make eco_synth)
[files]
synth = "build/eco/synth/1_2_yosys.v"
odb = "build/eco/pnr/final.odb"
gds = "build/eco/pnr/final.gds"

# The base layers, ports, pins and outline are the base's. The change moves wires and vias alone,
# on M1 to M6 (spare pins are reached from M1, and one new net climbed to M6); M7 and above, with the
# power grid on M8 and M9, are held as they were. The used spare flops join the clock nets of their
# registers (regs.write_value[2]'s leaf on axi_clk, and regs.conservative_seen's leaf on clk), so
# the clock tree gains three sinks and is not kept.
[frozen]
start = "build/pnr/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "STATUS bits 3:2 made write-one-to-clear from the base's spare cells, in metal alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# A fault in the new logic: the clear held for the whole axi_clk cycle, which loses an event
[[fault]]
patch = "eco/faults/clear_held.patch"
fails = "bench"

# Release 1.2's hand-off views, against the copies that make builds from the ECO's final database
[[rebuilt]]
committed = "views/dmm_top.lef"
built = "build/eco/handoff/dmm_top.lef"

[[rebuilt]]
committed = "views/dmm_top_*.lib"
built = "build/eco/handoff/dmm_top_*.lib"

[[rebuilt]]
committed = "views/dmm_top_pins.csv"
built = "build/eco/handoff/dmm_top_pins.csv"

[[rebuilt]]
committed = "doc/interface_pins.inc"
built = "build/eco/handoff/interface_pins.inc"
