# -----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by clock domain and location
# -----------------------------------------------------------------------------
# SDFH has only QN, so every stage of a chain inverts the shifted data.
set block [ord::get_db_block]
set db    [ord::get_db]

set max_chain_length 700
set strip_width      12.0
set enable_tile      15.0
set enable_buffer    BUFx4_ASAP7_75t_R

proc um {value} {
  ord::microns_to_dbu $value
}

# -----------------------------------------------------------------------------
# Net queries
# -----------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
  [$inst findITerm $pin] getNet
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_domain {net} {
  global domain_of_net
  set key [$net getName]
  if {[info exists domain_of_net($key)]} {
    return $domain_of_net($key)
  }
  set domain ""
  foreach bterm [$net getBTerms] {
    set domain [$bterm getName]
  }
  if {$domain eq ""} {
    set driver [net_driver $net]
    if {$driver ne ""} {
      set inst   [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set domain [clock_domain [pin_net $inst CLK]]
      } elseif {[is_buffer $inst] || [string match INV* $master]} {
        set domain [clock_domain [pin_net $inst A]]
      }
    }
  }
  set domain_of_net($key) $domain
  return $domain
}

# The net that an input port's loads hang on, behind its port buffer. Port
# buffers go in before the chains exist, so an unread scan input gets its
# buffer here.
proc port_load_net {port_name buffer_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net   [$bterm getNet]
  set loads [net_loads $net]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [pin_net [[lindex $loads 0] getInst] Y]
  }
  if {[llength $loads] > 0} {
    return $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $buffer_name]
  set output [new_net ${buffer_name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set pin_box [$bterm getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  return $output
}

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

# -----------------------------------------------------------------------------
# Scan flops by domain
# -----------------------------------------------------------------------------
set flops {}
set ::scan_domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach flop $flops {
  set domain [clock_domain [pin_net $flop CLK]]
  if {$domain eq ""} {
    utl::error FLW 920 "no clock port found behind [$flop getName]"
  }
  dict lappend ::scan_domains $domain $flop
  set domain_of_flop([$flop getName]) $domain
}

# A synchroniser's first stage is a flop whose D comes from a flop of another
# domain, through buffers and inverters at most
proc source_flop {net} {
  set driver [net_driver $net]
  while {$driver ne ""} {
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![is_buffer $inst] && ![string match INV* $master]} {
      return [$inst getName]
    }
    set driver [net_driver [pin_net $inst A]]
  }
  return ""
}

foreach flop $flops {
  set source [source_flop [pin_net $flop D]]
  if {[info exists domain_of_flop($source)] &&
      $domain_of_flop($source) ne $domain_of_flop([$flop getName])} {
    set first_stage([$flop getName]) 1
  }
}
utl::info FLW 928 "scan stitch: [array size first_stage] synchroniser first stages kept off chain ends"

# -----------------------------------------------------------------------------
# Chains per domain
# -----------------------------------------------------------------------------
set chain_ports 0
while {[$block findBTerm "scan_in\[$chain_ports\]"] ne "NULL"} {
  incr chain_ports
}

# The largest domain takes the chains that the smaller ones leave
set domains [lsort -command {apply {{a b} {
  expr {[llength [dict get $::scan_domains $a]] - [llength [dict get $::scan_domains $b]]}
}}} [dict keys $::scan_domains]]
set spare_chains [expr {$chain_ports - [llength $domains] + 1}]
if {$spare_chains < 1} {
  utl::error FLW 921 "[llength $domains] clock domains for $chain_ports scan ports"
}

proc serpentine_key {inst strip_width} {
  lassign [$inst getLocation] x y
  set strip [expr {int($x / [um $strip_width])}]
  set along [expr {$strip % 2 ? -$y : $y}]
  list $strip $along
}

# Flops are ordered along vertical strips in a serpentine and cut into chains
# of equal length
set chains {}
foreach domain $domains {
  set members [dict get $::scan_domains $domain]
  set count   [expr {$domain eq [lindex $domains end] ? $spare_chains : 1}]

  set keyed {}
  foreach flop $members {
    lappend keyed [list {*}[serpentine_key $flop $strip_width] $flop]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lindex $item 2
  }]

  set total [llength $ordered]
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set length [expr {($total - $start + $count - $part - 1) / ($count - $part)}]
    set chain  [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    if {$length == 0} continue
    if {$length > $max_chain_length} {
      utl::error FLW 922 "chain of $length flops in $domain exceeds $max_chain_length"
    }

    # Move a synchroniser's first stage away from the end of the chain
    set last [expr {$length - 1}]
    while {$last > 0 && [info exists first_stage([[lindex $chain $last] getName])]} {
      incr last -1
    }
    if {$last != $length - 1} {
      set tail [lindex $chain $last]
      set chain [lreplace $chain $last $last]
      lappend chain $tail
    }
    lappend chains [list $domain $chain]
  }
}

if {[llength $chains] > $chain_ports} {
  utl::error FLW 923 "[llength $chains] chains for $chain_ports scan ports"
}

# The largest domain's chains take the first ports, and the smaller domains
# the last ones, so the constraints find the ref_clk chain on the last port
set largest [lindex $domains end]
set numbered {}
set low  0
set high [expr {$chain_ports - 1}]
foreach entry [lreverse $chains] {
  if {[lindex $entry 0] eq $largest} {
    lappend numbered $low $entry
    incr low
  } else {
    lappend numbered $high $entry
    incr high -1
  }
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
# The scan outputs start tied low: the tie cell goes, and its loads move to
# the last flop's QN net. A port that the tie drove directly gets a buffer of
# its own, because that QN net can also carry the flop's functional loads.
proc take_over_tied_output {port_name buffer_name source_net} {
  set bterm    [[ord::get_db_block] findBTerm $port_name]
  set net      [$bterm getNet]
  set driver   [net_driver $net]
  set buffered 0
  while {$driver ne "" && [is_buffer [$driver getInst]]} {
    set net      [pin_net [$driver getInst] A]
    set driver   [net_driver $net]
    set buffered 1
  }
  if {$driver eq "" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 924 "$port_name is not tied low as expected"
  }
  odb::dbInst_destroy [$driver getInst]
  foreach iterm [net_loads $net] {
    $iterm disconnect
    $iterm connect $source_net
  }
  if {$buffered} {
    foreach port [$net getBTerms] {
      $port connect $source_net
    }
    odb::dbNet_destroy $net
    return
  }

  # Own port buffer
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $buffer_name]
  set output [new_net ${buffer_name}_net]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $output
  foreach port [$net getBTerms] {
    $port connect $output
  }
  odb::dbNet_destroy $net
  set pin_box [$bterm getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 929 "$port_name had no port buffer: $buffer_name added"
}

proc output_net {flop chain_index position} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "scan_chain${chain_index}_$position"]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach {chain_index entry} [lsort -stride 2 -integer -index 0 $numbered] {
  lassign $entry domain chain
  set previous [port_load_net "scan_in\[$chain_index\]" scan_in_buffer_$chain_index]
  set position 0
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop $chain_index $position]
    puts $report "$chain_index $position $domain [$flop getName]"
    incr position
  }
  take_over_tied_output "scan_out\[$chain_index\]" scan_out_buffer_$chain_index $previous
  utl::info FLW 925 "scan chain $chain_index: $domain, [llength $chain] flops"
}
close $report

# Unused scan ports stay as they are: inputs open, outputs tied low
if {[llength $chains] < $chain_ports} {
  utl::warn FLW 926 "[expr {$chain_ports - [llength $chains]}] scan ports left without a chain"
}

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------
# One buffer per tile of SE pins, placed at their centre of gravity, all fed
# from the scan_en port. Repair sizes and splits the tree later.
set enable_root   [port_load_net scan_en scan_en_buffer]
set buffer_master [$db findMaster $enable_buffer]

set tiles {}
foreach flop $flops {
  lassign [$flop getLocation] x y
  set tile [list [expr {int($x / [um $enable_tile])}] [expr {int($y / [um $enable_tile])}]]
  dict lappend tiles $tile $flop
}

set buffer_index 0
dict for {tile members} $tiles {
  set sum_x 0
  set sum_y 0
  foreach flop $members {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_$buffer_index"]
  set net    [new_net "scan_enable_$buffer_index"]
  [$buffer findITerm A] connect $enable_root
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $buffer setPlacementStatus PLACED
  foreach flop $members {
    [$flop findITerm SE] connect $net
  }
  incr buffer_index
}
utl::info FLW 927 "scan enable: $buffer_index buffers for [llength $flops] flops"

# Buffers made here get no supply connection of their own
global_connect
