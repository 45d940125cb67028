# Placed instances by origin

if {![file exists $::env(ODB)]} {
  puts "instance_count: FAIL $::env(ODB) does not exist"
  exit 1
}
read_db $::env(ODB)
set level [[ord::get_db_block] getName]

# Sort each instance by its master's class and, for standard cells, by the prefix that the flow's stage gives it
set origins {
  clkbuf* "clock tree"
  hold* "hold buffers"
  input* "port buffers"
  output* "port buffers"
  repeater* "repeaters"
  wire* "repeaters"
  slew_split* "repeaters"
  rebuffer* "timing repair"
  split* "timing repair"
  place* "timing repair"
  eco_* "enable ECO"
  *.eco_enable "enable ECO"
  spare_* "spares"
}
set counts [dict create]
set classes [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    dict incr classes macros
    continue
  }
  if {[string match TAPCELL* $master_name]} {
    dict incr classes taps
    continue
  }
  if {[string match FILL* $master_name] || [string match DECAP* $master_name]} {
    dict incr classes fill
    continue
  }
  if {![string match CORE* [$master getType]]} {
    puts "instance_count: FAIL [$inst getName] is of class [$master getType]"
    exit 1
  }
  dict incr classes "standard cells"
  set origin "synthesis"
  foreach {pattern name} $origins {
    if {[string match $pattern [$inst getName]]} {
      set origin $name
      break
    }
  }
  dict incr counts $origin
}

# Report
foreach class {"standard cells" macros taps fill} {
  puts [format "instance_count: %s %-16s %8d" $level $class [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]]
}
foreach origin {synthesis "port buffers" "clock tree" "timing repair" repeaters "hold buffers" "enable ECO" spares} {
  puts [format "instance_count: %s   %-14s %8d" $level $origin [expr {[dict exists $counts $origin] ? [dict get $counts $origin] : 0}]]
}
puts "instance_count: done"
