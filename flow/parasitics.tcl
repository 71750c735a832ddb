# Extraction as sign-off makes it: the technology LEF's resistance per cut, one extraction with the
# rules' nominal model, and a SPEF for each corner whose header scales every capacitance by 1.12 at the
# slow corner and 0.88 at the fast one

proc restore_cut_resistances {tech_lef} {
  # The platform's RC settings set the cut layers far below the LEF's resistance per cut.
  set file [open $tech_lef]
  set layer ""
  set is_cut 0
  set count 0
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set is_cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set is_cut 1
    } elseif {$layer ne "" && $is_cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      incr count
      set layer ""
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $file
  if {$count < 7} {
    error "only $count cut resistances found in $tech_lef"
  }
}

proc write_corner_spefs {rules prefix} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $prefix.spef
  set file [open $prefix.spef]
  set text [read $file]
  close $file
  foreach {corner unit} {slow 1.12 typ 1 fast 0.88} {
    set count [regsub -line {^\*C_UNIT\s+\S+\s+PF$} $text "*C_UNIT $unit PF" scaled]
    if {$count != 1} {
      error "$prefix.spef has no single *C_UNIT line in PF"
    }
    set file [open ${prefix}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
}
