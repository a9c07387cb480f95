# wires foretold from sign-off's maximum rules
# the rules serve every corner of a session, and a set_layer_rc after them ends the forecast for all corners, so
# this file is sourced after the flow's own values and the fast corner is priced with the maximum rules too.
set_estimate_model forecast
set_extraction_version main
set_extraction_rules_file $tech(rc_max)
