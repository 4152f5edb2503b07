# steps and reports aim at what sign-off will read
set_signoff_aim

# sign-off wants a buffer at every port that switches, which the aim alone would leave out
set_opt_config -keep_port_buffers 1
