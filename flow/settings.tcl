# Floorplan, scan and routing targets, read by the flow stages and by the floorplan check

# floorplan
set floorplan(utilization) 0.56
set floorplan(aspect) 1.4
# outline fixed at RTL freeze: 8,166 um2 of cells and 8,730 um2 of macros at 56%, 1.4:1, on the row grid
set floorplan(core_width) 205.632
set floorplan(core_height) 146.880
set floorplan(core_margin) 2.16
set floorplan(bank_channel) 5.0
set floorplan(macro_halo) 1.08
set floorplan(band_height) 42.0
set floorplan(tables) {*table0* *table1*}
set floorplan(bank_sets) {*queue_a* *queue_b*}

# pins
set pins(edge_layer) M4
set pins(south_layer) M5
set pins(south_pitch) 0.192

# power grid
set power(bump_pitch) 50.0
set power(mesh_width) 1.6

# scan
set scan(chains) 8
set scan(lockup_master) DLLx1_ASAP7_75t_L

# placement and routing
set place(density) 0.60
set route(signal_layers) M2-M7
set route(clock_layers) M4-M7
set route(top_layer) M7
