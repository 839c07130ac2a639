# THRESHOLD VOLTAGE TWINS
# A twin shares the footprint and pins of its cell, so a swap needs no new wire.
proc faster_master {name} {
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster]} {
    return $faster
  }
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
    return $faster
  }
  return ""
}

proc slower_master {name} {
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower]} {
    return $slower
  }
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower]} {
    return $slower
  }
  return ""
}

# SLACK THROUGH A CELL
proc worst_through {inst property} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
