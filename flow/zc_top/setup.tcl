# Top settings

set design(top)    zc_top
set design(macros) {zc_slice zc_pll}

# Macro views
# The slice's abstract comes from its placed layout. SLICE_VIEWS can point at another copy of it.
if {[info exists ::env(SLICE_VIEWS)]} {
    set slice_views $::env(SLICE_VIEWS)
} else {
    set slice_views build/zc_slice/views
}
set views(lef,zc_slice) $slice_views/zc_slice.lef
set views(lef,zc_pll)   views/zc_pll.lef
foreach corner {SS TT FF} {
    set views(lib,zc_slice,$corner) $slice_views/zc_slice_$corner.lib
    set views(lib,zc_pll,$corner)   views/zc_pll_[string tolower $corner].lib
}

# Take the top's own macros from their views and the SRAMs from the kit.
# The shared platform procs know only the kit's folder.
proc platform_macro_lib {name {corner SS}} {
    if {[info exists ::views(lib,$name,$corner)]} {
        return $::views(lib,$name,$corner)
    }
    return $::platform(lib_dir)/$name.lib
}
proc platform_macro_lef {name} {
    if {[info exists ::views(lef,$name)]} {
        return $::views(lef,$name)
    }
    return $::platform(lef_dir)/$name.lef
}

# Synthesis
set synth(vts)      {LVT RVT}
set synth(sdc)      constraints/zc_top.func.sdc
set synth(reset)    {rst_n ref_rst_n}
# Flops stay LVT and always have a scan twin with the same output.
set synth(dont_use) {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DFF*_R DFF*_SL DHL* DLL* SDF* HB*}

# Layout libraries
# The HB delay cells wait for hold repair. SLVT comes in only after a first repair with LVT and
# RVT, and stays under its cap.
set layout(vts)         {LVT RVT SLVT}
# The layout stages, sign-off and the checks read the functional constraints.
set layout(signoff_sdc) constraints/zc_top.func.sdc
set layout(sdc)         constraints/zc_top.func.sdc
# The DC clock gates ask about 107 ps of enable setup at SS against 58 ps for the plain ones, and the
# L2 inputs reach the port FIFOs' gates late in the cycle.
set layout(dont_use)    {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DFF*_R DFF*_SL SDF*_R SDF*_SL DHL* DLL* HB* ICGx*DC_*}
set layout(slvt_barred) {*_SL}
set layout(slvt_cap)    0.28

# Floorplan
set floorplan(west_column)  45.0
set floorplan(channel)      10.0
set floorplan(east_column)  45.0
set floorplan(spine)        150.0
set floorplan(pll_offset)   5.0
set floorplan(pll_halo)     5.0
set floorplan(slice_halo)   1.0
# Every port has a buffer (sign-off's electrical check), and the ROP inputs need hold cells ahead of the
# slices' pins (run so04: -26.7 to -48.2 ps with the pins wired straight to the slices). Each slice has
# 557 ROP pins over 132 um of its edge.
set floorplan(rop_band)     5.76
set floorplan(slice_band)   35.0
# The L2 pins spread over this height at each end, and their wires turn into the spine in the columns.
set floorplan(pin_height)   320.0
set floorplan(branch_box)   10.0
set floorplan(tap_distance) 25
set floorplan(layers)       M2-M7
set floorplan(pin_layer_h)  M4
set floorplan(pin_layer_v)  M5

# Power grid
set grid(top_layer)   M9
set grid(rail_width)  0.018
set grid(m7_width)    0.544
set grid(m7_spacing)  0.192
set grid(m7_pitch)    10.8
set grid(m7_offset)   2.0
set grid(m7_middle)   -0.388
set grid(west_pair_inset) 0.2
set grid(m8_width)    1.96
set grid(m8_spacing)  1.04
set grid(m8_pitch)    6.0
set grid(m8_offset)   3.0
set grid(m9_width)    1.96
set grid(m9_spacing)  1.04
set grid(m9_pitch)    6.0
set grid(m9_offset)   3.0
set grid(pll_m8_pitch)  10.0
set grid(pll_m8_offset) 2.0
set grid(pll_m9_pitch)  10.0
set grid(pll_m9_offset) 2.0
set grid(bump_pitch)    40.0
set grid(bump_pad)      16.0

# Global placement
# Regions hold the switch's registers where its tables expect them: slice-side FIFOs, response merges
# and last response stages at the slices' pins (slice_fifos), the stages between spread along the spine
# (link_stages), and the slices' reset branches at their rst_n pins (reset_branches). The spine is 15%
# full, so a low density spreads the switch over it.
set place(density)       0.40
set place(regions)       {slice_fifos link_stages reset_branches}
set place(stage_width)   12.0
set place(stage_density) 0.35
set place(slice_box)     36.0

# Scan
set scan(chains)      8
set scan(column)      5.4
set scan(sync_first)  {\.meta(\\?\[[0-9]+\\?\])?$}
set scan(sync_second) {.q\1}

# Placement repair
# The slices fill two thirds of the core, so the cap on utilization stands well above the cells' share.
set repair(setup_margin)    0
set repair(max_utilization) 90
set repair(port_buffer)     BUFx4_ASAP7_75t_L

# Routing
# Signals route on M2 to M7 as at the floorplan, M1 left to pin access, and a quarter of each layer
# kept free for detailed routing.
set route(layers)       M2-M7
set route(top_layer)    M7
set route(adjustment)   0.25
set route(setup_margin) 5
set route(fill_cells)   {DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_SL
    FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL}
set route(diode)        {}
set route(time_limit)   5400
# Hold is repaired on the extracted wires of the ECO stage, not on the global router's estimate: on
# run rt22 that estimate put the registers' mean arrival at 951.4 ps (SS) and 695.9 ps (FF) against
# 837.5 and 591.4 ps once routed, so the global-route stage padded every slice output into a switch
# register and every L2 response input with some 100 ps (FF) of delay cells that hold did not need,
# and those cells made the setup paths fail (sw_wr_data[58]: five cells, 540 ps at SS).
set route(hold_stage)   eco
# Ends that the ECO stage's hold repair leaves under its margin get delay cells at their own pins, up to
# six each, while setup keeps the routing margin, or -45 ps on a path from an input port: the ports'
# functional setup at SS was -40.9 ps in sign-off (run so13) against the release's -84.8 ps, and their
# hold at FF needs about half as much delay as the same cells cost at SS.
# The ECO stage times the shift mode beside the functional one, so that both get hold repair on the
# extracted wires.
set route(shift_sdc)        constraints/zc_top.shift.sdc
set route(branch_hold_cell) HB1xp67_ASAP7_75t_R
set route(branch_hold_most) 6
set route(pad_setup_floor)  -45

# Repair options that belong to the place-and-route tool alone
source tools/repair_options.tcl

# GDS
# The slice's GDS is merged from its build, beside its views. The PLL comes as an abstract alone, so
# its cell stays empty, as do the SRAMs inside the slices.
set design(layouts)    [list [file join [file dirname $slice_views] final.gds]]
set route(black_boxes) {zc_pll fakeram.*}

# Picture
# The picture shows cells, pins and wires on M1 to M6, without the M7 to M9 straps that cover the die.
set picture(hidden) {M7 M8 M9 V6 V7 V8}
