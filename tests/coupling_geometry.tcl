# Crossings of the top's M6 over the tiles' M5

set tag coupling
set failures {}
set missed_text "checks missed"
set passed_text "pass"
source tests/check_report.tcl

# Check the inputs
set out $::env(COUPLING_OUT)
foreach name {COUPLING_TOP_DATABASE COUPLING_TILE_DATABASE COUPLING_RULES} {
  if {![file exists $::env($name)]} {
    fail "$::env($name) missing"
  }
}
foreach corner $::env(COUPLING_CORNERS) {
  if {![file exists $::env(COUPLING_TILE_PARASITICS)/$corner.spef]} {
    fail "$::env(COUPLING_TILE_PARASITICS)/$corner.spef missing"
  }
}
if {[llength $failures] > 0} {
  finish
}

# Read the capacitance of an isolated wire over a plane
# Returns {width pF/um}: the largest entry of the table without a neighbour (no coupling), at the table's width.
proc isolated_wire {rules header} {
  set stream [open $rules]
  set inside 0
  set width ""
  set largest 0
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {!$inside} {
      set inside [expr {$line eq $header}]
      continue
    }
    if {[regexp {^DIST count \d+ width ([0-9.eE+-]+)} $line -> width]} continue
    if {$line eq "END DIST"} break
    if {[llength $line] == 4 && [lindex $line 1] == 0} {
      set largest [expr {max($largest, [lindex $line 2])}]
    }
  }
  close $stream
  if {$width eq "" || $largest <= 0} {
    return {}
  }
  return [list $width $largest]
}

# Derive plate and fringe capacitance between M5 and M6
# An isolated wire over a plane has C = plate * width + 2 * fringe per length. The rules give that for M5 under an
# M6 plane and for M6 over an M5 plane at two widths, which fixes both terms.
set lower [isolated_wire $::env(COUPLING_RULES) "Metal 5 UNDER 6"]
set upper [isolated_wire $::env(COUPLING_RULES) "Metal 6 OVER 5"]
if {$lower eq {} || $upper eq {}} {
  fail "no table 'Metal 5 UNDER 6' or 'Metal 6 OVER 5' with an isolated wire in $::env(COUPLING_RULES)"
  finish
}
lassign $lower lower_width lower_cap
lassign $upper upper_width upper_cap
set plate [expr {1000.0 * ($upper_cap - $lower_cap) / ($upper_width - $lower_width)}]
set fringe [expr {(1000.0 * $lower_cap - $plate * $lower_width) / 2}]
puts [format "%s: M5 %.3f um wide under M6 %.4f fF/um, M6 %.3f um wide over M5 %.4f fF/um" $tag \
  $lower_width [expr {1000 * $lower_cap}] $upper_width [expr {1000 * $upper_cap}]]
puts [format "%s: plate %.4f fF/um2, fringe %.4f fF/um of overlap edge" $tag $plate $fringe]
if {$plate <= 0 || $fringe <= 0} {
  fail "the rules give no positive plate and fringe capacitance"
  finish
}

# Read both databases
puts "$tag: reading $::env(COUPLING_TILE_DATABASE) and $::env(COUPLING_TOP_DATABASE)"
set tile_db [odb::dbDatabase_create]
odb::read_db $tile_db $::env(COUPLING_TILE_DATABASE)
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(COUPLING_TOP_DATABASE)
set tile_block [[$tile_db getChip] getBlock]
set top_block [[$top_db getChip] getBlock]
set dbu [$tile_db getDbuPerMicron]
if {[$top_db getDbuPerMicron] != $dbu} {
  fail "the two databases have different units"
  finish
}

# Drop the escapes that OpenDB and the SPEF put in names
proc unescape {name} {
  return [string map {\\ {}} $name]
}

# List a wire's shapes on one layer as {x0 y0 x1 y1}
proc wire_rects {wire layer} {
  set rects {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set element [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $element]} {
      set shape [$element cget -shape]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
      lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $rects
}

# Collect the tile's M5 shapes and pin positions by net
# Pin shapes on M5 count as the net's wire. Each pin is named as in the SPEF (instance/pin, or the port).
set tile_rects {}
set tile_pins {}
set tile_shapes 0
foreach net [$tile_block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set rects {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set rects [wire_rects $wire M5]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M5"} {
          lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {[llength $rects] == 0} continue
  set name [unescape [$net getName]]
  dict set tile_rects $name $rects
  incr tile_shapes [llength $rects]
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list "[unescape [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [unescape [$bterm getName]] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  dict set tile_pins $name $pins
}
puts "$tag: tile [$tile_block getName]: [dict size $tile_rects] signal nets with $tile_shapes M5 shapes"
if {[dict size $tile_rects] == 0} {
  fail "the tile has no M5 signal shape"
  finish
}

# Find the tile copies and their placement
set copies {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] ne [$tile_block getName]} continue
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    fail "[$inst getName] is placed $orient, which this script does not map"
    continue
  }
  lassign [$inst getOrigin] x y
  dict set copies [unescape [$inst getName]] [list $inst $orient $x $y]
}
puts "$tag: [dict size $copies] tile copies in [$top_block getName]"
if {[dict size $copies] != 12} {
  fail "found [dict size $copies] tile copies, expected 12"
  finish
}

# Map a tile point or rectangle into the top
proc place_point {placement px py} {
  lassign $placement inst orient x y
  switch $orient {
    R0 { return [list [expr {$x + $px}] [expr {$y + $py}]] }
    MX { return [list [expr {$x + $px}] [expr {$y - $py}]] }
    MY { return [list [expr {$x - $px}] [expr {$y + $py}]] }
    R180 { return [list [expr {$x - $px}] [expr {$y - $py}]] }
  }
}
proc place_rect {placement rect} {
  lassign $rect x0 y0 x1 y1
  lassign [place_point $placement $x0 $y0] ax ay
  lassign [place_point $placement $x1 $y1] bx by
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

# Check the mapping on every tile pin
set mismatched 0
dict for {name placement} $copies {
  set inst [lindex $placement 0]
  foreach bterm [$tile_block getBTerms] {
    set box [$bterm getBBox]
    set mapped [place_rect $placement [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    set iterm [$inst findITerm [$bterm getName]]
    if {$iterm eq "NULL"} {
      incr mismatched
      continue
    }
    set top_box [$iterm getBBox]
    if {$mapped ne [list [$top_box xMin] [$top_box yMin] [$top_box xMax] [$top_box yMax]]} {
      incr mismatched
    }
  }
}
if {$mismatched > 0} {
  fail "$mismatched tile pins do not land on the top's pins of the copies"
  finish
}
puts "$tag: every tile pin of every copy lands on the top's pin"

# Collect the top's M6 shapes over the tiles
# Signal wires couple with a Miller factor; supply straps are a fixed load. Each shape is filed in square bins of
# 2 um over the tiles only.
set bin [expr {2 * $dbu}]
set top_rects {}
set tile_boxes {}
dict for {name placement} $copies {
  set box [[lindex $placement 0] getBBox]
  lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc add_top_rect {rect net kind} {
  global top_rects bins bin tile_boxes
  lassign $rect x0 y0 x1 y1
  set index ""
  foreach box $tile_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx1 || $x1 <= $bx0 || $y0 >= $by1 || $y1 <= $by0} continue
    if {$index eq ""} {
      set index [llength $top_rects]
      lappend top_rects [list {*}$rect $net $kind]
    }
    for {set i [expr {max($x0, $bx0) / $bin}]} {$i <= min($x1, $bx1) / $bin} {incr i} {
      for {set j [expr {max($y0, $by0) / $bin}]} {$j <= min($y1, $by1) / $bin} {incr j} {
        lappend bins($i,$j) $index
      }
    }
  }
}
foreach net [$top_block getNets] {
  set name [unescape [$net getName]]
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
        add_top_rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $name supply
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach rect [wire_rects $wire M6] {
    add_top_rect $rect $name signal
  }
}
set counted [dict create signal 0 supply 0]
foreach rect $top_rects {
  dict incr counted [lindex $rect 5]
}
puts "$tag: [dict get $counted signal] signal and [dict get $counted supply] supply M6 shapes of the top lie over a tile"
if {[llength $top_rects] == 0} {
  fail "no M6 shape of the top lies over a tile, so the top's routing was not read"
  finish
}

# Measure every crossing in every copy
# Each crossing adds plate * area + fringe * perimeter of the overlap. Its capacitance is put on the net's pin
# nearest to it, since the SPEF's inner nodes carry no position.
set top_load {}
set crossings 0
dict for {copy placement} $copies {
  dict for {net rects} $tile_rects {
    set pins {}
    foreach pin [dict get $tile_pins $net] {
      lassign $pin key px py
      lappend pins [list $key {*}[place_point $placement $px $py]]
    }
    foreach rect $rects {
      lassign [place_rect $placement $rect] x0 y0 x1 y1
      set seen {}
      for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
          if {![info exists bins($i,$j)]} continue
          foreach index $bins($i,$j) {
            if {[dict exists $seen $index]} continue
            dict set seen $index 1
            lassign [lindex $top_rects $index] u0 v0 u1 v1 top_net kind
            set width [expr {(min($x1, $u1) - max($x0, $u0)) / double($dbu)}]
            set height [expr {(min($y1, $v1) - max($y0, $v0)) / double($dbu)}]
            if {$width <= 0 || $height <= 0} continue
            set cap [expr {$plate * $width * $height + 2 * $fringe * ($width + $height)}]
            set cx [expr {(max($x0, $u0) + min($x1, $u1)) / 2}]
            set cy [expr {(max($y0, $v0) + min($y1, $v1)) / 2}]
            set nearest ""
            set distance Inf
            foreach pin $pins {
              lassign $pin key px py
              set d [expr {abs($px - $cx) + abs($py - $cy)}]
              if {$d < $distance} {
                set distance $d
                set nearest $key
              }
            }
            set key $copy,$net
            if {![info exists count($key)]} {
              set count($key) 0
              set area($key) 0.0
              set load($key,signal) 0.0
              set load($key,supply) 0.0
              set pin_load($key) {}
            }
            incr count($key)
            set area($key) [expr {$area($key) + $width * $height}]
            set load($key,$kind) [expr {$load($key,$kind) + $cap}]
            dict set pin_load($key) $kind $nearest \
              [expr {[dict exists $pin_load($key) $kind $nearest] ? [dict get $pin_load($key) $kind $nearest] + $cap : $cap}]
            if {$kind eq "signal"} {
              dict set top_load $top_net [expr {[dict exists $top_load $top_net] ? [dict get $top_load $top_net] + $cap : $cap}]
            }
            incr crossings
          }
        }
      }
    }
  }
}
puts "$tag: $crossings overlaps between tile M5 and top M6 in the twelve copies"

# Keep each net's worst copy
# The bound adds, on the late side only, twice the signal coupling (aggressor switching the other way) and the
# supply capacitance once. The early side keeps the SPEF as extracted, which is the same-direction case.
set miller [expr {[info exists ::env(COUPLING_MILLER)] ? double($::env(COUPLING_MILLER)) : 2.0}]
puts "$tag: Miller factor $miller on the signal crossings of late paths"
set worst {}
foreach key [array names count] {
  set copy [lindex [split $key ,] 0]
  set net [string range $key [string length $copy,] end]
  set late [expr {$miller * $load($key,signal) + $load($key,supply)}]
  if {![dict exists $worst $net] || $late > [dict get $worst $net late]} {
    dict set worst $net [dict create late $late copy $copy count $count($key) area $area($key) \
      signal $load($key,signal) supply $load($key,supply) pins $pin_load($key)]
  }
}
if {[dict size $worst] == 0} {
  fail "no tile net lies under the top's M6"
  finish
}
set ranked [lsort -real -decreasing -index 1 [lmap net [dict keys $worst] {list $net [dict get $worst $net late]}]]
set table [open $out/crossings.txt w]
puts $table [format "%-44s %-20s %6s %9s %10s %10s %10s" net "worst copy" overlaps "area um2" "signal fF" "supply fF" "late fF"]
set total 0.0
foreach pair $ranked {
  lassign $pair net late
  set record [dict get $worst $net]
  set total [expr {$total + $late}]
  puts $table [format "%-44s %-20s %6d %9.4f %10.4f %10.4f %10.4f" $net [dict get $record copy] [dict get $record count] \
    [dict get $record area] [dict get $record signal] [dict get $record supply] $late]
}
close $table
lassign [lindex $ranked 0] top_net top_late
puts [format "%s: %d tile nets lie under the top's M6 in some copy, %.2f fF added in all (late side, worst copy each)" \
  $tag [dict size $worst] $total]
puts [format "%s: worst net %s, %.3f fF late in %s (%.3f fF signal, %.3f fF supply)" $tag $top_net $top_late \
  [dict get $worst $top_net copy] [dict get $worst $top_net signal] [dict get $worst $top_net supply]]
foreach pair [lrange $ranked 1 4] {
  puts [format "%s:   %s %.3f fF" $tag {*}$pair]
}
set top_ranked [lsort -real -decreasing -index 1 [lmap net [dict keys $top_load] {list $net [dict get $top_load $net]}]]
puts [format "%s: the top's own M6 nets gain up to %.3f fF of coupling over the tiles (%s, not timed here)" $tag \
  [lindex $top_ranked 0 1] [lindex $top_ranked 0 0]]

# Write the late-side SPEF with the added capacitance on each net's nearest pins
proc augment {source target additions} {
  global tag
  set in [open $source]
  set out [open $target w]
  set names {}
  set section ""
  set added 0
  set pending {}
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit] && !($scale == 1 && [string toupper $unit] eq "PF")} {
      error "$source has capacitance in $scale $unit, not 1 PF"
    }
    if {[regexp {^\*(NAME_MAP|PORTS|D_NET|POWER_NETS|GROUND_NETS)\M} $line -> word]} {
      set section $word
    }
    if {$section eq "NAME_MAP" && [regexp {^\*(\d+)\s+(\S+)} $line -> id name]} {
      dict set names $id [unescape $name]
    }
    if {![regexp {^\*D_NET\s+\*(\d+)\s+(\S+)} $line -> id total]} {
      puts $out $line
      continue
    }

    # Read the whole net, then add its capacitance
    set net [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]
    set body [list $line]
    while {[gets $in line] >= 0} {
      lappend body $line
      if {[string match {\*END*} $line]} break
    }
    if {![dict exists $additions $net]} {
      puts $out [join $body \n]
      continue
    }
    set nodes {}
    set last 0
    set cap_end -1
    set part ""
    for {set k 1} {$k < [llength $body]} {incr k} {
      set entry [lindex $body $k]
      if {[regexp {^\*(CONN|CAP|RES|END)} $entry -> part]} {
        if {$part in {RES END} && $cap_end < 0} {
          set cap_end $k
        }
        continue
      }
      if {$part eq "CONN" && [regexp {^\*I\s+\*(\d+):(\S+)} $entry -> instance pin]} {
        dict set nodes "[dict get $names $instance]/$pin" "*$instance:$pin"
      } elseif {$part eq "CONN" && [regexp {^\*P\s+(\S+)} $entry -> port]} {
        dict set nodes [unescape $port] $port
      } elseif {$part eq "CAP" && [regexp {^(\d+)\s} $entry -> index]} {
        set last [expr {max($last, $index)}]
      }
    }
    set lines {}
    set sum 0.0
    dict for {pin cap} [dict get $additions $net] {
      if {![dict exists $nodes $pin]} {
        error "pin $pin of net $net is not in the SPEF's connections"
      }
      lappend lines [format "%d %s %.6g" [incr last] [dict get $nodes $pin] [expr {$cap / 1000.0}]]
      set sum [expr {$sum + $cap / 1000.0}]
    }
    set body [linsert $body $cap_end {*}$lines]
    lset body 0 [format "*D_NET *%s %.6g" $id [expr {$total + $sum}]]
    puts $out [join $body \n]
    incr added
  }
  close $in
  close $out
  return $added
}
set additions {}
dict for {net record} $worst {
  set caps {}
  dict for {kind pins} [dict get $record pins] {
    set factor [expr {$kind eq "signal" ? $miller : 1.0}]
    dict for {pin cap} $pins {
      dict set caps $pin [expr {([dict exists $caps $pin] ? [dict get $caps $pin] : 0.0) + $factor * $cap}]
    }
  }
  dict set additions $net $caps
}
foreach corner $::env(COUPLING_CORNERS) {
  set source $::env(COUPLING_TILE_PARASITICS)/$corner.spef
  if {[catch {augment $source $out/${corner}_late.spef $additions} added]} {
    fail $added
    continue
  }
  puts "$tag: $out/${corner}_late.spef: $added of [dict size $additions] nets given their crossings"
  if {$added != [dict size $additions]} {
    fail "[expr {[dict size $additions] - $added}] nets under the top's M6 are not in $source"
  }
}
finish
