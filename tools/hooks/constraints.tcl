# steps and reports aim at what sign-off will read
set_signoff_aim
