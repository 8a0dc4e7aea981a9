# Detailed route after an ECO's edits. The router can stop with DRT-1231, a pin without an
# access point, on a net that no edit touched but that a moved or added cell now crowds. That
# net's wire is then removed too, and the route runs again.
proc eco_detailed_route {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    ::utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set log [::utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt >= 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
      error $message
    }
    set terminal [$block findITerm $pin]
    if {$terminal eq "NULL" || [$terminal getNet] eq "NULL"} {
      error "$message: no net at $pin"
    }
    set net [$terminal getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::warn FLW 6 "no access point at $pin, net [$net getName] routed again"
  }
}
