# Routed length per layer (um) and via count of every signal net of a routed
# database, one net a line, for scripts/rc_fit.py
# Usage: openroad -exit scripts/rc_fit.tcl  (RC_FIT_DB, RC_FIT_OUT)
read_db $::env(RC_FIT_DB)
set block [ord::get_db_block]
set out [open $::env(RC_FIT_OUT) w]
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lengths [dict create]
  set previous ""
  set vias 0
  while 1 {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
              || $op == $::odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$previous ne ""} {
        set length [expr {(abs([lindex $point 0] - [lindex $previous 0])
                           + abs([lindex $point 1] - [lindex $previous 1])) / double([$block getDbUnitsPerMicron])}]
        if {[dict exists $lengths $layer]} {
          set length [expr {[dict get $lengths $layer] + $length}]
        }
        dict set lengths $layer $length
      }
      set previous $point
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      incr vias
      set layer [[$decoder getLayer] getName]
    }
  }
  puts $out "[$net getName] $lengths VIA $vias"
  incr nets
}
close $out
if {$nets == 0} {
  puts "RC FIT FAIL: no routed signal nets in $::env(RC_FIT_DB)"
  exit 1
}
puts "$nets nets written to $::env(RC_FIT_OUT)"
