# VIEWS
# The aim at sign-off that the database keeps from the stages, ended, so that the Liberty tables
# and the read wires alone give the delays of a written view, as in the sign-off's own sessions
proc time_by_tables_alone {} {
    set_signoff_aim -off
}
