# Timing model of mce_top at one corner

# One corner a session: with two loaded, the fast model took the slow clock-to-output.
source $::env(VIEWS_PLATFORM)
set corner [string tolower $::env(VIEWS_CORNER)]
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_OUT)/mce_top.spef
source $::env(VIEWS_TIMER_TCL)

# The SDC has no driving cell: one on the clock port went into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_timing_model -library_name mce_top_$corner $::env(VIEWS_LIBERTY)
