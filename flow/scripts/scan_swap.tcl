# Scan flops in place of plain ones, and the scan enable on every clock gate

# Each rising-edge flop of the kit has a scan twin of the same drive, with the same QN.
set twins {
  DFFHQNx1_ASAP7_75t SDFHx1_ASAP7_75t
  DFFHQNx2_ASAP7_75t SDFHx2_ASAP7_75t
  DFFHQNx3_ASAP7_75t SDFHx3_ASAP7_75t
  DFFLQNx1_ASAP7_75t SDFLx1_ASAP7_75t
  DFFLQNx2_ASAP7_75t SDFLx2_ASAP7_75t
  DFFLQNx3_ASAP7_75t SDFLx3_ASAP7_75t
}

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet $scan_enable_port]
if { $scan_enable eq "NULL" } {
  error "scan: no net on port $scan_enable_port"
}

# The twin has two more pins, so it replaces the flop as a new instance under the same name, in the
# same placement region: chains are ordered from a placement that must already honour the regions.
proc swap_to_twin { inst twin } {
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin [$inst getITerms] {
    if { [$pin getNet] ne "NULL" } {
      dict set nets [[$pin getMTerm] getName] [$pin getNet]
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $::block $twin $name]
  dict for { pin net } $nets {
    [$new findITerm $pin] connect $net
  }
  [$new findITerm SE] connect $::scan_enable
  if { $group ne "NULL" } {
    $group addInst $new
  }
  return $new
}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(\w+_ASAP7_75t)_(R|L|SL)$} $name -> base vt] } {
    continue
  }
  if { [dict exists $twins $base] } {
    swap_to_twin $inst [$db findMaster [dict get $twins $base]_$vt]
    incr swapped
  } elseif { [regexp {^(DFF|DHL|DLL)} $base] } {
    lappend plain [$inst getName]
  }
}
if { [llength $plain] } {
  error "scan: [llength $plain] registers have no scan twin, such as [lindex $plain 0]"
}

# Gates that synthesis inferred come with the test enable tied low; in shift every gate opens.
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if { $net ne "NULL" && [$net getName] eq [$scan_enable getName] } {
    continue
  }
  $pin disconnect
  $pin connect $scan_enable
  incr gates
}

remove_idle_ties

puts "scan: $swapped flops swapped to their scan twins, $gates clock gates on $scan_enable_port"
