# BAD CASE OF THE CLOCK PIN CHECK
# On a placed database: the clock pins are recorded, one clock gate's clock pin is taken off, and
# the check must stop on it. The rehang must then put it back on a net and the check pass.
read_db $::env(CLOCK_PINS_ODB)
source $::env(WINKLE_ROOT)/flow/hooks/clock_pins.tcl
puts "recorded [record_clock_pins] clock pins"
set victim ""
foreach entry $::clock_pins_before {
  set inst [[ord::get_db_block] findInst [lindex $entry 0]]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  puts "CLOCK PINS BAD: no clock gate on a net in $::env(CLOCK_PINS_ODB)"
  exit 1
}
[$victim findITerm CLK] disconnect
if {![catch {check_clock_pins} message]} {
  puts "CLOCK PINS BAD: the check passed with [$victim getName]/CLK on no net"
  exit 1
}
puts "caught: $message"
set count [rehang_clock_pins]
if {$count != 1 || [catch {check_clock_pins} message]} {
  puts "CLOCK PINS BAD: the rehang did not mend the one pin taken off ($count hung; $message)"
  exit 1
}
puts "CLOCK PINS BAD: the pin taken off was caught, and hung again on [[[$victim findITerm CLK] getNet] getName]"
