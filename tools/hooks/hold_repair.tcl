# Hold repair of the ends below the margin alone
# Without the option the repair also pads ends that meet the margin narrowly, for crosstalk
# and variation that sign-off does not time.
proc repair_hold_missed_only {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
