# ----------------------------------------------------------------------------
# extraction.tcl           Cut resistances for extraction of the routed wires
# ----------------------------------------------------------------------------

# The flow's technology LEF gives the cut layers no resistance, so the
# extraction of the routed wires priced every via at nothing. Together with
# the platform's pattern rules that read lane 3's path into the deskew at
# -0.01 ns where the kit's worst-case rules and via resistances read
# -0.30 ns on the same layout of run 026 (run 027 record). The ECO
# and the final report therefore extract with the kit's worst-case rules
# (RCX_RULES) and take each cut layer's resistance from the kit's nominal
# technology LEF (CUT_LEF), read here rather than written out.
proc tsu_cut_resistance {lef} {
  set in [open $lef r]
  set layer ""
  set cuts [dict create]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set type ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
    } elseif {$layer ne "" && $type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $in
  set tech [ord::get_db_tech]
  set set 0
  dict for {name ohms} $cuts {
    set db_layer [$tech findLayer $name]
    if {$db_layer eq "NULL" || $db_layer eq ""} { continue }
    $db_layer setResistance $ohms
    incr set
  }
  if {$set < 5} {
    utl::error FLW 41 "Cut resistances: $set cut layers set from $lef, five expected."
  }
  utl::report "extraction: resistance of $set cut layers from [file tail $lef]: $cuts"
}
