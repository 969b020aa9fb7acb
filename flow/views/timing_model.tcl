set corner $::env(VIEWS_CORNER)

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)

# the timer's own settings that make it read cells as sign-off does, from the
# tools' hook when the make include names one
if {[info exists ::env(VIEWS_TIMER_HOOK)] && $::env(VIEWS_TIMER_HOOK) ne ""} {
  source $::env(VIEWS_TIMER_HOOK)
}

# functional constraints without the port drivers
# a driving cell on the clock port would enter every arc of the model, so
# the top's own drivers count once
set sdc [open $::env(VIEWS_SDC)]
set constraints [lmap line [split [read $sdc] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} continue
  set line
}]
close $sdc
eval [join $constraints \n]

# the SPEF goes after the loads, which are timed wrongly until it is read again
read_spef $::env(VIEWS_SPEF)

write_timing_model -library_name spray_pa_$corner -cell_name spray_pa $::env(VIEWS_LIBERTY)
