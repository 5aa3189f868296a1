# Procedures of the flat timing's scan-input cut: a scan flop's next state read from
# Liberty, and whether it ignores SI while SE is 0

proc next_state_of {libs masters} {
  set found [dict create]
  foreach lib $libs {
    if {![string match *SEQ* $lib]} {
      continue
    }
    set channel [open $lib]
    set cell ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*cell \((\S+)\)} $line -> name]} {
        set cell $name
      } elseif {$cell in $masters && [regexp {next_state : "([^"]+)"} $line -> expression]} {
        dict set found $cell $expression
      }
    }
    close $channel
  }
  return $found
}
proc ignores_si {expression} {
  set tcl_expression [string map {* && + || ! !} $expression]
  foreach d {0 1} {
    set values {}
    foreach si {0 1} {
      set SE 0
      set SI $si
      set D $d
      lappend values [expr [regsub -all {\m(SE|SI|D)\M} $tcl_expression {$\1}]]
    }
    if {[lindex $values 0] != [lindex $values 1]} {
      return 0
    }
  }
  return 1
}

# Whether report_constant's text for a pin reads a constant 0
proc reads_zero {text} {
  return [regexp {^\s*\S+\s+0(\s|$)} $text]
}
