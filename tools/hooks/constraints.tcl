# Sign-off times by the libraries' tables on extracted wires alone, with no
# factor for crosstalk or for clock gates, and the steps aim at that reading
set_signoff_aim -placed

# sign-off wants a buffer at every port that switches, which the aim alone would leave out
set_opt_config -keep_port_buffers 1

# where the settings ask for it, wire estimates follow the kit's extraction rules
# rather than the platform's single layer values
if {[info exists ::estimate_from_extraction_rules] && $::estimate_from_extraction_rules} {
    set_extraction_rules_file $::platform(rcx_rules)
}
