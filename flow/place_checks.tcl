# Checks after detailed placement: constraints and supply connections

check_setup -verbose

# check_power_grid looks at wires only, so an instance left off its supply net passes it
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
puts "supply check: $unconnected unconnected supply pins"
