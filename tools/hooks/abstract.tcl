# views carry plain timing; the aim kept in the database would scale every arc
set_signoff_aim -off
