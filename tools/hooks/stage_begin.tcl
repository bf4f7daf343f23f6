# RUN RECORD CHECKS
# Hold, slew limits and pulse widths are judged once the clock tree is built,
# and placement and rail contact once the cells are legalized.
switch $stage {
    grid {
        check_run {timed clocked power_grid}
    }
    placed {
        check_run {timed clocked power_grid placement}
    }
    default {
        check_run {timed clocked}
    }
}
