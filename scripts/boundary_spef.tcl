# usage: tclsh scripts/boundary_spef.tcl OUT TOP_SPEF INSTANCE SPEF ...
#
# OpenSTA keeps one parasitic network for a net, so a net that crosses a partition pin keeps
# the wires of only one level when each level's SPEF is read on its own. This writes every
# such net once more, whole: the top's half and each partition's half joined at a node where
# the partition pin was. Read after the levels' own files, it replaces their halves.

lassign $argv out top_file
set partitions [lrange $argv 2 end]
if {$out eq "" || $top_file eq "" || [llength $partitions] % 2} {
  puts stderr "usage: tclsh scripts/boundary_spef.tcl OUT TOP_SPEF INSTANCE SPEF ..."
  exit 2
}

proc fail {what} {
  puts stderr "FAIL boundary_spef: $what"
  exit 1
}

proc open_spef {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path]
  fconfigure $channel -buffersize 1048576
  return $channel
}

# Fields of a line. SPEF escapes characters with a backslash, so a line is never read as a
# Tcl list.
proc words {line} {
  return [regexp -all -inline {\S+} $line]
}

# header lines up to the first section, the name map, and the units
proc read_header {channel path} {
  set header {}
  set names {}
  set units {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*(PORTS|D_NET|POWER_NETS|GROUND_NETS)\M} $line]} {
      break
    }
    if {$line eq "*NAME_MAP"} {
      while {[gets $channel line] >= 0} {
        if {[regexp {^\*(\d+)\s+(\S+)} $line -> index name]} {
          dict set names $index $name
        } elseif {[string trim $line] ne ""} {
          break
        }
      }
      if {[regexp {^\*(PORTS|D_NET|POWER_NETS|GROUND_NETS)\M} $line]} {
        break
      }
    }
    if {[regexp {^\*(T_UNIT|C_UNIT|R_UNIT|L_UNIT|DIVIDER|DELIMITER|BUS_DELIMITER)\s+(.*)$} $line -> key value]} {
      dict set units $key [string trim $value]
    }
    lappend header $line
  }
  foreach {key value} {DIVIDER / DELIMITER :} {
    if {[dict exists $units $key] && [dict get $units $key] ne $value} {
      fail "$path uses $key [dict get $units $key], not $value"
    }
  }
  return [list $header $names $units]
}

# Factor that turns a value in the units of one file into those of another. A level whose
# parasitics are still estimated may be written in other units than an extracted one.
proc unit_factor {units reference key path} {
  set scales {FF 1e-15 PF 1e-12 NF 1e-9 UF 1e-6 F 1 OHM 1 KOHM 1e3 MOHM 1e6}
  set values {}
  foreach entry [list $units $reference] {
    if {![dict exists $entry $key] || [llength [dict get $entry $key]] != 2} {
      fail "$path: no *$key"
    }
    lassign [dict get $entry $key] multiplier unit
    set unit [string toupper $unit]
    if {![dict exists $scales $unit]} {
      fail "$path: unknown unit $unit in *$key"
    }
    lappend values [expr {$multiplier * [dict get $scales $unit]}]
  }
  return [expr {[lindex $values 0] / [lindex $values 1]}]
}

proc scaled {value factor} {
  if {$factor == 1.0} {
    return $value
  }
  return [format %.6g [expr {$value * $factor}]]
}

# a token with its name-map index replaced by the name
proc expand {token names} {
  if {[dict size $names] && [regexp {^\*(\d+)(.*)$} $token -> index rest] && [dict exists $names $index]} {
    return [dict get $names $index]$rest
  }
  return $token
}

# A pin as the key of its junction. The two levels' files may escape a bus bit differently.
proc unescaped {pin} {
  return [string map {\\ ""} $pin]
}

# The sections of a file whose connections pass the test, as {net cap conn caps
# resistances}. Every other section is skipped unread after its connections.
proc boundary_sections {channel names test} {
  set sections {}
  while {[gets $channel line] >= 0} {
    if {![string match {\*D_NET *} $line]} continue
    lassign [words $line] - net cap
    set net [expand $net $names]
    set conn {}
    while {[gets $channel line] >= 0 && ![string match {\*CAP*} $line] && ![string match {\*END*} $line]} {
      set fields [words $line]
      if {[llength $fields] && [lindex $fields 0] ne "*CONN"} {
        lappend conn [lmap token $fields {expand $token $names}]
      }
    }
    if {![{*}$test $conn]} {
      while {![string match {\*END*} $line] && [gets $channel line] >= 0} {}
      continue
    }
    set caps {}
    set resistances {}
    set part cap
    while {![string match {\*END*} $line] && [gets $channel line] >= 0} {
      set fields [words $line]
      switch -- [lindex $fields 0] {
        "" { }
        *CAP { set part cap }
        *RES { set part res }
        *INDUC { fail "inductance in $net is not handled" }
        *END { }
        default {
          set entry [lmap token [lrange $fields 1 end] {expand $token $names}]
          if {$part eq "cap"} {
            lappend caps $entry
          } else {
            lappend resistances $entry
          }
        }
      }
    }
    lappend sections [list $net $cap $conn $caps $resistances]
  }
  return $sections
}

# largest internal node number of a net in its own sections
proc highest_node {net caps resistances} {
  set highest -1
  foreach entry [concat $caps $resistances] {
    foreach node [lrange $entry 0 end-1] {
      set colon [string last : $node]
      if {$colon > 0 && [string range $node 0 [expr {$colon - 1}]] eq $net} {
        set number [string range $node [expr {$colon + 1}] end]
        if {[string is integer -strict $number]} {
          set highest [expr {max($highest, $number)}]
        }
      }
    }
  }
  return $highest
}

# the nodes of a cap or resistance entry renamed, its value kept as written
proc rename_nodes {entry rename} {
  set nodes {}
  foreach token [lrange $entry 0 end-1] {
    if {[dict exists $rename $token]} {
      lappend nodes [dict get $rename $token]
    } else {
      lappend nodes $token
    }
  }
  return [concat $nodes [list [lindex $entry end]]]
}

proc partition_pins {conn} {
  set pins {}
  foreach entry $conn {
    if {[lindex $entry 0] eq "*I" && [regexp {^([^:/]+):} [lindex $entry 1] -> instance] \
        && [dict exists $::instances $instance]} {
      lappend pins [lindex $entry 1]
    }
  }
  return $pins
}

proc has_partition_pin {conn} {
  return [expr {[llength [partition_pins $conn]] > 0}]
}

proc has_port {conn} {
  foreach entry $conn {
    if {[lindex $entry 0] eq "*P"} {
      return 1
    }
  }
  return 0
}

set instances [dict create]
foreach {instance path} $partitions {
  dict set instances $instance $path
}

# top: every net that reaches a partition pin, whose pin becomes an internal node
set input [open_spef $top_file]
lassign [read_header $input $top_file] header top_names top_units
set boundary {}
set junctions {}
set next_node {}
foreach section [boundary_sections $input $top_names has_partition_pin] {
  lassign $section net cap conn caps resistances
  set pins [partition_pins $conn]
  set node [expr {[highest_node $net $caps $resistances] + 1}]
  set rename {}
  foreach pin $pins {
    dict set rename $pin $net:$node
    dict set junctions [unescaped $pin] [list $net $net:$node]
    incr node
  }
  dict set next_node $net $node
  set conn [lmap entry $conn {expr {[lindex $entry 1] in $pins ? [continue] : $entry}}]
  set caps [lmap entry $caps {rename_nodes $entry $rename}]
  set resistances [lmap entry $resistances {rename_nodes $entry $rename}]
  dict set boundary $net [list $cap $conn $caps $resistances]
}
close $input

# partitions: each net with a port joins the top net at that port's pin
foreach {instance path} $partitions {
  set input [open_spef $path]
  lassign [read_header $input $path] - names units
  set cap_factor [unit_factor $units $top_units C_UNIT $path]
  set res_factor [unit_factor $units $top_units R_UNIT $path]
  set sections [boundary_sections $input $names has_port]
  close $input

  # number the nodes of every joined net before any is renamed, since their coupling
  # capacitances name each other's nodes
  set renames {}
  set port_nodes {}
  foreach section $sections {
    lassign $section net cap conn caps resistances
    set ports [lmap entry $conn {expr {[lindex $entry 0] eq "*P" ? [lindex $entry 1] : [continue]}}]
    if {[llength $ports] > 1} {
      fail "$instance/$net reaches [llength $ports] ports, a feedthrough this does not handle"
    }
    set port [lindex $ports 0]
    if {![dict exists $junctions [unescaped $instance:$port]]} continue
    lassign [dict get $junctions [unescaped $instance:$port]] top_net junction
    set base [dict get $next_node $top_net]
    dict set next_node $top_net [expr {$base + [highest_node $net $caps $resistances] + 1}]
    dict set renames $net [list $top_net $base]
    dict set port_nodes $port $junction
  }

  foreach section $sections {
    lassign $section net cap conn caps resistances
    if {![dict exists $renames $net]} continue
    set top_net [lindex [dict get $renames $net] 0]
    set renamed {}
    foreach list {caps resistances} {
      set factor [expr {$list eq "caps" ? $cap_factor : $res_factor}]
      dict set renamed $list {}
      foreach entry [set $list] {
        set tokens {}
        foreach token [lrange $entry 0 end-1] {
          set colon [string last : $token]
          set owner [string range $token 0 [expr {$colon - 1}]]
          set number [string range $token [expr {$colon + 1}] end]
          if {$colon < 0 && [dict exists $port_nodes $token]} {
            lappend tokens [dict get $port_nodes $token]
          } elseif {$colon > 0 && [dict exists $renames $owner] && [string is integer -strict $number]} {
            lassign [dict get $renames $owner] owner_net base
            lappend tokens $owner_net:[expr {$base + $number}]
          } else {
            lappend tokens $instance/$token
          }
        }
        dict lappend renamed $list [concat $tokens [list [scaled [lindex $entry end] $factor]]]
      }
    }
    set renamed_conn {}
    foreach entry $conn {
      if {[lindex $entry 0] ne "*P"} {
        lappend renamed_conn [lreplace $entry 1 1 $instance/[lindex $entry 1]]
      }
    }
    lassign [dict get $boundary $top_net] top_cap top_conn top_caps top_resistances
    dict set boundary $top_net [list [format %g [expr {$top_cap + [scaled $cap $cap_factor]}]] \
      [concat $top_conn $renamed_conn] [concat $top_caps [dict get $renamed caps]] \
      [concat $top_resistances [dict get $renamed resistances]]]
  }
}

# the joined nets, under the top's header and units
set output [open $out.new w]
fconfigure $output -buffersize 1048576
foreach line $header {
  puts $output $line
}
dict for {net entry} $boundary {
  lassign $entry cap conn caps resistances
  puts $output "*D_NET $net $cap"
  puts $output "*CONN"
  foreach fields $conn {
    puts $output [join $fields " "]
  }
  puts $output "*CAP"
  set index 0
  foreach fields $caps {
    puts $output "[incr index] [join $fields " "]"
  }
  puts $output "*RES"
  set index 0
  foreach fields $resistances {
    puts $output "[incr index] [join $fields " "]"
  }
  puts $output "*END"
  puts $output ""
}
close $output
file rename -force $out.new $out
puts "boundary_spef: [dict size $boundary] nets joined into $out"
