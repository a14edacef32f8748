# opens, dead ends and rings in the wiring of the loaded block, counted by the router's own check
proc wiring_faults {} {
    check_wiring
}
