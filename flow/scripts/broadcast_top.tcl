# Tile input trunks along the spine

# Chain a net through one buffer for each tile column that it reaches
# Every configuration, coefficient and cursor bit goes to the same pin of all twelve tiles, and each sample bit
# to one to three tiles in one or two columns. Left to repair, each bit became a tree of several branches, each
# run from the driver, and those branches filled the spine's horizontal tracks. One buffer a column in the
# spine, chained from the driver outward, keeps one wire a bit in any cut. The chain's nets are left alone by
# later repairs, since rebuffering them would bring the branches back.
proc chain_tile_nets {pin_patterns buffer_cell expected_pins} {
  global trunk_nets trunk_buffers
  set block [ord::get_db_block]
  set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
  set spine_middle [expr {$die_height / 2}]

  # Group the tiles' pins by net
  set loads [dict create]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rems_tile" *]] {
    set port [get_property $pin lib_pin_name]
    set matched 0
    foreach pattern $pin_patterns {
      if {[string match $pattern $port]} {
        set matched 1
      }
    }
    if {!$matched} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend loads [[$iterm getNet] getName] $pin
  }

  set chains 0
  set buffers 0
  set roots 0
  dict for {net_name pins} $loads {
    if {$expected_pins > 0 && [llength $pins] != $expected_pins} {
      error "net $net_name reaches [llength $pins] tile pins, not $expected_pins"
    }
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "net $net_name has no driver"
    }
    lassign [$driver getAvgXY] found driver_x driver_y

    # Sort the pins into columns, west and east of the driver
    # A column is known by its tiles' west edge. Its buffer stands at the mean of its pins.
    set columns [dict create]
    set pin_x [dict create]
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set column [[[$iterm getInst] getBBox] xMin]
      lassign [$iterm getAvgXY] found x y
      dict lappend columns $column $pin
      dict lappend pin_x $column $x
    }
    set west {}
    set east {}
    foreach column [lsort -integer [dict keys $columns]] {
      set xs [dict get $pin_x $column]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      dict set pin_x $column $x
      if {$x < $driver_x} {
        set west [linsert $west 0 $column]
      } else {
        lappend east $column
      }
    }

    # Insert the buffers from the far end of each side toward the driver
    set heads {}
    foreach side {west east} {
      set far_columns [lreverse [set $side]]
      set next ""
      foreach column $far_columns {
        set column_pins [dict get $columns $column]
        if {$next ne ""} {
          lappend column_pins $next
        }
        incr buffers
        insert_buffer -buffer_cell $buffer_cell -load_pins $column_pins \
          -location [list [ord::dbu_to_microns [dict get $pin_x $column]] $spine_middle] \
          -buffer_name trunk_buffer -net_name trunk
        set trunk [get_nets -of_objects [lindex $column_pins 0]]
        set buffer [get_cells -of_objects [get_pins -of_objects $trunk -filter "direction == output"]]
        set next [get_pins -of_objects $buffer -filter "direction == input"]
        lappend trunk_nets $trunk
        lappend trunk_buffers $buffer
      }
      if {$far_columns ne {}} {
        incr chains
        lappend heads $next
      }
    }
    incr roots [drive_chain_heads $driver $heads $buffer_cell]
  }
  puts "Chained [dict size $loads] nets to tile pins [join $pin_patterns {, }] through $buffers buffers in $chains chains"
  puts "Gave $roots chain drivers a stronger cell or a root buffer"
}

# Drive the heads of a net's chains from a strong cell
# On the second pass's top an INVx1 behind a configuration register drove the first column's wire (21 fF, 205 ps
# slew), which took 190 ps over that inverter and the first trunk buffer, and the east tiles' configuration pins
# missed setup by up to 25 ps. Synthesis sized that inverter for one pin. A driver that is a buffer or an inverter
# weaker than the trunk root cells becomes one of them; any other driver gets a root buffer beside it for the
# chain heads alone. Returns 1 when the driver was changed.
proc drive_chain_heads {driver heads buffer_cell} {
  global trunk_root_inverter trunk_root_buffer
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set lib_cell [lindex [get_lib_cells $master] 0]
  if {[get_property $lib_cell is_inverter] || [get_property $lib_cell is_buffer]} {
    set root [expr {[get_property $lib_cell is_inverter] ? $trunk_root_inverter : $trunk_root_buffer}]
    set strength [regexp -inline {x[0-9]+} $master]
    set root_strength [regexp -inline {x[0-9]+} $root]
    if {[string range $strength 1 end] >= [string range $root_strength 1 end]} {
      return 0
    }
    # The timer follows the swap in the database.
    $inst swapMaster [[ord::get_db] findMaster $root]
    return 1
  }
  if {$heads eq {}} {
    return 0
  }
  set box [$inst getBBox]
  insert_buffer -buffer_cell $buffer_cell -load_pins $heads \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name trunk_root -net_name trunk
  global trunk_nets trunk_buffers
  set trunk [get_nets -of_objects [lindex $heads 0]]
  lappend trunk_nets $trunk
  lappend trunk_buffers [get_cells -of_objects [get_pins -of_objects $trunk -filter "direction == output"]]
  return 1
}

# Remove the buffers that synthesis put between a sample and its second and third tile
# Each sample bit leaves the input stage through one inverter and a buffer for each further tile pin, so one bit
# ran as up to three wires. Without those buffers, one wire a bit runs to its first column.
set sample_buffers {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rems_tile" *] -filter "direction == input"] {
  if {![string match smp_data* [get_property $pin lib_pin_name]]} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
    lappend sample_buffers $cell
  }
}
if {$sample_buffers eq {}} {
  error "no sample buffers found"
}
# Name each buffer, since remove_buffers strips every buffer of the design when it matches none.
set buffer_count [llength [get_cells -filter "ref_name =~ BUF*"]]
remove_buffers {*}[lmap cell $sample_buffers {get_full_name $cell}]
set removed [expr {$buffer_count - [llength [get_cells -filter "ref_name =~ BUF*"]]}]
if {$removed != [llength $sample_buffers]} {
  error "removed $removed buffers instead of the [llength $sample_buffers] sample buffers"
}
puts "Removed $removed sample buffers"

set trunk_nets {}
set trunk_buffers {}
chain_tile_nets {cfg_* coef_taps* lms_tap*} $trunk_buffer 12
chain_tile_nets {smp_data*} $trunk_buffer 0
set_dont_touch $trunk_nets
