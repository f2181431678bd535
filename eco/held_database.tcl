# =============================================================================
# held_database.tcl   Database of revision B's held-wire layout
# =============================================================================

# The held routing writes a DEF alone; the hand-off views read a database
source [file join [file dirname [info script]] .. flow views.tcl]

read_layout_def $::env(PLATFORM_DIR) $::env(HELD_DEF)
write_db $::env(HELD_ODB)
