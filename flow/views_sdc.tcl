# read_sdc_ideal_inputs SDC: reads a mode's SDC with set_driving_cell held
# back, because write_timing_model counts the clock port's driving cell into
# every arc. Returns the held-back argument lists.
proc read_sdc_ideal_inputs {sdc} {
  set ::held_driving_cells {}
  rename ::set_driving_cell ::views_set_driving_cell
  proc ::set_driving_cell {args} {
    lappend ::held_driving_cells $args
  }
  set failed [catch {read_sdc $sdc} message]
  rename ::set_driving_cell {}
  rename ::views_set_driving_cell ::set_driving_cell
  if {$failed} {
    error $message
  }
  if {[llength $::held_driving_cells] == 0} {
    utl::error FLW 101 "$sdc sets no driving cell; the views expect the environment's"
  }
  return $::held_driving_cells
}
