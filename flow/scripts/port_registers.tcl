# Port registers: the first flop behind an input or the last ahead of an output, through logic alone

proc port_register_walk {net forward depth registers_var} {
  upvar $registers_var registers
  if {$depth > 8} {
    return
  }
  foreach iterm [$net getITerms] {
    if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      if {!$forward || [[$iterm getMTerm] getName] eq "D"} {
        dict set registers [$inst getName] 1
      }
      continue
    }
    if {[$master isBlock]} {
      continue
    }
    foreach next [$inst getITerms] {
      if {($forward ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
        port_register_walk [$next getNet] $forward [expr {$depth + 1}] registers
      }
    }
  }
}

proc port_registers {} {
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL" || [$bterm getName] eq "clk"} {
      continue
    }
    port_register_walk [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}] 0 registers
  }
  return [dict keys $registers]
}
