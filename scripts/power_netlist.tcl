# the final netlist with its supply pins, for LVS at chip level
read_db $::env(BLOCK_ODB)

# every supply pin of every instance must be on a supply net, or the netlist would leave it floating
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr floating
      if {$floating <= 10} {
        puts "power_netlist: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
if {$floating > 0} {
  error "power_netlist: $floating supply pins on no supply net"
}

write_verilog -include_pwr_gnd $::env(RESULT)
