proc is_flop {inst} {
  return [string match DFFHQN* [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# flops whose data input sees the net through buffers and inverters alone
proc flops_fed_by {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend nets [output_net $inst]
      } elseif {([is_flop $inst] || [is_scan_flop $inst]) && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    }
  }
  return $found
}

# reset synchronizers and the test-control registers stay plain flops
proc plain_flops {} {
  set block [ord::get_db_block]
  set plain {}
  set queue {}
  foreach port {reset_n south_axil_reset_n test_mode scan_enable} {
    lappend queue {*}[flops_fed_by [[$block findBTerm $port] getNet]]
  }
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {$inst in $plain} continue
    lappend plain $inst
    lappend queue {*}[flops_fed_by [output_net $inst]]
  }
  return $plain
}

proc swap_scan_flops {} {
  global scan_cell
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $scan_cell]
  set enable [$block findNet scan_enable_q]
  if {$enable eq "NULL"} {
    error "no net scan_enable_q"
  }
  set plain [plain_flops]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![is_flop $inst] || $inst in $plain} continue
    set name [$inst getName]
    set scan [odb::dbInst_create $block $master ${name}_scan]
    foreach pin {D CLK QN} {
      [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $plain] kept plain: [lsort [lmap inst $plain {$inst getName}]]"
}
