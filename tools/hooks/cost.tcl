# Slack beyond the setup margin goes to area and power in timed placement and setup repair
proc spend_slack_on_cost {} {
    set_opt_config -spend_slack 1
}
