# Slice layout constraints: the functional constraints, which sign-off reads, with each input's
# earliest arrival further ahead for the layout stages' hold repair, 20 ps at the ROP and switch inputs
# and 10 ps at the others. The functional constraints give the reason. The timing views, sign-off and
# the project's checks read the functional constraints.

set ::layout_hold_margin     10
set ::layout_bus_hold_margin 20
source constraints/zc_slice.func.sdc
