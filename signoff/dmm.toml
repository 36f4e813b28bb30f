include = ["signoff/dmm.limits.toml", "signoff/dmm_common.toml"]
design = "design.json"

# Release 1.2's base layers: release 1.1's RTL with the spare cells
[files]
synth = "build/synth/1_2_yosys.v"
odb = "build/pnr/final.odb"
gds = "build/pnr/final.gds"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[3]"]
reason = "the base ignores wdata bit 3 on a write; the ECO of release 1.2 reads it as the clear of STATUS bit 3 (Interface, Registers)"

# The base's hand-off views, kept in views/base/ apart from release 1.2's (the ECO's), against the
# copies that make handoff builds from the base's final database
[[rebuilt]]
committed = "views/base/dmm_top.lef"
built = "build/handoff/dmm_top.lef"

[[rebuilt]]
committed = "views/base/dmm_top_*.lib"
built = "build/handoff/dmm_top_*.lib"

[[rebuilt]]
committed = "views/base/dmm_top_pins.csv"
built = "build/handoff/dmm_top_pins.csv"

[[rebuilt]]
committed = "views/base/interface_pins.inc"
built = "build/handoff/interface_pins.inc"
