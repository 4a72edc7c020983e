# DETAILED ROUTE WITH A RETRY ON A PIN WITHOUT ACCESS POINT
# On a routed database the router can stop with DRT-1231, naming a pin for
# which it found no access point (run port_route_05's touch-up, and a trial on
# the partition's clean database). The pin's net then loses its wires, so that
# the router plans its access again, and the router is called again, up to
# $attempts calls in all. The pin's name is read from the stage's log, which
# must be the file that this session writes to; an error without a pin name,
# or the last attempt's error, fails the stage.
proc detailed_route_retry {log attempts args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$args} message]} {
      return
    }
    flush stdout
    set pin_name ""
    if {[file readable $log]} {
      set in [open $log]
      foreach line [split [read $in] "\n"] {
        regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
      }
      close $in
    }
    if {$attempt >= $attempts || $pin_name eq ""} {
      error "detailed_route_retry: detailed route failed after $attempt call(s): $message"
    }
    # The router names the pin as the database does, brackets escaped
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "detailed_route_retry: no instance for $pin_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "detailed_route_retry: no net on $pin_name"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "detailed_route_retry: call $attempt stopped at $pin_name; net [$net getName] routed again"
  }
}
