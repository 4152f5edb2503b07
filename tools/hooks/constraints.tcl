# Sign-off times by the libraries' tables on extracted wires alone, with no
# factor for crosstalk or for clock gates, and the steps aim at that reading
set_signoff_aim -placed

# sign-off wants a buffer at every port that switches, which the aim alone would leave out
set_opt_config -keep_port_buffers 1
