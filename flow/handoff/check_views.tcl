# Hand-off abstract and timing models: each reads, and all give the same pins

set design $::env(CHECK_TOP)
set failures {}

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster $design]
set abstract {}
if {$master eq "NULL"} {
  lappend failures "the abstract has no macro $design"
} else {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend abstract [$mterm getName]
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "check: abstract %s %s, %.3f x %.3f um, %d signal pins" $design [$master getType] \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] [llength $abstract]]
  if {![llength $abstract]} {
    lappend failures "the abstract has no signal pin"
  }
}
set abstract [lsort $abstract]

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
  set library [file rootname [file tail $lib]]
  if {![llength [get_lib_cells -quiet $library/$design]]} {
    lappend failures "$lib has no cell $design in a library $library"
    continue
  }
  set pins [lsort [lmap pin [get_lib_pins $library/$design/*] {get_name $pin}]]
  puts "check: model $library/$design, [llength $pins] pins"
  if {$pins ne $abstract} {
    set model_only [lmap pin $pins {if {$pin in $abstract} continue; set pin}]
    set abstract_only [lmap pin $abstract {if {$pin in $pins} continue; set pin}]
    lappend failures "$library/$design and the abstract differ: [llength $model_only] pins only in the model\
      ([lrange $model_only 0 4]), [llength $abstract_only] only in the abstract ([lrange $abstract_only 0 4])"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check: FAIL ([llength $failures] failures)"
  exit 1
}
puts "check: PASS"
