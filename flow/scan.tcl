source [file join [file dirname [info script]] scan_twin.tcl]
set_thread_count $::env(THREADS)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PREVIOUS_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set dont_use [split [string trim [read [open $::env(DONT_USE_CELLS)]]] "\n"]

# SCAN NETS
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
if {$scan_enable eq "NULL"} {
  error "port $::env(SCAN_ENABLE) has no net"
}

# SCD is held low by one tie cell until the chains are stitched after global
# placement, which takes it away again.
set tie_master [$db findMaster $::env(TIE_CELL)]
set tie [odb::dbInst_create $block $tie_master scan_data_tie]
set scan_data [odb::dbNet_create $block scan_data_low]
[$tie findITerm $::env(TIE_LO_PORT)] connect $scan_data

# SWAP
# The scan flop has two more pins than the plain one, so the cell is made
# anew under the same name, with the same nets and the same region.
set swapped 0
set flops {}
foreach inst [$block getInsts] {
  if {[scan_twin $db [[$inst getMaster] getName] $dont_use] ne ""} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [scan_twin $db [[$inst getMaster] getName] $dont_use]]
  set group [$inst getGroup]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    set iterm [$scan_flop findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$name: [$twin getName] has no pin $pin"
    }
    $iterm connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect $scan_data
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
puts "scan: $swapped flops replaced by scan flops"

# Timing-driven placement would build a buffer tree on the tie net.
$scan_data setDoNotTouch 1
$tie setDoNotTouch 1

# Every sequential cell left must be a scan flop or a clock gate.
foreach inst [$block getInsts] {
  if {[scan_twin $db [[$inst getMaster] getName] $dont_use] ne ""} {
    error "[$inst getName] is still a plain flop"
  }
}

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect

write_db $::env(STAGE_DIR)/srch.odb
write_def $::env(STAGE_DIR)/srch.def
