# CLOCK PINS ACROSS THE TREE
# In run r22 the tree builder left the clock pin of one clock gate of the base on no net at all,
# and its 13 registers unclocked; no stage of the flow reported it. The clock pin of every
# register, clock gate and latch is recorded before the tree (pre_cts.tcl). After the tree
# (post_cts.tcl), a recorded pin that is on no net joins the net of the nearest pin of its kind
# (the first three letters of the cell) that came from the same net and is on a net now, a sibling
# that the tree builder placed at the same level. The stage ends with every recorded pin on a net.

proc record_clock_pins {} {
  set ::clock_pins_before {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::clock_pins_before [list [$inst getName] [[$iterm getNet] getName]]
  }
  return [llength $::clock_pins_before]
}

proc rehang_clock_pins {} {
  set block [ord::get_db_block]
  set lost {}
  set placed [dict create]
  foreach entry $::clock_pins_before {
    lassign $entry inst_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set kind [string range [[$inst getMaster] getName] 0 2]
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      lappend lost [list $inst $kind $net_name]
    } else {
      dict lappend placed "$kind $net_name" [list $inst $net]
    }
  }
  foreach item $lost {
    lassign $item inst kind net_name
    lassign [$inst getLocation] x y
    set best ""
    if {[dict exists $placed "$kind $net_name"]} {
      foreach other [dict get $placed "$kind $net_name"] {
        lassign $other sibling net
        lassign [$sibling getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $net [$sibling getName]]
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 961 "[$inst getName]/CLK is on no net after the tree, and no pin of its kind from $net_name is left to follow."
    }
    [$inst findITerm CLK] connect [lindex $best 1]
    utl::warn FLW 962 "[$inst getName]/CLK was on no net after the tree; it joins [[lindex $best 1] getName] beside [lindex $best 2]."
  }
  return [llength $lost]
}

proc check_clock_pins {} {
  set block [ord::get_db_block]
  foreach entry $::clock_pins_before {
    set inst [$block findInst [lindex $entry 0]]
    if {$inst eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
      utl::error FLW 964 "[lindex $entry 0]/CLK is on no net at the end of the clock tree stage."
    }
  }
  return [llength $::clock_pins_before]
}
