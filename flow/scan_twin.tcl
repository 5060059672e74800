# Scan twin of a flop master: s + the plain name, same drive where the library
# has it and the cell is allowed. Returns "" for cells that are no flops.
proc scan_twin {db master_name dont_use} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_([0-9]+)$} $master_name -> prefix base drive]} {
    return ""
  }
  foreach try [list $drive 1 2 4] {
    set twin ${prefix}s${base}_$try
    if {[$db findMaster $twin] ne "NULL" && [lsearch -exact $dont_use $twin] < 0} {
      return $twin
    }
  }
  error "no usable scan twin for $master_name"
}
