foreach lef $::env(ABSTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(ABSTRACT_DEF)
source $::env(ABSTRACT_TRACKS)
set_routing_layers -signal $::env(ABSTRACT_LAYERS)

# pin_access gave no error on a block pin without access, so each pin is counted below
if {[catch {pin_access} message]} {
  puts "abstract_error pin_access: $message"
}

set block [ord::get_db_block]
set instance [$block findInst $::env(ABSTRACT_INSTANCE)]
lassign [$instance getLocation] x y
if {[$instance getOrient] ne "R0"} {
  error "the test instance must stand unturned"
}
set tracks {}
foreach iterm [$instance getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} continue

  set preferred [llength [$iterm getPrefAccessPoints]]
  set points 0
  foreach mpin [$mterm getMPins] {
    foreach group [$mpin getPinAccess] {
      incr points [llength $group]
    }
  }

  # the centre line of each shape must lie on a track of its layer in the preferred direction
  set layers {}
  set off 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      set name [$layer getName]
      lappend layers $name
      if {![dict exists $tracks $name]} {
        set grid [$block findTrackGrid $layer]
        set lines {}
        if {$grid ne "NULL"} {
          set lines [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
        }
        dict set tracks $name [lsort -integer -unique $lines]
      }
      if {[$layer getDirection] eq "VERTICAL"} {
        set centre [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      } else {
        set centre [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      }
      if {[lsearch -sorted -integer -exact [dict get $tracks $name] $centre] < 0} {
        incr off
      }
    }
  }
  puts "abstract_pin [$mterm getName] [join [lsort -unique $layers] ,] $preferred $points $off"
}
puts "abstract_done [llength [$instance getITerms]]"
