# Payload bank partition

set top_module umb_bank
set macro_masters {fakeram_256x128}
set partition_masters {}

# Synthesis
set synth_parameters {}
set synth_blackboxes {}
set synth_partition_macros {}
set synth_vts {LVT}
set synth_delay_ps 952

# Floorplan
set core_utilization 0.52
set core_width_um 176.0
set core_max_aspect 1.15
set placement_growth 0.15
set die_margin_um 2.16
set macro_halo_um 1.0
set tap_distance_um 25

# Routing layers
set signal_layers {M2 M6}
set clock_layers {M4 M6}

# Placement
set place_vts {LVT SLVT}
set place_density 0.60
# Port buffers come at the clock tree
set place_buffer_ports 0
set max_fanout 24
set setup_margin_ps 0
set hold_margin_ps 10

# Scan
set scan_enable_port scan_en
set scan_chains {core_clk 4}
set scan_band_um 5.0
set scan_no_chain_end {}

# Clock tree
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_macro_buffer BUFx8_ASAP7_75t_L
set cts_macro_lead_ps 10
set cts_gate_delay_buffer BUFx2_ASAP7_75t_L

# Repair once the tree is built
set tree_setup_margin_ps 15
set tree_hold_margin_ps 10

# Routing
set route_layer_adjustment 0.25
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ECO on the routed database
set eco_setup_margin_ps 3
set eco_hold_margin_ps 3
