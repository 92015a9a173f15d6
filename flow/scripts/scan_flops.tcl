# Scan flop swap

# scan_replace crashes on this platform, so every plain flop is replaced here
# by the scan flop of the same edge, size and Vt before the floorplan repairs
# timing. SE joins scan_en. SI takes the flop's own QN until the chains are
# stitched, which keeps the pin driven and adds the load that a chain will.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_flops: no scan_en net in [$block getName]"
}

# Collect the plain flops
# A level may name registers that stay plain (DFT_PLAIN_FLOP_PATTERN), such as
# the top's partition chain ends, which shift through their D pins.
set plain_pattern {^$}
if {[info exists ::env(DFT_PLAIN_FLOP_PATTERN)] && $::env(DFT_PLAIN_FLOP_PATTERN) ne ""} {
  set plain_pattern $::env(DFT_PLAIN_FLOP_PATTERN)
}
set flops {}
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge size vt]} {
    if {[regexp $plain_pattern [$inst getName]]} {
      incr kept
      continue
    }
    lappend flops [list $inst SDF${edge}x${size}_ASAP7_75t_$vt]
  }
}
puts "scan_flops: [llength $flops] flops to replace, $kept kept plain"

# Replace each flop by its scan twin
set remaining 0
foreach entry $flops {
  lassign $entry inst scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_flops: no master $scan_name"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  if {![dict exists $nets QN]} {
    dict set nets QN [odb::dbNet_create $block "${name}_scan_qn"]
    [$scan_inst findITerm QN] connect [dict get $nets QN]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
}

# Check that no plain flop is left
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]Q} [[$inst getMaster] getName]] && ![regexp $plain_pattern [$inst getName]]} {
    incr remaining
  }
}
if {$remaining > 0} {
  error "scan_flops: $remaining flops have no scan twin"
}
puts "scan_flops: [llength $flops] flops are scan flops"
