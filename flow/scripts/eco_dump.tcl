# Netlist dump for the functional ECO

# Open the netlist or the database
# DUMP_VERILOG names a synthesized netlist, linked here with the cells' and the tile's LEF; DUMP_ODB a database.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(DUMP_VERILOG)]} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $::env(DUMP_TILE_LEF)
  read_verilog $::env(DUMP_VERILOG)
  link_design rems_trig
} else {
  read_db $::env(DUMP_ODB)
}
set block [ord::get_db_block]

# Write one line a cell with its signal pins, and one a port
# A pin reads PIN:DIRECTION:NET, with - for an unconnected pin. Fill, taps and other cells without signal pins
# are left out.
set out [open $::env(DUMP_OUT) w]
set cells 0
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]:[string index [$iterm getIoType] 0]:[expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  if {[llength $pins] == 0} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $out "cell [$inst getName] [[$inst getMaster] getName] $x $y [join $pins { }]"
  incr cells
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $out "port [$bterm getName] [string index [$bterm getIoType] 0] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
close $out
puts "eco dump: $cells cells and [llength [$block getBTerms]] ports in $::env(DUMP_OUT)"
