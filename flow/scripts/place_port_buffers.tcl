# Input port buffers at their pins

# Move each input port's buffer back beside its pin before legalization.
# Global placement pulls these buffers to their loads, and the payload
# port's pay_valid then ran 124 um from its pin on the weak port driver
# alone (95 ps of its 350 ps inside the partition). At the pin the buffer
# drives that wire instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
set distances {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  set master [$buffer getMaster]
  if {![regexp {^BUF} [$master getName]]} {
    continue
  }

  # Put the buffer on the nearest core site to the pin
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
  set box [$buffer getBBox]
  set distance [expr {double(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / $dbu}]
  if {$distance < $::env(SBR_PORT_BUFFER_REACH)} {
    continue
  }
  $buffer setLocation $x $y
  incr moved
  lappend distances $distance
}
if {$moved > 0} {
  puts [format "place_port_buffers: %d input buffers moved to their pins, from %.1f to %.1f um away" \
    $moved [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances]]
} else {
  puts "place_port_buffers: every input buffer lies near its pin"
}
