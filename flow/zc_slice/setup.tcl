# Slice settings

set design(top)    zc_slice
set design(macros) {fakeram7_64x256 fakeram_256x64}

# Synthesis
# Flops stay LVT and keep a scan twin with the same output; scan flops and delay cells come later.
set synth(vts)      {LVT RVT}
set synth(sdc)      constraints/zc_slice.func.sdc
set synth(reset)    rst_n
set synth(dont_use) {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DFF*_R DFF*_SL DHL* DLL* SDF* HB*}
# Groups of eight or more enabled bits get an inferred gate in place of their hold muxes.
set synth(clock_gate)      ICGx1_ASAP7_75t_R
set synth(clock_gate_bits) 8

# Layout libraries
# The HB delay cells wait for hold repair. SLVT comes in only after a first repair with LVT and
# RVT, and stays under its cap.
set layout(vts)         {LVT RVT SLVT}
set layout(signoff_sdc) constraints/zc_slice.func.sdc
set layout(sdc)         constraints/zc_slice.layout.sdc
set layout(dont_use)    {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DFF*_R DFF*_SL SDF*_R SDF*_SL DHL* DLL* HB*}
set layout(slvt_barred) {*_SL}
set layout(slvt_cap)    0.28

# Floorplan
set floorplan(growth)       1.24
set floorplan(utilization)  0.66
# The core is frozen at the size that the sizing gave the routed slice r04, so that a small RTL change
# moves neither the outline nor the pins that the top's floorplan, grid and routes are built on
set floorplan(core)         {188.298 188.190}
# Pins stay where the pin constraints put them in r04 (scripts/freeze_pins.py wrote the map from its LEF)
set floorplan(pin_map)      flow/zc_slice/pins.txt
set floorplan(core_space)   2.16
set floorplan(halo)         2.0
set floorplan(tap_distance) 25
set floorplan(layers)       M2-M6
set floorplan(pin_layer_h)  M4
set floorplan(pin_layer_v)  M5
set floorplan(evict)        *ev_*
set floorplan(fill)         *fill*
set floorplan(size)         *

# Power grid
set grid(top_layer)   M6
set grid(rail_width)  0.018
set grid(m5_width)    0.12
set grid(m5_spacing)  0.072
set grid(m5_pitch)    3.6
set grid(m5_offset)   0.3
set grid(sram_offset) 1.0
set grid(m6_width)    0.288
set grid(m6_spacing)  0.096
set grid(m6_pitch)    5.4
set grid(m6_offset)   0.513

# Global placement
set place(density) 0.70

# Scan
set scan(chains)      4
set scan(band)        5.4
# Synchronizer stages: the meta and q registers of an instance named *sync, with the brackets that
# the database escapes
set scan(sync_first)  {(sync)\.meta(?=\\?\[)}
set scan(sync_second) {\1.q}

# Placement repair
# Setup repair works on to 20 ps of slack, because detailed placement takes back 5 to 9 ps.
set repair(setup_margin)    20
set repair(max_utilization) 80
set repair(port_buffer)     BUFx2_ASAP7_75t_L

# Routing
# M1 is left to pin access. The adjustment keeps a quarter of each layer free for detailed routing.
set route(layers)      M2-M6
set route(top_layer)   M6
set route(adjustment)  0.25
set route(setup_margin) 5
# Rows next to cells of each flavour need fillers of that flavour.
set route(fill_cells)  {DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_SL
    FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL}
# The kit has no antenna rules and no diode cell, so only the router's own cure runs.
set route(diode)       {}
# The kit ships the SRAMs' LEF only, so their cells stay empty in the GDS.
set route(black_boxes) {fakeram.*}
# Detailed routing stops after this many seconds with whatever violations are left.
set route(time_limit)  5400

# Picture
# The picture shows cells, macros and pins over the M5 and M6 straps.
set picture(hidden) {M1 M2 M3 M4 V1 V2 V3 V4 V5}
