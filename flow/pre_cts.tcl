# SRAM clock pins off the clock net before the tree is built

# Left on the net, the SRAM clock pins get a tree of their own that reaches them well after
# the registers, and every SRAM input then needs hold buffers. post_cts.tcl hangs them on the
# register tree instead.
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      incr released
    }
  }
}
puts "pre_cts: $released SRAM clock pins taken off the clock net"

# Clock wires are priced as M5, where the tree is routed, rather than as the platform's average
set_wire_rc -clock -layer M5
