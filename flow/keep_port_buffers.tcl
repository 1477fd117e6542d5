# Port nets kept as buffer_ports left them

# Timing repair later moved loads of axi_awready and axi_wready onto the port nets, past their
# input buffers, and every port must meet a buffer first. The clock ports are left free for
# the tree builder, and the supplies for global_connect.
set clock_ports {clk cfg_clk tck}
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    continue
  }
  $net setDoNotTouch 1
  incr kept
}
puts "port nets kept: $kept"
