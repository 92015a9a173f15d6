# Bypass flops kept through the floorplan

# Mark the kept bypass flops do-not-touch before the floorplan removes dead
# logic. Until the chains are stitched each scan flop feeds only its own SI,
# so a bypass flop that nothing reads counts as dead.
set block [ord::get_db_block]
foreach instance $::env(SYNTH_KEEP_BYPASS) {
  set kept 0
  foreach inst [$block getInsts] {
    if {[string match "$instance.bypass_q*" [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  if {$kept == 0} {
    error "floorplan_keep_bypass: no bypass flop of $instance"
  }
  puts "floorplan_keep_bypass: $kept bypass flops of $instance kept"
}
