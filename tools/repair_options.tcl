# Repair options of the place-and-route tool (laypnr) for the top, which OpenROAD's set_opt_config
# does not have. Sourced by flow/zc_top/setup.tcl at the start of every top stage, and skipped in the
# sessions of other programs (OpenROAD, OpenSTA) that read the same settings but repair nothing.
#
# -close_reachable 1: setup repair goes on after the worst end is out of reach. The top's worst ends
# are its ROP and L2 ports, which the port budgets and the OCV derate over the clock insertion leave
# short (run rt23: -104.3 ps), and with the option off the repair stopped there and left paths between
# the top's own registers that it could reach (flat functional setup -53.5 ps on rt23).
#
# The option needs a design, so it is set each time a stage has read its database.
proc apply_repair_options {args} {
    set_opt_config -close_reachable 1
    puts "repair options: -close_reachable 1"
}
if {[file tail [info nameofexecutable]] eq "laypnr"} {
    trace add execution read_db leave apply_repair_options
}
