# -----------------------------------------------------------------------------
# scan_swap.tcl : replace each register with its scan twin
# -----------------------------------------------------------------------------
# SDFHxN holds SE ? SI : D where DFFHQNxN holds D, behind the same inverted
# output QN, so function and polarity stay. SI and SE stay open until the
# chains are stitched.
set block [ord::get_db_block]
set db    [ord::get_db]

set swapped 0
set left_plain {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  # The reset synchronisers stay off the chains
  if {[regexp {^(DFF|DHL|DLL)} $master_name] && [regexp {u_(core|ref)_reset} [$inst getName]]} {
    lappend left_plain [$inst getName]
    continue
  }

  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend left_plain [$inst getName]
    }
    continue
  }

  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name        [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  # A new instance under the same name keeps the register's name for the
  # constraints and the equivalence check
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

utl::info FLW 910 "scan swap: $swapped registers replaced by scan flops"

# Only the reset synchronisers' flops may stay without scan
foreach name $left_plain {
  if {![regexp {u_(core|ref)_reset} $name]} {
    utl::error FLW 911 "register $name has no scan twin"
  }
}
utl::info FLW 912 "scan swap: [llength $left_plain] reset synchroniser flops left without scan"
