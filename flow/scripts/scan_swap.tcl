# -----------------------------------------------------------------------------
# scan_swap.tcl
# Plain flops replaced by SDFH scan flops
# -----------------------------------------------------------------------------

# SDFH has the pins of DFFHQN plus SE and SI, so odb's swapMaster refuses it
# (term count). Each flop is rebuilt under its own name with its nets instead.
# Both cells drive QN, so the function is unchanged and the chains will invert.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  utl::error FLW 921 "No scan_en net to drive the scan enables"
}

set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master - drive flavour] } {
    if { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] } {
      dict incr kept $master
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if { $scan_master eq "NULL" } {
    utl::error FLW 922 "No SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$iterm isSpecial] } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# SI stays open until the chains are stitched.
utl::info FLW 923 "Scan flops: $swapped swapped to SDFH"
dict for {master count} $kept {
  utl::info FLW 924 "Not swapped: $count $master"
}
