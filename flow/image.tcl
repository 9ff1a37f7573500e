# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  set area $::env(IMAGE_AREA)
}

# Mark the spare cells and name each module at its centre
# Selection and labels need the viewer's window, so a marked picture is drawn in its GUI mode.
if {[info exists ::env(IMAGE_MARK)] && $::env(IMAGE_MARK) ne ""} {
  set marked 0
  foreach pattern $::env(IMAGE_MARK) {
    incr marked [select -type Inst -name $pattern -highlight 0]
  }
  puts "image: $marked spare cells marked"
  if {[info exists ::env(IMAGE_MARK_NETS)]} {
    set nets 0
    foreach pattern $::env(IMAGE_MARK_NETS) {
      incr nets [select -type Net -name $pattern -highlight 1]
    }
    puts "image: $nets nets marked"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(m[0-9]+)_} [$inst getName] -> module]} {
      set box [$inst getBBox]
      lappend boxes($module) [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach module [lsort [array names boxes]] {
    set xs {}
    set ys {}
    foreach {x0 y0 x1 y1} $boxes($module) {
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
    gui::add_label [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]] \
      [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]] $module
  }
  if {![info exists ::env(IMAGE_AREA)] || $::env(IMAGE_AREA) eq ""} {
    gui::fit
  }
}

# Draw without the supply nets, which would hide the cells
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
exit
