# Partition edits on the global placement, ahead of repair

# Registers that take a macro's read data sit at its pins. The read takes most of the cycle at
# the slow corner, so each capture register, and the few gates between it and the pin, move to
# the pin's place just outside the halo, and legalization packs them along the macro edge.
# They are held there, since timing repair would otherwise pull them towards their loads.
proc capture_cone {net depth} {
  set cells {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    lappend cells $inst
    if {![[$inst getMaster] isSequential]} {
      if {$depth == 0} {
        return {}
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set inner [capture_cone [$output getNet] [expr {$depth - 1}]]
          if {[llength $inner] == 0} {
            return {}
          }
          lappend cells {*}$inner
        }
      }
    }
  }
  return $cells
}

proc place_at_macro_pins {halo depth} {
  set moved 0
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    set y [expr {[$macro getOrient] eq "R0" ? [$box yMin] - round(($halo + 4) * 1000) : [$box yMax] + round($halo * 1000)}]
    foreach pin [$macro getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      lassign [$pin getAvgXY] found x
      set cells [capture_cone [$pin getNet] $depth]
      if {!$found || [llength $cells] == 0} {
        continue
      }
      foreach cell [lsort -unique $cells] {
        $cell setLocation $x $y
        set_dont_touch [get_cells [$cell getName]]
      }
      incr moved
    }
  }
  return $moved
}

puts "eco: read data of [place_at_macro_pins $macro_halo 3] macro pins captured at the pins"
