#!/bin/sh
# sta takes no script arguments, so they travel in the environment \
CHECK_ARGS=$(printf '%s\n' "$@") exec sta -no_init -no_splash -exit "$0"

set usage "usage: scripts/liberty_arcs.tcl \[-v\] NETLIST SPEF SDC LIBERTY_SS LIBERTY_TT LIBERTY_FF (each beside its early view NAME_early.lib)"
set limit_ps 5.0
set corners {SS TT FF}

proc fail {message} {
  global corner
  set name liberty_arcs
  if {[info exists corner]} {
    append name " $corner"
  }
  puts "$name: FAIL, $message"
  exit 1
}

set arguments [split [string trimright $::env(CHECK_ARGS) \n] \n]
set verbose [expr {[lindex $arguments 0] eq "-v"}]
if {$verbose} {
  set arguments [lrange $arguments 1 end]
}
if {[llength $arguments] != 6} {
  fail $usage
}
lassign $arguments netlist spef sdc
foreach file $arguments {
  if {![file readable $file]} {
    fail "can't read $file"
  }
}

# Liberty reader
proc liberty_tokens {text} {
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {\\\n} $text " " text
  return [regexp -all -inline {"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+} $text]
}

proc unquote {token} {
  if {[string index $token 0] eq "\""} {
    set token [string range $token 1 end-1]
  }
  return [regsub -all {\\(.)} $token {\1}]
}

# each statement is {attribute NAME VALUE}, {complex NAME ARGUMENTS} or {group NAME ARGUMENTS BODY}
proc liberty_body {tokens index_name {depth 0}} {
  upvar $index_name index
  set body {}
  set count [llength $tokens]
  while {$index < $count} {
    set name [lindex $tokens $index]
    incr index
    if {$name eq "\}"} {
      if {!$depth} {
        error "unbalanced braces"
      }
      return $body
    }
    set next [lindex $tokens $index]
    incr index
    if {$next eq ":"} {
      lappend body [list attribute $name [unquote [lindex $tokens $index]]]
      incr index
      if {[lindex $tokens $index] eq ";"} {
        incr index
      }
    } elseif {$next eq "("} {
      set values {}
      while {[lindex $tokens $index] ne ")"} {
        if {$index >= $count} {
          error "unclosed ( after $name"
        }
        if {[lindex $tokens $index] ne ","} {
          lappend values [unquote [lindex $tokens $index]]
        }
        incr index
      }
      incr index
      if {[lindex $tokens $index] eq "\{"} {
        incr index
        lappend body [list group $name $values [liberty_body $tokens index [expr {$depth + 1}]]]
      } else {
        if {[lindex $tokens $index] eq ";"} {
          incr index
        }
        lappend body [list complex $name $values]
      }
    } else {
      error "unexpected '$next' after '$name'"
    }
  }
  if {$depth} {
    error "unbalanced braces"
  }
  return $body
}

proc statements {body kind name} {
  set found {}
  foreach statement $body {
    if {[lindex $statement 0] eq $kind && [lindex $statement 1] eq $name} {
      lappend found $statement
    }
  }
  return $found
}

proc attribute {body name {default ""}} {
  set found [statements $body attribute $name]
  if {![llength $found]} {
    return $default
  }
  return [lindex $found end 2]
}

proc numbers {strings} {
  set rows {}
  foreach text $strings {
    set row {}
    foreach value [split [string map {, " "} $text]] {
      if {$value eq ""} continue
      if {![string is double -strict $value]} {
        error "'$value' is not a number"
      }
      lappend row $value
    }
    lappend rows $row
  }
  return $rows
}

# a table is {VARIABLES INDICES VALUES}: scalar, one or two dimensions
proc liberty_table {group templates} {
  lassign $group - kind arguments body
  set template [lindex $arguments 0]
  set values [numbers [lindex [statements $body complex values] 0 2]]
  if {$template eq "scalar"} {
    if {[llength $values] != 1 || [llength [lindex $values 0]] != 1} {
      error "${kind}(scalar) holds [llength [join $values]] values"
    }
    return [list {} {} $values]
  }
  if {![dict exists $templates $template]} {
    error "$kind uses the unknown template $template"
  }
  lassign [dict get $templates $template] variables indices
  set dimension [llength $variables]
  for {set axis 1} {$axis <= $dimension} {incr axis} {
    set given [statements $body complex index_$axis]
    if {[llength $given]} {
      lset indices [expr {$axis - 1}] [lindex [numbers [lindex $given 0 2]] 0]
    }
  }
  set sizes [lmap index $indices {llength $index}]
  if {$dimension == 1} {
    set values [list [join $values]]
    set shape [list 1 [lindex $sizes 0]]
  } elseif {$dimension == 2} {
    set shape $sizes
  } else {
    error "$kind has $dimension dimensions"
  }
  if {[llength $values] != [lindex $shape 0] || [llength [lsort -unique [lmap row $values {llength $row}]]] != 1
      || [llength [lindex $values 0]] != [lindex $shape 1]} {
    error "${kind}($template) holds values that don't match its indices"
  }
  return [list $variables $indices $values]
}

proc read_view {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set index 0
  set top [liberty_body [liberty_tokens $text] index]
  set library [lindex [statements $top group library] 0]
  if {![llength $library]} {
    error "no library group"
  }
  set body [lindex $library 3]
  if {[attribute $body time_unit] ne "1ps"} {
    error "time unit [attribute $body time_unit], not 1ps"
  }
  if {[join [lindex [statements $body complex capacitive_load_unit] 0 2] ,] ne "1,fF"} {
    error "capacitive load unit is not 1 fF"
  }
  set templates {}
  foreach group [statements $body group lu_table_template] {
    set template_body [lindex $group 3]
    set variables {}
    set indices {}
    for {set axis 1} {[attribute $template_body variable_$axis] ne ""} {incr axis} {
      lappend variables [attribute $template_body variable_$axis]
      lappend indices [lindex [numbers [lindex [statements $template_body complex index_$axis] 0 2]] 0]
    }
    dict set templates [lindex $group 2 0] [list $variables $indices]
  }
  set cells [statements $body group cell]
  if {[llength $cells] != 1} {
    error "[llength $cells] cells, not one"
  }
  set cell [lindex $cells 0]
  set pins {}
  set arcs {}
  set groups [statements [lindex $cell 3] group pin]
  foreach bus [concat [statements [lindex $cell 3] group bus] [statements [lindex $cell 3] group bundle]] {
    lappend groups {*}[statements [lindex $bus 3] group pin]
  }
  foreach group $groups {
    lassign $group - - names pin_body
    foreach pin $names {
      dict set pins $pin [list [attribute $pin_body direction] [attribute $pin_body capacitance 0.0]]
      foreach timing [statements $pin_body group timing] {
        set timing_body [lindex $timing 3]
        set related [attribute $timing_body related_pin]
        set type [attribute $timing_body timing_type combinational]
        foreach {kind edge} {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall} {
          foreach table [statements $timing_body group $kind] {
            dict set arcs [list $pin $related $type $edge] [liberty_table $table $templates]
          }
        }
      }
    }
  }
  return [list [lindex $library 2 0] [lindex $cell 2 0] $pins $arcs]
}

# linear between points and beyond the ends, as timing engines read tables
proc interpolate {xs ys x} {
  if {[llength $xs] == 1} {
    return [lindex $ys 0]
  }
  set segment 0
  while {$segment < [llength $xs] - 2 && $x > [lindex $xs [expr {$segment + 1}]]} {
    incr segment
  }
  lassign [lrange $xs $segment [expr {$segment + 1}]] x0 x1
  lassign [lrange $ys $segment [expr {$segment + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
}

proc table_value {table point} {
  lassign $table variables indices values
  if {![llength $variables]} {
    return [lindex $values 0 0]
  }
  set coordinates {}
  foreach variable $variables {
    if {![dict exists $point $variable]} {
      error "no value for the table variable $variable"
    }
    lappend coordinates [dict get $point $variable]
  }
  if {[llength $variables] == 1} {
    return [interpolate [lindex $indices 0] [lindex $values 0] [lindex $coordinates 0]]
  }
  set column {}
  foreach row $values {
    lappend column [interpolate [lindex $indices 1] $row [lindex $coordinates 1]]
  }
  return [interpolate [lindex $indices 0] $column [lindex $coordinates 0]]
}

# a late and an early view a corner
set views {}
foreach file [lrange $arguments 3 end] {
  if {[catch {read_view $file} view]} {
    fail "$file: can't parse: $view"
  }
  if {![regexp {_(SS|TT|FF)$} [lindex $view 0] -> tag]} {
    fail "$file: library [lindex $view 0] names no corner SS, TT or FF"
  }
  if {[dict exists $views $tag]} {
    fail "$file and [dict get $views $tag file] are both corner $tag"
  }
  set early_file [file rootname $file]_early.lib
  if {![file readable $early_file]} {
    fail "can't read the early view $early_file"
  }
  if {[catch {read_view $early_file} early]} {
    fail "$early_file: can't parse: $early"
  }
  if {[lindex $early 0] ne "[lindex $view 0]_early" || [lindex $early 1] ne [lindex $view 1]} {
    fail "$early_file: library [lindex $early 0], cell [lindex $early 1], not [lindex $view 0]_early, [lindex $view 1]"
  }
  dict set views $tag file $file
  dict set views $tag view $view
  dict set views $tag early_file $early_file
  dict set views $tag early $early
}
foreach tag $corners {
  if {![dict exists $views $tag]} {
    fail "no Liberty view of corner $tag"
  }
}

# The parent runs one session a corner, because the timing engine keeps every
# library that it has read.
if {![info exists ::env(CHECK_CORNER)]} {
  set verdict PASS
  set figures {}
  set worst_difference -1
  set worst ""
  foreach tag $corners {
    set ::env(CHECK_CORNER) $tag
    set status [catch {exec sta -no_init -no_splash -exit [info script] 2>@1} output]
    set result ""
    set reported 0
    foreach line [split $output \n] {
      if {[regexp {^result (\S+) (\S+) (\S+) (.*)$} $line -> - result difference text]} {
        lappend figures "$tag $difference ps"
        if {$difference > $worst_difference} {
          set worst_difference $difference
          set worst "$tag $text"
        }
      } elseif {[regexp {^(liberty_arcs|  )} $line]} {
        puts $line
        set reported [expr {$reported || [string match "*: FAIL, *" $line]}]
      }
    }
    if {$result eq ""} {
      if {!$reported} {
        puts [join [lrange [split $output \n] end-5 end] \n]
      }
      fail "the $tag session ended without a result"
    }
    if {$status || $result ne "PASS"} {
      set verdict FAIL
    }
  }
  puts "liberty_arcs: $verdict, worst [join $figures {, }], at $worst (limit $limit_ps ps)"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set corner $::env(CHECK_CORNER)
lassign [dict get $views $corner view] library top view_pins view_arcs
lassign [dict get $views $corner early] - - early_pins early_arcs
puts "liberty_arcs $corner: [dict get $views $corner file], cell $top, [dict size $view_pins] pins, [dict size $view_arcs] arcs"
puts "liberty_arcs $corner: [dict get $views $corner early_file], [dict size $early_pins] pins, [dict size $early_arcs] arcs"

# the corner's cells in the netlist's flavours, and the typical-only SRAM views
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212 198
set channel [open $netlist]
set text [read $channel]
close $channel
if {![regexp "module\\s+\\\\?$top\\s*\\(" $text]} {
  fail "$netlist holds no module $top"
}
set flavours [lsort -unique [lmap {- flavour} [regexp -all -inline {_ASAP7_75t_(L|R|SL)\M} $text] {set flavour}]]
foreach flavour $flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*.lib*]]
    if {![llength $files]} {
      fail "no $group library of flavour $flavour at $corner"
    }
    read_liberty [lindex $files end]
  }
}
foreach master [lsort -unique [regexp -all -inline {\mfakeram\w*} $text]] {
  if {![file readable $lib_dir/$master.lib]} {
    fail "no Liberty view of macro $master"
  }
  read_liberty $lib_dir/$master.lib
}
unset text

# The first reading measures the slew that each SDC driver gives at its port.
# The second puts that slew on the port in place of the driver, so that arcs
# start at the pin and the driver's own delay stays with the level above.
proc read_design {pass} {
  global netlist spef sdc top
  read_verilog $netlist
  link_design $top
  read_spef $spef
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  set ::clock_tree_built 1
  rename ::set_load ::liberty_arcs_set_load
  proc ::set_load {args} {
    global loads
    set value [lindex $args end-1]
    if {"-wire_load" ni $args} {
      foreach object [lindex $args end] {
        if {![string match *_p_Port $object]} continue
        set name [get_full_name $object]
        if {![dict exists $loads $name] || $value > [dict get $loads $name]} {
          dict set loads $name $value
        }
      }
    }
    ::liberty_arcs_set_load {*}$args
  }
  if {$pass == 2} {
    rename ::set_driving_cell ::liberty_arcs_set_driving_cell
    proc ::set_driving_cell {args} {}
  }
  set status [catch {read_sdc $sdc} message]
  rename ::set_load {}
  rename ::liberty_arcs_set_load ::set_load
  if {$pass == 2} {
    rename ::set_driving_cell {}
    rename ::liberty_arcs_set_driving_cell ::set_driving_cell
  }
  if {$status} {
    fail "$sdc: $message"
  }
  set_propagated_clock [all_clocks]
}

set loads {}
if {[catch {read_design 1} message]} {
  fail $message
}
set slews {}
foreach port [all_inputs] {
  dict set slews [get_full_name $port] [list [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
}
if {[catch {read_design 2} message]} {
  fail $message
}
foreach port [all_inputs] {
  lassign [dict get $slews [get_full_name $port]] rise fall
  set_input_transition -rise $rise $port
  set_input_transition -fall $fall $port
}

# write_timing_model leaves out derates and uncertainty, and the level that
# reads the views applies its own, so they are left out here too.
unset_timing_derate

# clocks and their ports
set clock_ports {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1 || ![sta::Pin_is_top_level_port [lindex $sources 0]]} {
    fail "clock [get_name $clock] has no single port"
  }
  dict set clock_ports [get_name $clock] [lindex $sources 0]
}

proc edge_name {mark} {
  return [expr {$mark eq "^" ? "rise" : "fall"}]
}

# from the clock's edge to its arrival at the port
proc port_latency {clock mark side} {
  global latencies clock_ports
  set key "$clock $mark $side"
  if {![info exists latencies($key)]} {
    set latencies($key) 0.0
    set vertex [lindex [[dict get $clock_ports $clock] vertices] 0]
    set paths [$vertex path_iterator [edge_name $mark] $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ \\S+ \\S+ $clock \\$mark " [$path tag]]} {
        set latencies($key) [expr {[$path arrival] - [[sta::find_clock $clock] time [edge_name $mark]]}]
      }
    }
    $paths finish
  }
  return $latencies($key)
}

# the largest late value and the smallest early value of each arc, in ps
proc keep {key value side} {
  global measured
  set value [expr {$value * 1e12}]
  if {![dict exists $measured $key $side]
      || ($side eq "max" && $value > [dict get $measured $key $side])
      || ($side eq "min" && $value < [dict get $measured $key $side])} {
    dict set measured $key $side $value
  }
}

set measured {}
set unexpected {}
set clock_port_names [lmap pin [dict values $clock_ports] {get_full_name $pin}]
sta::worst_slack_cmd max

# setup and hold of inputs at their registers
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_port_names} continue
  foreach edge {rise fall} {
    foreach side {max min} {
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set path [$path_end path]
        if {[sta::Pin_is_top_level_port [$path_end pin]]} {
          lappend unexpected "combinational path from $name to [get_full_name [$path_end pin]]"
          continue
        }
        # a bound delay that case analysis stops short of a register is no arc
        if {[$path_end is_path_delay] && [$path_end target_clk] eq "NULL"} continue
        if {![$path_end is_check] && ![$path_end is_path_delay]} {
          lappend unexpected "$name reaches [get_full_name [$path_end pin]] through a [$path_end check_role] check"
          continue
        }
        set clock [get_name [$path_end target_clk]]
        set mark [[$path_end target_clk_edge] transition]
        set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
        set latency [expr {[$path_end target_clk_delay] - [port_latency $clock $mark [expr {$side eq "max" ? "min" : "max"}]]}]
        set suffix [expr {$mark eq "^" ? "rising" : "falling"}]
        if {$side eq "max"} {
          set key [list $name $clock setup_$suffix $edge]
          keep $key [expr {$delay + [$path_end margin] - $latency}] max
        } else {
          set key [list $name $clock hold_$suffix $edge]
          keep $key [expr {$latency + [$path_end margin] - $delay}] max
        }
      }
    }
  }
}

# clock to output, at the SDC's load
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      foreach path_end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1000] {
        set path [$path_end path]
        set start [[$path start_path] pin]
        if {[sta::Pin_is_top_level_port $start]} {
          lappend unexpected "combinational path from [get_full_name $start] to $name"
          continue
        }
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark] || ![dict exists $clock_ports $clock]} {
          lappend unexpected "unclocked path from [get_full_name $start] to $name"
          continue
        }
        set time [[sta::find_clock $clock] time [edge_name $mark]]
        set type [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}]
        keep [list $name $clock $type $edge] [expr {[$path arrival] - $time - [port_latency $clock $mark $side]}] $side
      }
    }
  }
}

# insertion delay to every register clock pin, macros included
foreach pin [get_pins -hierarchical -quiet -filter "is_register_clock == 1" *] {
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
        if {![dict exists $clock_ports $clock]} continue
        set time [[sta::find_clock $clock] time [edge_name $mark]]
        set key [list {} $clock ${side}_clock_tree_path [edge_name $mark]]
        keep $key [expr {[$path arrival] - $time - [port_latency $clock $mark $side]}] $side
      }
      $paths finish
    }
  }
}

# ports of the netlist against pins of the view
set misses {}
set design_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  dict set design_ports $name 1
  if {![dict exists $view_pins $name]} {
    lappend misses "port $name is missing from the view"
  }
}
# pins that carry no arc and that the netlist lacks (the supplies) are only noted
set supplies {}
foreach name [dict keys $view_pins] {
  if {[dict exists $design_ports $name]} continue
  if {[llength [lsearch -all -index 0 [dict keys $view_arcs] $name]] || [llength [lsearch -all -index 1 [dict keys $view_arcs] $name]]} {
    lappend misses "pin $name of the view is not a port of the netlist"
  } else {
    lappend supplies $name
  }
}
if {[llength $supplies]} {
  puts "  note: pins [join $supplies {, }] of the view have no arc and are not ports of the netlist"
}
# the early view differs only in its clock-to-output tables
if {$early_pins ne $view_pins} {
  lappend misses "the pins of the early view differ from those of the late view"
}
lappend misses {*}$unexpected

# clock names become the view's related pins
set arcs {}
dict for {key sides} $measured {
  lassign $key pin clock type edge
  set clock_port [get_full_name [dict get $clock_ports $clock]]
  if {$pin eq ""} {
    set key [list $clock_port {} $type $edge]
  } else {
    set key [list $pin $clock_port $type $edge]
  }
  dict set arcs $key $sides
}

proc arc_name {key} {
  lassign $key pin related type edge
  if {$related eq ""} {
    return "$type $edge of $pin"
  }
  return "$type $edge of $pin to $related"
}

# Tables are read as a timing engine reads them at the level above: outputs at
# the SDC's load plus the view pin's own capacitance, slews as the SDC's drivers
# give them, linear between and beyond the index points.
set worst ""
set worst_difference -1
set worst_early -1
set worst_rest -1
set compared 0
set tables [dict create late $view_arcs early $early_arcs]
set missing {}
dict for {key sides} $arcs {
  lassign $key pin related type edge
  if {![dict exists $view_pins $pin]} {
    dict set missing "arc missing from the late view: [arc_name $key]" 1
    continue
  }
  set load [expr {[dict exists $loads $pin] ? [dict get $loads $pin] : 0.0}]
  set point [dict create total_output_net_capacitance [expr {$load + [lindex [dict get $view_pins $pin] 1]}]]
  set edge_index [expr {$edge eq "rise" ? 0 : 1}]
  if {$related eq ""} {
    dict set point input_net_transition [lindex [dict get $slews $pin] $edge_index]
  } else {
    set clock_slew [lindex [dict get $slews $related] [expr {[string match *falling* $type] ? 1 : 0}]]
    dict set point input_net_transition $clock_slew
    dict set point related_pin_transition $clock_slew
    if {[dict exists $slews $pin]} {
      dict set point constrained_pin_transition [lindex [dict get $slews $pin] $edge_index]
    }
  }
  dict for {side value} $sides {
    # clock to output: the late view holds the late value, the early view the early one
    if {[string match *_edge $type]} {
      set judges [expr {$side eq "max" ? "late" : "early"}]
    } else {
      set judges {late early}
    }
    foreach judge $judges {
      if {![dict exists $tables $judge $key]} {
        dict set missing "arc missing from the $judge view: [arc_name $key]" 1
        continue
      }
      if {[catch {table_value [dict get $tables $judge $key] $point} expected]} {
        dict set missing "[arc_name $key] in the $judge view: $expected" 1
        continue
      }
      incr compared
      set difference [expr {abs($value - $expected)}]
      set text [format "%s: %s view %.1f ps, design %.1f ps" [arc_name $key] $judge $expected $value]
      if {[string match *_edge $type]} {
        append text [expr {$side eq "max" ? " late" : " early"}]
      }
      if {[string match *_edge $type] && $side eq "min"} {
        set worst_early [expr {max($worst_early, $difference)}]
      } else {
        set worst_rest [expr {max($worst_rest, $difference)}]
      }
      if {$difference > $worst_difference} {
        set worst_difference $difference
        set worst $text
      }
      if {$difference > $limit_ps} {
        lappend misses [format "%s, off by %.1f ps" $text $difference]
      } elseif {$verbose} {
        puts "  $text"
      }
    }
  }
}
lappend misses {*}[dict keys $missing]
dict for {judge view} $tables {
  foreach key [dict keys $view] {
    if {![dict exists $arcs $key]} {
      lappend misses "arc of the $judge view not in the design: [arc_name $key]"
    }
  }
}

set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
set shown [expr {$verbose ? [llength $misses] : 20}]
foreach line [lrange $misses 0 [expr {$shown - 1}]] {
  puts "  $line"
}
if {[llength $misses] > $shown} {
  puts "  and [expr {[llength $misses] - $shown}] more"
}
puts [format "liberty_arcs %s: %s, %d values of %d arcs, %d misses, worst %.1f ps at %s (early clock to output %.1f ps, the rest %.1f ps)" \
  $corner $verdict $compared [dict size $arcs] [llength $misses] $worst_difference $worst $worst_early $worst_rest]
puts [format "result %s %s %.1f %s" $corner $verdict $worst_difference $worst]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
