# ----------------------------------------------------------------------------
# scan_swap.tcl            Every flop to its scan twin
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Synchronizer flops are swapped too: the chains must reach every register.
set flops [lmap inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__df[rxs]tp_\d+$} [[$inst getMaster] getName]]} continue
  set inst
}]

foreach inst $flops {
  regexp {^sky130_fd_sc_hd__df([rxs])tp_(\d+)$} [[$inst getMaster] getName] -> kind size
  set twin [$db findMaster sky130_fd_sc_hd__sdf${kind}tp_$size]
  set name [$inst getName]

  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
}

utl::report "Swapped [llength $flops] flops to scan flops"
