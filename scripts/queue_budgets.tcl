source flow/platform.tcl
set mode $::env(MODE)
foreach lib [concat [cell_libs SS] $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(QUEUE_NETLIST)
link_design tm_queue

# The partition's own constraints, read as the partition was closed against them, and
# written back out so that every port's delays can be read one by one.
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/tm_queue.sdc
set written [file rootname $::env(BUDGETS)].sdc
write_sdc -no_timestamp $written

set budgets {}
set clock {}
set channel [open $written]
foreach line [split [read $channel] \n] {
  if {[regexp {^create_clock -name clk -period (\S+)} $line -> period]} {
    dict set clock period $period
  } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) clk$} $line -> side value]} {
    dict set clock $side $value
  } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{clk\}\].* -(min|max) .*\[get_ports \{(\S+)\}\]$} \
      $line -> direction delay side port]} {
    dict set budgets $port direction $direction
    dict set budgets $port $side $delay
  }
}
close $channel

foreach key {period setup hold} {
  if {![dict exists $clock $key]} {
    puts "FAIL tm_queue: no clock $key in the constraints of $mode"
    exit 1
  }
}
if {![dict size $budgets]} {
  puts "FAIL tm_queue: no port delays in the constraints of $mode"
  exit 1
}

set channel [open $::env(BUDGETS) w]
puts $channel "clock [dict get $clock period] [dict get $clock setup] [dict get $clock hold]"
foreach port [lsort -dictionary [dict keys $budgets]] {
  set entry [dict get $budgets $port]
  foreach side {min max} {
    if {![dict exists $entry $side]} {
      puts "FAIL tm_queue: $port has no -$side delay in $mode"
      exit 1
    }
  }
  puts $channel "[dict get $entry direction] $port [dict get $entry max] [dict get $entry min]"
}
close $channel
puts "tm_queue: [dict size $budgets] port budgets in $mode, clock period [dict get $clock period] ps"
